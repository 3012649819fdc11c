import glob
import os

import pya

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(lef_dir, name + ".lef") for name in ("fakeram7_64x256", "fakeram7_64x28", "fakeram_256x64")]
lefs += [name for name in extra_lefs.split() if name]

# LEF geometry for every cell, since no GDS is read here. The supply grid is left out, so that the
# placement shows.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "CELLS"
config.produce_special_routing = False
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# LAYER STYLES
# Cells are grey boxes, macro pins red, the block's own pins blue and the partitions' supply pins teal.
styles = {"CELLS": (0x9098a8, 0x606878, 5), "OUTLINE": (0x000000, 0x000000, 1), "M4.PIN": (0xc04040, 0xc04040, 5),
          "M5.PIN": (0x2040c0, 0x2040c0, 0), "M6.PIN": (0x40a0a0, 0x40a0a0, 5)}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    name = node.source_name if node.source_name else node.name
    style = styles.get(name.split(" ")[0])
    node.visible = style is not None
    if style:
        node.fill_color, node.frame_color, node.dither_pattern = style
    view.set_layer_properties(layer, node)
    layer.next()

box = view.active_cellview().cell.dbbox().enlarged(2.0, 2.0)
width = int(width_px)
height = int(width * box.height() / box.width())
view.save_image_with_options(png_file, width, height, 0, 0, 0, box, False)
