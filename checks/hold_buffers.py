# ============================================================================
# hold_buffers.py
# Area of hold-repair buffers against the cell area
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import verdict

LIMIT_PCT = 10.0

# repair_timing -hold names every buffer it inserts hold<N>. The flow may
# instead list the names it inserted, one a line, with --list.
HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER_MASTER = re.compile(r"^(BUF|HB\d|INV)")


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=verdict.LEVELS)
    parser.add_argument("--db", required=True)
    parser.add_argument("--list", help="file of hold buffer names written by the flow")
    parser.add_argument("--expect-repair", action="store_true",
                        help="the database has been through hold repair, so none found is a failure")
    args = parser.parse_args()

    _, block = verdict.open_design(args.db, args.level)
    dbu = block.getDbUnitsPerMicron()

    listed = None
    if args.list:
        with open(args.list) as handle:
            listed = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
        print(f"hold buffers taken from {args.list} ({len(listed)} names)")
    else:
        print(f"hold buffers recognized by the name pattern {HOLD_NAME.pattern}")

    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    found = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or verdict.is_physical_only(master):
            continue
        area = master.getWidth() * master.getHeight() / dbu ** 2
        cell_area += area
        name = inst.getName()
        is_hold = name in listed if listed is not None else bool(HOLD_NAME.match(name))
        if not is_hold:
            continue
        found.add(name)
        if not BUFFER_MASTER.match(master.getName()):
            check.fail(f"hold buffer {name} is a {master.getName()}, not a buffer or delay cell")
        hold_count += 1
        hold_area += area

    if listed is not None:
        missing = sorted(listed - found)
        if missing:
            check.fail(f"{len(missing)} listed hold buffers are not in the database, first {missing[0]}")

    check.figure("cell_area_um2", cell_area)
    check.figure("hold_buffers", hold_count)
    check.figure("hold_buffer_area_um2", hold_area)
    if cell_area == 0:
        check.fail("no cell area")
        return
    share = 100.0 * hold_area / cell_area
    check.figure("hold_buffer_area_pct", share)
    if hold_count == 0:
        if args.expect_repair:
            check.fail("no hold buffer found in a database that has been through hold repair")
        else:
            check.note("no hold buffer in this database, which has had no hold repair yet")
    check.expect(share < LIMIT_PCT, f"hold buffers take {share:.2f}% of the cell area, "
                 f"the limit is under {LIMIT_PCT}%")


if __name__ == "__main__":
    verdict.run("hold_buffers", main)
