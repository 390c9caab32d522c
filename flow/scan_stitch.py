# ============================================================================
# scan_stitch.py
# Scan chains stitched by location after global placement
# ============================================================================

import json
import math
import os
import re
import tomllib

import odb
from openroad import Design, Tech

level = os.environ["LEVEL"]
out_dir = os.path.join(os.environ["BUILD_DIR"], level)

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(out_dir, "placed.odb"))
block = design.getBlock()

chain_count = {"cmc_slice": 16, "fairway_cmc": 8}[level]
chain_limit = 600
port_bit = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")

# ----------------------------------------------------------------------------
# Scan flip-flops and ports
# ----------------------------------------------------------------------------


def is_scan_flop(master):
    return master.findMTerm("SI") is not None and master.findMTerm("SE") is not None


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


flops = [inst for inst in block.getInsts() if is_scan_flop(inst.getMaster())]
for inst in flops:
    if "sync_stage1" in inst.getName():
        raise RuntimeError(f"synchronizer first stage {inst.getName()} is a scan flop")
    if not inst.isPlaced():
        raise RuntimeError(f"scan flop {inst.getName()} is not placed")

scan_in = {}
scan_out = {}
for bterm in block.getBTerms():
    match = port_bit.match(bterm.getName())
    if match:
        ports = scan_in if match.group(1) == "scan_in" else scan_out
        ports[int(match.group(2))] = bterm
for index in range(chain_count):
    if index not in scan_in or index not in scan_out:
        raise RuntimeError(f"scan_in[{index}] or scan_out[{index}] is missing")
    if scan_in[index].getNet() is None or scan_out[index].getNet() is None:
        raise RuntimeError(f"scan port {index} has no net")

scan_enable = block.findNet("scan_en")
if scan_enable is None:
    raise RuntimeError("no scan_en net")
for inst in flops:
    enable = inst.findITerm("SE")
    if enable.getNet() is None or enable.getNet().getName() != "scan_en":
        enable.connect(scan_enable)

# ----------------------------------------------------------------------------
# Chain regions
# ----------------------------------------------------------------------------

# Each chain takes one wedge of the core around the scan pins, so that every
# chain leaves the pin band and returns to it. Wedges hold equal counts, in
# the order of the ports along the band.
pin_points = [centre(scan_in[i].getBBox()) for i in range(chain_count)] + \
             [centre(scan_out[i].getBBox()) for i in range(chain_count)]
anchor_x = sum(x for x, _ in pin_points) / len(pin_points)
anchor_y = sum(y for _, y in pin_points) / len(pin_points)

core = block.getCoreArea()
core_x, core_y = centre(core)
inward = math.atan2(core_y - anchor_y, core_x - anchor_x)


def bearing(x, y):
    """Angle about the pin band, from -pi to pi, zero pointing into the core."""
    angle = math.atan2(y - anchor_y, x - anchor_x) - inward
    return math.atan2(math.sin(angle), math.cos(angle))


def flop_point(inst):
    return centre(inst.getBBox())


flops.sort(key=lambda inst: (bearing(*flop_point(inst)), inst.getName()))
base, extra = divmod(len(flops), chain_count)
wedges = []
start = 0
for index in range(chain_count):
    size = base + (1 if index < extra else 0)
    wedges.append(flops[start:start + size])
    start += size

# Ports are matched to wedges by their own bearing, so neighbouring chains
# keep neighbouring pins.
port_order = sorted(range(chain_count), key=lambda i: bearing(*centre(scan_in[i].getBBox())))
wedge_of_port = dict(zip(port_order, range(chain_count)))

# ----------------------------------------------------------------------------
# Order inside a wedge
# ----------------------------------------------------------------------------

# Out along one half of the wedge and back along the other, with the flops
# of each 5 um ring visited in a serpentine.
ring_width = 5.0 * block.getDbUnitsPerMicron()


