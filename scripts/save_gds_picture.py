"""Writes a small PNG of a routed GDS for runs/: Metal2 to Metal5 and the cell boundaries, without Metal1 and the top metals."""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# IHP SG13G2 layer numbers, drawing datatype 0
SHOWN = {10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 189: "prBoundary"}
COLORS = {10: 0xd04040, 30: 0x40b040, 50: 0x4070e0, 67: 0xd0b030, 189: 0x808080}

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1200)
arguments = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(arguments.gds, True)
layout = view.cellview(index).layout()
view.max_hier()
view.clear_layers()
found = 0
for info_index in layout.layer_indexes():
    info = layout.get_info(info_index)
    if info.datatype != 0 or info.layer not in SHOWN:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/0@{index + 1}"
    properties.fill_color = COLORS[info.layer]
    properties.frame_color = COLORS[info.layer]
    properties.dither_pattern = 1 if info.layer == 189 else 0
    properties.transparent = False
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
    found += 1
if found < 4:
    sys.exit(f"only {found} of the expected layers found in {arguments.gds}")
view.zoom_fit()
box = layout.top_cell().bbox()
height = int(arguments.width * box.height() / box.width())
view.save_image(arguments.png, arguments.width, height)
print(f"wrote {arguments.png}, {arguments.width} x {height}")
