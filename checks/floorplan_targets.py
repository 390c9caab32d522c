# ============================================================================
# floorplan_targets.py
# Floorplan, pin and scan targets of a placed level
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains
import utilization
import verdict

MACRO_CHANNEL     = 6.0
BAND_HEIGHT       = 42.0
CORNER_SPAN       = 25.0
PARTITION_CHANNEL = 12.0
ASPECT_RATIO      = 1.4
CHAIN_LIMIT       = 600

# A pair channel may exceed 6 um by the snapping of both macros to sites.
# The notch and the aspect ratio may miss their ideal size by 1%, which the
# snapping of the outline to rows and sites takes.
PAIR_SNAP       = 0.5
NOTCH_TOLERANCE = 0.01

SLICE_ROUTING_TOP = "M6"
TOP_ROUTING_TOP   = "M7"
TOP_SUPPLY_LAYERS = ("M8", "M9")

SLICE_CHAINS = 16
TOP_CHAINS   = 8

TEST_PORTS   = ["test_mode", "scan_en", "mbist_mode", "scan_in", "scan_out"]
SLICE_BAND   = ["req_*", "rsp_*", "clk", "rst_n"] + TEST_PORTS
SLICE_CORNER = ["cfg_*", "bist_*"]
TOP_NOTCH    = ["apb_*", "pclk", "presetn", "clk", "rst_n"] + TEST_PORTS

SLICE_PLACES = {
    "u_slice0": ("west", "north", "R0"),
    "u_slice1": ("west", "south", "MX"),
    "u_slice2": ("east", "north", "MY"),
    "u_slice3": ("east", "south", "R180"),
}

DATA_MACRO   = "fakeram_256x64"
TAG_MACRO    = "fakeram7_256x32"
BUFFER_MACRO = "fakeram7_64x256"
CHUNK_MACRO  = "fakeram7_64x28"


def matches(name, patterns):
    """Port name against patterns of bus names, bit index left out."""
    bus = name.split("[")[0]
    return any(fnmatch.fnmatchcase(bus, pattern) for pattern in patterns)


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def layer_level(tech, name):
    layer = tech.findLayer(name)
    if layer is None:
        raise KeyError(f"layer {name} is not in the technology")
    return layer.getRoutingLevel()


def pin_boxes(bterm):
    boxes = []
    for bpin in bterm.getBPins():
        boxes += list(bpin.getBoxes())
    return boxes


def edge_of(box, die):
    """Die edge that a pin box touches, or None."""
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return None


def side_pins(iterms, box):
    """Sides of the macro outline that its signal pins touch."""
    sides = set()
    for iterm in iterms:
        if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        pin = iterm.getBBox()
        if pin.xMin() <= box.xMin():
            sides.add("west")
        elif pin.xMax() >= box.xMax():
            sides.add("east")
        elif pin.yMin() <= box.yMin():
            sides.add("south")
        elif pin.yMax() >= box.yMax():
            sides.add("north")
        else:
            sides.add("inside")
    return sides


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------


def check_settings(check, settings, level, tech):
    if level == "cmc_slice":
        planned = settings.number("utilization")
        check.figure("settings_utilization", planned)
        check.expect(abs(planned - utilization.TARGET) < 1e-9,
                     f"settings plan utilization {planned}, the specification's is {utilization.TARGET}")
        check.expect(settings.number("macro_channel") >= MACRO_CHANNEL,
                     f"settings macro_channel {settings.number('macro_channel')} um is under {MACRO_CHANNEL} um")
        check.expect(settings.number("band_height") <= BAND_HEIGHT,
                     f"settings band_height {settings.number('band_height')} um is over {BAND_HEIGHT} um")
        check.expect(settings.number("corner_pin_span") <= CORNER_SPAN,
                     f"settings corner_pin_span {settings.number('corner_pin_span')} um is over {CORNER_SPAN} um")
        routing_top = SLICE_ROUTING_TOP
        supply_layers = (SLICE_ROUTING_TOP,)
    else:
        check.expect(abs(settings.number("aspect_ratio") - ASPECT_RATIO) < 1e-9,
                     f"settings aspect_ratio {settings.number('aspect_ratio')} is not {ASPECT_RATIO}")
        check.expect(settings.number("slice_channel") <= PARTITION_CHANNEL,
                     f"settings slice_channel {settings.number('slice_channel')} um is over {PARTITION_CHANNEL} um")
        routing_top = TOP_ROUTING_TOP
        supply_layers = TOP_SUPPLY_LAYERS

    limit = layer_level(tech, routing_top)
    check.expect(settings.text("max_routing_layer") == routing_top,
                 f"settings route up to {settings.text('max_routing_layer')}, the level routes up to {routing_top}")
    for name in ("pin_layers_ew", "pin_layers_ns"):
        for layer in settings.words(name):
            check.expect(layer_level(tech, layer) <= limit,
                         f"settings {name} holds {layer}, above {routing_top}")
    supply = settings.text("supply_pin_layer")
    check.expect(supply in supply_layers,
                 f"settings put the supply pins on {supply}, not on {' or '.join(supply_layers)}")


