#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

PROJECT_DIR = Path(__file__).resolve().parent.parent
STD_CELL = re.compile(r'_ASAP7_75t_(R|L|SL|SRAM)$')
SEGMENT_KEYWORDS = {"SHAPE", "STYLE", "MASK"}
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "SHIELD"}
CHECKS = ("banned", "macros", "grid", "slvt")


class DefError(Exception):
    pass


def statements(lines, path):
    # joins the lines of a section into statements that end with ';'
    tokens = []
    for line in lines:
        words = line.split()
        if words[:1] == ["END"]:
            if tokens:
                raise DefError(f"{path}: statement cut off before {line.strip()}")
            return
        tokens.extend(words)
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []
    raise DefError(f"{path}: file ends inside a section")


def parse_component(tokens, path):
    if len(tokens) < 4 or tokens[0] != "-":
        raise DefError(f"{path}: unparsed component: {' '.join(tokens[:8])}")
    status = location = orient = None
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise DefError(f"{path}: unparsed placement of {tokens[1]}")
            status = token
            location = (int(tokens[index + 2]), int(tokens[index + 3]))
            orient = tokens[index + 5]
        elif token == "UNPLACED" and tokens[index - 1] == "+":
            status = token
    return tokens[1], tokens[2], status, location, orient


def parse_points(tokens, start, previous):
    # one '( x y [ext] )' with '*' taken from the previous point
    end = tokens.index(")", start)
    values = tokens[start + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"bad point {' '.join(tokens[start:end + 1])}")
    point = []
    for axis, value in enumerate(values):
        if value == "*":
            if previous is None or axis >= len(previous):
                raise DefError("'*' without a previous point")
            point.append(previous[axis])
        else:
            point.append(int(value))
    return tuple(point), end + 1


def parse_special_net(tokens, path):
    if tokens[0] != "-":
        raise DefError(f"{path}: unparsed special net: {' '.join(tokens[:8])}")
    name = tokens[1]
    use = None
    shapes = Counter()
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        index = tokens.index(")", index) + 1
    route = None
    segment = None
    previous = None

    def close_segment():
        if segment is not None:
            shapes[tuple(segment)] += 1

    while index < len(tokens):
        token = tokens[index]
        if token == ";":
            break
        if token == "+" and tokens[index + 1] in SEGMENT_KEYWORDS and segment is not None:
            segment.append((tokens[index + 1], tokens[index + 2]))
            index += 3
        elif token == "+":
            keyword = tokens[index + 1]
            close_segment()
            segment = None
            if keyword in ROUTE_KEYWORDS:
                route = keyword
                index += 2
                if keyword == "SHIELD":
                    route = f"SHIELD {tokens[index]}"
                    index += 1
                segment, previous = [route, tokens[index], tokens[index + 1]], None
                index += 2
            elif keyword == "USE":
                use = tokens[index + 2]
                index += 3
            elif keyword in ("RECT", "POLYGON"):
                end = index + 3
                while end < len(tokens) and tokens[end] == "(":
                    end = tokens.index(")", end) + 1
                shapes[tuple(tokens[index + 1:end])] += 1
                index = end
            elif keyword in ("SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP"):
                index += 3
            else:
                raise DefError(f"{path}: {name}: unparsed '+ {keyword}'")
        elif token == "NEW":
            close_segment()
            segment, previous = [route, tokens[index + 1], tokens[index + 2]], None
            index += 3
        elif segment is None:
            raise DefError(f"{path}: {name}: unparsed '{token}'")
        elif token == "(":
            previous, index = parse_points(tokens, index, previous)
            segment.append(previous)
        elif token == "DO":
            segment.append(tuple(tokens[index:index + 8]))
            index += 8
        elif token == "MASK":
            segment.append(("MASK", tokens[index + 1]))
            index += 2
        else:
            segment.append(token)
            index += 1
    close_segment()
    return name, use, shapes


