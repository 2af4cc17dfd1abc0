#!/usr/bin/env python3
import argparse
import glob
import os
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="RTL folder to copy")
    parser.add_argument("target", help="folder of the copy, emptied first")
    parser.add_argument("--old", help="text to replace, which must occur exactly once in the RTL files")
    parser.add_argument("--new", help="text put in its place")
    parser.add_argument("--unchanged", action="store_true", help="copy the RTL without an edit")
    args = parser.parse_args()

    if args.unchanged == (args.old is not None) or (args.old is None) != (args.new is None):
        parser.error("give either --old and --new, or --unchanged")
    if args.old == "":
        parser.error("--old is empty")

    files = sorted(glob.glob(os.path.join(args.source, "*.v")))
    if not files:
        print("make_bad_rtl: no Verilog files in %s" % args.source)
        return 1
    texts = {}
    for path in files:
        with open(path) as handle:
            texts[os.path.basename(path)] = handle.read()

    # the count runs over all files, so that an edit can never land in a second place
    edited = None
    if not args.unchanged:
        counts = {name: text.count(args.old) for name, text in texts.items()}
        total = sum(counts.values())
        if total != 1:
            places = ", ".join("%s %d" % (name, count) for name, count in counts.items() if count)
            print("make_bad_rtl: %r found %d times in %s, expected once%s"
                  % (args.old, total, args.source, " (%s)" % places if places else ""))
            return 1
        edited = next(name for name, count in counts.items() if count)
        texts[edited] = texts[edited].replace(args.old, args.new)

    if os.path.isdir(args.target):
        shutil.rmtree(args.target)
    os.makedirs(args.target)
    for name, text in texts.items():
        with open(os.path.join(args.target, name), "w") as handle:
            handle.write(text)

    if edited is None:
        print("make_bad_rtl: %s is an unchanged copy of %s" % (args.target, args.source))
    else:
        print("make_bad_rtl: %s is %s with one edit in %s" % (args.target, args.source, edited))
    return 0


if __name__ == "__main__":
    sys.exit(main())