# ----------------------------------------------------------------------------
# Slice macros
# ----------------------------------------------------------------------------


def check_keepouts(check, block, macros):
    """Every side of every macro is flush with the core edge or keeps the
    macro channel to the next macro or core edge."""
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    site = block.getRows()[0].getSite()

    # A gap narrower than one site across or one row up holds no cell, so
    # it counts as flush. Macros snap to sites and cannot always abut.
    flush_x = site.getWidth()
    flush_y = site.getHeight()
    channel = int(round(MACRO_CHANNEL * dbu))

    boxes = {inst.getName(): inst.getBBox() for inst in macros}
    narrowest = None
    for name, box in boxes.items():
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or \
                box.xMax() > core.xMax() or box.yMax() > core.yMax():
            check.fail(f"macro {name} reaches outside the core")

        for other_name, other in boxes.items():
            if other_name <= name:
                continue
            if box.xMin() < other.xMax() and other.xMin() < box.xMax() and \
                    box.yMin() < other.yMax() and other.yMin() < box.yMax():
                check.fail(f"macros {name} and {other_name} overlap")

        sides = {
            "west": (box.xMin() - core.xMin(), flush_x),
            "east": (core.xMax() - box.xMax(), flush_x),
            "south": (box.yMin() - core.yMin(), flush_y),
            "north": (core.yMax() - box.yMax(), flush_y),
        }
        for side, (edge_gap, flush) in sides.items():
            gap = edge_gap
            to_macro = False
            for other_name, other in boxes.items():
                if other_name == name:
                    continue
                across_y = box.yMin() < other.yMax() and other.yMin() < box.yMax()
                across_x = box.xMin() < other.xMax() and other.xMin() < box.xMax()
                if side == "west" and across_y and other.xMax() <= box.xMin():
                    distance = box.xMin() - other.xMax()
                elif side == "east" and across_y and other.xMin() >= box.xMax():
                    distance = other.xMin() - box.xMax()
                elif side == "south" and across_x and other.yMax() <= box.yMin():
                    distance = box.yMin() - other.yMax()
                elif side == "north" and across_x and other.yMin() >= box.yMax():
                    distance = other.yMin() - box.yMax()
                else:
                    continue
                if distance < gap:
                    gap = distance
                    to_macro = True
            if not to_macro and 0 <= gap < flush:
                continue
            if gap < channel:
                target = "macro" if to_macro else "core edge"
                check.fail(f"macro {name} keeps {um(block, gap):.3f} um to the next {target} on its "
                           f"{side} side, neither flush nor {MACRO_CHANNEL} um")
            if narrowest is None or gap < narrowest:
                narrowest = gap
    if narrowest is not None:
        check.figure("narrowest_macro_channel_um", um(block, narrowest))


def way_of(inst):
    found = re.findall(r"\[(\d+)\\?\]", inst.getName())
    return int(found[0]) if found else None


