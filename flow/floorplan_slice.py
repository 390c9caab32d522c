# ============================================================================
# floorplan_slice.py
# Slice outline, macro rows and spine-side pins
# ============================================================================

import math
import os
import re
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
tcl("foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }")
tcl(f"read_verilog {out_dir}/synth.v")
tcl(f"link_design {level}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
site = tech.getDB().getLibs()[0].findSite(tcl("set site_name"))
site_width = site.getWidth() / dbu
row_height = site.getHeight() / dbu


def area(master):
    return master.getWidth() * master.getHeight() / dbu ** 2


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Scan replaces every DFFHQNxN by SDFHxN later, so its growth is counted
# exactly here. The allowance covers taps, the clock tree and repair.
instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]
cells = [inst for inst in instances if not inst.getMaster().isBlock()]
cell_area = sum(area(inst.getMaster()) for inst in cells)
macro_area = sum(area(inst.getMaster()) for inst in macros)

scan_growth = 0.0
flops = 0
for inst in cells:
    name = inst.getMaster().getName()
    if name.startswith("DFFHQN"):
        flops += 1
        twin = design.getDb().findMaster(name.replace("DFFHQN", "SDFH"))
        scan_growth += area(twin) - area(inst.getMaster())

utilization = setting("utilization")
allowance = setting("growth_allowance")
placed_cell_area = (cell_area + scan_growth) * (1 + allowance)
core_area = (placed_cell_area + macro_area) / utilization

# The top die is W wide and H high with W = 1.4 H. Its spine is a quarter
# of its core width, its edge strips and the channel between north and south
# slices are fixed, and both levels keep their core margins. That ties the
# slice height to the slice width.
ratio = setting("aspect_ratio")
strip = setting("edge_strip")
channel = setting("slice_channel")
margin_x = setting("core_margin_x")
margin_y = setting("core_margin_y")


def height_for(width):
    top_width = (2 * (width + 2 * margin_x) + 2 * strip) * 4 / 3 + 2 * margin_x
    return (top_width / ratio - channel - 2 * margin_y) / 2 - 2 * margin_y


slope = height_for(1.0) - height_for(0.0)
intercept = height_for(0.0)
width = (-intercept + math.sqrt(intercept ** 2 + 4 * slope * core_area)) / (2 * slope)

# The eight metadata macros must fit in one row, pair channels and way gaps
# included.
macro_channel = setting("macro_channel")
by_master = {}
for inst in macros:
    by_master.setdefault(inst.getMaster().getName(), []).append(inst)
data_master = design.getDb().findMaster("fakeram_256x64")
tag_master = design.getDb().findMaster("fakeram7_256x32")
data_width = data_master.getWidth() / dbu
tag_width = tag_master.getWidth() / dbu
row_width = 4 * (data_width + macro_channel + tag_width) + 3 * macro_channel
width = max(width, row_width + 2 * site_width)

width = math.ceil(width / site_width) * site_width
derived_width = width
frozen_width = setting("frozen_slice_core_width")
if frozen_width > 0:
    if frozen_width < row_width + 2 * site_width:
        sys.exit(f"frozen core width {frozen_width} um is narrower than the macro row")
    width = round(frozen_width / site_width) * site_width
height = math.ceil(height_for(width) / row_height) * row_height

die_width = width + 2 * margin_x
die_height = height + 2 * margin_y
tcl(f"initialize_floorplan -die_area {{0 0 {die_width} {die_height}}} "
    f"-core_area {{{margin_x} {margin_y} {margin_x + width} {margin_y + height}}} "
    f"-site {tcl('set site_name')}")
tcl("source $tracks_script")
core = block.getCoreArea()
core_left, core_bottom = core.xMin() / dbu, core.yMin() / dbu
core_right, core_top = core.xMax() / dbu, core.yMax() / dbu

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Macros sit on sites in x and on the M4 pitch in y, so that their pins meet
# the tracks. A macro flush with a core edge may stand off it by less than
# one step.
track_step = 0.048


def snap(value, step, up=True):
    return (math.ceil if up else math.floor)(round(value / step, 6)) * step


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(0, 0)
    box = inst.getBBox()
    inst.setLocation(int(round(x * dbu)) - box.xMin(), int(round(y * dbu)) - box.yMin())
    inst.setPlacementStatus("FIRM")


def way_of(inst):
    found = re.findall(r"\[(\d+)\\?\]", inst.getName())
    if not found:
        raise RuntimeError(f"no way index in {inst.getName()}")
    return int(found[0])


data_macros = sorted(by_master.get("fakeram_256x64", []), key=way_of)
tag_macros = sorted(by_master.get("fakeram7_256x32", []), key=way_of)
buffer_macros = by_master.get("fakeram7_64x256", [])
chunk_macros = by_master.get("fakeram7_64x28", [])
if (len(data_macros), len(tag_macros), len(buffer_macros), len(chunk_macros)) != (4, 4, 1, 1):
    raise RuntimeError("expected 4 data, 4 tag, 1 write-buffer and 1 free-chunk macros")
if [way_of(inst) for inst in data_macros] != [0, 1, 2, 3] or \
        [way_of(inst) for inst in tag_macros] != [0, 1, 2, 3]:
    raise RuntimeError("metadata macros do not name ways 0 to 3")

