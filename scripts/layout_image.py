"""Picture of a placed or routed DEF, drawn by KLayout with the kit's LEF views.

klayout -zz -r scripts/layout_image.py -rd def_file=BLOCK.def -rd out=BLOCK.png [-rd macros="a b"] [-rd width=900]
"""

import glob
import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = (
    [platform + "/asap7_tech_1x_201209.lef"]
    + sorted(glob.glob(platform + "/asap7sc7p5t_28_*_1x_220121a.lef"))
    + [platform + "/" + name + ".lef" for name in globals().get("macros", "fakeregfile_128x64").split()]
)
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("text-visible", "false")
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
width = int(globals().get("width", "900"))
view.save_image(out, width, int(width * box.height() / box.width()))
