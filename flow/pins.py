# ============================================================================
# pins.py
# Boundary pins on routing tracks
# ============================================================================

import odb

PIN_DEPTH = 0.2
STRAP_CLEARANCE = 0.1


def to_dbu(block, microns):
    return int(round(microns * block.getDbUnitsPerMicron()))


def track_positions(block, layer_name):
    layer = block.getDataBase().getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    if layer.getDirection() == "HORIZONTAL":
        return layer, sorted(grid.getGridY())
    return layer, sorted(grid.getGridX())


def edge_slots(block, layers, low, high, keepouts=None, every=2):
    """Track positions in [low, high] um on the given layers, every second
    track, away from the keep-out intervals of each layer."""
    slots = []
    for layer_name in layers:
        layer, positions = track_positions(block, layer_name)
        low_dbu, high_dbu = to_dbu(block, low), to_dbu(block, high)
        inside = [p for p in positions if low_dbu <= p <= high_dbu]
        blocked = (keepouts or {}).get(layer_name, [])
        for position in inside[::every]:
            if any(a <= position <= b for a, b in blocked):
                continue
            slots.append((position, layer))
    slots.sort(key=lambda slot: slot[0])
    return slots


def spread(slots, count):
    """Pick count slots spread evenly over the list, keeping their order."""
    if count > len(slots):
        raise RuntimeError(f"{count} pins need more than the {len(slots)} free track slots")
    return [slots[int((index + 0.5) * len(slots) / count)] for index in range(count)]


def add_pin(block, bterm, layer, edge, position, edge_coordinate):
    """One rectangle on the track at position, reaching PIN_DEPTH into the
    block from the edge line at edge_coordinate (all in dbu)."""
    half = layer.getWidth() // 2
    depth = to_dbu(block, PIN_DEPTH)
    if edge == "west":
        box = (edge_coordinate, position - half, edge_coordinate + depth, position + half)
    elif edge == "east":
        box = (edge_coordinate - depth, position - half, edge_coordinate, position + half)
    elif edge == "south":
        box = (position - half, edge_coordinate, position + half, edge_coordinate + depth)
    else:
        box = (position - half, edge_coordinate - depth, position + half, edge_coordinate)
    for pin in list(bterm.getBPins()):
        odb.dbBPin.destroy(pin)
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")


def place_group(block, names, edge, edge_coordinate, slots):
    for name, (position, layer) in zip(names, spread(slots, len(names))):
        add_pin(block, block.findBTerm(name), layer, edge, position, edge_coordinate)


def bus_order(block, prefixes):
    """Port names grouped by prefix in the given order, bits ascending."""
    def bit(name):
        return int(name[name.index("[") + 1:-1]) if "[" in name else -1
    names = [bterm.getName() for bterm in block.getBTerms()]
    ordered = []
    for prefix in prefixes:
        group = [name for name in names if name.split("[")[0] == prefix or
                 (prefix.endswith("*") and name.startswith(prefix[:-1]))]
        group = [name for name in group if name not in ordered]
        ordered += sorted(group, key=lambda name: (name.split("[")[0], bit(name)))
    return ordered
