import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 6 or (len(sys.argv) - 3) % 3:
    sys.exit("usage: readme_picture.py OUT.png MAX_WIDTH PICTURE WxH_UM CAPTION [PICTURE WxH_UM CAPTION ...]")
out_file = sys.argv[1]
max_width = int(sys.argv[2])
inputs = [sys.argv[index:index + 3] for index in range(3, len(sys.argv), 3)]

margin_um = 4.0
edge_px = 10
gap_px = 24
caption_px = 26
bar_strip_px = 22


def is_dark(colour):
    return all((colour >> shift) & 255 < 40 for shift in (16, 8, 0))


def die_frame(picture, width_um, height_um, name):
    # the die outline is the only black line as long as the die. pin marks break it, so dark pixels are
    # counted by row and column instead of followed as one run
    width, height = picture.width(), picture.height()
    dark = [[is_dark(picture.pixel(x, y)) for x in range(width)] for y in range(height)]
    row_counts = [sum(row) for row in dark]
    column_counts = [sum(dark[y][x] for y in range(height)) for x in range(width)]
    bottom = max(range(height), key=lambda y: row_counts[y])
    left = max(range(width), key=lambda x: column_counts[x])
    right = max(x for x in range(width) if dark[bottom][x])
    span = right - left
    top = min(y for y in range(height) if row_counts[y] >= 0.4 * span)
    if span < 100 or bottom - top < 50:
        sys.exit(f"{name}: no die outline found (left {left}, right {right}, top {top}, bottom {bottom} px)")
    scale = width_um / span
    if abs((bottom - top) * scale - height_um) > 0.015 * height_um:
        sys.exit(f"{name}: outline of {span} x {bottom - top} px does not fit a die of "
                 f"{width_um} x {height_um} um")

    # both dies have nearly the same aspect, so the 50 um bar under the die's west end is what tells them apart
    bar = 0
    for y in range(bottom + 3, height):
        start = next((x for x in range(max(0, left - 3), left + 4) if dark[y][x]), None)
        if start is not None:
            end = start
            while end + 1 < width and dark[y][end + 1]:
                end += 1
            bar = max(bar, end - start + 1)
    if bar < 20 or abs(50.0 / bar - scale) > 0.015 * scale:
        sys.exit(f"{name}: scale bar of {bar} px does not match a die {width_um} um wide over {span} px")
    return left, top, scale


def weights(start, step, count, limit):
    # area-averaging weights of the source pixels under each target pixel
    table = []
    for index in range(count):
        low, high = start + index * step, start + (index + 1) * step
        row = []
        source = int(low)
        while source < high:
            share = min(high, source + 1) - max(low, source)
            if 0 <= source < limit and share > 0:
                row.append((source, share))
            source += 1
        total = sum(share for _, share in row)
        table.append([(source, share / total) for source, share in row])
    return table


def resample(picture, x_start, y_start, step, width, height):
    columns = weights(x_start, step, width, picture.width())
    rows = weights(y_start, step, height, picture.height())
    needed = sorted({source for row in rows for source, _ in row})
    across = {}
    for y in needed:
        line = [picture.pixel(x, y) for x in range(picture.width())]
        channels = [[(colour >> shift) & 255 for colour in line] for shift in (16, 8, 0)]
        across[y] = [[sum(channel[x] * share for x, share in column) for column in columns] for channel in channels]
    result = []
    for row in rows:
        pixels = []
        for x in range(width):
            rgb = [round(sum(across[y][channel][x] * share for y, share in row)) for channel in range(3)]
            pixels.append(0xff000000 | rgb[0] << 16 | rgb[1] << 8 | rgb[2])
        result.append(pixels)
    return result


# outlines and the common scale
panels = []
for picture_file, size, caption in inputs:
    width_um, height_um = (float(value) for value in size.lower().split("x"))
    picture = lay.PixelBuffer.read_png(picture_file)
    left, top, scale = die_frame(picture, width_um, height_um, picture_file)
    panels.append((picture, left, top, scale, width_um + 2 * margin_um, height_um + 2 * margin_um, caption))

fixed_px = 2 * edge_px + gap_px * (len(panels) - 1)
um_per_px = sum(panel[4] for panel in panels) / (max_width - fixed_px)
um_per_px = (int(um_per_px * 100) + 1) / 100.0
sizes = [(round(panel[4] / um_per_px), round(panel[5] / um_per_px)) for panel in panels]
canvas_width = fixed_px + sum(width for width, _ in sizes)
picture_height = max(height for _, height in sizes)
canvas_height = bar_strip_px + picture_height + caption_px + 4
if canvas_width > max_width:
    sys.exit(f"{canvas_width} px wide, against at most {max_width}")

# captions and scale bar, drawn with the floorplan pictures' font
layout = db.Layout()
layout.dbu = 0.001
top_cell = layout.create_cell("readme")
text_layer = layout.layer(1, 0)
ink_layer = layout.layer(2, 0)


def at(x, row):
    return db.Point(round(x / layout.dbu), round((canvas_height - row) / layout.dbu))


x = edge_px
for (width, height), panel in zip(sizes, panels):
    text = db.Text(panel[6], db.Trans(at(x, bar_strip_px + picture_height + caption_px / 2)))
    text.valign = db.VAlign.VAlignCenter
    top_cell.shapes(text_layer).insert(text)
    x += width + gap_px

bar_px = 50.0 / um_per_px
bar_row = bar_strip_px / 2
top_cell.shapes(ink_layer).insert(db.Box(at(edge_px, bar_row + 2), at(edge_px + bar_px, bar_row - 2)))
text = db.Text(f"50 um, one scale for all ({um_per_px:.2f} um a pixel)", db.Trans(at(edge_px + bar_px + 8, bar_row)))
text.valign = db.VAlign.VAlignCenter
top_cell.shapes(text_layer).insert(text)

view = lay.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                   ("text-color", "#000000"), ("text-font", "0"), ("default-font-size", "2"),
                   ("text-lazy-rendering", "false")):
    view.set_config(key, value)
view.show_layout(layout, False)
view.clear_layers()
for index, fill, frame in ((text_layer, 0x000000, 0xffffff), (ink_layer, 0x000000, 0x000000)):
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
canvas = view.get_pixels_with_options(canvas_width, canvas_height, 0, 3, 0, db.DBox(0, 0, canvas_width, canvas_height))

# pictures, bottom edges in line
x = edge_px
for (width, height), (picture, left, top, scale, _, _, _) in zip(sizes, panels):
    step = um_per_px / scale
    pixels = resample(picture, left - margin_um / scale, top - margin_um / scale, step, width, height)
    row = bar_strip_px + picture_height - height
    for dy, line in enumerate(pixels):
        for dx, colour in enumerate(line):
            canvas.set_pixel(x + dx, row + dy, colour)
    x += width + gap_px

canvas.write_png(out_file)
print(f"{out_file}: {canvas_width} x {canvas_height} px, {um_per_px:.2f} um a pixel")
for (width, height), (picture, left, top, scale, _, _, caption) in zip(sizes, panels):
    print(f"  {caption}: source {scale:.4f} um a pixel, die at ({left}, {top}) px, drawn {width} x {height} px")
