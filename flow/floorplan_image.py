import collections
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
def_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

# units by instance path, first match wins
engine = r"u_engine\[\d+\]\.u_slice\."
units = [
    ("ich", "history (u_ich)", 0xd62728, engine + r"u_ich\."),
    ("predict", "prediction (u_predict)", 0x1f77b4, engine + r"u_predict\."),
    ("quant_recon", "quantizer (u_quant_recon)", 0x6baed6, engine + r"u_quant_recon\."),
    ("mode_decide", "mode decision (u_mode_decide)", 0x08306b, engine + r"u_mode_decide\."),
    ("rate_control", "rate control (u_rate_control)", 0xff7f0e, r"u_rate_control\."),
    ("line_buffer", "line buffer (u_line_buffer)", 0x2ca02c, engine + r"u_line_buffer\."),
    ("entropy_enc", "entropy coder (u_entropy_enc)", 0x9467bd, engine + r"u_entropy_enc\."),
    ("rate_buffer", "rate buffer (u_rate_buffer)", 0xc7a6e8, engine + r"u_rate_buffer\."),
    ("in_format", "input formatter (u_in_format)", 0x8c564b, r"u_in_format\."),
    ("pps_decode", "PPS decode (u_pps_decode)", 0xd2a48c, r"u_pps_decode\."),
    ("out_mux", "output muxer (u_out_mux)", 0x17becf, r"u_out_mux\."),
    ("link_fifo", "link FIFO (u_link_fifo)", 0x00797f, r"u_link_fifo\."),
    ("link_out", "link out (u_link_out)", 0xe377c2, r"u_link_out\."),
    ("slice", "engine pipeline (u_slice)", 0xd4b000, engine),
    ("other", "resets, unassigned", 0x9a9a9a, r"u_rst_(core|link)\."),
]
unit_order = [key for key, _, _, _ in units]
unit_pattern = [(key, re.compile(pattern)) for key, _, _, pattern in units]
physical_only = re.compile(r"^(DECAP|FILLER|TAPCELL)")
output_pins = {"Y", "Q", "QN", "GCLK", "SN", "CON", "H", "L"}


def unit_of(name):
    plain = name.replace("\\", "")
    for key, pattern in unit_pattern:
        if pattern.match(plain):
            return key
    return None


# cell sizes and output pins from the LEFs
sizes = {}
lef_outputs = collections.defaultdict(set)
lef_files = sorted(glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef"))) \
    + [os.path.join(platform, "lef/fakeram_256x64.lef")]
for lef_file in lef_files:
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
            elif words[0] == "DIRECTION" and words[1] == "OUTPUT" and macro:
                lef_outputs[macro].add(pin)

# one pass over the DEF
die = []
row_x = []
components = {}
pins = []
nets = []
section = None
statement = ""
with open(def_file) as def_stream:
    for line in def_stream:
        if section == "NETS":
            if line.startswith("    - ") or line.startswith("END NETS"):
                if statement:
                    nets.append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split(" + ")[0]))
                statement = line
                if line.startswith("END NETS"):
                    section = None
                    statement = ""
            elif statement.endswith(")\n") and line.lstrip().startswith("("):
                statement += line
            continue
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu_per_um = int(words[3])
        elif words[0] == "DIEAREA":
            values = [int(value) for value in re.findall(r"-?\d+", line)]
            die = list(zip(values[0::2], values[1::2]))
        elif words[0] == "ROW":
            row_x.append(int(words[3]))
        elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
            section = words[0]
            statement = ""
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section in ("COMPONENTS", "PINS"):
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                found = re.match(r"\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
                if found:
                    name, master, x, y, orient = found.groups()
                    components[name] = (master, int(x), int(y), orient)
            else:
                name = statement.split()[1]
                if "+ SPECIAL" not in statement:
                    rect = [int(value) for value in re.search(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement).groups()]
                    x, y = [int(value) for value in re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement).groups()]
                    pins.append((name.replace("\\", ""), x + rect[0], y + rect[1], x + rect[2], y + rect[3]))
            statement = ""


def cell_box(name):
    master, x, y, orient = components[name]
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return db.Box(x, y, x + round(w * dbu_per_um), y + round(h * dbu_per_um))


# unit of each logic cell, by name
cell_unit = {}
flat = []
macros = []
for name, (master, x, y, orient) in components.items():
    if physical_only.match(master):
        continue
    if master.startswith("fakeram"):
        macros.append(name)
        continue
    unit = unit_of(name)
    if unit:
        cell_unit[name] = unit
    else:
        flat.append(name)
named = dict(cell_unit)

# flat cells take the majority unit of the cells they drive, then of their drivers
loads = collections.defaultdict(set)
drivers = collections.defaultdict(set)
for connections in nets:
    sources = [inst for inst, pin in connections if inst != "PIN" and inst in components
               and (pin in output_pins or pin in lef_outputs.get(components[inst][0], ()))]
    sinks = [inst for inst, pin in connections if inst != "PIN" and inst not in sources]
    for source in sources:
        loads[source].update(sinks)
        for sink in sinks:
            drivers[sink].add(source)


