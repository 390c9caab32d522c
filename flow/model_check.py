#!/usr/bin/env python3
# ============================================================================
# model_check.py
# Table of the top's timing view against flat timing
# ============================================================================

import argparse
import datetime
import hashlib
import os
import sys

CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
LIMIT_PS = 10.0

INTERFACES = (
    ("host_in", "Host inputs", "clk"),
    ("host_out", "Host outputs", "clk"),
    ("dram0_in", "DRAM 0 inputs", "clk"),
    ("dram0_out", "DRAM 0 outputs", "clk"),
    ("dram1_in", "DRAM 1 inputs", "clk"),
    ("dram1_out", "DRAM 1 outputs", "clk"),
    ("dram2_in", "DRAM 2 inputs", "clk"),
    ("dram2_out", "DRAM 2 outputs", "clk"),
    ("dram3_in", "DRAM 3 inputs", "clk"),
    ("dram3_out", "DRAM 3 outputs", "clk"),
    ("apb_in", "APB inputs", "pclk"),
    ("apb_out", "APB outputs", "pclk"),
    ("scan_in", "Scan inputs", "clk"),
    ("scan_out", "Scan outputs", "clk"),
    ("reset_in", "Resets", None),
)


def fail(message):
    print(f"FAIL {message}")
    print("CHECK FAIL")
    sys.exit(1)


