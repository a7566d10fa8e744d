# Picture of a placed or routed level from its DEF and the LEFs it uses.
# klayout -zz -r scripts/layout_picture.py -rd def_path=X.def -rd png_path=X.png -rd lefs="A.lef B.lef" -rd width=900 -rd height=450
import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(def_path, options, os.path.join(platform, "KLayout", "asap7.lyt"), True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
# Macros and lanes as framed boxes over the placed rows
view.set_config("cell-box-visible", "true")
view.set_config("cell-box-color", "#303030")
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(png_path, int(width), int(height))
