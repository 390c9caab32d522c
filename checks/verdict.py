# ============================================================================
# verdict.py
# Figures, failures and database access for the checks
# ============================================================================

import os
import sys
import traceback

LEVELS = ("cmc_slice", "fairway_cmc")


class Verdict:

    def __init__(self, name):
        self.name = name
        self.failures = []

    def figure(self, name, value):
        if isinstance(value, float):
            value = f"{value:.3f}"
        print(f"FIGURE {name} {value}", flush=True)

    def fail(self, message):
        print(f"FAIL {message}", flush=True)
        self.failures.append(message)

    def note(self, message):
        print(f"NOTE {message}", flush=True)

    def expect(self, condition, message):
        if not condition:
            self.fail(message)
        return condition

    def finish(self):
        if self.failures:
            print(f"{self.name}: {len(self.failures)} failure(s)")
            print("CHECK FAIL", flush=True)
            sys.exit(1)
        print("CHECK PASS", flush=True)
        sys.exit(0)


def run(name, body):
    """Run body(verdict). Any exception is a failure, never a skip."""
    verdict = Verdict(name)
    try:
        body(verdict)
    except SystemExit:
        raise
    except BaseException:
        traceback.print_exc()
        verdict.fail(f"{name} stopped on an exception")
    verdict.finish()


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------


class Settings:
    """A level's settings files, sourced in a namespace of their own."""

    def __init__(self, design, paths):
        self.tcl = design.evalTclString
        self.path = " ".join(paths)
        self.tcl("if {![info exists ::env(RTL_ROOT)]} { set ::env(RTL_ROOT) rtl }")
        self.tcl("if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) [file normalize build] }")
        for path in paths:
            if not os.path.isfile(path):
                raise FileNotFoundError(f"settings file {path} not found")
            self.tcl(f"namespace eval ::settings {{ source {{{path}}} }}")

    def has(self, name):
        return self.tcl(f"info exists ::settings::{name}") == "1"

    def text(self, name):
        if not self.has(name):
            raise KeyError(f"{self.path} sets no {name}")
        return self.tcl(f"set ::settings::{name}")

    def number(self, name):
        return float(self.text(name))

    def words(self, name):
        return self.text(name).split()


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------


_keep = []


def open_design(path, level=None):
    """An odb database, or a Verilog netlist linked on the kit's LEFs."""
    from openroad import Design, Tech

    if not os.path.isfile(path):
        raise FileNotFoundError(f"{path} not found")
    # The Tech object must outlive the design, or Tcl calls crash.
    tech = Tech()
    design = Design(tech)
    _keep.append(tech)
    if path.endswith(".odb"):
        design.readDb(path)
    else:
        if level is None:
            raise ValueError("a netlist needs its level to link")
        tcl = design.evalTclString
        tcl("source flow/platform.tcl")
        tcl("read_lef $tech_lef")
        tcl("foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }")
        if level == "fairway_cmc":
            slice_lef = os.path.join(os.path.dirname(os.path.dirname(path)), "cmc_slice", "cmc_slice.lef")
            if not os.path.isfile(slice_lef):
                raise FileNotFoundError(f"{slice_lef} not found, the top netlist cannot be linked")
            tcl(f"read_lef {slice_lef}")
        tcl(f"read_verilog {path}")
        tcl(f"link_design {level}")
    block = design.getBlock()
    if block is None:
        raise RuntimeError(f"{path} holds no block")
    return design, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_physical_only(master):
    """Taps, fill, decap and end caps, which carry no logic."""
    kind = master.getType()
    if kind in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
        return True
    name = master.getName()
    return name.startswith(("TAPCELL", "FILLER", "DECAP", "FILLERxp"))