def read_run(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    references = {}
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "REFERENCE" and len(fields) == 5:
                references[fields[1]] = (float(fields[2]), float(fields[3]), fields[4])
            elif fields[0] == "SLACK" and len(fields) == 5:
                value = None if fields[3] == "none" else float(fields[3])
                slacks[(fields[1], fields[2])] = (value, fields[4])
            else:
                fail(f"unparsed line in {path}: {line.rstrip()}")
    for name, _, _ in INTERFACES:
        for check in CHECKS:
            if (name, check) not in slacks:
                fail(f"no {check} slack of {name} in {path}")
    for clock in ("clk", "pclk"):
        if clock not in references:
            fail(f"no {clock} reference in {path}")
    return references, slacks


# The budgets count from a reference clock arrival: in the flat run the
# register nearest the design's mean, in the model run the clock source.
# A setup check takes its late arrival and a hold check its early one, on
# the launch of an input and the capture of an output alike, so its share
# of flat less model follows from the direction and the check.
def reference_term(direction, check, model, flat):
    side = 0 if check == "setup" else 1
    shift = flat[side] - model[side]
    return -shift if (direction, check) in (("in", "setup"), ("out", "hold")) else shift


# Each difference over the limit is put down to one cause, by where it
# arises and which way it goes. A model that is more optimistic than flat
# in any other way is unexplained.
def cause_of(name, direction, check, difference, remainder):
    if abs(difference) <= LIMIT_PS:
        return ""
    if name == "reset_in":
        return "latency ignored"
    if abs(remainder) <= LIMIT_PS:
        return "reference"
    if remainder > 0:
        return "unexplained"
    if direction == "in":
        return "derate"
    if check == "setup":
        return "clock port"
    return "one arc"


def describe(path):
    stat = os.stat(path)
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    stamp = datetime.datetime.fromtimestamp(stat.st_mtime, datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M UTC"), digest.hexdigest()[:12]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def number(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    top_dir = os.path.join(arguments.build, "fairway_cmc")
    slice_dir = os.path.join(arguments.build, "cmc_slice")

    runs = {}
    for corner in CORNERS:
        for view in ("model", "flat"):
            runs[(view, corner)] = read_run(os.path.join(top_dir, f"model_check_{view}_{corner}.txt"))

    databases = [
        ("fairway_cmc", "final.def", os.path.join(top_dir, "final.def")),
        ("cmc_slice", "final.def", os.path.join(slice_dir, "final.def")),
    ]
    for corner in CORNERS:
        databases.append(("fairway_cmc", f"views/fairway_cmc_{corner}.lib",
                          os.path.join(top_dir, "views", f"fairway_cmc_{corner}.lib")))
    for _, _, path in databases:
        if not os.path.exists(path):
            fail(f"missing {path}")

    rows = []
    unexplained = []
    counts = {}
    for name, label, clock in INTERFACES:
        direction = name.rsplit("_", 1)[1]
        for corner in CORNERS:
            model_references, model_slacks = runs[("model", corner)]
            flat_references, flat_slacks = runs[("flat", corner)]
            for check in CHECKS:
                model, _ = model_slacks[(name, check)]
                flat, register = flat_slacks[(name, check)]
                if model is None or flat is None:
                    if (model is None) != (flat is None):
                        unexplained.append(f"{name} {corner} {check}: timed in one run only")
                    rows.append([label, corner, check, number(model), number(flat), "", "", "", "no path"])
                    continue
                difference = flat - model
                term = 0.0
                if clock is not None:
                    term = reference_term(direction, check, model_references[clock], flat_references[clock])
                remainder = difference - term
                cause = cause_of(name, direction, check, difference, remainder)
                if cause == "unexplained":
                    unexplained.append(f"{name} {corner} {check}: {remainder:+.1f} ps beyond the reference ({register})")
                counts[cause] = counts.get(cause, 0) + 1
                rows.append([label, corner, check, number(model), number(flat), f"{difference:+.1f}",
                             f"{term:+.1f}", f"{remainder:+.1f}", cause])

    digests = {f"{level} {name}": describe(path)[1] for level, name, path in databases}
    lines = [
        ".. Generated by flow/model_check.py (make model-check) from the runs of",
        ".. flow/model_check.tcl on fairway_cmc final.def "
        f"{digests['fairway_cmc final.def']}, cmc_slice final.def {digests['cmc_slice final.def']}",
        ".. and the top's Liberty views listed in section 1. Do not edit.",
        "",
        "==============================",
        "fairway-cmc timing model check",
        "==============================",
        "",
        "The top's Liberty view (``fairway_cmc_slow.lib``, ``fairway_cmc_fast.lib``)",
        "is timed as a black box with the top's own ``func`` constraints and",
        "compared with flat timing of both levels with their SPEF. Every slack is",
        "the worst of its interface in ps, at the slow corner (SS) and the fast",
        "corner (FF). The views are written in ``func``, so no other mode is",
        "compared. ``test_mode``, ``scan_en`` and ``mbist_mode`` are static in",
        "``func`` and have no paths.",
        "",
        "1 Databases",
        "===========",
        "",
        "The runs read the files listed below, from the build folder of each level.",
        "",
    ]
    database_rows = []
    for level, name, path in databases:
        stamp, digest = describe(path)
        database_rows.append([level, name, stamp, digest])
    lines += table(["Level", "File", "Written", "SHA-256, first 12"], database_rows)
    lines += [
        "",
        "2 Budget references",
        "===================",
        "",
        "The view is timed as a chip times it, with the clock propagated to its",
        "pin and the outside registers at the clock source. Flat timing counts",
        "the port budgets from the register nearest the mean clock arrival of",
        "both levels, and a setup check takes that register's late arrival, a",
        "hold check its early one. The flat references are listed below in ps.",
        "",
    ]
    reference_rows = []
    for corner in CORNERS:
        for clock in ("clk", "pclk"):
            late, early, register = runs[("flat", corner)][0][clock]
            reference_rows.append([corner, clock, f"{late:.1f}", f"{early:.1f}", f"``{register}``"])
    lines += table(["Corner", "Clock", "Late", "Early", "Register"], reference_rows)
    lines += [
        "",
        "3 Slack by interface",
        "====================",
        "",
        "The slacks are listed below. Difference is flat less model, Reference is",
        "the share of it that the flat budget reference makes, and Remainder is",
        f"the rest. Every remainder over {LIMIT_PS:.0f} ps has a cause of section 4.",
        "",
    ]
    lines += table(["Interface", "Corner", "Check", "Model", "Flat", "Difference", "Reference",
                    "Remainder", "Cause"], rows)
    lines += [
        "",
        "4 Causes",
        "========",
        "",
        "The causes are counted below, with the largest remainder of each.",
        "",
    ]
    cause_rows = []
    for cause in ("reference", "derate", "clock port", "one arc", "latency ignored", "unexplained"):
        remainders = [abs(float(row[7])) for row in rows if row[8] == cause]
        if remainders:
            cause_rows.append([cause, str(len(remainders)), f"{max(remainders):.1f}"])
    lines += table(["Cause", "Rows", "Largest remainder (ps)"], cause_rows)
    lines += [
        "",
        "The causes are the following.",
        "",
        "* reference: the flat budget reference accounts for the whole difference.",
        "* derate: flat timing derates the clock latency of the reference",
        "  register and of the register at the port by 5% each, and for ``clk``",
        "  no reconvergence credit takes it back, because the top's register tree",
        "  and the chains to the slices share only the clock port. The view folds",
        "  the block's clock latency and its path into setup and hold arcs, which",
        "  the derate does not scale. An input's flat slack is therefore the",
        "  lower one.",
        "* clock port: the launching register's clock passes the clock port,",
        "  whose driving cell sees the real port net in flat timing and only the",
        "  view's pin capacitance in the model run, so the port's delay differs.",
        "* one arc: the view has one clock-to-output arc for each output, taken",
        "  from its slowest path, and uses it for hold too. The fastest path is",
        "  shorter, so the view overstates hold slack at that output.",
        "* latency ignored: the resets are bounded by ``set_max_delay",
        "  -ignore_clock_latency``. The view's setup arc holds the block's clock",
        "  latency, which the bound can no longer ignore, so the view's slack is",
        "  larger by about that latency.",
        "* unexplained: any other remainder, which fails the check.",
        "",
    ]

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    for cause, count in sorted(counts.items()):
        print(f"FIGURE model_check_rows_{cause.replace(' ', '_') or 'within_limit'} {count}")
    for item in unexplained:
        print(f"FAIL unexplained {item}")
    if unexplained:
        print("CHECK FAIL")
        sys.exit(1)
    print("CHECK PASS")


if __name__ == "__main__":
    main()