# Metadata row along the north edge. Each way is a data macro (MY, pins
# east) facing its tag macro (R0, pins west) across the pair channel.
row_y = snap(core_top - data_master.getHeight() / dbu, track_step, up=False)
way_gap = (core_right - core_left - 4 * (data_width + macro_channel + tag_width)) / 3
x = core_left
for way in range(4):
    tag_x = snap(x + data_width + macro_channel, site_width)
    if way == 3:
        # The last tag macro is flush with the east edge. Its data macro is
        # placed from it, so that snapping never narrows the pair channel.
        tag_x = snap(core_right - tag_width, site_width, up=False)
        x = min(x, snap(tag_x - macro_channel - data_width, site_width, up=False))
    place(data_macros[way], x, row_y, "MY")
    place(tag_macros[way], tag_x, row_y, "R0")
    x = snap(tag_x + tag_width + way_gap, site_width, up=False)
    if x - (tag_x + tag_width) < macro_channel:
        x = snap(tag_x + tag_width + macro_channel, site_width)

# Write buffer flush with the south edge, pins east, leaving a channel on
# the west for the DRAM port registers. Free-chunk buffer above it.
buffer_x = snap(core_left + setting("dram_channel"), site_width)
place(buffer_macros[0], buffer_x, snap(core_bottom, track_step), "MY")
buffer_top = buffer_macros[0].getBBox().yMax() / dbu
place(chunk_macros[0], buffer_x, snap(buffer_top + macro_channel, track_step), "MY")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins stay clear of the supply straps, which come in VDD/VSS pairs.
def strap_keepouts(offset, width, spacing, start, end):
    pair = 2 * width + spacing
    keepouts = []
    position = start + offset
    while position < end:
        keepouts.append((int((position - pins.STRAP_CLEARANCE) * dbu),
                         int((position + pair + pins.STRAP_CLEARANCE) * dbu)))
        position += setting("strap_pitch")
    return keepouts


keepouts = {
    "M5": strap_keepouts(setting("m5_strap_offset"), setting("m5_strap_width"),
                         setting("m5_strap_spacing"), core_left, die_width),
    "M6": strap_keepouts(setting("m6_strap_offset"), setting("m6_strap_width"),
                         setting("m6_strap_spacing"), core_bottom, die_height),
}
layers_ew = tcl("set pin_layers_ew").split()
layers_ns = tcl("set pin_layers_ns").split()

# DRAM port on the west edge below the metadata row, write data nearest the
# write buffer.
dram = pins.bus_order(block, ["dram_wdata", "dram_wstrb", "dram_wvalid", "dram_wready",
                              "dram_cmd_*", "dram_rdata", "dram_rvalid", "dram_rready"])
slots = pins.edge_slots(block, ["M4"], core_bottom + 1.0, row_y - 1.0)
pins.place_group(block, dram, "west", 0, slots)

# Spine-side band at the south end of the east edge, clock in its middle.
# The band height counts from the die edge, less half a pin, since the top
# places the band above the notch by the slice's outline.
band = pins.bus_order(block, ["rsp_*", "req_credit", "req_wcredit", "clk", "rst_n",
                              "test_mode", "scan_en", "mbist_mode", "req_*",
                              "scan_in", "scan_out"])
slots = pins.edge_slots(block, layers_ew, core_bottom, setting("band_height") - 0.1, keepouts,
                        every=int(setting("band_pin_step")))
pins.place_group(block, band, "east", block.getDieArea().xMax(), slots)

# Configuration and BIST pins on the south edge next to the east corner.
corner = pins.bus_order(block, ["cfg_*", "bist_*"])
slots = pins.edge_slots(block, layers_ns, die_width - setting("corner_pin_span"), die_width - 1.0,
                        keepouts)
pins.place_group(block, corner, "south", 0, slots)

unplaced = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
if unplaced:
    raise RuntimeError(f"ports without a pin: {' '.join(unplaced[:10])}")

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

with open(os.path.join(out_dir, "floorplan.rpt"), "w") as report:
    rows = [
        ("standard cells after synthesis", cell_area, "um2"),
        ("flip-flops", flops, ""),
        ("scan growth", scan_growth, "um2"),
        ("allowance", allowance * 100, "%"),
        ("standard cells as placed", placed_cell_area, "um2"),
        ("macros", macro_area, "um2"),
        ("core needed", core_area, "um2"),
        ("core width from area", derived_width, "um"),
        ("core width", core_right - core_left, "um"),
        ("core height", core_top - core_bottom, "um"),
        ("die width", die_width, "um"),
        ("die height", die_height, "um"),
        ("core", (core_right - core_left) * (core_top - core_bottom), "um2"),
        ("planned utilization", 100 * (placed_cell_area + macro_area) /
         ((core_right - core_left) * (core_top - core_bottom)), "%"),
        ("metadata way gap", way_gap, "um"),
    ]
    for label, value, unit in rows:
        report.write(f"{label:<32} {value:12.2f} {unit}\n")
    for inst in macros:
        box = inst.getBBox()
        report.write(f"macro {inst.getName():<44} {inst.getOrient():<4} "
                     f"{box.xMin() / dbu:9.3f} {box.yMin() / dbu:9.3f} "
                     f"{box.xMax() / dbu:9.3f} {box.yMax() / dbu:9.3f}\n")

design.writeDb(os.path.join(out_dir, "floorplan.odb"))
