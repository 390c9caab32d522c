# ============================================================================
# pin_order.py
# Scan and MBIST pin order from the final layouts
# ============================================================================

import hashlib
import os
import re
import sys
import textwrap

import odb

final_dir = os.environ["FINAL_DIR"]
out_path = os.environ.get("PIN_ORDER_OUT", "doc/pin_order.rst")

SLICE_CHAINS = 16
TOP_CHAINS = 8
SLICES = 4
MACROS_PER_SLICE = 10

PASS_CELLS = re.compile(r"^(BUF|INV|HB\d)")
PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")
MAX_PASS_DEPTH = 16
MAX_CONE_DEPTH = 64


class TraceError(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Connectivity of one level
# ----------------------------------------------------------------------------

class Master:

    def __init__(self, master):
        self.name = master.getName()
        self.is_block = master.isBlock()
        self.directions = {}
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            self.directions[mterm.getName()] = mterm.getIoType()
        self.is_scan = "SI" in self.directions and "SE" in self.directions
        self.is_sequential = "CLK" in self.directions

    def bus_bits(self, pin):
        """Bit indices of a bus pin, most significant first."""
        bits = []
        for name in self.directions:
            match = PORT_BIT.match(name)
            if match and match.group(1) == pin:
                bits.append(int(match.group(2)))
        return sorted(bits, reverse=True)


def masters_of(db):
    masters = {}
    for lib in db.getLibs():
        for master in lib.getMasters():
            masters[master.getName()] = Master(master)
    return masters


class Netlist:

    def __init__(self, source, masters):
        self.source = source
        self.masters = masters
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.port_nets = {}
        self.net_ports = {}

    def connect(self, inst, pin, net):
        master = self.masters[self.cells[inst]]
        direction = master.directions.get(pin)
        if direction is None:
            raise TraceError(f"{self.source}: {master.name} has no pin {pin} ({inst})")
        self.pins[inst][pin] = net
        table = self.drivers if direction == "OUTPUT" else self.loads
        table.setdefault(net, []).append((inst, pin))

    def add_instance(self, inst, master_name):
        if master_name not in self.masters:
            raise TraceError(f"{self.source}: no master {master_name} for {inst}")
        self.cells[inst] = master_name
        self.pins[inst] = {}

    def add_port(self, port, net, direction):
        self.port_nets[port] = net
        self.net_ports.setdefault(net, []).append((port, direction))

    def master(self, inst):
        return self.masters[self.cells[inst]]


def from_database(block, masters, source):
    netlist = Netlist(source, masters)
    for inst in block.getInsts():
        name = clean(inst.getName())
        netlist.add_instance(name, inst.getMaster().getName())
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            netlist.connect(name, iterm.getMTerm().getName(), net.getName())
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        netlist.add_port(bterm.getName(), net.getName(), bterm.getIoType())
    return netlist


# ----------------------------------------------------------------------------
# Verilog netlist reader
# ----------------------------------------------------------------------------

# The flow writes flat structural netlists: port and wire declarations and
# cell instances with named connections, bits joined by concatenation. An
# assign or any other construct stops the reader.
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|"
                   r"(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}.,;:])|(.)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol, other = match.groups()
        if other is not None:
            raise TraceError(f"unexpected character {other!r} at offset {match.start()}")
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", int(number))
        elif symbol is not None:
            yield ("symbol", symbol)


class Reader:

    def __init__(self, text, source):
        self.items = list(tokens(text))
        self.position = 0
        self.source = source

    def peek(self):
        if self.position >= len(self.items):
            raise TraceError(f"{self.source}: unexpected end of file")
        return self.items[self.position]

    def take(self, kind=None, value=None):
        item = self.peek()
        if (kind and item[0] != kind) or (value is not None and item[1] != value):
            raise TraceError(f"{self.source}: expected {value or kind}, found {item[1]!r} "
                             f"at token {self.position}")
        self.position += 1
        return item[1]

    def at(self, value):
        return self.peek() == ("symbol", value) or self.peek() == ("name", value)

    def range(self):
        if not self.at("["):
            return None
        self.take("symbol", "[")
        high = self.take("number")
        self.take("symbol", ":")
        low = self.take("number")
        self.take("symbol", "]")
        return high, low


def expand(name, bounds):
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_verilog(path, top, masters):
    with open(path) as handle:
        reader = Reader(handle.read(), path)
    netlist = Netlist(path, masters)
    vectors = {}

    def expression():
        if reader.at("{"):
            reader.take("symbol", "{")
            bits = expression()
            while reader.at(","):
                reader.take("symbol", ",")
                bits += expression()
            reader.take("symbol", "}")
            return bits
        if reader.peek()[0] == "const":
            return [reader.take("const")]
        name = reader.take("name")
        if reader.at("["):
            reader.take("symbol", "[")
            bit = reader.take("number")
            reader.take("symbol", "]")
            return [f"{name}[{bit}]"]
        if name in vectors:
            return expand(name, vectors[name])
        return [name]

    reader.take("name", "module")
    if reader.take("name") != top:
        raise TraceError(f"{path}: the first module is not {top}")
    reader.take("symbol", "(")
    while not reader.at(")"):
        reader.take()
    reader.take("symbol", ")")
    reader.take("symbol", ";")

    declared = []
    while not reader.at("endmodule"):
        keyword = reader.peek()[1]
        if keyword in ("input", "output", "inout", "wire"):
            reader.take()
            bounds = reader.range()
            names = [reader.take("name")]
            while reader.at(","):
                reader.take("symbol", ",")
                names.append(reader.take("name"))
            reader.take("symbol", ";")
            for name in names:
                if bounds:
                    vectors[name] = bounds
                if keyword != "wire":
                    declared.append((name, bounds, keyword.upper()))
            continue
        if keyword == "assign":
            raise TraceError(f"{path}: assign statements are not read")

        master_name = reader.take("name")
        inst = clean(reader.take("name"))
        netlist.add_instance(inst, master_name)
        master = netlist.master(inst)
        reader.take("symbol", "(")
        while not reader.at(")"):
            reader.take("symbol", ".")
            pin = reader.take("name")
            reader.take("symbol", "(")
            bits = [] if reader.at(")") else expression()
            reader.take("symbol", ")")
            if reader.at(","):
                reader.take("symbol", ",")
            if not bits:
                continue
            if pin in master.directions:
                if len(bits) != 1:
                    raise TraceError(f"{path}: {inst}.{pin} takes {len(bits)} bits")
                pairs = [(pin, bits[0])]
            else:
                indices = master.bus_bits(pin)
                if len(indices) != len(bits):
                    raise TraceError(f"{path}: {inst}.{pin} has {len(indices)} bits, "
                                     f"connected to {len(bits)}")
                pairs = [(f"{pin}[{index}]", bit) for index, bit in zip(indices, bits)]
            for pin_name, net in pairs:
                if "'" not in net:
                    netlist.connect(inst, pin_name, net)
        reader.take("symbol", ")")
        reader.take("symbol", ";")

    for name, bounds, direction in declared:
        for bit in (expand(name, bounds) if bounds else [name]):
            netlist.add_port(bit, bit, direction)
    return netlist


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

def output_pins(netlist, inst):
    master = netlist.master(inst)
    return [(pin, net) for pin, net in netlist.pins[inst].items()
            if master.directions[pin] == "OUTPUT"]


def input_pins(netlist, inst):
    master = netlist.master(inst)
    return [(pin, net) for pin, net in netlist.pins[inst].items()
            if master.directions[pin] == "INPUT"]


def chain_stops(netlist, net):
    """Chain stops fed by net through buffers and inverters: a list of
    (kind, name, inversions), kind being flop, port or block."""
    stops = []
    frontier = [(net, 0)]
    seen = set()
    for _ in range(MAX_PASS_DEPTH):
        following = []
        for current, inversions in frontier:
            if current in seen:
                continue
            seen.add(current)
            for port, direction in netlist.net_ports.get(current, []):
                if direction == "OUTPUT" and port.startswith("scan_out["):
                    stops.append(("port", port, inversions))
            for inst, pin in netlist.loads.get(current, []):
                master = netlist.master(inst)
                if master.is_block:
                    if pin.startswith("scan_in["):
                        stops.append(("block", f"{inst}/{pin}", inversions))
                elif master.is_scan:
                    if pin == "SI":
                        stops.append(("flop", inst, inversions))
                elif PASS_CELLS.match(master.name):
                    flip = 1 if master.name.startswith("INV") else 0
                    for _, out in output_pins(netlist, inst):
                        following.append((out, inversions + flip))
        frontier = following
        if not frontier:
            break
    return stops


def trace_chain(netlist, start_net, label):
    """Flops from a chain input to its end, the end and the inversions."""
    flops = []
    inversions = 0
    net = start_net
    visited = set()
    while True:
        stops = chain_stops(netlist, net)
        if len(stops) != 1:
            found = ", ".join(stop[1] for stop in stops[:4]) or "nothing"
            raise TraceError(f"{netlist.source}: {label} reaches {found} from net {net} "
                             f"after {len(flops)} flops")
        kind, name, flips = stops[0]
        inversions += flips
        if kind != "flop":
            return flops, (kind, name), inversions
        if name in visited:
            raise TraceError(f"{netlist.source}: {label} loops at {name}")
        visited.add(name)
        flops.append(name)
        outputs = output_pins(netlist, name)
        if len(outputs) != 1:
            raise TraceError(f"{netlist.source}: {label} flop {name} has {len(outputs)} outputs")
        pin, net = outputs[0]
        if pin == "QN":
            inversions += 1


def driver_of(netlist, net):
    drivers = netlist.drivers.get(net, [])
    ports = [port for port, direction in netlist.net_ports.get(net, []) if direction == "INPUT"]
    if len(drivers) + len(ports) != 1:
        raise TraceError(f"{netlist.source}: net {net} has {len(drivers) + len(ports)} drivers")
    return drivers[0] if drivers else None


def back_to_flop(netlist, net, label):
    """The flop that drives net through buffers and inverters."""
    for _ in range(MAX_PASS_DEPTH):
        driver = driver_of(netlist, net)
        if driver is None:
            raise TraceError(f"{netlist.source}: {label} is driven by a port")
        inst, _ = driver
        master = netlist.master(inst)
        if master.is_sequential:
            return inst
        if not PASS_CELLS.match(master.name):
            raise TraceError(f"{netlist.source}: {label} is driven by {master.name} {inst}")
        inputs = input_pins(netlist, inst)
        net = inputs[0][1]
    raise TraceError(f"{netlist.source}: {label} passes more than {MAX_PASS_DEPTH} buffers")


def input_cone(netlist, net):
    """Flops and block output pins in the combinational fan-in of net."""
    flops, blocks = set(), set()
    seen = set()
    frontier = [net]
    for _ in range(MAX_CONE_DEPTH):
        following = []
        for current in frontier:
            if current in seen:
                continue
            seen.add(current)
            driver = driver_of(netlist, current) if current in netlist.drivers else None
            if driver is None:
                continue
            inst, pin = driver
            master = netlist.master(inst)
            if master.is_block:
                blocks.add((inst, pin))
            elif master.is_sequential:
                flops.add(inst)
            else:
                following += [input for _, input in input_pins(netlist, inst)]
        frontier = following
        if not frontier:
            return flops, blocks
    raise TraceError(f"{netlist.source}: fan-in of {net} is deeper than {MAX_CONE_DEPTH}")


def output_cone(netlist, net):
    """Flops whose D input lies in the combinational fan-out of net."""
    flops = set()
    seen = set()
    frontier = [net]
    for _ in range(MAX_CONE_DEPTH):
        following = []
        for current in frontier:
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in netlist.loads.get(current, []):
                master = netlist.master(inst)
                if master.is_block:
                    continue
                if master.is_sequential:
                    if pin == "D":
                        flops.add(inst)
                    continue
                following += [out for _, out in output_pins(netlist, inst)]
        frontier = following
        if not frontier:
            return flops
    raise TraceError(f"{netlist.source}: fan-out of {net} is deeper than {MAX_CONE_DEPTH}")


def d_net(netlist, inst):
    net = netlist.pins[inst].get("D")
    if net is None:
        raise TraceError(f"{netlist.source}: flop {inst} has no D connection")
    return net


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def slice_chains(netlist):
    chains = {}
    for index in range(SLICE_CHAINS):
        start = netlist.port_nets.get(f"scan_in[{index}]")
        if start is None:
            raise TraceError(f"{netlist.source}: scan_in[{index}] is not connected")
        flops, end, inversions = trace_chain(netlist, start, f"scan_in[{index}]")
        if end != ("port", f"scan_out[{index}]"):
            raise TraceError(f"{netlist.source}: scan_in[{index}] ends at {end[1]}")
        chains[index] = {"flops": flops, "inversions": inversions}
    return chains


def top_chains(netlist, slice_chain):
    chains = {}
    for index in range(TOP_CHAINS + SLICES * SLICE_CHAINS):
        label = f"scan_in[{index}]"
        start = netlist.port_nets.get(label)
        if start is None:
            raise TraceError(f"{netlist.source}: {label} is not connected")
        if index < TOP_CHAINS:
            flops, end, inversions = trace_chain(netlist, start, label)
            if end != ("port", f"scan_out[{index}]"):
                raise TraceError(f"{netlist.source}: {label} ends at {end[1]}")
            chains[index] = {"instance": None, "chain": index, "flops": flops,
                             "inversions": inversions}
            continue

        # A slice's chain: top buffers to the slice pin, the slice's own
        # chain, and top buffers from its scan_out pin.
        part, chain = divmod(index - TOP_CHAINS, SLICE_CHAINS)
        instance = f"u_slice{part}"
        stops = chain_stops(netlist, start)
        if [stop[:2] for stop in stops] != [("block", f"{instance}/scan_in[{chain}]")]:
            found = ", ".join(stop[1] for stop in stops) or "nothing"
            raise TraceError(f"{netlist.source}: {label} reaches {found}, "
                             f"not {instance}/scan_in[{chain}]")
        inversions = stops[0][2]
        tail = netlist.pins[instance].get(f"scan_out[{chain}]")
        if tail is None:
            raise TraceError(f"{netlist.source}: {instance}/scan_out[{chain}] is not connected")
        stops = chain_stops(netlist, tail)
        if [stop[:2] for stop in stops] != [("port", f"scan_out[{index}]")]:
            found = ", ".join(stop[1] for stop in stops) or "nothing"
            raise TraceError(f"{netlist.source}: {instance}/scan_out[{chain}] reaches {found}, "
                             f"not scan_out[{index}]")
        inversions += stops[0][2] + slice_chain[chain]["inversions"]
        chains[index] = {"instance": instance, "chain": chain,
                         "flops": slice_chain[chain]["flops"], "inversions": inversions}
    return chains


def unchained(netlist, chains):
    on_chain = set()
    for chain in chains.values():
        if chain.get("instance") is None:
            on_chain.update(chain["flops"])
    return sorted(inst for inst in netlist.cells
                  if netlist.master(inst).is_scan and inst not in on_chain)


# ----------------------------------------------------------------------------
# MBIST fail bits
# ----------------------------------------------------------------------------

# Slice side: bist_fail[j] comes from the collar's sticky flop, whose D
# cone holds the collar's compare flops, whose own D cone holds the macro's
# read data. Top side: the slice pin feeds one flop of the controller's
# result, which feeds one APB holding flop of the same index.
TOP_RESULT = re.compile(r"^mbist_fail\[(\d+)\]_reg$")
APB_RESULT = re.compile(r"^u_apb\.mbist_fail_held\[(\d+)\]_reg$")


def slice_fail_map(netlist):
    macros = {}
    for bit in range(MACROS_PER_SLICE):
        label = f"bist_fail[{bit}]"
        net = netlist.port_nets.get(label)
        if net is None:
            raise TraceError(f"{netlist.source}: {label} is not connected")
        sticky = back_to_flop(netlist, net, label)
        compare, _ = input_cone(netlist, d_net(netlist, sticky))
        found = set()
        for flop in compare - {sticky}:
            _, blocks = input_cone(netlist, d_net(netlist, flop))
            found.update(inst for inst, pin in blocks if pin.startswith("rd_out"))
        if len(found) != 1:
            raise TraceError(f"{netlist.source}: {label} compares the read data of "
                             f"{len(found)} macros: {', '.join(sorted(found)) or 'none'}")
        macro = found.pop()
        macros[bit] = {"macro": macro, "master": netlist.cells[macro], "sticky": sticky}
    if len({entry["macro"] for entry in macros.values()}) != MACROS_PER_SLICE:
        raise TraceError(f"{netlist.source}: two fail bits compare one macro")
    return macros


def top_fail_map(netlist):
    results = {}
    for part in range(SLICES):
        instance = f"u_slice{part}"
        for bit in range(MACROS_PER_SLICE):
            label = f"{instance}/bist_fail[{bit}]"
            net = netlist.pins[instance].get(f"bist_fail[{bit}]")
            if net is None:
                raise TraceError(f"{netlist.source}: {label} is not connected")
            flops = output_cone(netlist, net)
            if len(flops) != 1 or not TOP_RESULT.match(next(iter(flops))):
                raise TraceError(f"{netlist.source}: {label} feeds {', '.join(sorted(flops)) or 'no flop'}")
            result = flops.pop()
            index = int(TOP_RESULT.match(result).group(1))
            held = set()
            for _, out in output_pins(netlist, result):
                held |= output_cone(netlist, out)
            held.discard(result)
            if len(held) != 1 or not APB_RESULT.match(next(iter(held))):
                raise TraceError(f"{netlist.source}: {result} feeds {', '.join(sorted(held)) or 'no flop'}")
            holder = held.pop()
            if int(APB_RESULT.match(holder).group(1)) != index or index != 10 * part + bit:
                raise TraceError(f"{netlist.source}: {label} reaches {result} and {holder}, "
                                 f"not bit {10 * part + bit}")
            results[(part, bit)] = {"result": result, "held": holder}
    return results


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def pin_places(block):
    """Side, layer and centre in um of every port of the block."""
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    notches = [blockage.getBBox() for blockage in block.getBlockages()
               if blockage.getBBox().yMin() == die.yMin()]
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = list(bterm.getBPins())
        if len(pins) != 1 or not pins[0].getBoxes():
            raise TraceError(f"port {bterm.getName()} has {len(pins)} pins")
        shape = pins[0].getBoxes()[0]
        box = pins[0].getBBox()
        if box.xMin() == die.xMin():
            side = "west"
        elif box.xMax() == die.xMax():
            side = "east"
        elif box.yMax() == die.yMax():
            side = "north"
        elif box.yMin() == die.yMin():
            side = "south"
        elif any(box.yMin() == notch.yMax() and notch.xMin() <= box.xMin() <= notch.xMax()
                 for notch in notches):
            side = "notch"
        else:
            raise TraceError(f"port {bterm.getName()} is on no edge")
        places[bterm.getName()] = {
            "side": side,
            "layer": shape.getTechLayer().getName(),
            "x": (box.xMin() + box.xMax()) / 2 / dbu,
            "y": (box.yMin() + box.yMax()) / 2 / dbu,
        }
    return places


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def literal(name):
    return f"``{name}``"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


def bus_rows(places, names):
    """One row a port or bus: side, layers and the span of centres."""
    rows = []
    for name in names:
        bits = [port for port in places if port == name or PORT_BIT.match(port)
                and PORT_BIT.match(port).group(1) == name]
        if not bits:
            raise TraceError(f"no port {name}")
        sides = sorted({places[bit]["side"] for bit in bits})
        layers = sorted({places[bit]["layer"] for bit in bits})
        xs = [places[bit]["x"] for bit in bits]
        ys = [places[bit]["y"] for bit in bits]
        label = name if len(bits) == 1 else f"{name}[{len(bits) - 1}:0]"

        def span(values):
            low, high = min(values), max(values)
            return f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}"

        rows.append((literal(label), ", ".join(sides), ", ".join(layers), span(xs), span(ys)))
    return rows


