import glob
import os

import pya

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(lef_dir, name + ".lef") for name in ("fakeram7_64x256", "fakeram7_64x28", "fakeram_256x64")]
lefs += [name for name in extra_lefs.split() if name]

# LEF geometry for every cell, since no GDS is read here
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# LAYER STYLES
colours = {"OUTLINE": 0x808080, "M1": 0x4060c0, "M2": 0x40a040, "M3": 0xc08040, "M4": 0xc04040,
           "M5": 0x8040c0, "M6": 0x40a0a0, "M7": 0xa0a040, "M8": 0x606060, "M9": 0x303030}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    name = node.source_name if node.source_name else node.name
    base = name.split(".")[0]
    colour = colours.get(base, 0x000000)
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 1 if base == "OUTLINE" else 5
    node.visible = not name.endswith("LABEL") and not name.endswith("OBS")
    view.set_layer_properties(layer, node)
    layer.next()

box = view.active_cellview().cell.dbbox().enlarged(2.0, 2.0)
width = int(width_px)
height = int(width * box.height() / box.width())
view.save_image_with_options(png_file, width, height, 0, 0, 0, box, False)
