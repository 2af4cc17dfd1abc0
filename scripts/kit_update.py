#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
import tomllib
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

PROJECT_DIR = Path(__file__).resolve().parent.parent
CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)')
STATE_RE = re.compile(r'^\s*(ff|ff_bank|latch|latch_bank)\s*\(')
NAME_RE = re.compile(r'^(?P<base>.+?)x(?P<drive>p?\d+(?:p\d+)?)(?P<rest>[A-Za-z]*)_ASAP7_75t_(?P<flavour>[A-Z]+)$')
RULE_KINDS = ("RESOVER", "OVER", "UNDER", "DIAGUNDER", "OVERUNDER")


class KitError(Exception):
    pass


def load_config(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    factors = {}
    for group in config["capacitance"]:
        for layer in group["layers"]:
            if layer in factors:
                raise KitError(f"{path}: layer {layer} is named twice")
            factors[layer] = float(group["factor"])
    return factors, config["ban"]


def open_text(path):
    if path.name.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def liberty_files(platform_dir):
    folder = platform_dir / "lib" / "NLDM"
    files = sorted(folder.glob("*.lib")) + sorted(folder.glob("*.lib.gz"))
    if not files:
        raise KitError(f"no Liberty files under {folder}")
    return files


def scan_liberty(path):
    cells = {}
    current = None
    with open_text(path) as handle:
        for line in handle:
            if "cell" in line:
                match = CELL_RE.match(line)
                if match:
                    current = cells.setdefault(match.group(1), set())
                    continue
                if "clock_gating_integrated_cell" in line and current is not None:
                    current.add("icg")
                    continue
            if current is not None and ("ff" in line or "latch" in line):
                match = STATE_RE.match(line)
                if match:
                    current.add(match.group(1))
    return str(path), cells


def query_liberty(platform_dir, workers=8):
    cells = {}
    with ProcessPoolExecutor(max_workers=workers) as pool:
        for _, found in pool.map(scan_liberty, liberty_files(platform_dir)):
            for name, groups in found.items():
                cells.setdefault(name, set()).update(groups)
    return cells


def drive_of(text):
    value = text.replace("p", ".")
    return float("0" + value if value.startswith(".") else value)


def banned_masters(cells, ban):
    kinds = {}

    # flip-flops of the banned flavours
    flops = []
    for name, groups in cells.items():
        match = NAME_RE.match(name)
        flavour = match.group("flavour") if match else name.rsplit("_", 1)[-1]
        if flavour in ban["flop_flavours"] and groups & {"ff", "ff_bank"}:
            flops.append(name)
    kinds["flop"] = sorted(flops)

    # smallest drive per flavour
    families = {base: (lambda name, groups, base=base: NAME_RE.match(name).group("base") == base)
                for base in ban["smallest_cells"]}
    if ban.get("smallest_clock_gate"):
        families["ICG"] = lambda name, groups: "icg" in groups
    for family, member in families.items():
        chosen = []
        for flavour in ban["smallest_flavours"]:
            candidates = []
            for name, groups in cells.items():
                match = NAME_RE.match(name)
                if match and match.group("flavour") == flavour and member(name, groups):
                    candidates.append((drive_of(match.group("drive")), name))
            if not candidates:
                raise KitError(f"no {family} cell of flavour {flavour} in the Liberty files")
            smallest = min(drive for drive, _ in candidates)
            chosen += [name for drive, name in candidates if drive == smallest]
        kinds[family.lower()] = sorted(chosen)

    for kind, names in kinds.items():
        if not names:
            raise KitError(f"the Liberty query found no banned {kind} cell")
    return kinds


def routing_layers(platform_dir):
    layers = []
    for lef in sorted((platform_dir / "lef").glob("*tech*.lef")):
        name = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                name = words[1]
            elif words[:3] == ["TYPE", "ROUTING", ";"] and name and name not in layers:
                layers.append(name)
    if not layers:
        raise KitError(f"no routing layers in the technology LEF of {platform_dir}")
    return layers


def format_number(value):
    return "0" if value == 0 else f"{value:.9g}"


def scale_rules(source, layers, factors):
    lines = source.read_text().splitlines()
    output = []
    layer = kind = None
    rows = 0
    for number, line in enumerate(lines, 1):
        words = line.split()
        if rows:
            if len(words) != 4:
                raise KitError(f"{source}:{number}: expected a row of 4 numbers")
            values = [float(word) for word in words]
            factor = factors.get(layer, 1.0)
            # resistance tables hold spacings and resistance only (their third column is a spacing in
            # the last row), so only coupling and fringe of the capacitance tables are scaled
            if factor != 1.0 and kind != "RESOVER":
                words = [format_number(values[i] * factor) if i in (1, 2) else words[i] for i in range(4)]
                line = " ".join(words)
            rows -= 1
        elif not words or line in ("Extraction Rules for OpenRCX", "DIAGMODEL ON", "DIAGMODEL OFF"):
            pass
        elif words[0] in ("LayerCount", "DensityRate", "DensityModel") or words[:2] == ["END", "DensityModel"]:
            pass
        elif words[:2] == ["END", "DIST"]:
            pass
        elif words[0] == "Metal" and len(words) >= 3 and words[2] in RULE_KINDS:
            index = int(words[1])
            layer = layers[index - 1] if index <= len(layers) else f"Metal{index}"
            kind = "OVERUNDER" if words[2] == "OVER" and "UNDER" in words[3:] else words[2]
        elif words[:2] == ["WIDTH", "Table"]:
            pass
        elif words[:2] == ["DIST", "count"] and len(words) == 5 and words[3] == "width":
            rows = int(words[2])
        else:
            raise KitError(f"{source}:{number}: unparsed line: {line}")
        output.append(line)
    if rows:
        raise KitError(f"{source}: ends inside a table")
    return "\n".join(output) + "\n"


def parse_rc_line(line):
    words = line.split()
    if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
        return None
    options = {}
    index = 1
    while index < len(words):
        word = words[index]
        if not word.startswith("-"):
            raise KitError(f"unparsed RC line: {line}")
        if word in ("-signal", "-clock"):
            options[word[1:]] = True
            index += 1
        else:
            options[word[1:]] = words[index + 1]
            index += 2
    return words[0], options


def scale_layer_rc(setrc, project_rc, factors):
    output = [f"# kit update: capacitance scaled from {setrc}"]
    for line in setrc.read_text().splitlines():
        parsed = parse_rc_line(line)
        stripped = line.strip()
        if parsed is None:
            if stripped and not stripped.startswith("#"):
                raise KitError(f"{setrc}: unparsed line: {line}")
            output.append(line)
            continue
        command, options = parsed
        layer = options.get("layer")
        if command == "set_layer_rc" and layer in factors:
            scaled = format_number(float(options["capacitance"]) * factors[layer])
            line = f"set_layer_rc -layer {layer} -resistance {options['resistance']} -capacitance {scaled}"
        output.append(line)

    output.append("")
    output.append(f"# kept from {project_rc}")
    for line in project_rc.read_text().splitlines():
        parsed = parse_rc_line(line)
        if parsed and parsed[0] == "set_layer_rc":
            if parsed[1].get("layer") in factors:
                raise KitError(f"{project_rc}: {parsed[1]['layer']} is set there and scaled by the kit update")
            output.append(line)
    return "\n".join(output) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the kit-update setup from the installed kit.")
    parser.add_argument("--platform", type=Path, default=Path("/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--out", type=Path, default=PROJECT_DIR / "build" / "kit_update")
    parser.add_argument("--config", type=Path, default=PROJECT_DIR / "eco" / "kit_update.toml")
    parser.add_argument("--layer-rc", type=Path, default=PROJECT_DIR / "flow" / "layer_rc.tcl")
    args = parser.parse_args()

    factors, ban = load_config(args.config)
    args.out.mkdir(parents=True, exist_ok=True)

    # banned masters
    cells = query_liberty(args.platform)
    kinds = banned_masters(cells, ban)
    banned = sorted({name for names in kinds.values() for name in names})
    (args.out / "dont_use.txt").write_text("\n".join(banned) + "\n")
    (args.out / "dont_use.mk").write_text("KIT_DONT_USE = " + " ".join(banned) + "\n")

    # estimates for placement and global route
    setrc = args.platform / "setRC.tcl"
    (args.out / "layer_rc.tcl").write_text(scale_layer_rc(setrc, args.layer_rc, factors))

    # extraction rules
    layers = routing_layers(args.platform)
    rules = scale_rules(args.platform / "rcx_patterns.rules", layers, factors)
    (args.out / "rcx_patterns.rules").write_text(rules)

    # summary
    summary = [f"platform {args.platform}", f"Liberty cells read {len(cells)}", "", "banned masters"]
    summary += [f"  {kind:6} {len(names):3}  {' '.join(names)}" for kind, names in kinds.items()]
    latches = sorted(name for name, groups in cells.items() if groups & {"latch", "latch_bank"}
                     and any(name.endswith(f"_ASAP7_75t_{flavour}") for flavour in ban["flop_flavours"]))
    summary += [f"  total  {len(banned):3}", f"  latches of the same flavours stay allowed: {' '.join(latches)}",
                "", "capacitance factors (resistance unchanged)"]
    summary += [f"  {layer} {factor:g}" for layer, factor in factors.items()]
    summary += [f"  other layers and vias 1", "",
                "set_wire_rc -signal and -clock name no layer and are kept as the kit gives them",
                "rcx_patterns.rules serves every corner, as the kit has one rules file"]
    (args.out / "kit_update.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    print(f"written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (KitError, OSError, KeyError, ValueError) as error:
        print(f"kit_update: {error}", file=sys.stderr)
        sys.exit(1)