def spread(neighbours):
    while True:
        update = {}
        for name in flat:
            if name in cell_unit:
                continue
            votes = collections.Counter(cell_unit[other] for other in neighbours[name] if other in cell_unit)
            if votes:
                update[name] = max(unit_order, key=lambda unit: votes[unit])
        if not update:
            return
        cell_unit.update(update)


by_load = by_driver = 0
while True:
    before = len(cell_unit)
    spread(loads)
    by_load += len(cell_unit) - before
    middle = len(cell_unit)
    spread(drivers)
    by_driver += len(cell_unit) - middle
    if len(cell_unit) == before:
        break
unassigned = [name for name in flat if name not in cell_unit]
for name in unassigned:
    cell_unit[name] = "other"
print(f"flat cells: {len(flat)}, by the cells they drive {by_load}, by their drivers {by_driver}, grey {len(unassigned)}")

# layout to draw
layout = db.Layout()
layout.dbu = 1.0 / dbu_per_um
top = layout.create_cell("floorplan")
layer_colours = []


def layer(fill, frame=None, pattern=0, line_width=1):
    index = layout.layer(len(layer_colours) + 1, 0)
    layer_colours.append((index, fill, fill if frame is None else frame, pattern, line_width))
    return top.shapes(index)


def um(value):
    return round(value * dbu_per_um)


die_polygon = db.Polygon([db.Point(x, y) for x, y in die])
margin = min(row_x)
core_region = db.Region(die_polygon).sized(-margin)
layer(0xf2f2f2).insert(core_region)
unit_shapes = {key: layer(colour) for key, _, colour, _ in units}
macro_shapes = layer(0xdcdce6, 0x303040, pattern=5, line_width=2)
core_frame = layer(0x707070, pattern=1)
die_frame = layer(0x000000, pattern=1, line_width=2)
pin_groups = [
    ("in_*", 0x1f3a93, lambda name: name.startswith("in_")),
    ("out_*", 0x00797f, lambda name: name.startswith("out_")),
    ("clocks, resets", 0x000000, lambda name: name in ("clk", "rst_n", "link_clk", "link_rst_n")),
    ("scan_*, test_mode", 0xd62728, lambda name: name.startswith("scan_") or name == "test_mode"),
]
pin_shapes = [layer(colour) for _, colour, _ in pin_groups]
ink_shapes = layer(0x000000)

# the view draws a dot in the frame colour at each text's origin, so that colour is the background
text_shapes = layer(0x000000, 0xffffff)

for name, unit in cell_unit.items():
    unit_shapes[unit].insert(cell_box(name))

core_frame.insert(core_region)
die_frame.insert(die_polygon)

# macros named by their bank, and by their engine where there are two
engine_count = len({match.group(1) for match in (re.search(r"u_engine\\?\[(\d+)\\?\]", name) for name in macros)
                    if match})
for name in macros:
    box = cell_box(name)
    macro_shapes.insert(box)
    plain = name.replace("\\", "")
    bank = re.search(r"u_bank\[(\d+)\]", plain)
    engine = re.search(r"u_engine\[(\d+)\]", plain)
    short = f"lb{bank.group(1)}" if bank else "rb" if "u_rate_buffer" in plain else plain.split(".")[-3]
    if engine and engine_count > 1:
        short = f"{short}\ne{engine.group(1)}"
    text = db.Text(short, db.Trans(box.center()))
    text.halign = db.HAlign.HAlignCenter
    text.valign = db.VAlign.VAlignCenter
    text_shapes.insert(text)

