#!/usr/bin/env python3
# ============================================================================
# mbist_gate.py
# Gate-level MBIST run of fairway_cmc over APB
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim

TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "mbist_gate_tb.sv")
DRIVEN = {"clk", "pclk", "rst_n", "presetn", "test_mode", "scan_en", "mbist_mode",
          "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"}
SLICES = 4

# Fail bit of each macro inside its slice: data ways 0 to 3, tag ways 0 to
# 3, write buffer, free-chunk buffer.
FAIL_BASE = {"fakeram_256x64": 0, "fakeram7_256x32": 4, "fakeram7_64x256": 8, "fakeram7_64x28": 9}
MACRO = re.compile(r"^\s*(fakeram\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)


def fail_bits(slice_netlist):
    """Fail bit index -> macro instance name, from the slice netlist."""
    bits = {}
    for master, name in MACRO.findall(open(slice_netlist).read()):
        if master not in FAIL_BASE:
            raise gate_sim.CheckFailed(f"unknown macro {master} {name}")
        index = FAIL_BASE[master]
        if index < 8:
            ways = re.findall(r"\[(\d+)\]", name)
            if not ways:
                raise gate_sim.CheckFailed(f"no way index in {name}")
            index += int(ways[0])
        if index in bits:
            raise gate_sim.CheckFailed(f"{name} and {bits[index]} share fail bit {index}")
        bits[index] = name
    if sorted(bits) != list(range(10)):
        raise gate_sim.CheckFailed(f"slice netlist holds macros for fail bits {sorted(bits)}, not 0 to 9")
    return bits


def write_faults(work, bits):
    lines = ["task automatic set_faults(input logic [39:0] mask);"]
    for part in range(SLICES):
        for index, name in sorted(bits.items()):
            scope = f"{name} " if name.startswith("\\") else name
            target = f"dut.u_slice{part}.{scope}.rd_out"
            lines.append(f"  if (mask[{10 * part + index}]) force {target} = '0; else release {target};")
    lines.append("endtask")
    with open(os.path.join(work, "faults.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, nargs=2, metavar=("TOP", "SLICE"),
                        help="top and slice netlists")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    files, _ = gate_sim.design_files(args.netlist)
    bits = fail_bits(args.netlist[1])
    write_faults(args.work, bits)
    ports = gate_sim.module_ports(files, "fairway_cmc")
    gate_sim.write_dut(args.work, "fairway_cmc", ports, DRIVEN, unknown_data=False)
    lines = gate_sim.simulate(args.work, "mbist_gate_tb", TESTBENCH, files, False)
    return gate_sim.verdict_lines(lines)


if __name__ == "__main__":
    gate_sim.run(main)