def main():
    paths = {}
    for level in ("cmc_slice", "fairway_cmc"):
        for kind in ("final.odb", "final.v"):
            path = os.path.join(final_dir, level, kind)
            if not os.path.isfile(path):
                raise TraceError(f"{path} not found")
            paths[(level, kind)] = path

    sources = {}
    for level in ("cmc_slice", "fairway_cmc"):
        db = odb.dbDatabase.create()
        odb.read_db(db, paths[(level, "final.odb")])
        block = db.getChip().getBlock()
        if block is None or block.getName() != level:
            raise TraceError(f"{paths[(level, 'final.odb')]} holds no block {level}")
        masters = masters_of(db)
        sources[level] = {
            "db": db,
            "block": block,
            "database": from_database(block, masters, paths[(level, "final.odb")]),
            "netlist": read_verilog(paths[(level, "final.v")], level, masters),
        }
        print(f"pin order: read {level} database and netlist")

    # Each result is traced in the database and in the netlist, and the two
    # must agree.
    results = {}
    for kind in ("database", "netlist"):
        slice_netlist = sources["cmc_slice"][kind]
        top_netlist = sources["fairway_cmc"][kind]
        per_slice = slice_chains(slice_netlist)
        chains = top_chains(top_netlist, per_slice)
        for netlist, level_chains in ((slice_netlist, {index: dict(chain, instance=None)
                                                       for index, chain in per_slice.items()}),
                                      (top_netlist, chains)):
            loose = unchained(netlist, level_chains)
            if loose:
                raise TraceError(f"{netlist.source}: {len(loose)} scan flops on no chain, "
                                 f"first {loose[0]}")
        results[kind] = {
            "chains": chains,
            "macros": slice_fail_map(slice_netlist),
            "results": top_fail_map(top_netlist),
        }
    for name in ("chains", "macros", "results"):
        if results["database"][name] != results["netlist"][name]:
            raise TraceError(f"database and netlist disagree on the {name}")
    chains = results["database"]["chains"]
    macros = results["database"]["macros"]
    fail_results = results["database"]["results"]

    places = pin_places(sources["fairway_cmc"]["block"])
    write_document(paths, chains, macros, fail_results, places)
    longest = max(len(chain["flops"]) for chain in chains.values())
    print(f"pin order: {len(chains)} chains traced, longest {longest} flops, "
          f"{len(fail_results)} fail bits, written to {out_path}")


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=76) + "\n"


