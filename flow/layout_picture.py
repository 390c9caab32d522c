# ============================================================================
# layout_picture.py
# Picture of a level's final GDS, rendered by KLayout
# ============================================================================

# Run with a Python that has the klayout module:
#   layout_picture.py LAYOUT.gds IMAGE.png
# Only the routing metals are drawn (ASAP7 GDS layers M2 to M9), each in a
# colour of its own and half transparent, over the die's outline, so the
# picture shows the routing and the grid rather than the cells' insides.

import sys

import klayout.lay as klay

gds_file, image_file = sys.argv[1:3]

# (GDS layer, colour), lowest first so that upper metals draw on top.
METALS = [
    (20, 0x3060ff),  # M2
    (30, 0x30c030),  # M3
    (40, 0xe0c020),  # M4
    (50, 0xff6030),  # M5
    (60, 0xc040c0),  # M6
    (70, 0x40d0d0),  # M7
    (80, 0xa0a0a0),  # M8
    (90, 0xffffff),  # M9
]

view = klay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, False)
view.clear_layers()
for number, colour in METALS:
    properties = klay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 2
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
box = view.active_cellview().layout().top_cell().dbbox()
width = 1400
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(image_file, width, height)
print(f"wrote {image_file} ({width} x {height})")
