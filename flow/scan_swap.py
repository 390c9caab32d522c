# ============================================================================
# scan_swap.py
# Replace flip-flops by scan flip-flops, unstitched
# ============================================================================

import os
import re

import odb
from openroad import Design, Tech

level = os.environ["LEVEL"]
out_dir = os.path.join(os.environ["BUILD_DIR"], level)

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(out_dir, "pdn.odb"))
block = design.getBlock()
db = design.getDb()

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------

# ASAP7 scan flops have QN only. DFFHQN keeps its polarity, and a Q-type
# flop gets an inverter behind QN.
twins = {
    r"DFFHQNx(\d)": ("SDFHx{}", False),
    r"DFFHQx(\d)": ("SDFHx{}", True),
    r"DFFLQNx(\d)": ("SDFLx{}", False),
    r"DFFLQx(\d)": ("SDFLx{}", True),
}
flavour = re.compile(r"_ASAP7_75t_(\w+)$")
inverter = {suffix: db.findMaster(f"INVx2_ASAP7_75t_{suffix}") for suffix in ("L", "R", "SL")}

# Synchronizer first stages stay plain flops, so that no chain ends on them.
# Flops with an asynchronous set or reset have no scan twin and stay too.
first_stage = re.compile(r"(^|\.)sync_stage1(\\?\[\d+\\?\])?_reg$")
scan_enable = block.findNet("scan_en")
if scan_enable is None:
    raise RuntimeError("no scan_en net")

swapped = []
kept_sync = []
kept_async = []


def connect(inst, pin, net):
    if net is not None:
        inst.findITerm(pin).connect(net)


for inst in list(block.getInsts()):
    master_name = inst.getMaster().getName()
    if not master_name.startswith("DFF"):
        continue
    if master_name.startswith("DFFASR"):
        kept_async.append(inst.getName())
        continue
    if first_stage.search(inst.getName()):
        kept_sync.append(inst.getName())
        continue
    suffix = flavour.search(master_name).group(1)
    for pattern, (twin, invert) in twins.items():
        match = re.match(pattern, master_name)
        if match:
            break
    else:
        raise RuntimeError(f"no scan twin for {master_name} ({inst.getName()})")
    twin_master = db.findMaster(twin.format(match.group(1)) + f"_ASAP7_75t_{suffix}")

    name = inst.getName()
    clock = inst.findITerm("CLK").getNet()
    data = inst.findITerm("D").getNet()
    output = inst.findITerm("Q" if invert else "QN").getNet()
    origin = inst.getLocation()
    status = inst.getPlacementStatus()
    odb.dbInst.destroy(inst)

    flop = odb.dbInst.create(block, twin_master, name)
    connect(flop, "CLK", clock)
    connect(flop, "D", data)
    connect(flop, "SE", scan_enable)
    # SI takes the flop's own D until the chains are stitched, which leaves
    # no pin floating and no path that the functional mode lacks.
    connect(flop, "SI", data)
    if invert:
        inner = odb.dbNet.create(block, f"{name}_qn")
        connect(flop, "QN", inner)
        buffer = odb.dbInst.create(block, inverter[suffix], f"{name}_q_inv")
        connect(buffer, "A", inner)
        connect(buffer, "Y", output)
    else:
        connect(flop, "QN", output)
    if status != "NONE":
        flop.setLocation(*origin)
        flop.setPlacementStatus(status)
    swapped.append(name)

with open(os.path.join(out_dir, "scan.rpt"), "w") as report:
    report.write(f"{'scan flip-flops':<40} {len(swapped):8d}\n")
    report.write(f"{'synchronizer first stages kept':<40} {len(kept_sync):8d}\n")
    report.write(f"{'asynchronous flops kept':<40} {len(kept_async):8d}\n")
    for name in kept_sync:
        report.write(f"kept first stage  {name}\n")
    for name in kept_async:
        report.write(f"kept asynchronous {name}\n")

print(f"scan swap: {len(swapped)} scan flip-flops, {len(kept_sync)} first stages "
      f"and {len(kept_async)} asynchronous flops kept")
design.writeDb(os.path.join(out_dir, "scan.odb"))