def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise DefError(f"{path}: no such file")
    with open(path, "rb") as handle:
        handle.seek(max(0, os.path.getsize(path) - 4096))
        if b"END DESIGN" not in handle.read():
            raise DefError(f"{path}: no END DESIGN, the file is incomplete")

    layout = {"units": None, "site": None, "masters": Counter(), "macros": {}, "power": {}, "vias": {}}
    sections = set()
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                layout["units"] = int(words[3])
            elif head == "ROW" and layout["site"] is None:
                layout["site"] = int(words[-3])
            elif head == "VIAS":
                for tokens in statements(handle, path):
                    layout["vias"][tokens[1]] = tuple(tokens[2:])
                sections.add("VIAS")
            elif head == "COMPONENTS":
                count = 0
                for tokens in statements(handle, path):
                    name, master, status, location, orient = parse_component(tokens, path)
                    layout["masters"][master] += 1
                    if not STD_CELL.search(master):
                        layout["macros"][name] = (master, status, location, orient)
                    count += 1
                if count != int(words[1]):
                    raise DefError(f"{path}: {count} components, the header says {words[1]}")
                sections.add("COMPONENTS")
            elif head == "SPECIALNETS":
                count = 0
                for tokens in statements(handle, path):
                    name, use, shapes = parse_special_net(tokens, path)
                    if use in ("POWER", "GROUND"):
                        layout["power"][name] = shapes
                    count += 1
                if count != int(words[1]):
                    raise DefError(f"{path}: {count} special nets, the header says {words[1]}")
                sections.add("SPECIALNETS")
            if {"COMPONENTS", "SPECIALNETS"} <= sections:
                break
    for section in ("COMPONENTS", "SPECIALNETS"):
        if section not in sections:
            raise DefError(f"{path}: no {section} section")
    return layout


def is_physical(master, prefixes):
    return master.startswith(tuple(prefixes))


def check_banned(layout, dont_use):
    banned = [line.strip() for line in open(dont_use) if line.strip()]
    if not banned:
        raise DefError(f"{dont_use}: empty")
    found = {master: layout["masters"][master] for master in banned if layout["masters"][master]}
    total = sum(found.values())
    detail = ", ".join(f"{master} {count:,}" for master, count in sorted(found.items()))
    print(f"{'PASS' if not total else 'FAIL'} banned masters: {total:,} instances of the {len(banned)} "
          f"banned masters{': ' + detail if detail else ''}")
    return total == 0


def layer_counts(shapes):
    counts = Counter()
    for shape, count in shapes.items():
        counts[shape[1] if len(shape) > 1 else "?"] += count
    return counts


def check_macros(layout, base):
    if not base["macros"]:
        raise DefError("the frozen layout has no macro")
    faults = []
    for name, placed in sorted(base["macros"].items()):
        now = layout["macros"].get(name)
        if now != placed:
            faults.append(f"{name}: {now} against {placed}")
    for name in sorted(set(layout["macros"]) - set(base["macros"])):
        faults.append(f"{name}: not in the frozen layout")
    for fault in faults[:10]:
        print(f"  {fault}")
    masters = Counter(placed[0] for placed in base["macros"].values())
    kinds = ", ".join(f"{count} {master}" for master, count in masters.items())
    same = sum(layout["macros"].get(name) == placed for name, placed in base["macros"].items())
    print(f"{'PASS' if not faults else 'FAIL'} macros: {same} of {len(base['macros'])} ({kinds}) "
          f"with the frozen master, status, location and orientation")
    return not faults


def check_grid(layout, base):
    if not base["power"]:
        raise DefError("the frozen layout has no power or ground net")
    faults = []
    if layout["units"] != base["units"]:
        faults.append(f"units {layout['units']} against {base['units']}")
    totals = []
    for net in sorted(set(base["power"]) | set(layout["power"])):
        before = base["power"].get(net, Counter())
        after = layout["power"].get(net, Counter())
        for label, shapes in (("missing", before - after), ("added", after - before)):
            if shapes:
                by_layer = ", ".join(f"{layer} {count}" for layer, count in sorted(layer_counts(shapes).items()))
                faults.append(f"{net}: {sum(shapes.values())} shapes {label} ({by_layer})")
        used = {item for shape in before for item in shape if isinstance(item, str) and item in base["vias"]}
        for via in sorted(used):
            if layout["vias"].get(via) != base["vias"][via]:
                faults.append(f"{net}: via {via} defined otherwise")
        equal = sum((before & after).values())
        by_layer = " ".join(f"{layer} {count}" for layer, count in sorted(layer_counts(before).items()))
        totals.append(f"{net} {equal:,} of {sum(before.values()):,} ({by_layer})")
    for fault in faults:
        print(f"  {fault}")
    print(f"{'PASS' if not faults else 'FAIL'} power grid: wires and vias equal to the frozen layout's, "
          f"{'; '.join(totals)}")
    return not faults


