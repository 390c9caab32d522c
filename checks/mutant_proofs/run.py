#!/usr/bin/env python3
# ============================================================================
# run.py
# Equivalence proofs of surviving mutants
# ============================================================================

import argparse
import os
import resource
import shutil
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.dirname(HERE))
import verdict

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# Each copy is an RTL file with exact text replaced. Every old text must
# occur exactly once, so that a changed RTL file stops the proof instead of
# proving something else. The mutants check reads the RTL without its
# assertions, and so do the proofs (read_slang takes no implication).
RENAME_SRAM = ("module cmc_sram #(", "module cmc_sram_mutant #(")

PROOFS = {
    "slice102": {
        "rtl": ["rtl/lib/cmc_sram.sv"],
        "copies": {
            "cmc_sram_mutant.sv": ("rtl/lib/cmc_sram.sv", [
                RENAME_SRAM,
                ("    if (test_mode)\n      bypass_q <= bypass_fold;",
                 "    if (1'b1)\n      bypass_q <= bypass_fold;"),
            ]),
        },
    },
    "slice3": {
        "rtl": ["rtl/lib/cmc_sram.sv", "rtl/slice/cmc_adder.sv", "rtl/slice/cmc_write_beat.sv",
                "rtl/slice/cmc_dram_port.sv", "rtl/slice/cmc_write_buffer.sv"],
        "copies": {
            "cmc_sram_mutant.sv": ("rtl/lib/cmc_sram.sv", [
                RENAME_SRAM,
                ("assign bist_access = (bist_read | bist_write) & bist_in_range;",
                 "assign bist_access = 1'b1 & bist_in_range;"),
            ]),
            "cmc_write_buffer_mutant.sv": ("rtl/slice/cmc_write_buffer.sv", [
                ("module cmc_write_buffer (", "module cmc_write_buffer_mutant ("),
                ("  cmc_sram #(", "  cmc_sram_mutant #("),
            ]),
        },
    },
    "top5": {
        "rtl": ["rtl/lib/cmc_sram.sv", "rtl/top/cmc_mbist.sv"],
        "copies": {
            "cmc_mbist_mutant.sv": ("rtl/top/cmc_mbist.sv", [
                ("module cmc_mbist (", "module cmc_mbist_mutant ("),
                ("        IDLE: begin\n          ready <= ~start;",
                 "        IDLE: begin\n          address <= '0;\n          ready <= ~start;"),
                ("          phase   <= 1'b0;\n          address <= '0;\n        end",
                 "          phase   <= 1'b0;\n        end"),
            ]),
        },
    },
    "top19": {
        "rtl": ["rtl/lib/cmc_sram.sv", "rtl/slice/cmc_adder.sv",
                "rtl/slice/cmc_relocation.sv", "rtl/slice/cmc_chunk_buffer.sv"],
        "copies": {
            "cmc_chunk_buffer_mutant.sv": ("rtl/slice/cmc_chunk_buffer.sv", [
                ("module cmc_chunk_buffer (", "module cmc_chunk_buffer_mutant ("),
                ("assign pop_grant   = pop_request & ~empty & ~push_valid & ~macro_block;",
                 "assign pop_grant   = pop_request & ~push_valid & ~macro_block;"),
            ]),
            "cmc_relocation_unguarded.sv": ("rtl/slice/cmc_relocation.sv", [
                ("R_IDLE:          if (any && !chunk_empty) step <= R_POP;",
                 "R_IDLE:          if (any) step <= R_POP;"),
            ]),
        },
    },
    "top108": {
        "rtl": ["rtl/lib/cmc_sram.sv", "rtl/top/cmc_mbist.sv"],
        "copies": {
            "cmc_sram_mutant.sv": ("rtl/lib/cmc_sram.sv", [
                RENAME_SRAM,
                ("read_issued  <= bist_enable & bist_read & bist_in_range & ~test_mode;",
                 "read_issued  <= bist_enable & bist_read & bist_in_range & test_mode;"),
            ]),
        },
    },
    "top92": {
        "rtl": ["rtl/lib/cmc_sram.sv", "rtl/top/cmc_mbist.sv", "rtl/slice/cmc_meta_cache.sv"],
        "copies": {
            "cmc_meta_cache_mutant.sv": ("rtl/slice/cmc_meta_cache.sv", [
                ("module cmc_meta_cache #(", "module cmc_meta_cache_mutant #("),
                ("tag_ce[w]  = (port_read | tag_we[w]) & ~macro_block;",
                 "tag_ce[w]  = (port_read | tag_we[w]) & 1'b1;"),
            ]),
        },
    },
    "top30": {
        "rtl": ["rtl/lib/cmc_sram.sv", "rtl/slice/cmc_meta_cache.sv"],
        "copies": {
            "cmc_meta_cache_mutant.sv": ("rtl/slice/cmc_meta_cache.sv", [
                ("module cmc_meta_cache #(", "module cmc_meta_cache_mutant #("),
                ("    if (!reset_n) begin\n      read_valid <= 1'b0;\n    end else begin\n      read_valid <= port_read;\n    end",
                 "    read_valid <= port_read;"),
            ]),
        },
    },
    "top20": {
        "rtl": ["rtl/slice/cmc_credit_counter.sv"],
        "copies": {
            "cmc_host_ingress.sv": ("rtl/top/cmc_host_ingress.sv", [
                ("  slot_for_request: assert property (@(posedge clk) disable iff (!rst_n) accept |-> ~(&keep));\n",
                 ""),
            ]),
            "cmc_credit_counter_mutant.sv": ("rtl/slice/cmc_credit_counter.sv", [
                ("module cmc_credit_counter #(", "module cmc_credit_counter_mutant #("),
                ("assign send  = (total != '0);",
                 "assign send  = ({total[WIDTH-1:3], 1'b0, total[1:0]} != '0);"),
            ]),
            "cmc_credit_counter_held.sv": ("rtl/slice/cmc_credit_counter.sv", [
                ("module cmc_credit_counter #(", "module cmc_credit_counter_mutant #("),
                ("assign send  = (total != '0);",
                 "assign send  = ({total[WIDTH-1:6], 1'b0, total[4:0]} != '0);"),
            ]),
        },
    },
}

