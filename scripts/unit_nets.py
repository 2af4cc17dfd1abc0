"""Connections of one unit of a placed or routed DEF, grouped by the unit at the other end.

usage: python3 scripts/unit_nets.py DEF UNIT [UNIT ...]

A connection runs from a driver (a cell's output or an input pin) to the cells and output pins that it
reaches, through the buffers and inverters that the layout added (cells that belong to no unit by name).
For each unit given, the connections that start or end in it are grouped by driver and load units, with
their count, the mean and largest span (Manhattan distance from the driver to its farthest load) and the
placed wire (the half-perimeter of each net on the way, summed). Positions are cell centres. The unit's
own cells give its centre and box. The script fails on a DEF that it can't read or a unit with no cells.
"""
import collections
import glob
import os
import re
import sys

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")

engine = r"u_engine\[\d+\]\.u_slice\."
UNITS = [
    ("ich", engine + r"u_ich\."),
    ("predict", engine + r"u_predict\."),
    ("quant_recon", engine + r"u_quant_recon\."),
    ("mode_decide", engine + r"u_mode_decide\."),
    ("line_buffer", engine + r"u_line_buffer\."),
    ("entropy_enc", engine + r"u_entropy_enc\."),
    ("rate_buffer", engine + r"u_rate_buffer\."),
    ("slice", engine),
    ("rate_control", r"u_rate_control\."),
    ("in_format", r"u_in_format\."),
    ("pps_decode", r"u_pps_decode\."),
    ("out_mux", r"u_out_mux\."),
    ("link_fifo", r"u_link_fifo\."),
    ("link_out", r"u_link_out\."),
    ("resets", r"u_rst_(core|link)\."),
]
UNIT_RE = [(key, re.compile(pattern)) for key, pattern in UNITS]
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL|FILL)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
# clock, reset and test ports reach every unit and pull none
GLOBAL_PORTS = {"clk", "link_clk", "rst_n", "link_rst_n", "scan_en", "test_mode"}


def unit_of(name):
    plain = name.replace("\\", "")
    for key, pattern in UNIT_RE:
        if pattern.match(plain):
            return key
    return None


def port_group(name):
    """in_data[3] -> port in_data"""
    return "port " + re.sub(r"\[\d+\]$", "", name.replace("\\", ""))


def read_lefs():
    sizes = {}
    outputs = collections.defaultdict(set)
    files = sorted(glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef")))
    files.append(os.path.join(platform, "lef/fakeram_256x64.lef"))
    if len(files) < 2:
        sys.exit(f"FAIL: no cell LEFs under {platform}")
    for lef_file in files:
        macro = pin = None
        with open(lef_file) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1] == "OUTPUT":
                        outputs[macro].add(pin)
    return sizes, outputs


