#!/usr/bin/env python3
"""Judges one equivalence job from the checker's exit status and its report.

usage: equiv_verdict.py REPORT.json EXIT_STATUS equivalent|different
"equivalent" passes only on exit 0 with verdict EQUIVALENT, compare points compared and no difference;
"different" passes only on exit 1 with at least one difference found. Anything else fails, a missing or
unreadable report too.
"""
import json
import sys


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in ("equivalent", "different"):
        print(__doc__)
        return 1
    path, status, expected = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    try:
        report = json.load(open(path))
        verdict = report["verdict"]
        comparison = report["comparison"]
        compared = comparison["compare_points_compared"]
        differences = comparison["differences_found"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL {path}: report unreadable ({error})")
        return 1
    line = f"exit {status}, verdict {verdict}, {compared} compare points, {differences} differences"
    if expected == "equivalent":
        good = status == 0 and verdict == "EQUIVALENT" and compared > 0 and differences == 0
    else:
        good = status == 1 and differences > 0
    print(f"{'PASS' if good else 'FAIL'} {path}: {line}, expected {expected}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
