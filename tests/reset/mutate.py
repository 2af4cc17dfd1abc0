#!/usr/bin/env python3
"""Write a broken copy of reset_sync.v or link_fifo.v, each edit matching the RTL exactly once."""

import argparse
import sys

MUTANTS = {
    # a single stage releases at the first edge after the input rises
    "one_stage": [
        ("reg [1:0] stage;", "reg stage;"),
        ("stage <= 2'b00;", "stage <= 1'b0;"),
        ("stage <= {stage[0], 1'b1};", "stage <= 1'b1;"),
        ("test_mode ? rst_n_in : stage[1]", "test_mode ? rst_n_in : stage"),
    ],
    # asserted only at a clock edge
    "sync_assert": [
        ("always @(posedge clk or negedge rst_n_in)", "always @(posedge clk)"),
    ],
    # test_mode no longer bypasses the stages
    "no_bypass": [
        ("test_mode ? rst_n_in : stage[1]", "stage[1]"),
    ],
    # the array's write also takes the reset, so it can miss a push that the pointers take
    "mem_reset": [
        ("wire mem_write = wr_valid &", "wire mem_write = rst_n & wr_valid &"),
    ],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("rtl")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.rtl) as source:
        text = source.read()
    for old, new in MUTANTS[args.mutant]:
        if text.count(old) != 1:
            sys.exit("mutate: %s: '%s' is not in %s exactly once" % (args.mutant, old, args.rtl))
        text = text.replace(old, new)
    with open(args.out, "w") as result:
        result.write(text)


if __name__ == "__main__":
    main()