def check_slice_macros(check, block, macros):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    site = block.getRows()[0].getSite()
    by_master = {}
    for inst in macros:
        by_master.setdefault(inst.getMaster().getName(), []).append(inst)
    counts = {master: len(by_master.get(master, [])) for master in
              (DATA_MACRO, TAG_MACRO, BUFFER_MACRO, CHUNK_MACRO)}
    check.figure("macros", len(macros))
    if counts != {DATA_MACRO: 4, TAG_MACRO: 4, BUFFER_MACRO: 1, CHUNK_MACRO: 1} or len(macros) != 10:
        check.fail(f"expected 4 data, 4 tag, 1 write-buffer and 1 free-chunk macros, found {counts}")
        return

    data = {way_of(inst): inst for inst in by_master[DATA_MACRO]}
    tags = {way_of(inst): inst for inst in by_master[TAG_MACRO]}
    if sorted(data) != [0, 1, 2, 3] or sorted(tags) != [0, 1, 2, 3]:
        check.fail("metadata macro names do not give ways 0 to 3")
        return

    # Metadata row on the north edge
    row = sorted(list(data.values()) + list(tags.values()), key=lambda inst: inst.getBBox().xMin())
    for inst in row:
        gap = core.yMax() - inst.getBBox().yMax()
        check.expect(0 <= gap < site.getHeight(),
                     f"metadata macro {inst.getName()} is {um(block, gap):.3f} um off the north core edge")
    check.expect(len({inst.getBBox().yMin() for inst in row}) == 1, "metadata macros are not in one row")

    pair_limit = int(round((MACRO_CHANNEL + PAIR_SNAP) * dbu))
    for way in range(4):
        data_inst = data[way]
        tag_inst = tags[way]
        check.expect(data_inst.getOrient() == "MY",
                     f"data macro {data_inst.getName()} is {data_inst.getOrient()}, not MY")
        check.expect(tag_inst.getOrient() == "R0",
                     f"tag macro {tag_inst.getName()} is {tag_inst.getOrient()}, not R0")
        data_box = data_inst.getBBox()
        tag_box = tag_inst.getBBox()
        data_sides = side_pins(data_inst.getITerms(), data_box)
        tag_sides = side_pins(tag_inst.getITerms(), tag_box)
        check.expect(data_sides == {"east"}, f"data macro of way {way} has pins on {sorted(data_sides)}")
        check.expect(tag_sides == {"west"}, f"tag macro of way {way} has pins on {sorted(tag_sides)}")
        channel = tag_box.xMin() - data_box.xMax()
        check.figure(f"way{way}_pair_channel_um", um(block, channel))
        index = row.index(data_inst)
        check.expect(index + 1 < len(row) and row[index + 1] == tag_inst,
                     f"tag macro of way {way} is not the east neighbour of its data macro")
        check.expect(MACRO_CHANNEL * dbu <= channel <= pair_limit,
                     f"way {way} pair channel is {um(block, channel):.3f} um, not {MACRO_CHANNEL} um")

    buffer = by_master[BUFFER_MACRO][0]
    sides = side_pins(buffer.getITerms(), buffer.getBBox())
    check.expect(sides == {"east"}, f"write buffer pins face {sorted(sides)}, not east")


# ----------------------------------------------------------------------------
# Slice pins
# ----------------------------------------------------------------------------


def check_slice_pins(check, block, tech):
    die = block.getDieArea()
    limit = layer_level(tech, SLICE_ROUTING_TOP)
    band_top = None
    corner_span = None
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = pin_boxes(bterm)
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for box in boxes}
            check.expect(layers == {SLICE_ROUTING_TOP},
                         f"supply pin {name} on {sorted(layers)}, not on {SLICE_ROUTING_TOP}")
            continue
        if not boxes:
            check.fail(f"port {name} has no pin")
            continue
        for box in boxes:
            layer = box.getTechLayer()
            if layer.getRoutingLevel() > limit or layer.getRoutingLevel() < 1:
                check.fail(f"pin {name} on {layer.getName()}, outside M1 to {SLICE_ROUTING_TOP}")
            edge = edge_of(box, die)
            if name.startswith("dram_"):
                check.expect(edge == "west", f"pin {name} on the {edge} edge, not west")
            elif matches(name, SLICE_BAND):
                if check.expect(edge == "east", f"pin {name} on the {edge} edge, not east"):
                    top = box.yMax() - die.yMin()
                    band_top = top if band_top is None else max(band_top, top)
            elif matches(name, SLICE_CORNER):
                if check.expect(edge == "south", f"pin {name} on the {edge} edge, not south"):
                    span = die.xMax() - box.xMin()
                    corner_span = span if corner_span is None else max(corner_span, span)
            else:
                check.fail(f"pin {name} belongs to no pin group")

    if band_top is None or corner_span is None:
        check.fail("band or corner pins missing")
        return
    check.figure("band_height_um", um(block, band_top))
    check.figure("corner_span_um", um(block, corner_span))
    check.expect(um(block, band_top) <= BAND_HEIGHT,
                 f"spine-side band reaches {um(block, band_top):.3f} um up the east edge, over {BAND_HEIGHT} um")
    check.expect(um(block, corner_span) <= CORNER_SPAN,
                 f"cfg_ and bist_ pins reach {um(block, corner_span):.3f} um from the east corner, "
                 f"over {CORNER_SPAN} um")


