#!/usr/bin/env python3
"""Floorplan rules of the block, judged on a placed DEF and the flow settings."""
import argparse
import glob
import os
import re
import sys

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
LINK_PORTS = re.compile(r"^(out_.*|link_clk|link_rst_n)$")
SOUTH_PORTS = re.compile(r"^(clk|rst_n|scan_.*|test_mode)$")
WEST_PORTS = re.compile(r"^in_.*$")
SKIP_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "CLASS":
                classes[name] = words[1]
    return sizes, classes


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    die = list(zip(die[0::2], die[1::2]))

    components = {}
    for item in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        location = None
        if place:
            location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
        components[name] = (master, location)

    pins = {}
    for item in statements(text, "PINS"):
        match = re.match(r"-\s+(\S+)", item)
        if not match:
            continue
        name = match.group(1)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "location": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    nets = {}
    for item in statements(text, "NETS"):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    return die, components, pins, nets


def outline(die, margin):
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    die_x1, die_y1 = xs[-1], ys[-1]
    notch = [(x, y) for x, y in die if 0 < x < die_x1 and 0 < y < die_y1]
    if len(die) == 6 and notch:
        die_xn, die_yn = notch[0]
    else:
        die_xn, die_yn = die_x1, die_y1
    return {
        "x0": margin, "y0": margin, "x1": die_x1 - margin, "y1": die_y1 - margin,
        "xn": die_xn - margin, "yn": die_yn - margin,
        "die_x1": die_x1, "die_y1": die_y1, "die_xn": die_xn, "die_yn": die_yn,
    }


