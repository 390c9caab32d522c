# ============================================================================
# fill.py
# Decap and filler cells on the routed database
# ============================================================================

# Run in openroad -python from the repository's root, after eco.tcl:
# reads $BUILD_DIR/$LEVEL/eco.odb (no fill), writes final.odb.
#
# Decap cells go first, into the free stretches of each row that no signal
# wire on M1 crosses, since their M1 obstructions were not in the router's
# view. Plain fillers then take every site that is left. Wide decap cells
# keep the instance count low: one DECAPx10 covers what eleven two-site
# fillers would, and the sign-off command's layout checks hold every
# instance in memory.

import os
import sys

import odb
from openroad import Design, Tech

build_dir = os.environ["BUILD_DIR"]
level = os.environ["LEVEL"]
out_dir = os.path.join(build_dir, level)
source = os.path.join(out_dir, "eco.odb")
target = os.path.join(out_dir, "final.odb")
report = os.path.join(out_dir, "fill.rpt")

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()

# Widest first. The primary threshold flavour carries the fill.
DECAPS = ["DECAPx10_ASAP7_75t_R", "DECAPx6_ASAP7_75t_R", "DECAPx4_ASAP7_75t_R",
          "DECAPx2_ASAP7_75t_R", "DECAPx1_ASAP7_75t_R"]
FILLERS = [f"{kind}_ASAP7_75t_{vt}" for vt in ("L", "R", "SL") for kind in ("FILLERxp5", "FILLER")]

masters = []
for name in DECAPS:
    master = db.findMaster(name)
    if master is None:
        sys.exit(f"FAIL fill: master {name} not found")
    masters.append(master)

for inst in block.getInsts():
    if inst.getMaster().isFiller():
        sys.exit(f"FAIL fill: {source} already holds fill ({inst.getName()})")

# A decap's M1 obstructions lie between its rails; a signal shape on M1
# within one M1 pitch of that band, in x or y, rules the stretch out.
M1 = db.getTech().findLayer("M1")
margin = int(round(0.054 * dbu))


def m1_boxes():
    """M1 boxes of the routed signal and clock nets, with via enclosures."""
    boxes = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    bound = via.getBBox()
                    dx = item.xMin() - bound.xMin()
                    dy = item.yMin() - bound.yMin()
                    for box in via.getBoxes():
                        if box.getTechLayer() == M1:
                            boxes.append((box.xMin() + dx, box.yMin() + dy,
                                          box.xMax() + dx, box.yMax() + dy))
                elif item.getTechLayer() == M1:
                    boxes.append((item.xMin(), item.yMin(), item.xMax(), item.yMax()))
    return boxes


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


# Occupied x-stretches by row: placed instances (macros and blocks with
# their halos), placement blockages, and the M1 shapes.
rows = [row for row in block.getRows()]
row_index = {}
for number, row in enumerate(rows):
    box = row.getBBox()
    row_index.setdefault(box.yMin(), []).append(number)
row_height = max(row.getBBox().dy() for row in rows)
taken = {number: [] for number in range(len(rows))}
blocked_by_wire = {number: [] for number in range(len(rows))}


def rows_over(y_low, y_high):
    """Rows whose span meets [y_low, y_high)."""
    found = []
    for number, row in enumerate(rows):
        box = row.getBBox()
        if box.yMin() < y_high and y_low < box.yMax():
            found.append(number)
    return found