# ----------------------------------------------------------------------------
# Top partitions and notch
# ----------------------------------------------------------------------------


def check_top_floorplan(check, block):
    die = block.getDieArea()
    width = die.dx()
    height = die.dy()
    check.figure("die_width_um", um(block, width))
    check.figure("die_height_um", um(block, height))
    check.expect(abs(width / height - ASPECT_RATIO) <= NOTCH_TOLERANCE * ASPECT_RATIO,
                 f"die aspect ratio is {width / height:.3f}, not {ASPECT_RATIO}")

    slices = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == "cmc_slice"}
    check.figure("partitions", len(slices))
    if sorted(slices) != sorted(SLICE_PLACES):
        check.fail(f"expected partitions {sorted(SLICE_PLACES)}, found {sorted(slices)}")
        return None, None

    centre_x = (die.xMin() + die.xMax()) / 2
    centre_y = (die.yMin() + die.yMax()) / 2
    boxes = {}
    for name, (side, row, orient) in SLICE_PLACES.items():
        inst = slices[name]
        box = inst.getBBox()
        boxes[name] = box
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"{name} is not fixed")
        check.expect(inst.getOrient() == orient, f"{name} is {inst.getOrient()}, not {orient}")
        in_west = box.xMax() <= centre_x
        in_east = box.xMin() >= centre_x
        in_north = box.yMin() >= centre_y - PARTITION_CHANNEL * block.getDbUnitsPerMicron()
        check.expect((side == "west" and in_west) or (side == "east" and in_east),
                     f"{name} is not in the {side} half")
        check.expect(in_north == (row == "north"), f"{name} is not in the {row} row")

    names = sorted(boxes)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            a, b = boxes[name], boxes[other]
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                check.fail(f"partitions {name} and {other} overlap")

    for side, north, south in (("west", "u_slice0", "u_slice1"), ("east", "u_slice2", "u_slice3")):
        channel = boxes[north].yMin() - boxes[south].yMax()
        check.figure(f"channel_{side}_um", um(block, channel))
        check.expect(0 <= um(block, channel) <= PARTITION_CHANNEL,
                     f"{side} channel between partitions is {um(block, channel):.3f} um, "
                     f"over {PARTITION_CHANNEL} um")

    spine = (max(boxes["u_slice0"].xMax(), boxes["u_slice1"].xMax()),
             min(boxes["u_slice2"].xMin(), boxes["u_slice3"].xMin()))
    check.figure("spine_width_um", um(block, spine[1] - spine[0]))

    cut = utilization.notch(block)
    if cut is None:
        check.fail("no notch in the die outline and no hard blockage in its place")
        return boxes, spine
    notch_width = cut[2] - cut[0]
    notch_depth = cut[3] - cut[1]
    check.figure("notch_width_um", um(block, notch_width))
    check.figure("notch_depth_um", um(block, notch_depth))
    check.expect(abs(notch_width - width / 4) <= NOTCH_TOLERANCE * width / 4,
                 f"notch is {um(block, notch_width):.3f} um wide, not a quarter of the die width")
    check.expect(abs(notch_depth - height / 3) <= NOTCH_TOLERANCE * height / 3,
                 f"notch is {um(block, notch_depth):.3f} um deep, not a third of the die height")
    check.expect(abs((cut[0] + cut[2]) / 2 - centre_x) <= NOTCH_TOLERANCE * width / 4,
                 "notch is not at the south centre")
    for name, box in boxes.items():
        if box.xMin() < cut[2] and cut[0] < box.xMax() and box.yMin() < cut[3]:
            check.fail(f"{name} reaches into the notch")

    # The southern slices' spine-side pins must clear the notch.
    for name in ("u_slice1", "u_slice3"):
        lowest = None
        for iterm in slices[name].getITerms():
            pin = iterm.getMTerm().getName()
            if not matches(pin, SLICE_BAND) or not iterm.getMTerm().getMPins():
                continue
            bottom = iterm.getBBox().yMin()
            lowest = bottom if lowest is None else min(lowest, bottom)
        if lowest is None:
            check.fail(f"{name} shows no spine-side pins in its abstract")
        else:
            check.expect(lowest >= cut[3], f"{name} band pins reach {um(block, cut[3] - lowest):.3f} um "
                         f"below the top of the notch")
    return boxes, spine


