# ============================================================================
# vt_share.py
# Share of SLVT cells among the standard cells
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import verdict

SLVT_LIMIT_PCT = 28.0
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
NAMES = {"L": "lvt", "R": "rvt", "SL": "slvt"}


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=verdict.LEVELS)
    parser.add_argument("--db", required=True, help="odb database or Verilog netlist")
    args = parser.parse_args()

    _, block = verdict.open_design(args.db, args.level)

    # Taps, fill and decap carry no logic and are left out. Macros and
    # hardened blocks are no standard cells.
    counts = {"L": 0, "R": 0, "SL": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or verdict.is_physical_only(master):
            continue
        match = FLAVOUR.search(master.getName())
        if match is None:
            check.fail(f"cell {inst.getName()} of {master.getName()} has no threshold flavour")
            continue
        counts[match.group(1)] += 1

    total = sum(counts.values())
    check.figure("cells", total)
    if total == 0:
        check.fail("no standard cells counted")
        return
    for flavour, count in counts.items():
        check.figure(f"{NAMES[flavour]}_cells", count)
        check.figure(f"{NAMES[flavour]}_pct", 100.0 * count / total)
    share = 100.0 * counts["SL"] / total
    check.expect(share <= SLVT_LIMIT_PCT, f"SLVT share {share:.2f}% is over {SLVT_LIMIT_PCT}%")


if __name__ == "__main__":
    verdict.run("vt_share", main)
