#!/usr/bin/env python3
"""Shapes of other nets inside the M5 channels that a level's abstract opens above its notch-edge pins.

The abstract hides the block's metal, so a shape of another net inside a channel is invisible to the top's
router. Each channel holds one pin, and the top's wire runs down the pin's track, as wide as the pin, from
the notch edge to the pin. Every M5 shape of the routed DEF (wires, patches, vias, pins, power and fill) that
overlaps a channel and belongs to another net is listed with its distance to that column and the spacing that
M5's spacing table asks for at its width.

usage: channel_scan.py TECH_LEF ABSTRACT_LEF DEF LEVEL    (DEF may be - for standard input)
Prints one line a shape and a verdict line; exit status 1 when a shape sits closer than the spacing, when
the abstract opens no channel, or when a line of the DEF's wiring can't be read.
"""
import math
import re
import sys
from pathlib import Path

LAYER = "M5"


class ScanError(Exception):
    pass


def tech_rules(path):
    text = path.read_text()
    routing = re.findall(r"^LAYER (\S+)\s*\n\s*TYPE ROUTING", text, re.M)
    widths = {}
    for name in routing:
        body = re.search(rf"^LAYER {name}\b(.*?)^END {name}\b", text, re.M | re.S).group(1)
        widths[name] = float(re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M).group(1))
    body = re.search(rf"^LAYER {LAYER}\b(.*?)^END {LAYER}\b", text, re.M | re.S)
    if not body:
        raise ScanError(f"{path}: no layer {LAYER}")
    body = body.group(1)
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH [\d.]+((?:\s+WIDTH [\d.]+ [\d.]+)+)\s*;", body)
    if not table:
        raise ScanError(f"{path}: no spacing table of {LAYER}")
    spacing = [(float(w), float(s)) for w, s in re.findall(r"WIDTH ([\d.]+) ([\d.]+)", table.group(1))]
    vias = {}
    for name, via in re.findall(r"^VIA (\S+)[^\n]*\n(.*?)^END \1\b", text, re.M | re.S):
        layers = {}
        for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT [^;]+;)+)", via):
            layers[layer] = [tuple(float(v) for v in r.split()) for r in re.findall(r"RECT ([^;]+);", rects)]
        vias[name] = layers
    return routing, widths, spacing, vias


def spacing_at(table, width):
    need = table[0][1]
    for at, value in table:
        if width >= at - 1e-9:
            need = value
    return need


def abstract_channels(path, dbu):
    """Channels as (net, pin rect, channel rect) in DBU, from the gaps in the abstract's M5 band."""
    text = path.read_text()
    to_dbu = lambda values: tuple(round(float(v) * dbu) for v in values)
    pins = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT [^;]+;)+)", body):
            if layer == LAYER:
                pins += [(name, to_dbu(r.split())) for r in re.findall(r"RECT ([^;]+);", rects)]
    obs = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    band = []
    for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT [^;]+;)+)", obs.group(1) if obs else ""):
        if layer == LAYER:
            band += [to_dbu(r.split()) for r in re.findall(r"RECT ([^;]+);", rects)]
    tops = {rect[3] for _, rect in pins}
    rows = {}
    for rect in band:
        if rect[1] in tops:
            rows.setdefault((rect[1], rect[3]), []).append(rect)
    channels = []
    for (low, high), row in rows.items():
        row.sort()
        for left, right in zip(row, row[1:]):
            gap = (left[2], low, right[0], high)
            inside = [(name, rect) for name, rect in pins
                      if rect[3] == low and gap[0] <= rect[0] and rect[2] <= gap[2]]
            if len(inside) != 1:
                raise ScanError(f"{path}: channel at x {gap[0] / dbu:.3f} holds {len(inside)} pins")
            channels.append((inside[0][0], inside[0][1], gap))
    return sorted(channels, key=lambda c: c[2][0])


def orient(x, y, code):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[code]


def statements(lines):
    """DEF statements of the sections that hold metal, as (section, tokens)."""
    section, item = None, []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "NETS", "FILLS"):
                section = words[0]
            elif words[0] in ("UNITS", "DIEAREA"):
                yield words[0], words
            continue
        if words[:2] == ["END", section]:
            if item:
                raise ScanError(f"{section}: statement without its ';' before the end of the section")
            section = None
            continue
        item += words
        if words[-1] == ";":
            yield section, item
            item = []
    if section is not None:
        raise ScanError(f"the DEF ends inside {section}")


