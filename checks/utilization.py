# ============================================================================
# utilization.py
# Partition utilization of a placed or final database
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import verdict

TARGET = 0.53


def notch(block):
    """The notch at the south centre of the die as (x0, y0, x1, y1) in dbu,
    from a notched die outline or else from a hard placement blockage on
    the south edge under the die's centre. None where neither exists."""
    die = block.getDieArea()
    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    if points and points[0] == points[-1]:
        points = points[:-1]
    if len(points) > 4:
        inner = [(x, y) for x, y in points if die.yMin() < y < die.yMax()]
        on_south = sorted(x for x, y in points if y == die.yMin() and die.xMin() < x < die.xMax())
        if len(inner) != 2 or inner[0][1] != inner[1][1] or len(on_south) != 2:
            raise RuntimeError(f"die outline with {len(points)} corners is not a rectangle "
                               "with one notch on its south edge")
        left, right = sorted(x for x, _ in inner)
        if [left, right] != on_south:
            raise RuntimeError("notch corners do not line up with the south edge")
        return (left, die.yMin(), right, inner[0][1])

    centre = (die.xMin() + die.xMax()) // 2
    boxes = []
    for blockage in block.getBlockages():
        if blockage.isSoft():
            continue
        box = blockage.getBBox()
        if box.yMin() <= die.yMin() and box.xMin() <= centre <= box.xMax():
            boxes.append(box)
    if not boxes:
        return None
    return (min(box.xMin() for box in boxes), die.yMin(),
            max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))


def measure(block):
    """Areas in um2 and utilization as a fraction: standard cells with
    taps, and macros, over the core. Fill and decap are left out."""
    dbu = block.getDbUnitsPerMicron()
    cells = 0
    taps = 0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu ** 2
        if master.isBlock():
            macros += area
        elif master.getType() == "CORE_WELLTAP" or master.getName().startswith("TAPCELL"):
            taps += area
        elif verdict.is_physical_only(master):
            continue
        else:
            cells += area

    # The core outline may carry the notch itself. Where the core is a
    # rectangle over the notch, the notch holds no cell and leaves the core.
    points = [(point.getX(), point.getY()) for point in block.getCoreAreaPolygon().getPoints()]
    if points and points[0] == points[-1]:
        points = points[:-1]
    twice_area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    core_area = abs(twice_area) / 2 / dbu ** 2
    core = block.getCoreArea()
    rectangular = abs(core_area - core.dx() * core.dy() / dbu ** 2) < 1e-6
    notch_area = 0.0
    cut = notch(block)
    if cut is not None and rectangular:
        x0 = max(cut[0], core.xMin())
        x1 = min(cut[2], core.xMax())
        y0 = max(cut[1], core.yMin())
        y1 = min(cut[3], core.yMax())
        if x1 > x0 and y1 > y0:
            notch_area = (x1 - x0) * (y1 - y0) / dbu ** 2
    core_area -= notch_area
    if core_area <= 0:
        raise RuntimeError("core area is zero")
    return {
        "cells": cells,
        "taps": taps,
        "macros": macros,
        "core": core_area,
        "notch": notch_area,
        "utilization": (cells + taps + macros) / core_area,
    }


def report(result, check):
    check.figure("cell_area_um2", result["cells"])
    check.figure("tap_area_um2", result["taps"])
    check.figure("macro_area_um2", result["macros"])
    check.figure("core_area_um2", result["core"])
    check.figure("utilization_pct", 100 * result["utilization"])


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=verdict.LEVELS)
    parser.add_argument("--db", required=True)
    parser.add_argument("--settings", required=True, nargs="+")
    args = parser.parse_args()

    design, block = verdict.open_design(args.db, args.level)
    settings = verdict.Settings(design, args.settings)
    result = measure(block)
    report(result, check)
    if result["cells"] == 0 or result["macros"] == 0:
        check.fail("no standard cells or no macros in the database")

    if args.level != "cmc_slice":
        check.note("utilization is a target of the partition, the top's figure is for information")
        return

    planned = settings.number("utilization")
    allowance = settings.number("growth_allowance")
    limit = TARGET + allowance
    check.figure("utilization_limit_pct", 100 * limit)
    check.expect(abs(planned - TARGET) < 1e-9,
                 f"settings plan a utilization of {planned}, the specification's is {TARGET}")
    check.expect(result["utilization"] <= limit,
                 f"utilization {100 * result['utilization']:.2f}% is above {100 * limit:.2f}% "
                 f"(the target plus the flow's growth allowance)")


if __name__ == "__main__":
    verdict.run("utilization", main)