def check_slvt(layout, limit, prefixes):
    cells = slvt = 0
    for master, count in layout["masters"].items():
        match = STD_CELL.search(master)
        if match and not is_physical(master, prefixes):
            cells += count
            if match.group(1) == "SL":
                slvt += count
    if not cells:
        raise DefError("no standard cell in the layout")
    share = slvt / cells
    print(f"{'PASS' if share <= limit else 'FAIL'} SLVT share: {slvt:,} of {cells:,} standard cells "
          f"({100 * share:.1f}%), limit {100 * limit:.0f}%; fill, decap and tap cells "
          f"({' '.join(prefix + '*' for prefix in prefixes)}) not counted")
    return share <= limit


def write_bad(base_path, folder, limit, prefixes):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    base = read_def(base_path)
    macro = sorted(base["macros"])[0]
    cells = sum(count for master, count in base["masters"].items()
                if STD_CELL.search(master) and not is_physical(master, prefixes))
    slvt = sum(count for master, count in base["masters"].items()
               if master.endswith("_SL") and not is_physical(master, prefixes))
    renames = int((limit + 0.10) * cells) - slvt

    with open(base_path) as source, \
            open(folder / "macro_moved.def", "w") as moved, \
            open(folder / "strap_removed.def", "w") as stripped, \
            open(folder / "slvt_heavy.def", "w") as heavy:
        section = None
        strap_gone = False
        for line in source:
            moved_line = stripped_line = heavy_line = line
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["SPECIALNETS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            elif section == "COMPONENTS" and len(words) > 2 and words[0] == "-":
                if words[1] == macro:
                    # one site to the right
                    at = words.index("(")
                    words[at + 1] = str(int(words[at + 1]) + base["site"])
                    moved_line = "    " + " ".join(words) + "\n"
                master = words[2]
                if renames > 0 and master.endswith("_ASAP7_75t_L") and not is_physical(master, prefixes):
                    words = line.split()
                    words[2] = master[:-1] + "SL"
                    heavy_line = "    " + " ".join(words) + "\n"
                    renames -= 1
            elif section == "SPECIALNETS" and not strap_gone and words[:1] == ["NEW"] \
                    and "STRIPE" in words and words.count("(") == 2 and words[1] not in ("M1", "M2"):
                stripped_line = ""
                strap_gone = True
            moved.write(moved_line)
            stripped.write(stripped_line)
            heavy.write(heavy_line)

    with open(base_path, "rb") as source, open(folder / "truncated.def", "wb") as truncated:
        truncated.write(source.read(os.path.getsize(base_path) // 2))
    print(f"bad layouts in {folder}: {macro} moved by {base['site']} (one site), one VDD or VSS strap removed, "
          f"L cells renamed to SL beyond {100 * limit:.0f}%, and a DEF cut in half")


def main():
    parser = argparse.ArgumentParser(description="Checks of the kit-update ECO's layout.")
    parser.add_argument("--def", dest="layout", type=Path, default=PROJECT_DIR / "build" / "eco" / "results" / "6_final.def")
    parser.add_argument("--base", type=Path,
                        default=PROJECT_DIR / "build" / "flow" / "results" / "asap7" / "leech_dsc" / "base" / "6_final.def")
    parser.add_argument("--dont-use", type=Path, default=PROJECT_DIR / "build" / "kit_update" / "dont_use.txt")
    parser.add_argument("--config", type=Path, default=PROJECT_DIR / "eco" / "kit_update.toml")
    parser.add_argument("--only", choices=CHECKS, action="append")
    parser.add_argument("--write-bad", type=Path, metavar="DIR", help="write bad layouts from --base into DIR")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        limits = tomllib.load(handle)["checks"]
    limit = float(limits["slvt_share_max"])
    prefixes = limits["physical_only"]

    if args.write_bad:
        write_bad(args.base, args.write_bad, limit, prefixes)
        return 0

    checks = args.only or CHECKS
    print(f"layout {args.layout}")
    layout = read_def(args.layout)
    results = []
    if "banned" in checks:
        results.append(check_banned(layout, args.dont_use))
    if "macros" in checks or "grid" in checks:
        print(f"frozen {args.base}")
        base = read_def(args.base)
        if "macros" in checks:
            results.append(check_macros(layout, base))
        if "grid" in checks:
            results.append(check_grid(layout, base))
    if "slvt" in checks:
        results.append(check_slvt(layout, limit, prefixes))
    print(f"eco checks: {sum(results)} of {len(results)} pass")
    return 0 if all(results) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (DefError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL eco checks: {error}")
        sys.exit(1)
