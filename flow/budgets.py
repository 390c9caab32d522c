#!/usr/bin/env python3
# ============================================================================
# budgets.py
# Partition budget tables from the budget runs
# ============================================================================

import argparse
import datetime
import hashlib
import os
import re
import sys

CORNERS = ("slow", "fast")

SLICE_GROUPS = (
    ("req_in", "Request link", "``req_*`` inputs"),
    ("req_credit", "Request credits", "``req_credit``, ``req_wcredit``"),
    ("rsp_credit", "Response slot grant", "``rsp_credit``"),
    ("rsp_enable", "Response enables", "``rsp_valid``, ``rsp_last``"),
    ("rsp_out", "Response link", "other ``rsp_*`` outputs"),
    ("cfg_in", "Configuration, in", "``cfg_*`` inputs"),
    ("cfg_out", "Configuration, out", "``cfg_*`` outputs"),
    ("bist_in", "BIST bus", "``bist_*`` inputs"),
    ("bist_fail", "BIST fail bits", "``bist_fail``"),
    ("dram_cmd_ready", "DRAM command ready", "``dram_cmd_ready``"),
    ("dram_wready", "DRAM write ready", "``dram_wready``"),
    ("dram_read", "DRAM read data", "``dram_rvalid``, ``dram_rdata``"),
    ("dram_out", "DRAM outputs", "``dram_*`` outputs"),
    ("rst_n", "Reset", "``rst_n``"),
    ("scan_in", "Scan inputs", "``scan_in``"),
    ("scan_out", "Scan outputs", "``scan_out``"),
)
SHIFT_GROUPS = (("scan_en", "Scan enable", "``scan_en``"),)
TOP_GROUPS = (
    ("host_in", "Host inputs", "``host_*`` inputs"),
    ("host_out", "Host outputs", "``host_*`` outputs"),
    ("apb_in", "APB inputs", "``apb_*`` inputs"),
    ("apb_out", "APB outputs", "``apb_*`` outputs"),
)

# Tag: field count after the tag
FIELDS = {"REFERENCE": 7, "PORT_REFERENCE": 6, "SHARE": 19, "BUDGET": 19, "PATH": 15, "HOLD": 8}
TOP_NAMES = {name for name, _, _ in TOP_GROUPS}


def fail(message):
    print(f"FAIL {message}")
    print("CHECK FAIL")
    sys.exit(1)


def groups_of(mode):
    return SLICE_GROUPS + (SHIFT_GROUPS if mode == "shift" else ()) + TOP_GROUPS


def number(text, path, line):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"malformed number {text!r} in {path}: {line}")


def read_log(path, mode, corner):
    if not os.path.exists(path):
        fail(f"missing {path}")
    run = {"REFERENCE": [], "PORT_REFERENCE": [], "BUDGET": {}, "PATH": {}, "HOLD": {}}
    verdict = None
    with open(path) as handle:
        for raw in handle:
            line = raw.rstrip("\n")
            fields = line.split()
            if not fields:
                continue
            tag = fields[0]
            if tag == "FAIL" or (tag == "CHECK" and fields[1:] != ["PASS"]):
                fail(f"{path} reports {line}")
            if tag == "CHECK":
                verdict = "PASS"
                continue
            if tag not in FIELDS:
                continue
            if len(fields) != FIELDS[tag] + 1:
                fail(f"malformed {tag} line in {path}: {line}")
            if fields[1:3] != [mode, corner]:
                fail(f"{tag} line of another run in {path}: {line}")
            if tag == "REFERENCE":
                level, clock, count, late, early = fields[3:]
                run[tag].append((level, clock, int(count), number(late, path, line), number(early, path, line)))
            elif tag == "PORT_REFERENCE":
                clock, late, early, register = fields[3:]
                run[tag].append((clock, number(late, path, line), number(early, path, line), register))
            elif tag == "BUDGET":
                group, direction, instance = fields[3:6]
                values = [number(text, path, line) for text in fields[6:17]]
                run[tag][group] = {"direction": direction, "instance": instance, "values": values,
                                   "pin": fields[17], "start": fields[18], "end": fields[19]}
            elif tag == "PATH":
                group, level = fields[3:5]
                values = [number(text, path, line) for text in fields[5:11]]
                run[tag][(group, level)] = {"values": values, "logic_cells": fields[11],
                                            "buffer_cells": fields[12], "largest_cell": fields[13],
                                            "largest_cell_ps": number(fields[14], path, line),
                                            "largest_wire_ps": number(fields[15], path, line)}
            elif tag == "HOLD":
                group, instance = fields[3:5]
                run[tag][group] = {"instance": instance, "slack": number(fields[5], path, line),
                                   "flat": number(fields[6], path, line), "start": fields[7], "end": fields[8]}
    if verdict != "PASS":
        fail(f"{path} ends without CHECK PASS")
    for name, _, _ in groups_of(mode):
        for tag in ("BUDGET", "HOLD"):
            if name not in run[tag]:
                fail(f"no {tag} line of {name} in {path}")
        levels = ("top",) if name in TOP_NAMES else ("top", "slice")
        for level in levels:
            if (name, level) not in run["PATH"]:
                fail(f"no PATH line of {name} ({level}) in {path}")
    known = {name for name, _, _ in groups_of(mode)}
    for group in list(run["BUDGET"]) + list(run["HOLD"]):
        if group not in known:
            fail(f"unknown group {group} in {path}")
    if not run["REFERENCE"]:
        fail(f"no REFERENCE line in {path}")
    return run


