#!/usr/bin/env python3
"""List the edges of a split-sampling counterexample at which a reset falls, and which blocks miss it."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "fifo"))
from trace import read_vcd  # noqa: E402

SIDES = [
    ("rst_n", "core", "clk"),
    ("link_rst_n", "link", "link_clk"),
]


def read_blocks(path):
    names = {}
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if len(words) == 3 and words[0] == "split_fifo:":
                reset, bit = words[1].rstrip("]").split("[")
                names.setdefault(reset, {})[int(bit)] = words[2]
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("blocks", help="the listing that split_fifo.py printed")
    parser.add_argument("--last", type=int, help="the step of the failed assertion")
    args = parser.parse_args()

    names = read_blocks(args.blocks)
    values = read_vcd(args.vcd)
    for step in sorted(values):
        if args.last is not None and step > args.last:
            break
        now = values[step]
        for reset, side, clock in SIDES:
            if now.get("fifo_check.%s_split" % side) != "1":
                continue
            late = now.get("fifo_check.%s_late" % side, "")
            blocks = names.get(reset, {})
            missed = [blocks[bit] for bit in sorted(blocks) if late[::-1][bit:bit + 1] == "1"]
            seen = [blocks[bit] for bit in sorted(blocks) if late[::-1][bit:bit + 1] == "0"]
            events = [name for name in ("push", "write", "pop") if now.get("fifo_check." + name) == "1"]
            print("step %d: %s falls; late: %s; on time: %s; events: %s"
                  % (step, reset, ", ".join(missed) or "none", ", ".join(seen) or "none",
                     ", ".join(events) or "none"))


if __name__ == "__main__":
    main()
