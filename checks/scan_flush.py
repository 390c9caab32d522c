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
    """chain index -> (length, inverts, end); output pin -> (port, inverts)."""
    chains = {}
    outputs = {}
    for line in open(path):
        words = line.split()
        if words and words[0] == "chain":
            chains[int(words[1])] = (int(words[2]), int(words[3]), words[4])
        elif words and words[0] == "output":
            outputs[words[1]] = (words[2], int(words[3]))
    if not chains:
        raise gate_sim.CheckFailed(f"no chain in {path}")
    return chains, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("cmc_slice", "fairway_cmc"))
    parser.add_argument("--db", required=True, help="stitched database of the level")
    parser.add_argument("--slice-db", help="stitched slice database, for the top")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Chain lengths and inversions, from scan_in to scan_out
    (chains, outputs), netlist = trace(args.level, args.db, args.work)
    netlists = [netlist]
    lengths = {}
    inverts = {}
    if args.level == "cmc_slice":
        for index, (length, invert, end) in chains.items():
            if end != f"scan_out[{index}]":
                raise gate_sim.CheckFailed(f"chain {index} ends at {end}")
            lengths[index], inverts[index] = length, invert
    else:
        if not args.slice_db:
            raise gate_sim.CheckFailed("the top needs the slice database too")
        (inner, _), slice_netlist = trace("cmc_slice", args.slice_db, args.work)
        netlists.append(slice_netlist)
        for index, (length, invert, end) in chains.items():
            if index < TOP_CHAINS:
                lengths[index], inverts[index] = length, invert
                continue
            part, pin = divmod(index - TOP_CHAINS, SLICE_CHAINS)
            if end != f"u_slice{part}/scan_in[{pin}]":
                raise gate_sim.CheckFailed(f"scan_in[{index}] reaches {end}")
            port, out_invert = outputs[f"u_slice{part}/scan_out[{pin}]"]
            if port != f"scan_out[{index}]":
                raise gate_sim.CheckFailed(f"u_slice{part}/scan_out[{pin}] reaches {port}")
            inner_length, inner_invert, _ = inner[pin]
            lengths[index] = length + inner_length
            inverts[index] = (invert + inner_invert + out_invert) % 2

    count = max(lengths) + 1
    if sorted(lengths) != list(range(count)):
        raise gate_sim.CheckFailed("chain indices are not contiguous")
    for index in range(count):
        print(f"chain {index:2d} {lengths[index]:4d} flops{' inverting' if inverts[index] else ''}")
    with open(os.path.join(args.work, "chains.svh"), "w") as handle:
        handle.write(f"localparam int NumChains = {count};\n")
        handle.write(f"localparam int LongestChain = {max(lengths.values())};\n")
        handle.write("int ChainLength [NumChains];\n")
        handle.write("bit ChainInverts [NumChains];\n")
        handle.write("initial begin\n")
        for index in range(count):
            handle.write(f"  ChainLength[{index}] = {lengths[index]};\n")
            handle.write(f"  ChainInverts[{index}] = {inverts[index]};\n")
        handle.write("end\n")

    # Simulation
    files, _ = gate_sim.design_files(netlists)
    ports = gate_sim.module_ports(files, args.level)
    gate_sim.write_dut(args.work, args.level, ports, DRIVEN, values={"presetn": "1'b1"}, unknown_data=False)
    lines = gate_sim.simulate(args.work, "scan_flush_tb", TESTBENCH, files, False)
    return gate_sim.verdict_lines(lines)


if __name__ == "__main__":
    gate_sim.run(main)
