import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
def_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef/asap7_tech_1x_201209.lef")] \
    + sorted(glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef"))) \
    + [os.path.join(platform, "lef/fakeram_256x64.lef")]
config.read_lef_with_def = False
config.produce_special_routing = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image_with_options(png_file, width, width * 11 // 16, 0, 0, 0, db.DBox(), False)