def serpentine(members, outward):
    rings = {}
    for inst in members:
        x, y = flop_point(inst)
        ring = int(math.hypot(x - anchor_x, y - anchor_y) // ring_width)
        rings.setdefault(ring, []).append(inst)
    ordered = []
    for step, ring in enumerate(sorted(rings, reverse=not outward)):
        members_of_ring = sorted(rings[ring], key=lambda inst: bearing(*flop_point(inst)))
        if step % 2:
            members_of_ring.reverse()
        ordered.extend(members_of_ring)
    return ordered


# Flops clocked from another net than the clock port's (the APB flops
# behind the test clock mux) go to the tail of their chain. Their tree is
# the shorter one, so the one crossing per chain launches late and captures
# early, which is the safe way round for hold in shift.
main_clock = block.findBTerm("clk").getNet().getId()


def on_main_clock(inst):
    net = inst.findITerm("CLK").getNet()
    return net is not None and net.getId() == main_clock


# A chain's last flop drives scan_out. A flop clocked from another net than
# the clock port's may drive it only where the level's sign-off
# configuration lists that crossing to scan_out (a [[crossing]] entry whose
# destination is scan_out, such as the APB block's flops under u_apb); the
# others of its clock group, such as the chunk-push fields, go before them.
with open(os.path.join("signoff", f"{level}.toml"), "rb") as handle:
    tail_sources = [pattern for entry in tomllib.load(handle).get("crossing", [])
                    if "scan_out" in entry.get("to", [])
                    for pattern in entry.get("from", [])]
tail_source = re.compile("|".join(
    re.escape(pattern).replace(r"\*", ".*") for pattern in tail_sources) or "(?!)")


def may_end_chain(inst):
    return on_main_clock(inst) or tail_source.fullmatch(inst.getName().replace("\\", "")) is not None


def chain_order(members):
    half = len(members) // 2
    ordered = serpentine(members[:half], True) + serpentine(members[half:], False)
    own = [inst for inst in ordered if on_main_clock(inst)]
    other = [inst for inst in ordered if not on_main_clock(inst)]
    other = ([inst for inst in other if not may_end_chain(inst)] +
             [inst for inst in other if may_end_chain(inst)])
    ordered = own + other
    if ordered and not may_end_chain(ordered[-1]):
        raise RuntimeError(f"chain would end on {ordered[-1].getName()}, a flop of another clock "
                           "that the sign-off configuration does not let drive scan_out")
    return ordered


# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# SDFH has QN only, so every stage inverts. A flop at position k holds the
# scan_in bit inverted k times, and scan_out sees it inverted once more per
# remaining stage.
def qn_net(inst):
    output = inst.findITerm("QN")
    net = output.getNet()
    if net is None:
        net = odb.dbNet.create(block, f"{inst.getName()}_scan_qn")
        output.connect(net)
    return net


def hook_tail(bterm, tail):
    """Connect a chain's tail to scan_out through the port's own buffer, or
    straight to the port where the RTL's constant drove it directly. The net
    that held the constant is returned."""
    net = bterm.getNet()
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        raise RuntimeError(f"{bterm.getName()} has {len(drivers)} drivers")
    driver = drivers[0].getInst()
    if driver.getMaster().getName().startswith("BUF"):
        buffer_input = driver.findITerm("A")
        old = buffer_input.getNet()
        buffer_input.disconnect()
        buffer_input.connect(tail)
        return old
    if driver.getMaster().getName().startswith("TIE"):
        bterm.disconnect()
        bterm.connect(tail)
        return net
    raise RuntimeError(f"{bterm.getName()} is driven by {driver.getMaster().getName()}")


tie_nets = set()
chains = []
for index in range(chain_count):
    members = chain_order(wedges[wedge_of_port[index]])
    if not members:
        raise RuntimeError(f"chain {index} has no flops")

    previous = scan_in[index].getNet()
    for inst in members:
        serial = inst.findITerm("SI")
        serial.disconnect()
        serial.connect(previous)
        previous = qn_net(inst)

    # The tie-low that held scan_out in the RTL is replaced by the tail.
    old = hook_tail(scan_out[index], previous)
    if old is not None:
        tie_nets.add(old.getName())

    chains.append({
        "index": index,
        "scan_in": scan_in[index].getName(),
        "scan_out": scan_out[index].getName(),
        "length": len(members),
        "output_parity": len(members) % 2,
        "flops": [{"name": inst.getName(), "parity": position % 2}
                  for position, inst in enumerate(members)],
    })

# Tie cells left without a load are removed.
removed_ties = 0
for name in sorted(tie_nets):
    net = block.findNet(name)
    if net is None:
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if loads or net.getBTerms():
        continue
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("TIE"):
            odb.dbInst.destroy(inst)
            removed_ties += 1
    odb.dbNet.destroy(net)

# ----------------------------------------------------------------------------
# Chains through hardened blocks
# ----------------------------------------------------------------------------

# At the top the remaining ports pass through the slices' own chains, which
# the slice's chain file describes.
passes = []
for index in sorted(scan_in):
    if index < chain_count:
        continue
    pins_in = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
               for iterm in scan_in[index].getNet().getITerms()] if scan_in[index].getNet() else []
    passes.append({"index": index, "scan_in": scan_in[index].getName(),
                   "scan_out": scan_out[index].getName() if index in scan_out else None,
                   "block_pins": pins_in})


