# ============================================================================
# picture.py
# Placement picture of a level, rendered by KLayout
# ============================================================================

import sys

import klayout.db as kdb
import klayout.lay as klay
from openroad import Design, Tech

database_file, image_file = sys.argv[-2], sys.argv[-1]

tech = Tech()
design = Design(tech)
design.readDb(database_file)
block = design.getBlock()

layout = kdb.Layout()
layout.dbu = 1.0 / block.getDbUnitsPerMicron()
top = layout.create_cell(block.getName())

# ----------------------------------------------------------------------------
# Layers and colours
# ----------------------------------------------------------------------------

styles = {
    "outline": (0, 0xffffff, False),
    "blockage": (1, 0x606060, True),
    "logic": (2, 0x3f7fbf, True),
    "flop": (3, 0xe0a030, True),
    "tap": (4, 0x505050, True),
    "macro": (5, 0x40a040, True),
    "pin": (6, 0xff3030, True),
}
layers = {name: layout.layer(number, 0) for name, (number, _, _) in styles.items()}


def add(name, box):
    top.shapes(layers[name]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))


# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

die = block.getDieArea()
top.shapes(layers["outline"]).insert(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))
for blockage in block.getBlockages():
    add("blockage", blockage.getBBox())

for inst in block.getInsts():
    master = inst.getMaster()
    if not inst.isPlaced():
        continue
    if master.isBlock():
        kind = "macro"
    elif master.getType() in ("CORE_WELLTAP", "ENDCAP") or master.getName().startswith("TAPCELL"):
        kind = "tap"
    elif master.isSequential() or master.getName().startswith(("SDF", "DFF")):
        kind = "flop"
    else:
        kind = "logic"
    add(kind, inst.getBBox())

# Signal pins are drawn as marks a few hundred nanometres wide, or they would
# not show at this scale.
mark = int(0.003 * max(die.dx(), die.dy()))
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for pin_box in pin.getBoxes():
            x, y = (pin_box.xMin() + pin_box.xMax()) // 2, (pin_box.yMin() + pin_box.yMax()) // 2
            top.shapes(layers["pin"]).insert(kdb.Box(x - mark, y - mark, x + mark, y + mark))

# ----------------------------------------------------------------------------
# Render
# ----------------------------------------------------------------------------

view = klay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, (number, colour, filled) in styles.items():
    properties = klay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
width = 1000
height = int(width * die.dy() / die.dx())
view.save_image(image_file, width, height)
