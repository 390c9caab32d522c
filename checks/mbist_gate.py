#!/usr/bin/env python3
# ============================================================================
# mbist_gate.py
# Gate-level MBIST runs of fairway_cmc with planted defects
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim

TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "mbist_gate_tb.sv")
DRIVEN = {"clk", "pclk", "rst_n", "presetn", "test_mode", "scan_en", "mbist_mode",
          "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"}
SLICES = 4
MACROS_PER_SLICE = 10
RUN_TIMEOUT = 1800

# Fail bit of each macro inside its slice: data ways 0 to 3, tag ways 0 to
# 3, write buffer, free-chunk buffer.
FAIL_BASE = {"fakeram_256x64": 0, "fakeram7_256x32": 4, "fakeram7_64x256": 8, "fakeram7_64x28": 9}
KIT_MACROS = tuple(FAIL_BASE)
MACRO = re.compile(r"^\s*(fakeram\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
SLICE_INSTANCE = re.compile(r"^\s*cmc_slice\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
WAY = re.compile(r"way\D*?(\d+)")


def plain(name):
    return name.lstrip("\\").strip()


# ----------------------------------------------------------------------------
# Names from the netlists
# ----------------------------------------------------------------------------


def slice_instances(top_netlist):
    """Slice index -> instance name. The index is the number that ends the
    instance name, which the fail registers follow."""
    found = {}
    for name in SLICE_INSTANCE.findall(open(top_netlist).read()):
        digits = re.search(r"(\d+)$", plain(name))
        if not digits:
            raise gate_sim.CheckFailed(f"slice instance {name} carries no index")
        found[int(digits.group(1))] = plain(name)
    if sorted(found) != list(range(SLICES)):
        raise gate_sim.CheckFailed(f"top netlist holds slices {sorted(found)}, not 0 to {SLICES - 1}")
    return found


def fail_bits(slice_netlist):
    """Fail bit index -> (kit macro, instance name), from the slice netlist."""
    bits = {}
    for master, name in MACRO.findall(open(slice_netlist).read()):
        if master not in FAIL_BASE:
            raise gate_sim.CheckFailed(f"unknown macro {master} {name}")
        index = FAIL_BASE[master]
        if master in ("fakeram_256x64", "fakeram7_256x32"):
            way = WAY.search(name)
            if not way:
                raise gate_sim.CheckFailed(f"no way index in {name}")
            index += int(way.group(1))
        if index in bits:
            raise gate_sim.CheckFailed(f"{name} and {bits[index][1]} share fail bit {index}")
        bits[index] = (master, plain(name))
    if sorted(bits) != list(range(MACROS_PER_SLICE)):
        raise gate_sim.CheckFailed(f"slice netlist holds macros for fail bits {sorted(bits)}, not 0 to 9")
    return bits


def macro_sizes(models):
    """Kit macro -> (address bits, data bits), from the SRAM models."""
    sizes = {}
    for master in KIT_MACROS:
        widths = {port: width for _, width, port in gate_sim.module_ports(models, master)}
        sizes[master] = (widths["addr_in"], widths["rd_out"])
    return sizes


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------


class Case:

    def __init__(self, name):
        self.name = name
        self.defects = []
        self.expected = 0

    def plant(self, kind, path, fields, bit):
        self.defects.append((kind, path, fields))
        self.expected |= 1 << bit

    def plusargs(self):
        args = [f"+case={self.name}", f"+expect_fail={self.expected:010x}"]
        if self.defects:
            specs = [":".join([kind, path] + [str(field) for field in fields])
                     for kind, path, fields in self.defects]
            args.append("+sram_defect=" + ",".join(specs))
        return args


def defect_cases(slices, bits, sizes):
    """A clean run, then one run of stuck data bits and one of aliasing
    address bits. Each defect run plants one defect in every slice, each in
    a different kit macro, so every slice has exactly one fail bit to set
    and a fail bit crossed between slices or macros shows."""
    clean = Case("clean")
    stuck = Case("stuck_data_bits")
    alias = Case("aliasing_address_bits")
    for part, instance in sorted(slices.items()):
        for case, master, pick, kind in ((stuck, KIT_MACROS[part], max, "stuck"),
                                         (alias, KIT_MACROS[SLICES - 1 - part], min, "alias")):
            index = pick(bit for bit, (kit, _) in bits.items() if kit == master)
            address_bits, data_bits = sizes[master]
            if kind == "stuck":
                fields = (data_bits - 1 - part, part % 2)
            else:
                fields = (part % address_bits,)
            case.plant(kind, f"{instance}.{bits[index][1]}", fields, MACROS_PER_SLICE * part + index)
    return [clean, stuck, alias]


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------


def judge(case, lines):
    """Failures of one run: the testbench's own, a planted defect that no
    macro took, and a missing result."""
    failures = []
    cycles = None
    planted = set()
    for line in lines:
        words = line.split()
        if line.startswith("DEFECT "):
            planted.add(words[1])
            print(f"NOTE {case.name}: {' '.join(words[1:])}")
        elif line.startswith("FIGURE mbist_cycles "):
            cycles = int(words[2])
        elif line.startswith("FAIL "):
            print(line)
            failures.append(line)
        elif line.startswith("NOTE "):
            print(line)
    wanted = {path for _, path, _ in case.defects}
    for path in sorted(wanted - planted):
        print(f"FAIL {case.name}: the defect for {path} was planted in no macro")
        failures.append(path)
    for path in sorted(planted - wanted):
        print(f"FAIL {case.name}: {path} took a defect that was not asked for")
        failures.append(path)
    if cycles is None:
        print(f"FAIL {case.name}: no cycle count")
        failures.append("cycles")
    if not any(line.strip() == "SIMULATION DONE" for line in lines):
        print(f"FAIL {case.name}: the simulation ended before SIMULATION DONE")
        failures.append("unfinished")
    return failures, cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, nargs=2, metavar=("TOP", "SLICE"),
                        help="top and slice netlists")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3, help="simulations at once")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    files, _ = gate_sim.design_files(args.netlist, defect_work=args.work)
    slices = slice_instances(args.netlist[0])
    bits = fail_bits(args.netlist[1])
    models = [path for path in files if path not in args.netlist]
    cases = defect_cases(slices, bits, macro_sizes(models))
    for case in cases:
        for kind, path, fields in case.defects:
            print(f"NOTE {case.name}: {kind} {' '.join(str(field) for field in fields)} in {path}")
        print(f"NOTE {case.name}: expected fail bits {case.expected:010x}")

    ports = gate_sim.module_ports(files, "fairway_cmc")
    gate_sim.write_dut(args.work, "fairway_cmc", ports, DRIVEN, unknown_data=False)
    binary = gate_sim.compile_design(args.work, "mbist_gate_tb", TESTBENCH, files, False)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = {case.name: pool.submit(gate_sim.run_compiled, binary, case.plusargs(),
                                       f"{case.name}.log", RUN_TIMEOUT) for case in cases}
        outputs = {name: run.result() for name, run in runs.items()}

    failures = []
    longest = 0
    defects = 0
    for case in cases:
        found, cycles = judge(case, outputs[case.name])
        failures += found
        longest = max(longest, cycles or 0)
        defects += len(case.defects)
    print(f"FIGURE mbist_cycles {longest}")
    print(f"FIGURE mbist_runs {len(cases)}")
    print(f"FIGURE mbist_planted_defects {defects}")
    print(f"FIGURE mbist_failures {len(failures)}")
    return failures


if __name__ == "__main__":
    gate_sim.run(main)
