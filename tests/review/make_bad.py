#!/usr/bin/env python3
import argparse
import glob
import os
import shutil
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
SUFFIXES = ("in", "exp", "cnt", "err")

# name: file, text, replacement
MUTANTS = {
    "ready0": ("in_format.v", "space_ok[engine_next];", "space_ok[0];"),
    "ready1": ("in_format.v", "space_ok[engine_next];", "space_ok[1];"),
    "pps_any": ("in_format.v", "(mode == PEND) & (&engine_idle) & mux_idle;", "(mode == PEND);"),
    "pps_early": ("in_format.v", "(mode == PEND) & (&engine_idle) & mux_idle;", "(mode == PEND) & mux_idle;"),
    "pps_mux": ("in_format.v", "(mode == PEND) & (&engine_idle) & mux_idle;", "(mode == PEND) & (&engine_idle);"),
    "slow_drain": ("rate_buffer.v", "wire        writing = (write_count != 3'd0);",
                   "wire        writing = (write_count != 3'd0) & !step_valid & !len_valid;"),
}


def mutate_rtl(name, out):
    target, old, new = MUTANTS[name]
    os.makedirs(out, exist_ok=True)
    for path in sorted(glob.glob(os.path.join(ROOT, "rtl", "*.v"))):
        shutil.copy(path, out)
    path = os.path.join(out, target)
    with open(path) as handle:
        text = handle.read()
    if text.count(old) != 1:
        print("make_bad: %r found %d times in rtl/%s, expected once" % (old, text.count(old), target))
        return 1
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))
    print("make_bad: %s in %s" % (name, path))
    return 0


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def is_coded(line):
    return not (int(line, 16) >> 129) & 1


def bad_case(name, source, out, change, other):
    os.makedirs(out, exist_ok=True)
    for suffix in SUFFIXES:
        shutil.copy(os.path.join(source, "%s.%s.hex" % (other or name, suffix)),
                    os.path.join(out, "%s.%s.hex" % (name, suffix)))
    if other:
        print("make_bad: %s in %s holds %s" % (name, out, other))
        return 0

    path = os.path.join(out, "%s.exp.hex" % name)
    lines = read_lines(path)
    coded = [i for i in range(1, len(lines)) if is_coded(lines[i])]
    if change == "flip":
        # bit 0 of the middle coded word
        index = coded[len(coded) // 2]
        lines[index] = "%033x" % (int(lines[index], 16) ^ 1)
        print("make_bad: flipped bit 0 of expected word %d in %s" % (index - 1, path))
    else:
        # the first frame keeps ten coded words
        first_frame = []
        for i in coded:
            if first_frame and i != first_frame[-1] + 1:
                break
            first_frame.append(i)
        dropped = set(first_frame[10:])
        lines = [line for i, line in enumerate(lines) if i not in dropped]
        count_path = os.path.join(out, "%s.cnt.hex" % name)
        counts = read_lines(count_path)
        counts[2] = "%08x" % (len(lines) - 1)
        write_lines(count_path, counts)
        print("make_bad: the first frame in %s keeps 10 of its %d coded words" % (path, len(first_frame)))
    write_lines(path, lines)
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="kind", required=True)
    rtl = sub.add_parser("rtl", help="copy of rtl/ with one mutant")
    rtl.add_argument("name", choices=sorted(MUTANTS))
    rtl.add_argument("out")
    case = sub.add_parser("case", help="copy of a case with its expected words changed, or another case's files")
    case.add_argument("name")
    case.add_argument("source")
    case.add_argument("out")
    case.add_argument("--change", choices=("flip", "shrink"), default="flip")
    case.add_argument("--from", dest="other", help="write this case's files under the name")
    args = parser.parse_args()
    if args.kind == "rtl":
        return mutate_rtl(args.name, args.out)
    return bad_case(args.name, args.source, args.out, args.change, args.other)


if __name__ == "__main__":
    sys.exit(main())
