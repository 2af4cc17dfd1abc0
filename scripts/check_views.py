#!/usr/bin/env python3
"""Check of the hand-off views of one design (the routed block or its kit-update ECO).

Each timing model must come from a session with its own corner alone: with several corners loaded, the
fast model would get the slow clock-to-output and hide hold misses at the top. The check therefore asks,
for every output pin of the models, that the clock-to-output delay at the table's first point falls
strictly from SS to TT to FF, and that every output has such an arc at each corner. It also asks for
every file of the hand-off, and a SPEF per corner that names the design and holds the same nets.

usage: check_views.py VIEWS_DIR
Exit status 0 when every item holds, 1 otherwise (and for a missing or unreadable file).
"""
import gzip
import re
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
DESIGN = "leech_dsc"


def clock_to_output(text):
    """First cell_rise value of the first clock arc of each output pin, by pin name."""
    delays = {}
    outputs = set()
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        name, body = match.group(1), match.group(2)
        if not re.search(r"direction : output;", body):
            continue
        outputs.add(name)
        arc = re.search(r'timing_type : rising_edge;.*?cell_rise\([^)]*\) \{\s*values\("([-0-9.eE]+)', body, re.S)
        if arc:
            delays[name] = float(arc.group(1))
    return outputs, delays


def spef_nets(path):
    opener = gzip.open if path.suffix == ".gz" else open
    design, nets = None, 0
    with opener(path, "rt") as spef:
        for line in spef:
            if line.split()[:1] == ["*DESIGN"]:
                design = line.split()[1].strip('"')
            elif line.startswith("*D_NET"):
                nets += 1
    return design, nets


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 1
    views = Path(sys.argv[1])
    fails = []
    wanted = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}.pwr.v"]
    wanted += [f"{DESIGN}_{c}.lib" for c in CORNERS] + [f"{DESIGN}_{c}.spef" for c in CORNERS]
    for name in wanted:
        path = views / name
        if not path.is_file() or path.stat().st_size == 0:
            fails.append(f"missing or empty: {name}")
    if fails:
        for line in fails:
            print("FAIL", line)
        return 1

    models = {}
    for corner in CORNERS:
        outputs, delays = clock_to_output((views / f"{DESIGN}_{corner}.lib").read_text())
        if not outputs:
            fails.append(f"{corner}: no output pin read from the model")
        for name in sorted(outputs - set(delays)):
            fails.append(f"{corner}: output {name} has no clock-to-output arc")
        models[corner] = (outputs, delays)
    if len({frozenset(models[c][0]) for c in CORNERS}) != 1:
        fails.append("the models do not have the same output pins")
    compared = 0
    for name in sorted(models["ss"][1]):
        values = [models[c][1].get(name) for c in CORNERS]
        if None in values:
            continue
        compared += 1
        if not values[0] > values[1] > values[2]:
            fails.append(f"{name}: clock-to-output ss {values[0]} tt {values[1]} ff {values[2]} ps does not fall "
                         "from SS to FF (a model written with another corner loaded?)")

    counts = {}
    for corner in CORNERS:
        design, nets = spef_nets(views / f"{DESIGN}_{corner}.spef")
        if design != DESIGN or nets == 0:
            fails.append(f"{corner}: SPEF names design {design!r} with {nets} nets")
        counts[corner] = nets
    if len(set(counts.values())) != 1:
        fails.append(f"the SPEF files hold different net counts: {counts}")

    for line in fails:
        print("FAIL", line)
    print(f"views {views}: {compared} outputs compared across {', '.join(CORNERS)}; "
          f"SPEF nets {counts.get('ss')}; {'FAIL' if fails else 'PASS'}")
    return 1 if fails else 0


if __name__ == "__main__":
    sys.exit(main())
