#!/usr/bin/env python3
"""Copy of the RTL in which late_valid of one engine's entropy encoder has no reset, as sign-off's mutant 91."""

import argparse
import glob
import os
import shutil
import sys

# the mutant's reset input is stuck inactive, so the flop takes pack_valid during reset too. a parameter carries
# the change down to the one engine, and the other engines keep the reset
PATCHES = {
    "entropy_enc.v": [
        ("module entropy_enc (\n", "module entropy_enc #(\n  parameter LATE_RESET = 1\n) (\n"),
        ("      late_valid <= 1'b0;\n", "      late_valid <= LATE_RESET ? 1'b0 : pack_valid;\n"),
    ],
    "slice_engine.v": [
        ("  parameter NUM_BANKS = 5\n", "  parameter NUM_BANKS = 5,\n  parameter LATE_RESET = 1\n"),
        ("  entropy_enc u_entropy_enc (\n", "  entropy_enc #(.LATE_RESET(LATE_RESET)) u_entropy_enc (\n"),
    ],
    "leech_dsc.v": [
        ("      slice_engine #(.NUM_BANKS(10 / NUM_ENGINES)) u_slice (\n",
         "      slice_engine #(.NUM_BANKS(10 / NUM_ENGINES), .LATE_RESET(e != {engine})) u_slice (\n"),
    ],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", help="folder of the RTL")
    parser.add_argument("out", help="written: the mutated copy of every file")
    parser.add_argument("--engine", type=int, default=1, help="engine whose late_valid loses its reset")
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.rtl, "*.v")))
    if not sources:
        sys.exit(f"make_mutant: no RTL in {args.rtl}")
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    for source in sources:
        name = os.path.basename(source)
        with open(source) as handle:
            text = handle.read()
        for old, new in PATCHES.get(name, []):
            if text.count(old) != 1:
                sys.exit(f"make_mutant: {old.strip()!r} found {text.count(old)} times in {source}, expected once")
            text = text.replace(old, new.format(engine=args.engine))
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(text)
    missing = set(PATCHES) - {os.path.basename(source) for source in sources}
    if missing:
        sys.exit(f"make_mutant: {', '.join(sorted(missing))} not in {args.rtl}")


if __name__ == "__main__":
    main()
