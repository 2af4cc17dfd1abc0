#!/usr/bin/env python3
import argparse
import os
import re
import sys

QUEUE_DEPTH = 6
ENGINES = 2

LINE = re.compile(r"^WRITE_QUEUE (\S+) level_peak (\d+) region_peak (\d+) words (\d+) count_differs (\d+) "
                  r"frames (\d+(?:,\d+)*)$")
ENGINE = re.compile(r"\.u_engine\[(\d+)\]\.")


def judge(path):
    problems = []
    levels = {}
    with open(path) as handle:
        lines = handle.read().splitlines()

    for line in lines:
        if not line.startswith("WRITE_QUEUE"):
            continue
        match = LINE.match(line)
        engine = ENGINE.search(line)
        if not match or not engine:
            problems.append("unparsed probe line: %s" % line)
            continue
        number = int(engine.group(1))
        if number in levels:
            problems.append("engine %d reported twice" % number)
        levels[number] = [int(match.group(i)) for i in range(2, 6)] + [match.group(6)]

    if not any(line == "BENCH PASS" for line in lines) or any(line.startswith("BENCH FAIL") for line in lines):
        problems.append("the run did not pass")
    if not levels:
        problems.append("the probe printed nothing")
    elif sorted(levels) != list(range(ENGINES)):
        problems.append("engines %s reported, expected 0 to %d" % (sorted(levels), ENGINES - 1))

    run = os.path.basename(path).rsplit(".", 1)[0]
    for number in sorted(levels):
        level, region, words, differs, frames = levels[number]
        print("%-12s engine %d  write queue peak %d of %d  region peak %2d of 64 (by frame %s)  %d words written" % (
            run, number, level, QUEUE_DEPTH, region, frames, words))
        if level > QUEUE_DEPTH:
            problems.append("engine %d: write queue peak %d above the queue's depth of %d" % (number, level, QUEUE_DEPTH))
        if differs:
            problems.append("engine %d: write_count differed from the probe's count in %d cycles" % (number, differs))
    for problem in problems:
        print("%-12s %s" % (run, problem))
    return not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="logs of probe runs")
    args = parser.parse_args()
    failed = [path for path in args.logs if not judge(path)]
    if failed:
        print("queue_levels: %d of %d runs failed" % (len(failed), len(args.logs)))
        return 1
    print("queue_levels: %d runs within the write queue's depth" % len(args.logs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