def on_notch_edge(box, cut):
    x0, y0, x1, y1 = cut
    on_wall = (box.xMin() == x1 or box.xMax() == x0 or box.xMin() == x0 or box.xMax() == x1) and \
        box.yMin() >= y0 and box.yMax() <= y1
    on_ceiling = (box.yMin() == y1 or box.yMax() == y1) and box.xMin() >= x0 and box.xMax() <= x1
    return on_wall or on_ceiling


def check_top_pins(check, block, tech, boxes, spine):
    die = block.getDieArea()
    limit = layer_level(tech, TOP_ROUTING_TOP)
    cut = utilization.notch(block)
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = pin_boxes(bterm)
        if not pins:
            check.fail(f"port {name} has no pin")
            continue
        for box in pins:
            layer = box.getTechLayer()
            if layer.getRoutingLevel() > limit or layer.getRoutingLevel() < 1:
                check.fail(f"pin {name} on {layer.getName()}, outside M1 to {TOP_ROUTING_TOP}")
            edge = edge_of(box, die)
            dram = re.match(r"^dram(\d)_", name)
            if name.startswith("host_"):
                if check.expect(edge == "north", f"pin {name} on the {edge} edge, not north"):
                    check.expect(spine[0] <= box.xMin() and box.xMax() <= spine[1],
                                 f"pin {name} lies outside the spine part of the north edge")
            elif dram:
                slice_box = boxes[f"u_slice{dram.group(1)}"]
                side = SLICE_PLACES[f"u_slice{dram.group(1)}"][0]
                if check.expect(edge == side, f"pin {name} on the {edge} edge, not {side}"):
                    check.expect(slice_box.yMin() <= box.yMin() and box.yMax() <= slice_box.yMax(),
                                 f"pin {name} is not beside u_slice{dram.group(1)}")
            elif matches(name, TOP_NOTCH):
                check.expect(cut is not None and on_notch_edge(box, cut), f"pin {name} is not on the notch edge")
            else:
                check.fail(f"pin {name} belongs to no pin group")


# ----------------------------------------------------------------------------
# Supply layers
# ----------------------------------------------------------------------------


def check_supply_layers(check, block, level):
    layers = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        found = set()
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer() if not wire.isVia() else None
                if layer is not None:
                    found.add(layer.getName())
        layers[net.getName()] = found
    if not any(layers.values()):
        check.note("no supply grid in this database, supply layers checked in the settings only")
        return
    tech = block.getDataBase().getTech()
    for net, found in sorted(layers.items()):
        levels = sorted(layer_level(tech, layer) for layer in found)
        print(f"supply {net:<8} {' '.join(sorted(found, key=lambda layer: layer_level(tech, layer)))}")
        if level == "cmc_slice":
            check.expect(levels and levels[-1] <= layer_level(tech, SLICE_ROUTING_TOP),
                         f"supply {net} has straps above {SLICE_ROUTING_TOP}")
        else:
            check.expect(all(layer in found for layer in TOP_SUPPLY_LAYERS),
                         f"supply {net} has no straps on {' and '.join(TOP_SUPPLY_LAYERS)}")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------