# The row origin need not sit on a multiple of the row height.
offsets = {row.getBBox().yMin() % row_height for row in rows}
if len(offsets) == 1:
    offset = offsets.pop()
    def rows_at(y_low, y_high):
        found = []
        y = ((y_low - offset) // row_height) * row_height + offset
        while y < y_high:
            for number in row_index.get(y, []):
                box = rows[number].getBBox()
                if box.yMin() < y_high and y_low < box.yMax():
                    found.append(number)
            y += row_height
        return found
else:
    rows_at = rows_over

for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    x_low, y_low, x_high, y_high = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    halo = inst.getHalo()
    if halo is not None:
        x_low -= halo.xMin()
        y_low -= halo.yMin()
        x_high += halo.xMax()
        y_high += halo.yMax()
    for number in rows_at(y_low, y_high):
        taken[number].append((x_low, x_high))

for blockage in block.getBlockages():
    box = blockage.getBBox()
    for number in rows_at(box.yMin(), box.yMax()):
        taken[number].append((box.xMin(), box.xMax()))

wire_boxes = m1_boxes()
band = int(round(0.045 * dbu)) - margin
for x_low, y_low, x_high, y_high in wire_boxes:
    for number in rows_at(y_low, y_high):
        row_box = rows[number].getBBox()
        # Inside the row, away from its rails by the band.
        if y_high <= row_box.yMin() + band or y_low >= row_box.yMax() - band:
            continue
        blocked_by_wire[number].append((x_low - margin, x_high + margin))

# ----------------------------------------------------------------------------
# Decaps
# ----------------------------------------------------------------------------

placed = {master.getName(): 0 for master in masters}
stretches_ruled_out = 0
count = 0
for number, row in enumerate(rows):
    box = row.getBBox()
    site = row.getSite().getWidth()
    origin = row.getOrigin()[0]
    orient = row.getOrient()
    free = []
    cursor = box.xMin()
    for low, high in merge(taken[number]):
        if low > cursor:
            free.append((cursor, min(low, box.xMax())))
        cursor = max(cursor, high)
        if cursor >= box.xMax():
            break
    if cursor < box.xMax():
        free.append((cursor, box.xMax()))
    walls = merge(blocked_by_wire[number])
    for low, high in free:
        # Split the free stretch at each wire's keep-out.
        pieces = [(low, high)]
        for wall_low, wall_high in walls:
            if wall_high <= low or wall_low >= high:
                continue
            stretches_ruled_out += 1
            next_pieces = []
            for piece_low, piece_high in pieces:
                if wall_high <= piece_low or wall_low >= piece_high:
                    next_pieces.append((piece_low, piece_high))
                    continue
                if wall_low > piece_low:
                    next_pieces.append((piece_low, wall_low))
                if wall_high < piece_high:
                    next_pieces.append((wall_high, piece_high))
            pieces = next_pieces
        for piece_low, piece_high in pieces:
            # Snap inward to the site grid.
            x = origin + -(-(piece_low - origin) // site) * site
            end = origin + ((piece_high - origin) // site) * site
            for master in masters:
                width = master.getWidth()
                while end - x >= width:
                    inst = odb.dbInst_create(block, master, f"decap_fill_{count}")
                    inst.setOrient(orient)
                    inst.setLocation(x, box.yMin())
                    inst.setPlacementStatus("PLACED")
                    inst.setSourceType("DIST")
                    placed[master.getName()] += 1
                    count += 1
                    x += width

# ----------------------------------------------------------------------------
# Plain fillers, connection and check
# ----------------------------------------------------------------------------

tcl = design.evalTclString
tcl(f"filler_placement {{{' '.join(FILLERS)}}}")
tcl("global_connect")
tcl("check_placement")

fillers = sum(1 for inst in block.getInsts() if inst.getMaster().getName() in FILLERS)
decap_area = sum(db.findMaster(name).getWidth() * db.findMaster(name).getHeight() * n
                 for name, n in placed.items()) / dbu ** 2
with open(report, "w") as handle:
    handle.write("# written by flow/fill.py\n")
    handle.write(f"M1 signal shapes read        {len(wire_boxes)}\n")
    handle.write(f"free stretches cut by M1     {stretches_ruled_out}\n")
    for name, n in placed.items():
        handle.write(f"{name:<28} {n}\n")
    handle.write(f"decap area um2               {decap_area:.1f}\n")
    handle.write(f"plain fillers                {fillers}\n")
    handle.write(f"instances                    {sum(1 for _ in block.getInsts())}\n")

design.writeDb(target)
print(open(report).read())
