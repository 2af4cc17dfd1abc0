"""Design rule check of the top trial's metal beside the block's real shapes.

The top-level trial routes its wires against the block's abstract only. This
script puts the level's GDS into the trial's routed top, in place of the
abstract, and runs the kit's DRC deck on windows round every place where the
top's metal comes within 1 um of the block's outline. The same windows are cut
from the block alone, placed as in the top, and checked the same way, so that
what the cut itself makes (shapes cut at a window's edge) and what the block
holds on its own fall out: a marker that the merged windows have and the
block's windows lack is a violation that the top's metal brings.

usage: merged_drc.py PLATFORM_DIR BLOCK_LEF BLOCK_GDS TOP_DEF OUT_DIR [--patch]

--patch adds a 24 nm wide M5 shape 12 nm beside one top wire near the block,
a bad input that the check must refuse. The script prints one verdict line,
and exits 0 only on a pass.
"""
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

NEAR_UM = 1.0      # top metal within this distance of the block's outline is checked
WINDOW_UM = 1.5    # and a window this much larger than it on every side
TOP_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7", "V2", "V3", "V4", "V5", "V6")


def fail(message):
    print("FAIL merged-drc: " + message)
    sys.exit(1)


def read_top(platform, block_lef, top_def):
    tech = db.Technology.create_technology("merged_drc_asap7")
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"), block_lef]
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(top_def, options)
    return layout


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    patch = "--patch" in sys.argv[1:]
    if len(args) != 5:
        fail("usage: merged_drc.py PLATFORM_DIR BLOCK_LEF BLOCK_GDS TOP_DEF OUT_DIR [--patch]")
    platform, block_lef, block_gds, top_def, out_dir = args
    out_dir = os.path.abspath(out_dir)
    for path in (block_lef, block_gds, top_def):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail("missing or empty: " + path)
    os.makedirs(out_dir, exist_ok=True)
    deck = os.path.join(platform, "drc", "asap7.lydrc")
    if not os.path.isfile(deck):
        fail("no DRC deck: " + deck)

    top_layout = read_top(platform, block_lef, top_def)
    top = top_layout.top_cell()
    block_insts = [inst for inst in top.each_inst() if inst.cell.name == "leech_dsc"]
    if len(block_insts) != 1:
        fail("the top holds %d instances of leech_dsc, not one" % len(block_insts))
    block_trans = block_insts[0].trans
    block_cell = block_insts[0].cell

    block_layout = db.Layout()
    block_layout.read(block_gds)
    if block_layout.dbu != top_layout.dbu:
        fail("database units differ: block %g, top %g" % (block_layout.dbu, top_layout.dbu))
    if block_layout.top_cell().name != "leech_dsc":
        fail("the GDS's top cell is %s, not leech_dsc" % block_layout.top_cell().name)
    boundary = block_layout.find_layer(db.LayerInfo(235, 0))
    if boundary is None:
        fail("the block's GDS has no outline layer 235/0")
    outline = db.Region(block_layout.top_cell().begin_shapes_rec(boundary)).merged().transformed(block_trans)
    if outline.is_empty():
        fail("the block's outline is empty")

    # the top's own metal near the block's outline
    def um(value):
        return int(round(value / top_layout.dbu))

    top_metal = db.Region()
    named = {}
    for index in top_layout.layer_indexes():
        info = top_layout.get_info(index)
        if info.name in TOP_LAYERS:
            named[info.name] = index
            top_metal += db.Region(top.begin_shapes_rec(index))
    if top_metal.is_empty():
        fail("the top DEF has no routing on %s" % ", ".join(TOP_LAYERS))
    near = top_metal.interacting(outline.sized(um(NEAR_UM)))
    if near.is_empty():
        fail("no top metal comes within %g um of the block" % NEAR_UM)

    if patch:
        m5 = db.Region(top.begin_shapes_rec(named["M5"])).interacting(outline.sized(um(NEAR_UM)))
        if m5.is_empty():
            fail("bad input: no top M5 wire near the block to patch beside")
        box = sorted(p.bbox() for p in m5.each())[0]
        gap, width = 48, 96   # 12 nm and 24 nm at 0.25 nm a unit
        patch_box = db.Box(box.right + gap, box.bottom, box.right + gap + width, box.top)
        top.shapes(named["M5"]).insert(patch_box)
        near += db.Region(patch_box)
        print("bad input: M5 patch at %s um" % patch_box.to_dtype(top_layout.dbu))

    windows = near.sized(um(WINDOW_UM)).merged()
    boxes = []
    for polygon in windows.each():
        boxes.append(polygon.bbox())
    # boxes that overlap after taking bounding boxes are merged until none do
    merged = True
    while merged:
        merged = False
        for i in range(len(boxes)):
            for j in range(i + 1, len(boxes)):
                if boxes[i].overlaps(boxes[j]) or boxes[i].touches(boxes[j]):
                    boxes[i] = boxes[i] + boxes[j]
                    del boxes[j]
                    merged = True
                    break
            if merged:
                break
    area = sum(b.area() for b in boxes) * top_layout.dbu ** 2

    # the merged top: the block's GDS in place of the abstract
    block_cell.clear()
    block_cell.copy_tree(block_layout.top_cell())

    # the block alone, placed as in the top
    alone = db.Layout()
    alone.dbu = top_layout.dbu
    alone_top = alone.create_cell("block_alone")
    alone_block = alone.create_cell("leech_dsc")
    alone_block.copy_tree(block_layout.top_cell())
    alone_top.insert(db.CellInstArray(alone_block.cell_index(), block_trans))

    def write_clips(layout, cell, name):
        clips = layout.create_cell(name)
        for box in boxes:
            clip = layout.clip(cell.cell_index(), box)
            clips.insert(db.CellInstArray(clip, db.Trans()))
        # flat, so that every marker is in the top's coordinates and both runs compare shape for shape
        layout.flatten(clips.cell_index(), -1, True)
        path = os.path.join(out_dir, name + ".gds")
        save = db.SaveLayoutOptions()
        save.select_cell(clips.cell_index())
        layout.write(path, save)
        return path

    merged_gds = write_clips(top_layout, top, "merged_windows")
    alone_gds = write_clips(alone, alone_top, "block_windows")

    # the deck on both, side by side
    runs = {}
    for name, gds in (("merged", merged_gds), ("block", alone_gds)):
        report = os.path.join(out_dir, name + ".lyrdb")
        if os.path.exists(report):
            os.remove(report)
        log = open(os.path.join(out_dir, name + "_drc.log"), "w")
        runs[name] = (report, subprocess.Popen(
            ["klayout", "-b", "-r", deck, "-rd", "in_gds=" + gds, "-rd", "report_file=" + report],
            stdout=log, stderr=subprocess.STDOUT))
    markers = {}
    for name, (report, process) in runs.items():
        try:
            status = process.wait(timeout=1800)
        except subprocess.TimeoutExpired:
            process.kill()
            fail("the deck did not end within 1800 s on the %s windows" % name)
        if status != 0:
            fail("the deck exited %d on the %s windows (%s_drc.log)" % (status, name, name))
        if not os.path.isfile(report):
            fail("the deck wrote no report for the %s windows" % name)
        database = rdb.ReportDatabase("")
        database.load(report)
        found = {}
        for item in database.each_item():
            category = database.category_by_id(item.category_id()).name()
            shapes = tuple(sorted(str(value) for value in item.each_value()))
            found[(category, shapes)] = found.get((category, shapes), 0) + 1
        markers[name] = found

    new = {}
    for key, count in markers["merged"].items():
        extra = count - markers["block"].get(key, 0)
        if extra > 0:
            new[key[0]] = new.get(key[0], 0) + extra
    lost = sum(max(0, count - markers["merged"].get(key, 0)) for key, count in markers["block"].items())
    summary = "%d windows, %.1f um2, %d top shapes near the block; markers merged %d, block alone %d" % (
        len(boxes), area, near.count(), sum(markers["merged"].values()), sum(markers["block"].values()))
    with open(os.path.join(out_dir, "new_markers.txt"), "w") as out:
        for category, count in sorted(new.items()):
            out.write("%s %d\n" % (category, count))
    if new:
        fail(summary + "; new with the top's metal: " +
             ", ".join("%s %d" % item for item in sorted(new.items())))
    # a marker of the block alone that the merged windows lack is one that a top wire joined away (a shape cut
    # at a window's edge and continued by the wire); it is counted, not taken as a miss
    print("PASS merged-drc: " + summary + "; none new with the top's metal, %d of the block's gone" % lost)


if __name__ == "__main__":
    main()