class Def:
    def __init__(self, routing, widths, tech_vias):
        self.order = {name: index for index, name in enumerate(routing)}
        self.widths = widths
        self.tech_vias = tech_vias
        self.vias = {}
        self.rules = {}
        self.dbu = None
        self.origin = (0, 0)
        self.shapes = []
        self.pin_nets = {}
        self.wired = 0

    def add_via(self, name, layers):
        metal = sorted((layer for layer in layers if layer in self.order), key=self.order.get)
        if len(metal) != 2:
            raise ScanError(f"via {name}: {len(metal)} routing layers")
        self.vias[name] = (metal[0], metal[1], [tuple(round(v) for v in r) for r in layers.get(LAYER, [])])

    def layer_width(self, layer):
        return round(self.widths[layer] * self.dbu)

    def keep(self, net, layer, x0, y0, x1, y1):
        if layer == LAYER:
            self.shapes.append((net, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    def via_at(self, net, name, x, y, code="N"):
        if name not in self.vias:
            raise ScanError(f"net {net}: unknown via {name}")
        for rect in self.vias[name][2]:
            ax, ay = orient(rect[0], rect[1], code)
            bx, by = orient(rect[2], rect[3], code)
            self.keep(net, LAYER, x + ax, y + ay, x + bx, y + by)

    # sections
    def units(self, words):
        self.dbu = int(words[3])
        for name, layers in self.tech_vias.items():
            self.add_via(name, {layer: [tuple(v * self.dbu for v in r) for r in rects]
                                for layer, rects in layers.items()})

    def diearea(self, words):
        numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
        self.origin = (min(numbers[0::2]), min(numbers[1::2]))

    def via_rule(self, tokens):
        name = tokens[1]
        if "VIARULE" in tokens:
            value = lambda key, count: [int(v) for v in tokens[tokens.index(key) + 1:tokens.index(key) + 1 + count]]
            cut_x, cut_y = value("CUTSIZE", 2)
            low, _, high = tokens[tokens.index("LAYERS") + 1:tokens.index("LAYERS") + 4]
            space_x, space_y = value("CUTSPACING", 2)
            low_x, low_y, high_x, high_y = value("ENCLOSURE", 4)
            rows, cols = value("ROWCOL", 2) if "ROWCOL" in tokens else (1, 1)
            ox, oy = value("ORIGIN", 2) if "ORIGIN" in tokens else (0, 0)
            offsets = value("OFFSET", 4) if "OFFSET" in tokens else (0, 0, 0, 0)
            width = cols * cut_x + (cols - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            layers = {}
            for layer, ex, ey, dx, dy in ((low, low_x, low_y, *offsets[:2]), (high, high_x, high_y, *offsets[2:])):
                layers[layer] = [(ox + dx - width / 2 - ex, oy + dy - height / 2 - ey,
                                  ox + dx + width / 2 + ex, oy + dy + height / 2 + ey)]
        else:
            layers = {}
            for match in re.finditer(r"\+ (RECT|POLYGON) (\S+)((?: \( [-\d]+ [-\d]+ \))+)", " ".join(tokens)):
                numbers = [int(v) for v in re.findall(r"-?\d+", match.group(3))]
                layers.setdefault(match.group(2), []).append(
                    (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])))
        self.add_via(name, layers)

    def rule(self, tokens):
        name = tokens[1]
        for match in re.finditer(r"\+ LAYER (\S+) WIDTH (\d+)", " ".join(tokens)):
            self.rules.setdefault(name, {})[match.group(1)] = int(match.group(2))

    def pin(self, tokens):
        net = tokens[tokens.index("NET") + 1] if "NET" in tokens else tokens[1]
        self.pin_nets[tokens[1]] = net
        text = " ".join(tokens)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        ports = re.split(r"\+ PORT", text)
        ports = ports[1:] if len(ports) > 1 else ports
        if len(places) != len(ports):
            raise ScanError(f"pin {tokens[1]}: {len(ports)} ports, {len(places)} placements")
        for port, (px, py, code) in zip(ports, places):
            for layer, numbers in re.findall(r"\+ LAYER (\S+)[^(]*((?:\( -?\d+ -?\d+ \) ?){2})", port):
                x0, y0, x1, y1 = (int(v) for v in re.findall(r"-?\d+", numbers))
                ax, ay = orient(x0, y0, code)
                bx, by = orient(x1, y1, code)
                self.keep(net, layer, int(px) + ax, int(py) + ay, int(px) + bx, int(py) + by)

    def fill(self, tokens):
        text = " ".join(tokens)
        for layer, rects in re.findall(r"- LAYER (\S+)(.*?)(?=- LAYER|- VIA|;)", text):
            for numbers in re.findall(r"RECT ((?:\( -?\d+ -?\d+ \) ?){2})", rects):
                x0, y0, x1, y1 = (int(v) for v in re.findall(r"-?\d+", numbers))
                self.keep("(fill)", layer, x0, y0, x1, y1)

    def net(self, tokens, special):
        name = tokens[1]
        i = 2
        while i < len(tokens) and tokens[i] == "(":
            i = tokens.index(")", i) + 1
        width_rule = None
        if "NONDEFAULTRULE" in tokens:
            width_rule = self.rules.get(tokens[tokens.index("NONDEFAULTRULE") + 1])
        while i < len(tokens) and tokens[i] != ";":
            if tokens[i] != "+":
                raise ScanError(f"net {name}: unread token {tokens[i]!r}")
            key = tokens[i + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                i += 3 if key == "SHIELD" else 2
                i = self.wiring(name, tokens, i, special, width_rule)
            elif key in ("RECT", "POLYGON") and special:
                layer = tokens[i + 2]
                j = i + 3
                while tokens[j] in ("+", "MASK"):
                    j += 2 if tokens[j] == "MASK" else 3
                numbers = []
                while tokens[j] == "(":
                    numbers += [int(tokens[j + 1]), int(tokens[j + 2])]
                    j += 4
                self.keep(name, layer, min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]),
                          max(numbers[1::2]))
                i = j
            else:
                i += 2
                while i < len(tokens) and tokens[i] not in ("+", ";"):
                    i += 1
        self.wired += 1

    def wiring(self, net, tokens, i, special, width_rule):
        layer, width, last, ext_default = None, 0, None, 0

        def start(j):
            nonlocal layer, width, last
            layer = tokens[j]
            j += 1
            if special:
                width = int(tokens[j])
                j += 1
            else:
                width = (width_rule or {}).get(layer) or self.layer_width(layer)
            last = None
            return j

        i = start(i)
        while True:
            token = tokens[i]
            if token == ";":
                return i
            if token == "+":
                if special and tokens[i + 1] in ("SHAPE", "STYLE", "MASK"):
                    i += 3
                    continue
                return i
            if token == "NEW":
                i = start(i + 1)
            elif token in ("TAPER",):
                i += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                i += 2
            elif token == "(":
                close = tokens.index(")", i)
                values = tokens[i + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else (0 if special else width // 2)
                if last is not None:
                    self.segment(net, layer, width, last, (x, y, ext))
                last = (x, y, ext)
                i = close + 1
            elif token == "RECT":
                dx0, dy0, dx1, dy1 = (int(v) for v in tokens[i + 2:i + 6])
                self.keep(net, layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)
                i += 7
            elif token == "VIRTUAL":
                last = (int(tokens[i + 2]), int(tokens[i + 3]), 0)
                i += 5
            elif token in self.vias:
                code = "N"
                i += 1
                if tokens[i] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    code = tokens[i]
                    i += 1
                count = (1, 1, 0, 0)
                if tokens[i] == "DO":
                    count = (int(tokens[i + 1]), int(tokens[i + 3]), int(tokens[i + 5]), int(tokens[i + 6]))
                    i += 7
                for column in range(count[0]):
                    for row in range(count[1]):
                        self.via_at(net, token, last[0] + column * count[2], last[1] + row * count[3], code)
                low, high = self.vias[token][:2]
                layer = high if layer == low else low
                if not special:
                    width = (width_rule or {}).get(layer) or self.layer_width(layer)
            else:
                raise ScanError(f"net {net}: unread token {token!r} in its wiring")

    def segment(self, net, layer, width, start, end):
        (x0, y0, e0), (x1, y1, e1) = start, end
        half = width // 2 if width % 2 == 0 else width / 2
        if x0 == x1 and y0 == y1:
            return
        if x0 == x1:
            low, high = (y0, e0), (y1, e1)
            if y0 > y1:
                low, high = high, low
            self.keep(net, layer, x0 - half, low[0] - low[1], x0 + half, high[0] + high[1])
        elif y0 == y1:
            low, high = (x0, e0), (x1, e1)
            if x0 > x1:
                low, high = high, low
            self.keep(net, layer, low[0] - low[1], y0 - half, high[0] + high[1], y0 + half)
        else:
            raise ScanError(f"net {net}: diagonal segment on {layer}")


def distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return math.hypot(dx, dy)


def bars(shapes):
    """Shapes of one net with the same x span that overlap or touch in y, joined into one."""
    joined = []
    for net, x0, y0, x1, y1 in sorted(shapes, key=lambda s: (s[0], s[1], s[3], s[2], s[4])):
        last = joined[-1] if joined else None
        if last and last[:2] == [net, x0] and last[3] == x1 and y0 <= last[4]:
            last[4] = max(last[4], y1)
        else:
            joined.append([net, x0, y0, x1, y1])
    return [tuple(bar) for bar in joined]


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        return 1
    tech, abstract, def_path, level = sys.argv[1:]
    try:
        routing, widths, table, tech_vias = tech_rules(Path(tech))
        layout = Def(routing, widths, tech_vias)
        with (open(0) if def_path == "-" else open(def_path)) as lines:
            for section, tokens in statements(lines):
                if section == "UNITS":
                    layout.units(tokens)
                elif section == "DIEAREA":
                    layout.diearea(tokens)
                elif section == "VIAS":
                    layout.via_rule(tokens)
                elif section == "NONDEFAULTRULES":
                    layout.rule(tokens)
                elif section == "PINS":
                    layout.pin(tokens)
                elif section == "FILLS":
                    layout.fill(tokens)
                elif section in ("NETS", "SPECIALNETS"):
                    layout.net(tokens, section == "SPECIALNETS")
        if layout.dbu is None or not layout.wired:
            raise ScanError(f"{def_path}: no units or no nets")
        dbu = layout.dbu
        channels = abstract_channels(Path(abstract), dbu)
        if not channels:
            raise ScanError(f"{abstract}: no {LAYER} channel above the notch-edge pins")
    except (OSError, ScanError, ValueError, IndexError, KeyError, AttributeError) as error:
        print(f"FAIL top-channels {level}: {error}")
        return 1

    ox, oy = layout.origin
    shapes = bars(layout.shapes)
    found, closest, failed = 0, None, 0
    for name, pin, gap in channels:
        net = layout.pin_nets.get(name, name)
        room = (gap[0] + ox, gap[1] + oy, gap[2] + ox, gap[3] + oy)
        column = (pin[0] + ox, room[1], pin[2] + ox, room[3])
        for owner, *rect in shapes:
            if owner == net or not (rect[0] < room[2] and room[0] < rect[2] and rect[1] < room[3] and room[1] < rect[3]):
                continue
            found += 1
            apart = distance(rect, column) / dbu
            shape_width = min(rect[2] - rect[0], rect[3] - rect[1]) / dbu
            need = spacing_at(table, max(shape_width, (pin[2] - pin[0]) / dbu))
            depth = min(rect[2] - room[0], room[2] - rect[0]) / dbu
            ok = apart >= need - 1e-9
            failed += not ok
            closest = apart if closest is None else min(closest, apart)
            print(f"{'PASS' if ok else 'FAIL'} top-channels {level} {name}: {owner} {LAYER} "
                  f"x {rect[0] / dbu:.3f} to {rect[2] / dbu:.3f}, y {rect[1] / dbu:.3f} to {rect[3] / dbu:.3f}, "
                  f"reaching {depth:.3f} um into the channel, {apart:.3f} um from the top wire's column "
                  f"({need:g} um needed)")
    summary = f"{len(channels)} channels, {found} shape{'' if found == 1 else 's'} of other nets inside"
    if found:
        summary += f", the closest {closest:.3f} um from a top wire's column"
    if failed:
        summary += f", {failed} closer than the spacing"
    print(f"{'FAIL' if failed else 'PASS'} top-channels {level}: {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