def trace_chain(start_net, loads, output_net, components):
    """Flops from a scan input to the scan output that it reaches, through buffers, inverters and lockups."""
    flops, net, seen = 0, start_net, set()
    while net:
        found = None
        frontier = [net]
        for _ in range(64):
            following = []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                for instance, pin in loads.get(current, []):
                    master = components.get(instance, ("", None))[0]
                    if instance == "PIN" and pin.startswith("scan_out"):
                        return flops, pin
                    if (pin == "SI" and master.startswith("SDF")) or (pin == "D" and master.startswith("DLL")):
                        found = (instance, master)
                    elif pin == "A" and re.match(r"^(BUF|INV|HB|CKINV)", master):
                        following.append(output_net.get(instance))
            if found:
                break
            frontier = [item for item in following if item]
        if not found:
            return flops, None
        if found[1].startswith("SDF"):
            flops += 1
        net = output_net.get(found[0])
    return flops, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan for utilization; default the placed DEF")
    parser.add_argument("--config", action="append",
                        help="flow settings, later files over earlier ones; default flow/config.mk")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    settings = {}
    for path in args.config or [os.path.join(os.path.dirname(__file__), "..", "flow", "config.mk")]:
        settings.update(read_settings(path))
    lefs = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")) \
        + glob.glob(os.path.join(args.platform, "lef", "fakeram*.lef"))
    sizes, classes = read_lef_sizes(lefs)
    die, components, pins, nets = read_def(args.def_file)
    shape = outline(die, float(settings["CORE_MARGIN_UM"]))
    faults = []
    figures = {}

    # utilization over the L core
    if len(die) != 6:
        faults.append("die is not an L (%d corners)" % len(die))
    width, height = shape["x1"] - shape["x0"], shape["y1"] - shape["y0"]
    core = width * height - (shape["x1"] - shape["xn"]) * (shape["y1"] - shape["yn"])
    _, floor_components, _, _ = read_def(args.floorplan) if args.floorplan else (None, components, None, None)
    area = 0.0
    for master, _ in floor_components.values():
        if SKIP_CELLS.match(master) or master not in sizes:
            continue
        area += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * area / core
    target = float(settings["FLOORPLAN_UTILIZATION"])
    figures["core_um"] = "%.2f x %.2f, notch from (%.2f, %.2f)" % (width, height, shape["xn"], shape["yn"])
    figures["utilization_pct"] = "%.1f" % utilization
    if abs(utilization - target) > 2.0:
        faults.append("utilization %.1f%% over the L core, not %.0f +- 2%%" % (utilization, target))

    # macros: orientation, place and room in front of the pins
    keepout = float(settings["MACRO_KEEPOUT_UM"])
    macros = {}
    for name, (master, location) in components.items():
        if classes.get(master) == "BLOCK":
            if location is None:
                faults.append("macro %s is not placed" % name)
                continue
            macro_width, macro_height = sizes[master]
            if location[2] in ("E", "W", "FE", "FW"):
                macro_width, macro_height = macro_height, macro_width
            macros[name] = (location[0], location[1], location[0] + macro_width, location[1] + macro_height,
                            location[2])
    figures["macros"] = len(macros)
    for name, (lx, ly, ux, uy, orient) in macros.items():
        if orient not in ("N", "FN"):
            faults.append("macro %s has orientation %s, not R0 or MY" % (name, orient))
            continue
        if lx < shape["x0"] - 1e-3 or ly < shape["y0"] - 1e-3 or ux > shape["x1"] + 1e-3 or uy > shape["y1"] + 1e-3:
            faults.append("macro %s leaves the core" % name)
        if ux > shape["xn"] + 1e-3 and uy > shape["yn"] + 1e-3:
            faults.append("macro %s reaches into the notch" % name)
        front = (lx - keepout, ly, lx, uy) if orient == "N" else (ux, ly, ux + keepout, uy)
        if front[0] < shape["x0"] - 1e-3 or front[2] > shape["x1"] + 1e-3:
            faults.append("pins of macro %s face the core edge within %.0f um" % (name, keepout))
        for other, (olx, oly, oux, ouy, _) in macros.items():
            if other == name:
                continue
            if olx < front[2] - 1e-3 and oux > front[0] + 1e-3 and oly < front[3] - 1e-3 and ouy > front[1] + 1e-3:
                faults.append("macro %s stands within %.0f um of the pins of %s" % (other, keepout, name))

    # pin sides
    tolerance = 0.5
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        if pin["location"] is None:
            faults.append("pin %s is not placed" % name)
            continue
        x, y = pin["location"]
        if WEST_PORTS.match(base):
            side_ok = x < tolerance
            side = "west edge"
        elif LINK_PORTS.match(base):
            side_ok = abs(y - shape["die_yn"]) < tolerance and shape["die_xn"] - tolerance <= x <= shape["die_x1"]
            side = "notch edge"
        elif SOUTH_PORTS.match(base):
            side_ok = y < tolerance
            side = "south edge"
        else:
            continue
        if not side_ok:
            faults.append("pin %s at (%.2f, %.2f) is not on the %s" % (name, x, y, side))
        layer = pin["layer"]
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index("M7"):
            faults.append("signal pin %s on %s, above M7" % (name, layer))

    # scan chains
    chain_count = int(settings["SCAN_CHAINS"])
    balance = float(settings["SCAN_BALANCE_PCT"])
    loads, output_net = {}, {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if pin in ("QN", "Q", "Y"):
                output_net[instance] = net
            else:
                loads.setdefault(net, []).append((instance, pin))
    lengths = []
    for chain in range(chain_count):
        port = "scan_in[%d]" % chain
        start = [net for net, connections in nets.items() if ("PIN", port) in connections]
        if not start:
            faults.append("no net on %s" % port)
            continue
        flops, end = trace_chain(start[0], loads, output_net, components)
        if end is None:
            faults.append("chain %d from %s reaches no scan_out (%d flops traced)" % (chain, port, flops))
        elif end != "scan_out[%d]" % chain:
            faults.append("chain %d ends on %s" % (chain, end))
        lengths.append(flops)
    figures["scan_chains"] = lengths
    if len(lengths) == chain_count and max(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        if spread > balance:
            faults.append("scan chains differ by %.1f%% in length, over %.0f%%" % (spread, balance))

    # signal layers in the settings
    for key in ("MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER"):
        layer = settings.get(key)
        if layer is None or layer not in LAYER_ORDER or LAYER_ORDER.index(layer) > LAYER_ORDER.index("M7"):
            faults.append("%s is %s, not M7 or below" % (key, layer))

    for key, value in figures.items():
        print("%-16s %s" % (key, value))
    for fault in faults:
        print("FAIL: " + fault)
    print("floorplan check: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
