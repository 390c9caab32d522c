#!/usr/bin/env python3
# ============================================================================
# scan_flush.py
# Scan shift simulation through every chain
# ============================================================================

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim

HERE = os.path.dirname(os.path.abspath(__file__))
TESTBENCH = os.path.join(HERE, "scan_flush_tb.sv")
DRIVEN = {"clk", "test_mode", "scan_en", "mbist_mode", "rst_n", "scan_in"}
SLICE_CHAINS = 16
TOP_CHAINS = 8
SLICES = 4
MAX_CHAIN = 600


def trace(level, database, work):
    """Chain order and netlist of one database, written by scan_chains.py."""
    order = os.path.join(work, f"{level}_chains.txt")
    netlist = os.path.join(work, f"{level}.v")
    command = [os.environ.get("OPENROAD", "openroad"), "-python", "-exit",
               os.path.join(HERE, "scan_chains.py"), "--level", level, "--db", database,
               "--order", order, "--netlist", netlist]
    result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    with open(os.path.join(work, f"{level}_chains.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or "CHECK PASS" not in result.stdout:
        print(result.stdout[-2000:])
        raise gate_sim.CheckFailed(f"chain tracing of {database} failed")
    return read_order(order), netlist


def read_order(path):
    """chain index -> (length, inverts, end, flops from scan_in); output
    pin -> (port, inverts)."""
    chains = {}
    outputs = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            current = []
            chains[int(words[1])] = (int(words[2]), int(words[3]), words[4], current)
        elif words[0] == "output":
            outputs[words[1]] = (words[2], int(words[3]))
        elif line.startswith("  ") and current is not None:
            current.append(words[0])
        else:
            raise gate_sim.CheckFailed(f"line not understood in {path}: {line.strip()}")
    if not chains:
        raise gate_sim.CheckFailed(f"no chain in {path}")
    for index, (length, _, _, flops) in chains.items():
        if len(flops) != length:
            raise gate_sim.CheckFailed(f"chain {index} of {path} lists {len(flops)} flops, not {length}")
    return chains, outputs


def unknown_sources(lines, flops):
    """The flops whose captured value unloaded unknown. Unload step s of a
    chain shows the flop s places from its scan_out end."""
    failures = []
    for line in lines:
        if not line.startswith("UNKNOWN "):
            continue
        _, chain, step, value = line.split()
        chain, step = int(chain), int(step)
        order = flops[chain]
        name = order[len(order) - 1 - step].replace("\\", "")
        print(f"FAIL capture: scan_out[{chain}] unloads {value} at step {step}, captured by {name}")
        failures.append(name)
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("cmc_slice", "fairway_cmc"))
    parser.add_argument("--db", required=True, help="stitched database of the level")
    parser.add_argument("--slice-db", help="stitched slice database, for the top")
    parser.add_argument("--netlist", nargs="+",
                        help="netlists to simulate (the top's, then the slice's), in place of the databases' own")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    failures = []

    # Chain lengths, inversions and flops, from scan_in to scan_out
    (chains, outputs), netlist = trace(args.level, args.db, args.work)
    netlists = [netlist]
    lengths = {}
    inverts = {}
    flops = {}
    if args.level == "cmc_slice":
        for index, (length, invert, end, order) in chains.items():
            if end != f"scan_out[{index}]":
                raise gate_sim.CheckFailed(f"chain {index} ends at {end}")
            lengths[index], inverts[index], flops[index] = length, invert, order
        expected_chains = SLICE_CHAINS
    else:
        if not args.slice_db:
            raise gate_sim.CheckFailed("the top needs the slice database too")
        (inner, _), slice_netlist = trace("cmc_slice", args.slice_db, args.work)
        netlists.append(slice_netlist)
        for index, (length, invert, end, order) in chains.items():
            if index < TOP_CHAINS:
                lengths[index], inverts[index], flops[index] = length, invert, order
                continue
            part, pin = divmod(index - TOP_CHAINS, SLICE_CHAINS)
            instance, _, slice_pin = end.partition("/")
            if slice_pin != f"scan_in[{pin}]" or not instance.endswith(str(part)):
                raise gate_sim.CheckFailed(f"scan_in[{index}] reaches {end}")
            port, out_invert = outputs[f"{instance}/scan_out[{pin}]"]
            if port != f"scan_out[{index}]":
                raise gate_sim.CheckFailed(f"{instance}/scan_out[{pin}] reaches {port}")
            inner_length, inner_invert, _, inner_order = inner[pin]
            lengths[index] = length + inner_length
            inverts[index] = (invert + inner_invert + out_invert) % 2
            flops[index] = order + [f"{instance}/{name}" for name in inner_order]
        expected_chains = TOP_CHAINS + SLICES * SLICE_CHAINS

    count = max(lengths) + 1
    if sorted(lengths) != list(range(count)):
        raise gate_sim.CheckFailed("chain indices are not contiguous")
    for index in range(count):
        print(f"chain {index:2d} {lengths[index]:4d} flops{' inverting' if inverts[index] else ''}")
        if lengths[index] > MAX_CHAIN:
            print(f"FAIL chain {index} holds {lengths[index]} flops, over {MAX_CHAIN}")
            failures.append(index)
    if count != expected_chains:
        print(f"FAIL {count} chains, {args.level} needs {expected_chains}")
        failures.append("chains")
    print(f"FIGURE scan_flops {sum(lengths.values())}")
    with open(os.path.join(args.work, "chains.svh"), "w") as handle:
        handle.write("// Generated by checks/scan_flush.py from the chain order of the databases\n")
        handle.write(f"localparam int NumChains = {count};\n")
        handle.write(f"localparam int LongestChain = {max(lengths.values())};\n")
        handle.write("int ChainLength [NumChains];\n")
        handle.write("bit ChainInverts [NumChains];\n")
        handle.write("initial begin\n")
        for index in range(count):
            handle.write(f"  ChainLength[{index}] = {lengths[index]};\n")
            handle.write(f"  ChainInverts[{index}] = {inverts[index]};\n")
        handle.write("end\n")

    # Simulation, of the databases' netlists unless others are named
    if args.netlist:
        if len(args.netlist) != len(netlists):
            raise gate_sim.CheckFailed(f"{args.level} needs {len(netlists)} netlists, {len(args.netlist)} given")
        netlists = args.netlist
    print(f"simulating {' '.join(netlists)}")
    files, _ = gate_sim.design_files(netlists)
    ports = gate_sim.module_ports(files, args.level)
    gate_sim.write_dut(args.work, args.level, ports, DRIVEN, values={"presetn": "1'b1"}, unknown_data=False)
    lines = gate_sim.simulate(args.work, "scan_flush_tb", TESTBENCH, files, False)
    failures += unknown_sources(lines, flops)
    return failures + gate_sim.verdict_lines(lines)


if __name__ == "__main__":
    gate_sim.run(main)
