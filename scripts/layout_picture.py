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
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.load_layout(def_path, options, os.path.join(platform, "KLayout", "asap7.lyt"), True)

# Wires from M3 up by default, one colour a layer: the rails and cell layers
# wash the rows out. The DEF reader names its layers after the LEF's. A top
# level's M7 to M9 grid hides everything under it, so its picture names the
# layers to show (layers="M3 M4 M5 M6 OUTLINE").
colours = {"M3": 0x3060ff, "M4": 0xff4040, "M5": 0x40c040, "M6": 0xe0c000,
           "M7": 0x40d0d0, "M8": 0xc060c0, "M9": 0xc060c0, "OUTLINE": 0xffffff}
shown = set(globals().get("layers", " ".join(colours)).split())
view.clear_layers()
layout = view.cellview(0).layout()
for info in layout.layer_infos():
    if info.name in colours and info.name in shown:
        node = lay.LayerPropertiesNode()
        node.source = "%d/%d@1" % (info.layer, info.datatype)
        node.fill_color = colours[info.name]
        node.frame_color = colours[info.name]
        node.dither_pattern = 2 if info.name != "OUTLINE" else 1
        view.insert_layer(view.end_layers(), node)

# Macros and lanes as framed boxes over the placed rows
view.set_config("cell-box-visible", "true")
view.set_config("cell-box-color", "#505050")
view.max_hier_levels = 1
view.zoom_fit()
view.save_image_with_options(png_path, int(width), int(height), 0, 2, 0, db.DBox(), False)