# ----------------------------------------------------------------------------
# Wire estimate and reports
# ----------------------------------------------------------------------------

def hop(first, second):
    (x1, y1), (x2, y2) = first, second
    return abs(x1 - x2) + abs(y1 - y2)


dbu = block.getDbUnitsPerMicron()
lengths = []
for chain in chains:
    points = [centre(scan_in[chain["index"]].getBBox())]
    points += [flop_point(block.findInst(flop["name"])) for flop in chain["flops"]]
    points.append(centre(scan_out[chain["index"]].getBBox()))
    lengths.append(sum(hop(a, b) for a, b in zip(points, points[1:])) / dbu)

with open(os.path.join(out_dir, "scan_chains.json"), "w") as handle:
    json.dump({"level": level, "chain_limit": chain_limit, "chains": chains,
               "block_chains": passes}, handle, indent=1)

longest = max(chain["length"] for chain in chains)
report_path = os.path.join(out_dir, "scan_chains.rpt")
with open(report_path, "w") as report:
    report.write(f"{'scan flip-flops':<28} {len(flops):8d}\n")
    report.write(f"{'chains':<28} {chain_count:8d}\n")
    report.write(f"{'longest chain':<28} {longest:8d}\n")
    report.write(f"{'chain limit':<28} {chain_limit:8d}\n")
    report.write(f"{'tie cells removed':<28} {removed_ties:8d}\n")
    report.write(f"{'chain wire estimate (um)':<28} {sum(lengths):8.0f}\n")
    report.write(f"\n{'chain':>5} {'flops':>6} {'parity':>6} {'wire um':>8}  head / tail\n")
    for chain, length in zip(chains, lengths):
        report.write(f"{chain['index']:5d} {chain['length']:6d} {chain['output_parity']:6d} "
                     f"{length:8.0f}  {chain['flops'][0]['name']} / {chain['flops'][-1]['name']}\n")
    if longest > chain_limit:
        report.write(f"\nchain limit exceeded: {longest} flops in the longest chain\n")

print(f"scan stitch: {len(flops)} flops in {chain_count} chains, longest {longest}")
if longest > chain_limit:
    # The chain count is fixed by the ports, so the miss is left to the scan
    # target check instead of stopping the flow here.
    print(f"WARNING scan stitch: {longest} flops in a chain, over the limit of {chain_limit}")
design.writeDb(os.path.join(out_dir, "stitched.odb"))