def check_chains(check, block, level):
    flops = scan_chains.scan_flops(block)
    check.figure("scan_flops", len(flops))
    if not scan_chains.has_scan_connections(block):
        check.note("chains not stitched yet: no scan_in port reaches a scan flop, so the chain check was not run")
        return
    own = SLICE_CHAINS if level == "cmc_slice" else TOP_CHAINS
    chains = scan_chains.trace_all(block)
    on_chain = set()
    longest = 0
    for index, chain in sorted(chains.items()):
        if chain.error:
            check.fail(f"scan_in[{index}]: {chain.error}")
            continue
        on_chain.update(chain.flops)
        longest = max(longest, len(chain.flops))
        if index < own:
            check.expect(chain.end == f"scan_out[{index}]",
                         f"scan_in[{index}] ends at {chain.end}, not scan_out[{index}]")
            check.expect(len(chain.flops) <= CHAIN_LIMIT,
                         f"chain {index} holds {len(chain.flops)} flops, over {CHAIN_LIMIT}")
            check.expect(len(chain.flops) > 0, f"chain {index} holds no flop")
        else:
            part, pin = divmod(index - own, SLICE_CHAINS)
            target = f"u_slice{part}/scan_in[{pin}]"
            check.expect(chain.end == target and not chain.flops,
                         f"scan_in[{index}] reaches {chain.end} past {len(chain.flops)} flops, not {target}")
    own_chains = [chains[index] for index in range(own) if index in chains and
                  not chains[index].error and chains[index].end == f"scan_out[{index}]"]
    check.figure("chains", len(own_chains))
    check.figure("longest_chain", longest)
    check.expect(len(own_chains) == own, f"{len(own_chains)} complete chains, the level needs {own}")
    off = len(flops) - len(on_chain)
    check.figure("flops_off_chain", off)
    check.expect(off == 0, f"{off} scan flops are on no chain")

    if level == "fairway_cmc":
        expected = 4 * SLICE_CHAINS
        check.expect(len(chains) == own + expected,
                     f"{len(chains)} scan_in ports, the top needs {own + expected}")
        for key, link in sorted(scan_chains.trace_block_outputs(block).items()):
            part = int(re.match(r"u_slice(\d)", key).group(1))
            pin = int(re.search(r"\[(\d+)\]", key).group(1))
            target = f"scan_out[{own + SLICE_CHAINS * part + pin}]"
            check.expect(link is not None and link[0] == target, f"{key} does not reach {target}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=verdict.LEVELS)
    parser.add_argument("--db", required=True)
    parser.add_argument("--settings", required=True, nargs="+")
    args = parser.parse_args()

    design, block = verdict.open_design(args.db, args.level)
    if not args.db.endswith(".odb"):
        raise ValueError("the floorplan targets need a database, not a netlist")
    tech = block.getDataBase().getTech()
    settings = verdict.Settings(design, args.settings)
    print(f"level {args.level}, database {args.db}, settings {args.settings}")

    print("== settings")
    check_settings(check, settings, args.level, tech)

    print("== utilization")
    result = utilization.measure(block)
    utilization.report(result, check)
    if args.level == "cmc_slice":
        limit = utilization.TARGET + settings.number("growth_allowance")
        check.figure("utilization_limit_pct", 100 * limit)
        check.expect(result["utilization"] <= limit,
                     f"utilization {100 * result['utilization']:.2f}% is above {100 * limit:.2f}%")

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    unplaced = [inst.getName() for inst in macros if not inst.isPlaced()]
    if unplaced:
        check.fail(f"unplaced macros: {' '.join(unplaced[:8])}")
        return

    if args.level == "cmc_slice":
        print("== macros")
        check_keepouts(check, block, macros)
        check_slice_macros(check, block, macros)
        print("== pins")
        check_slice_pins(check, block, tech)
    else:
        print("== partitions")
        boxes, spine = check_top_floorplan(check, block)
        print("== pins")
        if boxes is None:
            check.fail("pin sides not checked, the partitions are not in place")
        else:
            check_top_pins(check, block, tech, boxes, spine)

    print("== supplies")
    check_supply_layers(check, block, args.level)

    print("== scan")
    check_chains(check, block, args.level)


if __name__ == "__main__":
    verdict.run("floorplan_targets", main)