# pin marks outside the nearest die edge
mark = um(3.0)
half = um(0.15)
pin_spans = collections.defaultdict(db.Box)
pin_names = collections.defaultdict(list)
for name, x0, y0, x1, y1 in pins:
    centre = db.Point((x0 + x1) // 2, (y0 + y1) // 2)
    edge = min(die_polygon.each_edge(), key=lambda edge: edge.distance_abs(centre))
    dx, dy = edge.d().x, edge.d().y
    length = max(abs(dx), abs(dy))
    normal = db.Point(dy // length, -dx // length)
    if die_polygon.inside(db.Point(centre.x + normal.x * 100, centre.y + normal.y * 100)):
        normal = db.Point(-normal.x, -normal.y)
    foot = db.Point(centre.x, edge.p1.y) if normal.x == 0 else db.Point(edge.p1.x, centre.y)
    tip = db.Point(foot.x + normal.x * mark, foot.y + normal.y * mark)
    box = db.Box(foot, tip).enlarged(half if normal.x == 0 else 0, half if normal.y == 0 else 0)
    for group, (_, _, match) in enumerate(pin_groups):
        if match(name):
            pin_shapes[group].insert(box)
            pin_spans[(group, normal.x, normal.y)] += box
            pin_names[(group, normal.x, normal.y)].append(name)
            break

# picture frame and pixel scale
die_box = die_polygon.bbox()
# the pin labels and the legend take a fixed width in pixels whatever the die's size
left_pixels, right_pixels = 140, 480
pixel = die_box.width() / (width - left_pixels - right_pixels)
frame = db.Box(round(die_box.left - left_pixels * pixel), round(die_box.bottom - 70 * pixel),
               round(die_box.right + right_pixels * pixel), die_box.top + um(12))
height = round(width * frame.height() / frame.width())


def label(string, x, y, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignCenter):
    text = db.Text(string, db.Trans(db.Point(round(x), round(y))))
    text.halign = halign
    text.valign = valign
    text_shapes.insert(text)


labels_on_side = collections.Counter()
for key, span in sorted(pin_spans.items()):
    group, nx, ny = key
    names = pin_names[key]
    string = ", ".join(names) if len(names) <= 2 else f"{pin_groups[group][0]} ({len(names)})"
    offset = (14 + 18 * labels_on_side[(nx, ny)]) * pixel
    labels_on_side[(nx, ny)] += 1
    centre = span.center()
    if nx:
        label(string, span.left - offset if nx < 0 else span.right + offset, centre.y,
              db.HAlign.HAlignRight if nx < 0 else db.HAlign.HAlignLeft)
    else:
        label(string, centre.x, span.bottom - offset if ny < 0 else span.top + offset, db.HAlign.HAlignCenter)
notch = db.Region(die_box) - db.Region(die_polygon)
if not notch.is_empty():
    centre = notch.bbox().center()
    label("notch (outside the die)", centre.x, centre.y, db.HAlign.HAlignCenter)

# legend
counts = collections.Counter(cell_unit.values())
x = die_box.right + um(8)
y = die_box.top - 10 * pixel
label("cells by unit, buffers included", x, y)
swatch = 14 * pixel
for key, string, _, _ in units:
    y -= 22 * pixel
    unit_shapes[key].insert(db.Box(round(x), round(y - swatch / 2), round(x + swatch), round(y + swatch / 2)))
    label(f"{string}, {counts[key]:,}", x + swatch + 8 * pixel, y)
y -= 34 * pixel
macro_shapes.insert(db.Box(round(x), round(y - swatch / 2), round(x + swatch), round(y + swatch / 2)))
label("macros (fakeram_256x64)", x + swatch + 8 * pixel, y)
y -= 22 * pixel
label("lb line-buffer bank, rb rate buffer", x + swatch + 8 * pixel, y)
if engine_count > 1:
    y -= 22 * pixel
    label("e0, e1 engine", x + swatch + 8 * pixel, y)
y -= 34 * pixel
label("pins", x, y)
for group, (string, _, _) in enumerate(pin_groups):
    y -= 22 * pixel
    pin_shapes[group].insert(db.Box(round(x), round(y - swatch / 2), round(x + swatch), round(y + swatch / 2)))
    label(string, x + swatch + 8 * pixel, y)
y -= 34 * pixel
label("no power mesh, no signal wires", x, y)

# scale bar in 10 um steps
bar_left = die_box.left
bar_y = die_box.bottom - um(10)
for step in range(5):
    box = db.Box(bar_left + um(10 * step), bar_y, bar_left + um(10 * step + 10), bar_y + um(1.2))
    (die_frame if step % 2 else ink_shapes).insert(box)
label("50 um", bar_left + um(52), bar_y + um(0.6))
label(f"{os.path.basename(def_file)}: placed cells by unit, macros and pins", die_box.left, die_box.top + um(6))

# draw
view = lay.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                   ("text-color", "#000000"), ("text-font", "0"), ("default-font-size", "2"),
                   ("text-lazy-rendering", "false")):
    view.set_config(key, value)
view.show_layout(layout, False)
view.clear_layers()
for index, fill, frame_colour, pattern, line_width in layer_colours:
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame_colour
    properties.dither_pattern = pattern
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.save_image_with_options(png_file, width, height, 0, 3, 0, db.DBox(frame) * layout.dbu, False)

# centroids by unit, named cells only
print(f"{'unit':14s} {'cells':>7s} {'x um':>8s} {'y um':>8s}")
for key, _, _, _ in units:
    members = [name for name, unit in named.items() if unit == key]
    if members:
        centres = [cell_box(name).center() for name in members]
        cx = sum(point.x for point in centres) / len(centres) / dbu_per_um
        cy = sum(point.y for point in centres) / len(centres) / dbu_per_um
        print(f"{key:14s} {len(members):7d} {cx:8.1f} {cy:8.1f}")
pin_boxes = {name: db.Box(x0, y0, x1, y1) for name, x0, y0, x1, y1 in pins}
for key, names in sorted(pin_names.items()):
    span = db.Box()
    for name in names:
        span += pin_boxes[name]
    print(f"pins {pin_groups[key[0]][0]}: {len(names)}, x {span.left / dbu_per_um:.2f}-{span.right / dbu_per_um:.2f}, "
          f"y {span.bottom / dbu_per_um:.2f}-{span.top / dbu_per_um:.2f} um")
