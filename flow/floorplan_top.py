# ============================================================================
# floorplan_top.py
# Top outline, notch, slice placement and ports
# ============================================================================

import math
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pins

level = os.environ["LEVEL"]
out_dir = os.path.join(os.environ["BUILD_DIR"], level)

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source flow/platform.tcl")
tcl(f"source flow/{level}.tcl")
tcl("source flow/outline.tcl")


def setting(name):
    return float(tcl(f"set {name}"))


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

tcl("read_lef $tech_lef")
tcl("foreach lef [concat $cell_lefs $sram_lefs $block_lefs] { read_lef $lef }")
tcl(f"read_verilog {out_dir}/synth.v")
tcl(f"link_design {level}")
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()
site = db.findMaster("TAPCELL_ASAP7_75t_L").getSite()
site_width = site.getWidth() / dbu
row_height = site.getHeight() / dbu

slice_master = db.findMaster("cmc_slice")
slice_width = slice_master.getWidth() / dbu
slice_height = slice_master.getHeight() / dbu

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The spine takes a quarter of the core width, so the two slices and the
# two edge strips take the other three quarters. The north and south slices
# of a side are one channel apart.
strip = setting("edge_strip")
channel = setting("slice_channel")
margin_x = setting("core_margin_x")
margin_y = setting("core_margin_y")
core_width = math.ceil((2 * slice_width + 2 * strip) * 4 / 3 / site_width) * site_width
core_height = math.ceil((2 * slice_height + channel) / row_height) * row_height
die_width = core_width + 2 * margin_x
die_height = core_height + 2 * margin_y

# The notch is the spine's width and a third of the height deep, at the
# south centre. The die stays a rectangle and the notch is kept free of
# cells and wires.
core_left, core_bottom = margin_x, margin_y
core_right, core_top = margin_x + core_width, margin_y + core_height
spine_left = core_left + strip + slice_width
spine_right = core_right - strip - slice_width
notch_top = math.ceil(die_height / 3 / row_height) * row_height

tcl(f"initialize_floorplan -die_area {{0 0 {die_width} {die_height}}} "
    f"-core_area {{{core_left} {core_bottom} {core_right} {core_top}}} "
    f"-site {tcl('set site_name')}")
tcl("source $tracks_script")


def box(x1, y1, x2, y2):
    return [int(round(value * dbu)) for value in (x1, y1, x2, y2)]


