#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py
# Four-state reset check of fairway_cmc
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim

TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_xcheck_tb.sv")
DRIVEN = {"clk", "pclk", "rst_n", "presetn", "test_mode", "scan_en", "mbist_mode"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, nargs="+",
                        help="top and slice netlists, or the word rtl")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    files, rtl = gate_sim.design_files(args.netlist)
    print("simulating the RTL" if rtl else f"simulating {' '.join(args.netlist)}")
    ports = gate_sim.module_ports(files, "fairway_cmc")
    gate_sim.write_dut(args.work, "fairway_cmc", ports, DRIVEN)
    lines = gate_sim.simulate(args.work, "reset_xcheck_tb", TESTBENCH, files, rtl)
    return gate_sim.verdict_lines(lines)


if __name__ == "__main__":
    gate_sim.run(main)
