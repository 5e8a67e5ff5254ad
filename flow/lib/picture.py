# Layout picture from a placed DEF

import sys
import os
import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
lefs = sys.argv[3:]

# Load the DEF over the LEF views
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"
print(f"picture: reading {def_file}", flush=True)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.add_missing_layers()
view.max_hier()

# Hide the straps above M6, which would cover the floorplan
layout = view.cellview(0).layout()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    if node.layer_index() >= 0:
        name = layout.get_info(node.layer_index()).name
        if name.split(".")[0] in ("M7", "M8", "M9", "V6", "V7", "V8"):
            node.visible = False
    layers.next()
view.zoom_fit()

# Keep the picture small
box = view.cellview(0).cell.dbbox()
width = 900
height = max(200, int(width * box.height() / max(box.width(), 1e-3)))
view.save_image(png_file, width, height)
print(f"picture: wrote {png_file} ({width} x {height})", flush=True)