def write_document(paths, chains, macros, fail_results, places):
    lines = [
        ".. Generated by flow/pin_order.py (make pin-order) from the final",
        ".. database and netlist of each level. Do not edit.",
        "",
        "===========================",
        "fairway-cmc test pin order",
        "===========================",
        "",
        paragraph("This file is generated by ``flow/pin_order.py`` (``make pin-order``) "
                  "from the final database and netlist of each level, listed below with "
                  "the first 12 digits of their SHA-256. Every chain and fail bit is traced "
                  "in the database and again in the netlist, and the two agree."),
    ]
    lines.append(table(("Level", "Database", "SHA-256", "Netlist", "SHA-256"), [
        (literal(level), literal(f"{level}/final.odb"), digest(paths[(level, "final.odb")]),
         literal(f"{level}/final.v"), digest(paths[(level, "final.v")]))
        for level in ("cmc_slice", "fairway_cmc")]))
    lines.append("")

    # Scan chains
    top = [chains[index] for index in range(TOP_CHAINS)]
    slice_lengths = [len(chains[TOP_CHAINS + index]["flops"]) for index in range(SLICE_CHAINS)]
    top_flops = sum(len(chain["flops"]) for chain in top)
    lines += [
        "1 Scan chains",
        "=============",
        "",
        paragraph(f"The block has {len(chains)} scan chains, and chain k runs from "
                  f"``scan_in[k]`` to ``scan_out[k]``. Chains 0 to {TOP_CHAINS - 1} hold the "
                  f"top's {top_flops:,} scan flip-flops, at most "
                  f"{max(len(chain['flops']) for chain in top)} a chain. Chain "
                  f"{TOP_CHAINS} + 16s + c is chain c of slice s, and the {SLICE_CHAINS} chains "
                  f"of a slice hold {sum(slice_lengths):,} flip-flops, at most "
                  f"{max(slice_lengths)} a chain. The four slices are one hardened block, so "
                  f"chain c holds the same flip-flops in every slice."),
        paragraph("Every scan stage is an ``SDFH`` flip-flop, whose only output is "
                  "inverted, so a chain marked as inverted delivers the complement of its "
                  "scan_in data at ``scan_out``. Shift runs with ``test_mode`` and "
                  "``scan_en`` at 1 on ``clk``. The chains are listed below, with the first "
                  "flip-flop nearest ``scan_in``."),
    ]
    rows = []
    for index in sorted(chains):
        chain = chains[index]
        where = "top" if chain["instance"] is None else chain["instance"]
        prefix = "" if chain["instance"] is None else f"{chain['instance']}/"
        rows.append((index, where, chain["chain"], len(chain["flops"]),
                     "yes" if chain["inversions"] % 2 else "no",
                     literal(prefix + chain["flops"][0]), literal(prefix + chain["flops"][-1])))
    lines.append(table(("Chain", "Instance", "Level chain", "Flops", "Inverted", "First flop",
                        "Last flop"), rows))
    lines.append("")

    lines.append(paragraph("The chain pins are listed below, with the side of the outline, "
                           "the layer and the pin centre in the block's own frame. The notch "
                           "side is the top edge of the notch kept for the management "
                           "controller."))
    rows = []
    for index in sorted(chains):
        scan_in, scan_out = places[f"scan_in[{index}]"], places[f"scan_out[{index}]"]
        rows.append((index,
                     scan_in["side"], scan_in["layer"], f"{scan_in['x']:.3f}", f"{scan_in['y']:.3f}",
                     scan_out["side"], scan_out["layer"], f"{scan_out['x']:.3f}",
                     f"{scan_out['y']:.3f}"))
    lines.append(table(("Chain", "In side", "In layer", "In x (um)", "In y (um)",
                        "Out side", "Out layer", "Out x (um)", "Out y (um)"), rows))
    lines.append("")

    # MBIST
    lines += [
        "2 MBIST",
        "=======",
        "",
        paragraph("MBIST is entered with ``mbist_mode`` at 1 and run over APB. The mode "
                  "and control pins are listed below, a bus in one row with the span of its "
                  "pin centres."),
    ]
    lines.append(table(("Port", "Side", "Layer", "x (um)", "y (um)"), bus_rows(places, [
        "mbist_mode", "test_mode", "scan_en", "clk", "rst_n", "pclk", "presetn",
        "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata", "apb_prdata",
        "apb_pready", "apb_pslverr"])))
    lines.append("")
    lines.append(paragraph("The APB registers of an MBIST run are listed below. They are "
                           "the interface specification's, section 9, and are not read from "
                           "the database."))
    lines.append(table(("Address", "Register", "Bits", "Use"), [
        ("0x004", "CTRL", "[0] host_enable", "0 before ``mbist_mode`` is set"),
        ("0x004", "CTRL", "[1] mbist_start", "Write 1 to start a run"),
        ("0x008", "STATUS", "[2] host_open", "0 once the host port is closed"),
        ("0x008", "STATUS", "[3] mbist_done", "1 when the run has ended"),
        ("0x008", "STATUS", "[4] mbist_fail_any", "Some fail bit of the run is set"),
    ] + [(f"0x{0x040 + 4 * part:03X}", f"MBIST_FAIL {part}", "[9:0]",
          f"Fail bits of ``u_slice{part}``") for part in range(SLICES)]))
    lines.append("")
    lines.append(paragraph("Each fail bit is traced from the macro whose read data its "
                           "collar compares, through the slice's ``bist_fail`` pin and the "
                           "controller's result flip-flop, to the APB holding flip-flop that "
                           "the register reads. The 40 macros and their bits are listed "
                           "below."))
    rows = []
    for part in range(SLICES):
        for bit in range(MACROS_PER_SLICE):
            entry = macros[bit]
            result = fail_results[(part, bit)]
            rows.append((f"MBIST_FAIL {part} [{bit}]", literal(f"u_slice{part}/{entry['macro']}"),
                         literal(entry["master"]), literal(f"bist_fail[{bit}]"),
                         literal(result["held"])))
    lines.append(table(("Register bit", "Macro instance", "Kit macro", "Slice pin",
                        "Holding flip-flop"), rows))
    lines.append("")

    with open(out_path, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except (TraceError, OSError) as error:
        print(f"pin order failed: {error}")
        sys.exit(1)