def describe(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    stamp = datetime.datetime.fromtimestamp(os.stat(path).st_mtime, datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M UTC"), digest.hexdigest()[:12]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def ps(value):
    return "" if value is None else f"{value:.1f}"


def heading(text, mark):
    return [text, mark * len(text), ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="build folder that the runs read")
    parser.add_argument("--logs", required=True, help="folder of budgets_MODE_CORNER.log")
    parser.add_argument("--commit", required=True, help="commit of the repository")
    parser.add_argument("--modes", nargs="+", default=["func", "mbist"])
    parser.add_argument("--source", default="", help="sentence naming the build, for the header")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if not re.fullmatch(r"[0-9a-f]{7,40}", arguments.commit):
        fail(f"malformed commit {arguments.commit!r}")
    for mode in arguments.modes:
        if mode not in ("func", "mbist", "shift"):
            fail(f"unknown mode {mode}")

    runs = {}
    for mode in arguments.modes:
        for corner in CORNERS:
            runs[(mode, corner)] = read_log(os.path.join(arguments.logs, f"budgets_{mode}_{corner}.log"),
                                            mode, corner)

    files = [("fairway_cmc", "final.v"), ("cmc_slice", "final.v")]
    for corner in CORNERS:
        files += [("fairway_cmc", f"views/fairway_cmc_{corner}.spef"),
                  ("cmc_slice", f"views/cmc_slice_{corner}.spef")]
    for mode in arguments.modes:
        files += [("fairway_cmc", f"views/fairway_cmc_{mode}.sdc"), ("cmc_slice", f"views/cmc_slice_{mode}.sdc")]
    described = [(level, name) + describe(os.path.join(arguments.build, level, name)) for level, name in files]

    lines = [
        ".. Generated by flow/budgets.py (make budgets) from the logs of flow/budgets.tcl,",
        f".. at commit {arguments.commit}, on these files of the build folder:",
    ]
    for level, name, _, digest in described:
        lines.append(f"..   {level}/{name} ({digest})")
    if arguments.source:
        lines += [f".. {line}" for line in wrap(f"Figures of {arguments.source}.", 73)]
    lines += [".. Do not edit.", ""]

    title = "fairway-cmc partition budgets"
    lines += ["=" * len(title), title, "=" * len(title), ""]
    intro = (
        "Every path between the top ``fairway_cmc`` and its four ``cmc_slice`` instances is divided "
        "between the two levels by the port budgets of the design plan, section 9, and every path "
        "through a top port by the external budgets of the integration notes, section 9. The shares "
        "below are measured by "
        "flat timing of both levels' final netlists with their SPEF (``flow/budgets.tcl``), on the "
        "worst setup path through each interface on all four slices at the slow corner (SS), with "
        "the worst hold slack through the interface at SS and at the fast corner (FF)."
    )
    if arguments.source:
        intro += f" The figures are of {arguments.source}."
    lines += wrap(intro) + [""]

    lines += heading("1 Interfaces", "=")
    lines += wrap("The interfaces are the port groups listed below. Every slice port belongs to one "
                  "group, except ``clk`` and the test inputs, which are static under case analysis "
                  "(``scan_en`` is timed in ``shift`` only). The DRAM and scan groups of the slice "
                  "run through the top's own ports (``dramK_*``, ``scan_in``, ``scan_out``), so "
                  "their rows also give the top's share of those ports.") + [""]
    shift_groups = SHIFT_GROUPS if "shift" in arguments.modes else ()
    interface_rows = [[label, "slice", ports] for _, label, ports in SLICE_GROUPS + shift_groups]
    interface_rows += [[label, "top", ports] for _, label, ports in TOP_GROUPS]
    lines += table(["Interface", "Level", "Ports"], interface_rows)
    lines.append("")

    lines += heading("2 Files", "=")
    lines += wrap("The runs read the files listed below, from the build folder of each level. The "
                  "budgets are those of the SDC that each level wrote with its final timing.") + [""]
    lines += table(["Level", "File", "Written", "SHA-256, first 12"],
                   [[level, f"``{name}``", stamp, digest] for level, name, stamp, digest in described])
    lines.append("")

    lines += heading("3 Shares and references", "=")
    lines += wrap(
        "A slice pin is no timing node in flat timing, so each path is cut at the slice's first cell "
        "after the crossing net (inputs) or its last cell before it (outputs). The crossing net is the "
        "top's wire and counts in the top's share. The top's share of a link holds the launch or "
        "capture clock of its flip-flop, its logic, buffers and wire. The slice's share holds its port "
        "buffer, logic, wire and flip-flop. A share with a top port starts or ends at the port, and "
        "its external part is the port's budget exactly, as the top's constraints give it.") + [""]
    lines += wrap(
        "Both shares count from the mean clock arrival at the registers of the level split, the late "
        "arrival for setup and the early one for hold, because each level's constraints take their "
        "port budgets from the register nearest that mean. A slice interface counts from its own "
        "slice instance, and a top port from the top's registers. Flat timing itself takes the "
        "top's constraints, whose port delays count from one register near the mean of both "
        "levels, so a slack through a top port is moved to the level's reference here and can "
        "differ from the flat figure. The references are listed below in ps.") + [""]
    reference_rows = []
    for mode in arguments.modes:
        slow = {(level, clock): (late, early) for level, clock, _, late, early in runs[(mode, "slow")]["REFERENCE"]}
        fast = {(level, clock): (late, early) for level, clock, _, late, early in runs[(mode, "fast")]["REFERENCE"]}
        counts = {(level, clock): count for level, clock, count, _, _ in runs[(mode, "slow")]["REFERENCE"]}
        for key in sorted(slow):
            if key not in fast:
                fail(f"{mode}: no FF reference of {key[0]} on {key[1]}")
            reference_rows.append([mode, f"``{key[0]}``", f"``{key[1]}``", f"{counts[key]:,}",
                                   ps(slow[key][0]), ps(slow[key][1]), ps(fast[key][0]), ps(fast[key][1])])
        for clock, late, early, register in runs[(mode, "slow")]["PORT_REFERENCE"]:
            fast_late = [entry for entry in runs[(mode, "fast")]["PORT_REFERENCE"] if entry[0] == clock]
            if not fast_late:
                fail(f"{mode}: no FF port reference of {clock}")
            reference_rows.append([mode, "flat ports", f"``{clock}``", "1", ps(late), ps(early),
                                   ps(fast_late[0][1]), ps(fast_late[0][2])])
    lines += table(["Mode", "Level", "Clock", "Registers", "SS late", "SS early", "FF late", "FF early"],
                   reference_rows)
    lines.append("")
    uncertainties = {run["BUDGET"][name]["values"][8] for run in runs.values() for name in run["BUDGET"]}
    if len(uncertainties) != 1 or None in uncertainties:
        fail(f"the runs give the setup uncertainties {sorted(uncertainties)}")
    uncertainty = uncertainties.pop()
    lines += wrap(
        f"A margin is the budget less the share, and less the {uncertainty:.0f} ps setup uncertainty "
        "where the share "
        "holds a flip-flop, since each level's own sign-off charges the uncertainty there. The top's "
        "budget for a path through a top port into a slice is the slice's budget less the port's "
        "external budget, and holds the port buffers only. The two margins of a link therefore add "
        "up to the path's slack less the uncertainty, and those of a DRAM path to its slack.") + [""]

    section = 4
    for mode in arguments.modes:
        slow = runs[(mode, "slow")]
        fast = runs[(mode, "fast")]
        lines += heading(f"{section} Mode ``{mode}``", "=")
        lines += wrap(f"The shares, budgets and margins in ``{mode}`` are listed below in ps, with the "
                      "setup slack at SS and the hold slack at SS and FF. A negative margin is an "
                      "overrun of that side's budget.") + [""]
        rows = []
        for name, label, _ in groups_of(mode):
            budget = slow["BUDGET"][name]
            external, top, slice_share, _, top_budget, slice_budget, top_margin, slice_margin, \
                _, slack, _ = budget["values"]
            rows.append([label, ps(external), ps(top), ps(top_budget), ps(top_margin), ps(slice_share),
                         ps(slice_budget), ps(slice_margin), ps(slack), ps(slow["HOLD"][name]["slack"]),
                         ps(fast["HOLD"][name]["slack"])])
        lines += table(["Interface", "External", "Top", "Top budget", "Top margin", "Slice", "Slice budget",
                        "Slice margin", "Setup", "Hold SS", "Hold FF"], rows)
        lines.append("")
        unbudgeted = [label for name, label, _ in groups_of(mode)
                      if slow["BUDGET"][name]["values"][4] == 0.0 and slow["BUDGET"][name]["values"][0] is not None]
        if unbudgeted:
            lines += wrap(f"In ``{mode}`` the top's constraints give its ports the same budget as the "
                          "slice's constraints give the slice pins behind them, so the top's port "
                          "buffers have no budget of their own and overrun it on every path through "
                          f"a top port into or out of a slice ({', '.join(unbudgeted)}).") + [""]
        section += 1

    lines += heading(f"{section} Paths over budget", "=")
    over_rows = []
    split_rows = []
    for mode in arguments.modes:
        run = runs[(mode, "slow")]
        for name, label, _ in groups_of(mode):
            budget = run["BUDGET"][name]
            top_margin, slice_margin = budget["values"][6], budget["values"][7]
            sides = [side for side, margin in (("top", top_margin), ("slice", slice_margin))
                     if margin is not None and margin < 0]
            if not sides:
                continue
            where = budget["pin"] if budget["pin"] != "-" else ""
            over_rows.append([mode, label, " and ".join(sides), f"``{budget['start']}``",
                              f"``{where}``" if where else "", f"``{budget['end']}``"])
            for level in ("top", "slice"):
                if (name, level) not in run["PATH"]:
                    continue
                part = run["PATH"][(name, level)]
                clock, launch, logic, buffers, wire, setup = part["values"]
                largest = part["largest_cell"]
                largest = "" if largest == "-" else f"{largest} {ps(part['largest_cell_ps'])}"
                split_rows.append([mode, label, level, ps(clock), ps(launch), ps(logic), part["logic_cells"],
                                   ps(buffers), part["buffer_cells"], ps(wire), ps(setup), largest,
                                   ps(part["largest_wire_ps"])])
    if over_rows:
        lines += wrap("The paths whose share overran a budget at SS are listed below, with the side "
                      "that overran and the path's start, slice pin and end.") + [""]
        lines += table(["Mode", "Interface", "Over", "Start", "Slice pin", "End"], over_rows)
        lines.append("")
        lines += wrap("Their shares are split below in ps: the clock offset from the reference, "
                      "clock to output at the launch flip-flop, logic, buffers and wire, and the "
                      "setup time, with the counts of logic and buffer cells, the slowest logic "
                      "cell and the slowest net.") + [""]
        lines += table(["Mode", "Interface", "Level", "Clock", "Launch", "Logic", "Logic cells", "Buffers",
                        "Buffer cells", "Wire", "Setup", "Slowest cell", "Slowest net"], split_rows)
    else:
        lines += wrap("No share overran its budget at SS.")
    lines.append("")

    lines += heading(f"{section + 1} Hold", "=")
    hold_rows = []
    for mode in arguments.modes:
        for corner, tag in (("slow", "SS"), ("fast", "FF")):
            for name, label, _ in groups_of(mode):
                hold = runs[(mode, corner)]["HOLD"][name]
                if hold["slack"] < 0:
                    hold_rows.append([mode, tag, label, ps(hold["slack"]), f"``{hold['start']}``",
                                      f"``{hold['end']}``"])
    if hold_rows:
        lines += wrap("The interfaces with a negative hold slack are listed below, with the start and "
                      "end of the worst hold path.") + [""]
        lines += table(["Mode", "Corner", "Interface", "Hold", "Start", "End"], hold_rows)
    else:
        lines += wrap("No interface has a negative hold slack.")
    lines.append("")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    for mode in arguments.modes:
        for name, _, _ in groups_of(mode):
            values = runs[(mode, "slow")]["BUDGET"][name]["values"]
            for side, margin in (("top", values[6]), ("slice", values[7])):
                if margin is not None:
                    print(f"FIGURE budget_{side}_margin_{mode}_{name}_ps {margin:.1f}")
    print("CHECK PASS")


def wrap(text, width=76):
    lines = []
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    if line:
        lines.append(line)
    return lines


if __name__ == "__main__":
    main()
