#!/usr/bin/env python3
"""Verdict of one top-level trial, from the files that its sessions left in its folder.

Prints one PASS or FAIL line for each item: the views read, the route, the router's DRC, then setup at SS and
hold at FF for each port group that the budgets name. A missing or unreadable file, a session that ended
with an error, or a group without a slack is a failure.

usage: verdict.py TRIAL_DIR LEVEL SECONDS
Exit status 0 when every item passes, 1 otherwise.
"""
import re
import sys
from pathlib import Path

SESSIONS = ("route", "ss", "ff")


def read(path):
    try:
        return path.read_text()
    except OSError:
        return None


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 1
    work, level, seconds = Path(sys.argv[1]), sys.argv[2], sys.argv[3]
    lines = []

    def item(ok, name, text):
        lines.append((ok, f"{'PASS' if ok else 'FAIL'} top-trial {level} {name}: {text}"))

    for session in SESSIONS:
        status = (read(work / f"{session}.status") or "missing").strip()
        if status != "0":
            item(False, f"session {session}", f"exit status {status}, see {work / f'{session}.log'}")

    misses = read(work / "misses.txt")
    budgets = read(work / "budgets.tcl")
    if misses is None or budgets is None:
        item(False, "views", "the generator wrote no port list (see make_top.log)")
    elif misses.strip():
        listed = misses.strip().splitlines()
        item(False, "views", f"{len(listed)} misses: " + "; ".join(listed[:6]) + (" ..." if len(listed) > 6 else ""))
    else:
        item(True, "views", "abstract, SS and FF models agree on every signal pin")

    route = read(work / "route.rpt")
    fields = dict(re.findall(r"^(\w+) (.*)$", route or "", re.M))
    nets = re.fullmatch(r"(\d+) joined (\d+)", fields.get("nets", ""))
    if not nets or "die" not in fields or "pins" not in fields:
        item(False, "route", "no route summary")
    else:
        total, joined = int(nets.group(1)), int(nets.group(2))
        die = " x ".join(f"{float(v):g}" for v in fields["die"].split())
        text = f"die {die} um, {fields['pins']} top pins, {joined} of {total} nets joined top pin to block pin"
        if joined != total:
            text += f" (open: {fields.get('open', '').strip()})"
        item(total > 0 and joined == total and int(fields["pins"]) == total, "route", text)

    drc = read(work / "drc.rpt")
    if drc is None or route is None:
        item(False, "drc", "no DRC report")
    else:
        count = len(re.findall(r"^violation type:", drc, re.M))
        kinds = sorted(set(re.findall(r"^violation type: (.+)$", drc, re.M)))
        drc_nets = sorted(set(re.findall(r"net:(\S+)", drc)))
        text = f"{count} violations"
        if count:
            text += f" ({', '.join(kinds)}) on {len(drc_nets)} nets: " + " ".join(drc_nets[:8])
            text += " ..." if len(drc_nets) > 8 else ""
        item(count == 0, "drc", text)

    groups = sorted(set(re.findall(r"^  \{\{[^}]+\} (\S+) (input|output) ", budgets or "", re.M)))
    for corner, check in (("ss", "setup"), ("ff", "hold")):
        report = read(work / f"timing_{corner}.rpt")
        found = {}
        for group, direction, ports, slack in re.findall(r"^group (\S+) (input|output) \w+ (\d+) (\S+)$",
                                                         report or "", re.M):
            found[(group, direction)] = (int(ports), slack)
        clocks = re.findall(r"^clock (\S+) \S+ \S+ (\S+)$", report or "", re.M)
        arrival = ", ".join(f"{name} {float(value):.1f} ps" for name, value in clocks)
        if not groups:
            item(False, check, "no port budgets")
        for group, direction in groups:
            name = f"{check} {group} {direction}s"
            if (group, direction) not in found:
                item(False, name, f"no report section at {corner.upper()}")
                continue
            ports, slack = found[(group, direction)]
            if not re.fullmatch(r"-?\d+(\.\d+)?", slack):
                item(False, name, f"no slack at {corner.upper()} ({ports} ports)")
                continue
            item(float(slack) >= 0, name, f"worst slack {float(slack):+.1f} ps at {corner.upper()} over {ports} "
                                          f"ports (register clock arrival {arrival})")

    for _, text in lines:
        print(text)
    failed = sum(1 for ok, _ in lines if not ok)
    print(f"top-trial {level}: {len(lines) - failed} passed, {failed} failed, {seconds} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