# What each task of a proof must report: the proof a pass, the negative case
# a failure with a counterexample.
EXPECTED = {"proof": "PASS", "negative": "FAIL"}
TASKS = {"top20": {"credits": "PASS", "proof": "PASS", "negative": "FAIL", "depth": "FAIL"}}


def copy_with_changes(source, target, changes):
    text = open(os.path.join(ROOT, source)).read()
    for old, new in changes:
        count = text.count(old)
        if count != 1:
            raise RuntimeError(f"{source}: text to change found {count} times: {old!r}")
        text = text.replace(old, new)
    with open(target, "w") as stream:
        stream.write(text)


def stage(name, spec, work):
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "src"))
    for path in spec["rtl"]:
        shutil.copy(os.path.join(ROOT, path), os.path.join(folder, "src"))
    for target, (source, changes) in spec["copies"].items():
        copy_with_changes(source, os.path.join(folder, "src", target), changes)
    shutil.copy(os.path.join(HERE, "macros.sv"), os.path.join(folder, "src"))
    shutil.copy(os.path.join(HERE, f"{name}.sv"), os.path.join(folder, "src"))
    shutil.copy(os.path.join(HERE, f"{name}.sby"), folder)
    return folder


def task_result(folder, name, task):
    status_path = os.path.join(folder, f"{name}_{task}", "status")
    if not os.path.isfile(status_path):
        return "MISSING", []
    words = open(status_path).read().split()
    status = words[0] if words else "EMPTY"
    lines = []
    log_path = os.path.join(folder, f"{name}_{task}", "logfile.txt")
    if os.path.isfile(log_path):
        for line in open(log_path):
            if "summary:" in line and "Elapsed" not in line:
                lines.append(line.split("summary:", 1)[1].strip())
    return status, lines


def has_trace(folder, name, task):
    engine = os.path.join(folder, f"{name}_{task}", "engine_0")
    return os.path.isdir(engine) and any(entry.endswith(".vcd") for entry in os.listdir(engine))


def run_proof(check, name, work, limit):
    spec = PROOFS[name]
    folder = stage(name, spec, work)
    start = time.monotonic()

    # sby runs in a process group of its own, so that a run past the limit
    # is stopped with its solvers.
    with open(os.path.join(folder, "sby.log"), "w") as log:
        process = subprocess.Popen(["sby", "-f", f"{name}.sby"], cwd=folder, stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            returncode = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            returncode = None
    seconds = time.monotonic() - start
    check.figure(f"mutant_proof_{name}_seconds", round(seconds, 1))
    if returncode is None:
        check.fail(f"{name}: sby did not finish within {limit} s")
        return

    for task, expected in TASKS.get(name, EXPECTED).items():
        status, lines = task_result(folder, name, task)
        design_log = os.path.join(folder, f"{name}_{task}", "model", "design.log")
        if status == "ERROR" and os.path.isfile(design_log):
            for line in open(design_log):
                if "error" in line.lower():
                    check.note(f"{name} {task}: {line.strip()}")
        for line in lines:
            check.note(f"{name} {task}: {line}")
        if expected == "PASS":
            check.expect(status == "PASS", f"{name} {task}: {status}, a pass was expected")
        else:
            check.expect(status == "FAIL" and has_trace(folder, name, task),
                         f"{name} {task}: {status}, a counterexample was expected")


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--only", nargs="*", default=[], help="names of the proofs to run")
    parser.add_argument("--limit", type=int, default=600, help="seconds for each sby run")
    args = parser.parse_args()

    if shutil.which("sby") is None:
        check.fail("sby not found")
        return
    names = args.only or list(PROOFS)
    for name in names:
        if name not in PROOFS:
            check.fail(f"no proof named {name}")
            continue
        run_proof(check, name, os.path.abspath(args.work), args.limit)

    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
    check.figure("mutant_proofs_peak_mb", round(peak))


if __name__ == "__main__":
    verdict.run("mutant_proofs", main)
