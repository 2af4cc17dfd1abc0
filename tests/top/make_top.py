#!/usr/bin/env python3
"""Top-level netlist, port budgets and misses for the top-level trial of one level's views.

usage: make_top.py LEF SS_LIB FF_LIB LIMITS OUT_DIR
"""
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

# the constraints bound the resets from pin to synchronizer, which a model cannot hold, so they get no budget
RESETS = ("rst_n", "link_rst_n")


def lef_pins(path):
    text = path.read_text()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    if not macro:
        raise ValueError(f"{path}: no MACRO")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        pins[name] = direction.group(1).lower() if direction else "missing"
    return macro.group(1), pins


def liberty_pins(path):
    text = path.read_text()
    cell = re.search(r'\n  cell ?\("?([^")]+)"?\)', text)
    if not cell:
        raise ValueError(f"{path}: no cell")
    pins = {}
    for name, body in re.findall(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        direction = re.search(r"direction : (\w+);", body)
        clocks = set()
        for related, kind in re.findall(r'related_pin : "([^"]+)";(?:\s*timing_sense : \w+;)?\s*timing_type : (\w+);',
                                        body):
            if kind in ("setup_rising", "hold_rising", "rising_edge"):
                clocks.add(related)
        pins[name] = (direction.group(1) if direction else "missing", sorted(clocks))
    return cell.group(1), pins


def bus_ports(names):
    """Indices of each port name; a scalar has the index None."""
    buses = {}
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(index)
    return buses


def main():
    if len(sys.argv) != 6:
        print(__doc__)
        return 1
    lef, ss_lib, ff_lib, limits, out = (Path(arg) for arg in sys.argv[1:])
    out.mkdir(parents=True, exist_ok=True)
    macro, pins = lef_pins(lef)
    models = {corner: liberty_pins(path) for corner, path in (("ss", ss_lib), ("ff", ff_lib))}
    timing = tomllib.loads(limits.read_text())["timing"]
    entries = timing["port"]

    misses = []
    for corner, (cell, lib) in models.items():
        if cell != macro:
            misses.append(f"{corner} model: cell {cell}, abstract {macro}")
        for name in sorted(set(pins) - set(lib)):
            misses.append(f"{corner} model: no pin {name}")
        for name in sorted(set(lib) - set(pins)):
            misses.append(f"abstract: no pin {name} of the {corner} model")
        for name in sorted(set(pins) & set(lib)):
            if lib[name][0] != pins[name]:
                misses.append(f"{corner} model: {name} is {lib[name][0]}, in the abstract {pins[name]}")

    # budgets in ps, by port name. a port without an entry of its own takes that of the entry whose ports
    # use the same clock in the model, as the functional constraints give the scan ports the core budget
    func = [e for e in entries if "func" in e.get("modes", ["func"])]
    board = next((e for e in entries if e["name"] == "*"), {})
    ss = models["ss"][1]
    by_clock = {}
    for entry in func:
        if "input_ns" not in entry:
            continue
        for name in pins:
            if fnmatch.fnmatchcase(name, entry["name"]) and name in ss:
                for clock in ss[name][1]:
                    by_clock.setdefault(clock, entry)

    rows = []
    for name in sorted(pins):
        direction, clocks = ss.get(name, ("missing", []))
        if pins[name] not in ("input", "output") or not clocks or name in RESETS:
            continue
        own = next((e for e in func if "input_ns" in e and fnmatch.fnmatchcase(name, e["name"])), None)
        for clock in clocks:
            entry = own or by_clock.get(clock)
            if entry is None:
                misses.append(f"limits: no budget for {name} on {clock}")
                continue
            low, high = entry["input_ns" if direction == "input" else "output_ns"]
            group = next((f"{prefix}*" for prefix in ("in_", "out_", "scan_") if name.startswith(prefix)), name)
            rows.append(f"  {{{{{name}}} {group} {direction} {clock} {high * 1000:g} {low * 1000:g}}}")
    (out / "misses.txt").write_text("".join(f"{line}\n" for line in misses))

    clocks = []
    for entry in timing["clock"]:
        if "func" in entry.get("modes", ["func"]):
            hold, setup = entry["uncertainty_ns"]
            clocks.append(f"  {{{entry['name']} {entry['period_ns'] * 1000:g} {setup * 1000:g} {hold * 1000:g}}}")
    lines = [f"set top_driver {board.get('driver', 'BUFx2_ASAP7_75t_R')}",
             f"set top_load_ff {board.get('load_ff', 5)}",
             "# clock, period, setup and hold uncertainty (ps)",
             "set top_clocks {", *clocks, "}",
             "# port, group, direction, clock, late and early budget (ps)",
             "set top_budgets {", *rows, "}", ""]
    (out / "budgets.tcl").write_text("\n".join(lines))

    buses = bus_ports(pins)
    decls, links = [], []
    for base, indices in sorted(buses.items()):
        direction = pins[base if indices == [None] else f"{base}[{indices[0]}]"]
        kind = {"input": "input", "output": "output"}.get(direction, "inout")
        width = "" if indices == [None] else f"[{max(indices)}:{min(indices)}] "
        decls.append(f"  {kind} {width}{base};")
        links.append(f"    .{base}({base})")
    verilog = [f"module {macro}_top ({', '.join(sorted(buses))});", *decls, "",
               f"  {macro} u_block (", ",\n".join(links), "  );", "endmodule", ""]
    (out / "top.v").write_text("\n".join(verilog))

    print(f"top: {len(pins)} signal pins of {macro}, {len(rows)} budgeted port checks, {len(misses)} misses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
