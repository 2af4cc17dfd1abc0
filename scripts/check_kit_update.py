#!/usr/bin/env python3
import argparse
import gzip
import math
import re
import sys
import tomllib
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

PROJECT_DIR = Path(__file__).resolve().parent.parent
RELATIVE_TOLERANCE = 1e-5
CELL_SPLIT = re.compile(r'^\s*cell\s*\(\s*"?', re.MULTILINE)
FLOP_GROUP = re.compile(r'^\s*ff(_bank)?\s*\(', re.MULTILINE)
CELL_NAME = re.compile(r'^(\w+?)x(\d*p?\d+)([A-Za-z]*)_ASAP7_75t_([A-Z]+)$')


class CheckError(Exception):
    pass


def report(ok, text):
    print(f"{'PASS' if ok else 'FAIL'} {text}")
    return ok


def is_number(word):
    try:
        float(word)
    except ValueError:
        return False
    return True


def close(actual, expected):
    return math.isclose(actual, expected, rel_tol=RELATIVE_TOLERANCE, abs_tol=1e-30)


def read_factors(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    factors = {layer: float(group["factor"]) for group in config["capacitance"] for layer in group["layers"]}
    return factors, config["ban"]


def routing_layers(platform_dir):
    text = "".join(path.read_text() for path in sorted((platform_dir / "lef").glob("*tech*.lef")))
    names = re.findall(r'^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING\s*;', text, re.MULTILINE)
    if not names:
        raise CheckError("no routing layers in the technology LEF")
    return names


# extraction rules

def rules_tables(path, layers):
    # yields (line number, words, layer, table kind or None for lines outside a table)
    lines = path.read_text().splitlines()
    layer = kind = None
    remaining = 0
    header = re.compile(r'^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b')
    for number, line in enumerate(lines, 1):
        words = line.split()
        match = header.match(line)
        if remaining:
            if len(words) != 4 or not all(is_number(word) for word in words):
                raise CheckError(f"{path}:{number}: not a table row: {line}")
            remaining -= 1
            yield number, words, layer, kind
            continue
        if match:
            layer = layers[int(match.group(1)) - 1]
            kind = match.group(2)
        elif words[:2] == ["DIST", "count"]:
            remaining = int(words[2])
        elif not (not words or line.startswith(("Extraction Rules", "DIAGMODEL", "LayerCount", "DensityRate",
                                                  "DensityModel", "END DensityModel", "END DIST", "WIDTH Table"))):
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        yield number, words, layer, None
    if remaining:
        raise CheckError(f"{path}: ends inside a table")


def check_rules(kit, scaled, layers, factors):
    kit_lines = list(rules_tables(kit, layers))
    new_lines = list(rules_tables(scaled, layers))
    if len(kit_lines) != len(new_lines):
        return report(False, f"rules: {scaled} has {len(new_lines)} lines, the kit {len(kit_lines)}")

    ratios = {layer: [] for layer in factors}
    faults = []
    for (number, old, layer, kind), (_, new, new_layer, new_kind) in zip(kit_lines, new_lines):
        if (layer, kind) != (new_layer, new_kind) or len(old) != len(new):
            faults.append(f"line {number}: structure differs")
            continue
        if kind is None:
            if old != new:
                faults.append(f"line {number}: '{' '.join(new)}' against '{' '.join(old)}'")
            continue
        for column, (before, after) in enumerate(zip(old, new)):
            capacitance = kind != "RESOVER" and column in (1, 2)
            factor = factors.get(layer, 1.0) if capacitance else 1.0
            if not close(float(after), float(before) * factor):
                faults.append(f"line {number} column {column + 1} ({layer} {kind}): {after} against {before} x {factor:g}")
            elif capacitance and layer in ratios and float(before) != 0:
                ratios[layer].append(float(after) / float(before))

    for layer, values in ratios.items():
        if not values:
            faults.append(f"{layer}: no capacitance value to scale")
    for fault in faults[:10]:
        print(f"  {fault}")
    if len(faults) > 10:
        print(f"  ... {len(faults) - 10} more")
    summary = ", ".join(f"{layer} x{min(values):.4f}..{max(values):.4f} ({len(values)})"
                        for layer, values in ratios.items() if values)
    return report(not faults, f"rules: {scaled} against {kit}: {len(faults)} faults; {summary}")


# layer RC

def rc_commands(path, sources_kit=False):
    commands = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if sources_kit and words[0] == "source" and len(words) == 2 and words[1].endswith("/setRC.tcl"):
            continue
        if words[0] not in ("set_layer_rc", "set_wire_rc"):
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        options = {}
        iterator = iter(words[1:])
        for word in iterator:
            if word in ("-signal", "-clock"):
                options["target"] = word
            elif word in ("-layer", "-via"):
                options["target"] = next(iterator)
            elif word in ("-resistance", "-capacitance"):
                options[word[1:]] = float(next(iterator))
            else:
                raise CheckError(f"{path}:{number}: unparsed option {word}")
        key = (words[0], options.get("target"))
        commands.append((key, options))
    return commands


def check_layer_rc(setrc, project_rc, scaled, factors):
    faults = []
    written = {}
    for key, options in rc_commands(scaled):
        if key in written:
            faults.append(f"{key[1]} is set twice")
        written[key] = options

    expected = {key: dict(options) for key, options in rc_commands(setrc)}
    for key, options in expected.items():
        if key[0] == "set_layer_rc" and key[1] in factors:
            options["capacitance"] *= factors[key[1]]
    for key, options in rc_commands(project_rc, sources_kit=True):
        expected[key] = options
    for layer in factors:
        if ("set_layer_rc", layer) not in expected:
            faults.append(f"{layer} has no set_layer_rc line in {setrc}")

    for key in sorted(set(expected) | set(written), key=str):
        if key not in written:
            faults.append(f"{key[0]} {key[1]} missing")
        elif key not in expected:
            faults.append(f"{key[0]} {key[1]} not in the kit or the project's file")
        elif written[key].keys() != expected[key].keys() or not all(
                close(written[key][name], expected[key][name]) for name in expected[key] if name != "target"):
            faults.append(f"{key[0]} {key[1]}: {written[key]} against {expected[key]}")
    for fault in faults:
        print(f"  {fault}")
    scaled_layers = sorted(layer for layer in factors if ("set_layer_rc", layer) in written)
    return report(not faults, f"layer RC: {scaled} against {setrc}: {len(faults)} faults, "
                              f"{len(written)} commands, scaled {' '.join(scaled_layers)}")


# banned masters

def cells_of(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    cells = {}
    for body in CELL_SPLIT.split(text)[1:]:
        found = cells.setdefault(re.match(r'\w+', body).group(0), set())
        if FLOP_GROUP.search(body):
            found.add("flop")
        if "clock_gating_integrated_cell" in body:
            found.add("icg")
    return cells


def liberty_cells(platform_dir):
    folder = platform_dir / "lib" / "NLDM"
    paths = sorted(folder.glob("*.lib")) + sorted(folder.glob("*.lib.gz"))
    if not paths:
        raise CheckError(f"no Liberty files under {folder}")
    cells = {}
    with ProcessPoolExecutor(max_workers=8) as pool:
        for found in pool.map(cells_of, paths):
            for name, kinds in found.items():
                cells.setdefault(name, set()).update(kinds)
    return cells


def expected_bans(cells, ban):
    parsed = {name: CELL_NAME.match(name) for name in cells}
    kinds = {"flop": {name for name, kinds in cells.items() if "flop" in kinds
                      and name.endswith(tuple(f"_ASAP7_75t_{flavour}" for flavour in ban["flop_flavours"]))}}
    families = list(ban["smallest_cells"]) + (["ICG"] if ban.get("smallest_clock_gate") else [])
    for family in families:
        chosen = set()
        for flavour in ban["smallest_flavours"]:
            drives = {}
            for name, match in parsed.items():
                if not match or match.group(4) != flavour:
                    continue
                member = "icg" in cells[name] if family == "ICG" else match.group(1) == family
                if member:
                    drive = match.group(2)
                    drives[name] = float(drive.replace("p", ".")) if not drive.startswith("p") else float("0." + drive[1:])
            if drives:
                smallest = min(drives.values())
                chosen |= {name for name, drive in drives.items() if drive == smallest}
        kinds[family.lower()] = chosen
    return kinds


def check_dont_use(platform_dir, dont_use, make_file, ban):
    listed = [line.strip() for line in dont_use.read_text().splitlines() if line.strip()]
    kinds = expected_bans(liberty_cells(platform_dir), ban)
    expected = set().union(*kinds.values())
    faults = []
    for kind, names in kinds.items():
        if not names:
            faults.append(f"the Liberty query gives no {kind} cell")
    missing = sorted(expected - set(listed))
    extra = sorted(set(listed) - expected)
    if missing:
        faults.append(f"missing {' '.join(missing)}")
    if extra:
        faults.append(f"not banned by the kit update {' '.join(extra)}")
    if len(listed) != len(set(listed)):
        faults.append("names repeated")
    make_words = make_file.read_text().split()
    if make_words[:2] != ["KIT_DONT_USE", "="] or sorted(make_words[2:]) != sorted(listed):
        faults.append(f"{make_file} does not hold the same list")
    for fault in faults:
        print(f"  {fault}")
    counts = ", ".join(f"{kind} {len(names)}" for kind, names in kinds.items())
    return report(not faults, f"dont_use: {len(listed)} listed, the Liberty query gives {len(expected)} ({counts})")


def main():
    parser = argparse.ArgumentParser(description="Compare the kit-update setup with the installed kit.")
    parser.add_argument("--platform", type=Path, default=Path("/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--setup", type=Path, default=PROJECT_DIR / "build" / "kit_update")
    parser.add_argument("--config", type=Path, default=PROJECT_DIR / "eco" / "kit_update.toml")
    parser.add_argument("--project-rc", type=Path, default=PROJECT_DIR / "flow" / "layer_rc.tcl")
    parser.add_argument("--rules", type=Path, help="rules file to check instead of the setup's")
    parser.add_argument("--layer-rc", type=Path, help="layer RC file to check instead of the setup's")
    parser.add_argument("--dont-use", type=Path, help="list to check instead of the setup's")
    args = parser.parse_args()

    factors, ban = read_factors(args.config)
    layers = routing_layers(args.platform)
    results = [
        check_rules(args.platform / "rcx_patterns.rules", args.rules or args.setup / "rcx_patterns.rules",
                    layers, factors),
        check_layer_rc(args.platform / "setRC.tcl", args.project_rc, args.layer_rc or args.setup / "layer_rc.tcl",
                       factors),
        check_dont_use(args.platform, args.dont_use or args.setup / "dont_use.txt", args.setup / "dont_use.mk", ban),
    ]
    print(f"kit check: {sum(results)} of {len(results)} pass")
    return 0 if all(results) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError, IndexError, StopIteration) as error:
        print(f"FAIL kit check: {error}")
        sys.exit(1)