def read_def(def_file):
    """components {name: (master, x, y, orient)}, pins {name: (x, y, direction)}, nets [[(inst, pin)]]"""
    dbu = None
    components, pins, nets = {}, {}, []
    section, statement = None, ""
    with open(def_file) as stream:
        for line in stream:
            if section == "NETS":
                if line.startswith("END NETS"):
                    section, statement = None, ""
                    continue
                statement += line
                if line.rstrip().endswith(";"):
                    nets.append(statement)
                    statement = ""
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                section, statement = words[0], ""
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section in ("COMPONENTS", "PINS"):
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                if section == "COMPONENTS":
                    found = re.match(r"\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                                     statement, re.S)
                    if found:
                        name, master, x, y, orient = found.groups()
                        components[name] = (master, int(x), int(y), orient)
                elif "+ SPECIAL" not in statement:
                    name = statement.split()[1]
                    place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                    direction = re.search(r"\+ DIRECTION (\S+)", statement)
                    if place and direction:
                        pins[name.replace("\\", "")] = (int(place.group(1)), int(place.group(2)),
                                                        direction.group(1))
                statement = ""
    if dbu is None or not components or not nets:
        sys.exit(f"FAIL: {def_file} has no units, components or nets that this script reads")
    connections = []
    for text in nets:
        head = text.split(" + ")[0]
        if "+ USE POWER" in text or "+ USE GROUND" in text or "+ USE CLOCK" in text:
            continue
        connections.append([(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)])
    components = {name.replace("\\", ""): value for name, value in components.items()}
    return dbu, components, pins, connections


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    def_file, wanted = sys.argv[1], sys.argv[2:]
    sizes, outputs = read_lefs()
    dbu, components, pins, nets = read_def(def_file)

    def centre(inst):
        master, x, y, orient = components[inst]
        w, h = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        return (x / dbu + w / 2.0, y / dbu + h / 2.0)

    def point(end):
        inst, pin = end
        if inst == "PIN":
            x, y, _ = pins[pin]
            return (x / dbu, y / dbu)
        return centre(inst)

    # drivers and loads of each net; a net's ends are (inst, pin) or ("PIN", port)
    driven = {}          # driver end -> net index
    net_ends = []
    for index, ends in enumerate(nets):
        ends = [end for end in ends if end[0] == "PIN" and end[1].replace("\\", "") in pins or end[0] in components]
        ends = [("PIN", end[1].replace("\\", "")) if end[0] == "PIN" else end for end in ends]
        sources, sinks = [], []
        for end in ends:
            inst, pin = end
            if inst == "PIN":
                (sources if pins[pin][2] == "INPUT" else sinks).append(end)
            elif PHYSICAL.match(components[inst][0]):
                continue
            elif pin in outputs.get(components[inst][0], ()):
                sources.append(end)
            else:
                sinks.append(end)
        net_ends.append((sources, sinks))
        for source in sources:
            driven[source] = index

    def hpwl(index):
        sources, sinks = net_ends[index]
        xs, ys = zip(*[point(end) for end in sources + sinks]) if sources + sinks else ((0,), (0,))
        return (max(xs) - min(xs)) + (max(ys) - min(ys))

    def owner(end):
        inst, pin = end
        if inst == "PIN":
            return port_group(pin)
        return unit_of(inst)

    def out_pin(inst):
        found = [pin for pin in outputs.get(components[inst][0], ())]
        return (inst, found[0]) if len(found) == 1 else None

    # one connection from each driver that belongs to a unit or is an input port
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    members = collections.defaultdict(list)
    for index, (sources, sinks) in enumerate(net_ends):
        for source in sources:
            source_owner = owner(source)
            if source_owner is None or source[0] == "PIN" and source[1] in GLOBAL_PORTS:
                continue
            reached, wire, queue, seen = [], 0.0, [index], {index}
            while queue:
                current = queue.pop()
                wire += hpwl(current)
                for sink in net_ends[current][1]:
                    inst = sink[0]
                    if inst != "PIN" and unit_of(inst) is None and PASS_THROUGH.match(components[inst][0]):
                        follow = out_pin(inst)
                        if follow in driven and driven[follow] not in seen:
                            seen.add(driven[follow])
                            queue.append(driven[follow])
                        continue
                    reached.append(sink)
            sink_owners = sorted({owner(sink) or "unassigned" for sink in reached})
            touched = [source_owner] + sink_owners
            if not any(unit in touched for unit in wanted):
                continue
            others = [unit for unit in sink_owners if unit != source_owner]
            if not others:
                continue
            start = point(source)
            span = max(abs(point(sink)[0] - start[0]) + abs(point(sink)[1] - start[1]) for sink in reached)
            key = (source_owner, ", ".join(others))
            group = groups[key]
            group[0] += 1
            group[1] += span
            group[2] = max(group[2], span)
            group[3] += wire

    for unit in wanted:
        cells = [name for name in components if unit_of(name) == unit]
        if not cells:
            sys.exit(f"FAIL: no cells of unit {unit} in {def_file}")
        points = [centre(name) for name in cells]
        xs, ys = zip(*points)
        print(f"unit {unit}: {len(cells)} cells, centre ({sum(xs) / len(xs):.1f}, {sum(ys) / len(ys):.1f}) um, "
              f"box ({min(xs):.1f} {min(ys):.1f}) to ({max(xs):.1f} {max(ys):.1f})")
    in_pins = [point(("PIN", name)) for name, (_, _, direction) in pins.items()
               if name.startswith("in_") and direction == "INPUT"]
    if in_pins:
        xs, ys = zip(*in_pins)
        print(f"input pins in_*: {len(in_pins)}, centre ({sum(xs) / len(xs):.1f}, {sum(ys) / len(ys):.1f}) um")
    print()
    print(f"{'driver':<22} {'loads':<44} {'nets':>5} {'mean span um':>12} {'max span um':>11} {'wire um':>9}")
    for (source_owner, others), (count, span_sum, span_max, wire) in sorted(
            groups.items(), key=lambda item: -item[1][3]):
        print(f"{source_owner:<22} {others[:44]:<44} {count:>5} {span_sum / count:>12.1f} {span_max:>11.1f} {wire:>9.0f}")


if __name__ == "__main__":
    main()