notch = box(spine_left, 0, spine_right, notch_top)
for row in list(block.getRows()):
    row_box = row.getBBox()
    if row_box.yMin() < notch[3] and row_box.xMin() < notch[2] and notch[0] < row_box.xMax():
        name, origin, orient = row.getName(), row.getOrigin(), row.getOrient()
        row_site, spacing = row.getSite(), row.getSpacing()
        odb.dbRow.destroy(row)
        left_sites = (notch[0] - origin[0]) // spacing
        right_start = origin[0] + ((notch[2] - origin[0] + spacing - 1) // spacing) * spacing
        right_sites = (row_box.xMax() - right_start) // spacing
        odb.dbRow_create(block, name + "_west", row_site, origin[0], origin[1], orient,
                         "HORIZONTAL", left_sites, spacing)
        odb.dbRow_create(block, name + "_east", row_site, right_start, origin[1], orient,
                         "HORIZONTAL", right_sites, spacing)

# The wiring keep-out stops one row short of the notch's top, so that the
# rail on that row boundary keeps its vias.
odb.dbBlockage_create(block, *notch)
wiring_keepout = notch[:3] + [notch[3] - int(round(row_height * dbu))]
for layer in tech.getDB().getTech().getLayers():
    if layer.getType() == "ROUTING":
        odb.dbObstruction_create(block, layer, *wiring_keepout)

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# Each pair mirrors about the spine, and each side about the channel, so
# all four spine-side bands face the lower spine.

# A slice is moved by the least amount that puts its M4 and M5 pins on the
# top's tracks in its own orientation, towards the die edge in x and into
# the core in y. The M6 pins of a copy mirrored about x cannot meet the M4
# and M6 tracks together and stand 8 nm off.
exact_layers = ("M4", "M5")


def pin_centres(master):
    centres = {}
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                layer = shape.getTechLayer()
                if layer.getName() not in exact_layers:
                    continue
                horizontal = layer.getDirection() == "HORIZONTAL"
                centre = (shape.yMin() + shape.yMax()) // 2 if horizontal else \
                    (shape.xMin() + shape.xMax()) // 2
                centres.setdefault((layer.getName(), horizontal), set()).add(centre)
    return centres


def track_pattern(layer_name, horizontal):
    grid = block.findTrackGrid(tech.getDB().getTech().findLayer(layer_name))
    origin, _, step = grid.getGridPatternY(0) if horizontal else grid.getGridPatternX(0)
    return origin, step


def aligned(position, size, mirrored, horizontal):
    for (layer_name, layer_horizontal), centres in slice_pins.items():
        if layer_horizontal != horizontal:
            continue
        origin, step = track_pattern(layer_name, horizontal)
        for centre in centres:
            placed = position + size - centre if mirrored else position + centre
            if (placed - origin) % step:
                return False
    return True


def inward(target, size, mirrored, horizontal, direction):
    for shift in range(0, int(dbu)):
        position = target + direction * shift
        if aligned(position, size, mirrored, horizontal):
            return position
    raise RuntimeError("no track-aligned slice position within 1 um")


slice_pins = pin_centres(slice_master)
width_dbu, height_dbu = slice_master.getWidth(), slice_master.getHeight()
west_x = int(round((core_left + strip) * dbu))
east_x = int(round(spine_right * dbu))
north_y = int(round((core_top - slice_height) * dbu))
south_y = int(round(core_bottom * dbu))
placements = {
    "u_slice0": (west_x, north_y, "R0", -1, -1),
    "u_slice1": (west_x, south_y, "MX", -1, +1),
    "u_slice2": (east_x, north_y, "MY", +1, -1),
    "u_slice3": (east_x, south_y, "R180", +1, +1),
}
for name, (x, y, orient, x_direction, y_direction) in placements.items():
    inst = block.findInst(name)
    if inst is None or inst.getMaster() != slice_master:
        raise RuntimeError(f"no slice instance {name}")
    mirrored_x = orient in ("MY", "R180")
    mirrored_y = orient in ("MX", "R180")
    x = inward(x, width_dbu, mirrored_x, False, x_direction)
    y = inward(y, height_dbu, mirrored_y, True, y_direction)
    inst.setOrient(orient)
    inst.setLocation(0, 0)
    origin_box = inst.getBBox()
    inst.setLocation(x - origin_box.xMin(), y - origin_box.yMin())
    inst.setPlacementStatus("FIRM")

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

layers_ns = tcl("set pin_layers_ns").split()
layers_ew = tcl("set pin_layers_ew").split()

# Host ports on the north edge over the spine.
host = pins.bus_order(block, ["host_req_*", "host_rsp_*"])
slots = pins.edge_slots(block, layers_ns, spine_left + 1.0, spine_right - 1.0)
pins.place_group(block, host, "north", block.getDieArea().yMax(), slots)

# DRAM ports straight out from the slice pins, through the edge strip.
for index in range(4):
    inst = block.findInst(f"u_slice{index}")
    edge = "west" if index < 2 else "east"
    edge_coordinate = 0 if index < 2 else block.getDieArea().xMax()
    used = set()
    for bterm in block.getBTerms():
        if not bterm.getName().startswith(f"dram{index}_"):
            continue
        inner = inst.findITerm(bterm.getName().replace(f"dram{index}_", "dram_"))
        layer = None
        for master_pin in inner.getMTerm().getMPins():
            layer = master_pin.getGeometry()[0].getTechLayer()
        if layer.getName() not in layers_ew:
            raise RuntimeError(f"{inner.getName()} is on {layer.getName()}, not on {layers_ew}")
        target = (inner.getBBox().yMin() + inner.getBBox().yMax()) // 2
        _, tracks = pins.track_positions(block, layer.getName())
        free = [track for track in tracks if (layer.getName(), track) not in used]
        position = min(free, key=lambda track: abs(track - target))
        used.add((layer.getName(), position))
        pins.add_pin(block, bterm, layer, edge, position, edge_coordinate)

# APB, clocks, resets and test on the notch edge, clocks in the middle.
notch_pins = pins.bus_order(block, ["apb_*", "presetn", "pclk", "clk", "rst_n",
                                    "test_mode", "scan_en", "mbist_mode",
                                    "scan_in", "scan_out"])
slots = pins.edge_slots(block, layers_ns, spine_left + 1.0, spine_right - 1.0)
pins.place_group(block, notch_pins, "south", notch[3], slots)

unplaced = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
if unplaced:
    raise RuntimeError(f"ports without a pin: {' '.join(unplaced[:10])}")

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

with open(os.path.join(out_dir, "floorplan.rpt"), "w") as report:
    rows = [
        ("slice width", slice_width, "um"),
        ("slice height", slice_height, "um"),
        ("die width", die_width, "um"),
        ("die height", die_height, "um"),
        ("width over height", die_width / die_height, ""),
        ("spine width", spine_right - spine_left, "um"),
        ("notch depth", notch_top, "um"),
        ("channel", channel, "um"),
        ("edge strip", strip, "um"),
    ]
    for label, value, unit in rows:
        report.write(f"{label:<32} {value:12.3f} {unit}\n")
    for name in placements:
        inst = block.findInst(name)
        inst_box = inst.getBBox()
        report.write(f"slice {name:<10} {inst.getOrient():<5} "
                     f"{inst_box.xMin() / dbu:9.3f} {inst_box.yMin() / dbu:9.3f} "
                     f"{inst_box.xMax() / dbu:9.3f} {inst_box.yMax() / dbu:9.3f}\n")

design.writeDb(os.path.join(out_dir, "floorplan.odb"))
