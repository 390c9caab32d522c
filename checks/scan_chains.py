# ============================================================================
# scan_chains.py
# Scan chain tracing through an OpenDB netlist
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import verdict

# Buffers, inverters and delay cells may sit between two chain flops once
# hold repair has run. Anything else on the path ends the trace.
PASS_CELLS = re.compile(r"^(BUF|INV|HB\d)")
PORT_BIT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")
MAX_PASS_DEPTH = 16


def is_scan_flop(master):
    return master.findMTerm("SI") is not None and master.findMTerm("SE") is not None


def scan_flops(block):
    return [inst for inst in block.getInsts() if is_scan_flop(inst.getMaster())]


def output_iterm(inst):
    for name in ("QN", "Q", "Y"):
        iterm = inst.findITerm(name)
        if iterm is not None and iterm.getNet() is not None:
            return iterm
    return None


def scan_ports(block, direction):
    ports = {}
    for bterm in block.getBTerms():
        match = PORT_BIT.match(bterm.getName())
        if match and match.group(1) == direction:
            ports[int(match.group(2))] = bterm
    return ports


def has_scan_connections(block):
    """False while no scan_in port reaches the SI pin of a flop, as the flop
    swap leaves them. At the top, ports that only reach a slice's scan_in
    pins are not yet a chain."""
    for bterm in scan_ports(block, "scan_in").values():
        net = bterm.getNet()
        if net is not None and any(kind == "flop" for kind, _, _ in next_stops(net)):
            return True
    return False


def next_stops(net):
    """Chain stops fed by net, through pass cells: a list of
    (kind, object, inversions), kind being 'flop', 'port' or 'block'."""
    stops = []
    frontier = [(net, 0)]
    seen = set()
    depth = 0
    while frontier and depth <= MAX_PASS_DEPTH:
        following = []
        for current, inversions in frontier:
            if current.getId() in seen:
                continue
            seen.add(current.getId())
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT" and PORT_BIT.match(bterm.getName()):
                    stops.append(("port", bterm, inversions))
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                pin = iterm.getMTerm().getName()
                if master.isBlock():
                    if pin.startswith("scan_in["):
                        stops.append(("block", iterm, inversions))
                elif is_scan_flop(master):
                    if pin == "SI":
                        stops.append(("flop", inst, inversions))
                elif PASS_CELLS.match(master.getName()):
                    out = output_iterm(inst)
                    if out is not None:
                        flip = 1 if master.getName().startswith("INV") else 0
                        following.append((out.getNet(), inversions + flip))
        frontier = following
        depth += 1
    return stops


class Chain:

    def __init__(self, index):
        self.index = index
        self.flops = []
        self.end = None
        self.inversions = 0
        self.error = None


def trace(block, index, start_bterm):
    """Follow one chain from its scan_in port to a scan_out port or to a
    hardened block's scan_in pin."""
    chain = Chain(index)
    net = start_bterm.getNet()
    visited = set()
    while True:
        if net is None:
            chain.error = "chain ends on an unconnected pin"
            return chain
        stops = next_stops(net)
        if not stops:
            chain.error = f"chain stops at net {net.getName()} after {len(chain.flops)} flops"
            return chain
        if len(stops) > 1:
            names = ", ".join(describe(stop) for stop in stops[:4])
            chain.error = f"chain forks at net {net.getName()}: {names}"
            return chain
        kind, item, inversions = stops[0]
        chain.inversions += inversions
        if kind in ("port", "block"):
            chain.end = describe(stops[0])
            return chain
        if item.getId() in visited:
            chain.error = f"chain loops at {item.getName()}"
            return chain
        visited.add(item.getId())
        chain.flops.append(item.getName())
        out = output_iterm(item)
        if out is None:
            chain.error = f"flop {item.getName()} drives nothing"
            return chain
        if out.getMTerm().getName() == "QN":
            chain.inversions += 1
        net = out.getNet()


def describe(stop):
    kind, item, _ = stop
    if kind == "port":
        return item.getName()
    if kind == "block":
        return f"{item.getInst().getName()}/{item.getMTerm().getName()}"
    return item.getName()


def trace_all(block):
    chains = {}
    for index, bterm in sorted(scan_ports(block, "scan_in").items()):
        chains[index] = trace(block, index, bterm)
    return chains


def trace_block_outputs(block):
    """At the top, each hardened block's scan_out pin must reach exactly
    one top scan_out port: a dict of block pin name to port name or error."""
    links = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            name = iterm.getMTerm().getName()
            if not name.startswith("scan_out["):
                continue
            key = f"{inst.getName()}/{name}"
            net = iterm.getNet()
            stops = next_stops(net) if net is not None else []
            if len(stops) != 1 or stops[0][0] != "port":
                links[key] = None
            else:
                links[key] = (stops[0][1].getName(), stops[0][2])
    return links


# ----------------------------------------------------------------------------
# Chain order file
# ----------------------------------------------------------------------------


def write_order(chains, path):
    """One line a chain: index, length, inversions mod 2 and end point,
    then the flops from scan_in to scan_out."""
    with open(path, "w") as handle:
        for index, chain in sorted(chains.items()):
            handle.write(f"chain {index} {len(chain.flops)} {chain.inversions % 2} {chain.end}\n")
            for name in chain.flops:
                handle.write(f"  {name}\n")


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=verdict.LEVELS)
    parser.add_argument("--db", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--netlist", help="also write the database's netlist here")
    args = parser.parse_args()

    design, block = verdict.open_design(args.db, args.level)
    if not has_scan_connections(block):
        check.fail("the database has no scan connections, so there is no chain order")
        return
    chains = trace_all(block)
    for index, chain in sorted(chains.items()):
        if chain.error:
            check.fail(f"scan_in[{index}]: {chain.error}")
    check.figure("chains", len(chains))
    write_order(chains, args.order)
    print(f"chain order written to {args.order}")
    if args.level == "fairway_cmc":
        with open(args.order, "a") as handle:
            for key, link in sorted(trace_block_outputs(block).items()):
                if link is None:
                    check.fail(f"{key} reaches no scan_out port")
                else:
                    handle.write(f"output {key} {link[0]} {link[1] % 2}\n")
    if args.netlist:
        design.evalTclString(f"write_verilog {args.netlist}")
        print(f"netlist written to {args.netlist}")


if __name__ == "__main__":
    verdict.run("scan_chains", main)
