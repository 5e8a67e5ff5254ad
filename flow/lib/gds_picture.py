# Layout picture from a merged GDS

import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, png_file = sys.argv[1], sys.argv[2]
macro_lefs = sys.argv[3:]
width = 900

# Read the macro sizes, since the SRAM views stream as empty cells
sizes = {}
for path in macro_lefs:
    with open(path) as lef:
        for name, x, y in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.S | re.M):
            sizes[name] = (float(x), float(y))

print(f"gds_picture: reading {gds_file}", flush=True)
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()

# Fill each empty SRAM cell with a box of its size on a layer of its own
sram_layer = layout.layer(236, 0)
filled = 0
for cell in layout.each_cell():
    if cell.name in sizes and cell.bbox().empty():
        x, y = sizes[cell.name]
        cell.shapes(sram_layer).insert(db.DBox(0, 0, x, y))
        filled += 1
if macro_lefs and filled == 0:
    print("gds_picture: FAIL no empty macro cell matched the LEF sizes", flush=True)
    sys.exit(1)

# Draw the metal up to M6, the cells' M1 and the SRAMs in solid colours,
# the last in the list on top. The well layer covers every row, and M7 and the straps above
# would cover the partitions.
styles = {
    (60, 0): "#e4d6f2",
    (50, 0): "#f2b8b6",
    (40, 0): "#e3a33b",
    (30, 0): "#6cbf6c",
    (20, 0): "#5b8fd6",
    (19, 0): "#8c8c8c",
    (236, 0): "#202020",
}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for (number, datatype), colour in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/{datatype}@1"
    node.fill_color = 0xff000000 | int(colour[1:], 16)
    node.frame_color = 0xff000000 | int(colour[1:], 16)
    node.dither_pattern = 0
    node.transparent = False
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

box = top.dbbox()
if box.empty():
    print(f"gds_picture: FAIL {gds_file} is empty", flush=True)
    sys.exit(1)
height = max(200, int(width * box.height() / max(box.width(), 1e-3)))
view.save_image(png_file, width, height)
print(f"gds_picture: wrote {png_file} ({width} x {height}), {filled} SRAM cells drawn", flush=True)
