# ============================================================================
# fairway_cmc_shift.sdc
# Top constraints, shift mode
# ============================================================================

set sdc_mode shift

# The flow's shift-mode hold repair (flow/shift_hold.tcl) reads this file
# over the functional constraints. There only scan_en's port delay is
# added, and the repair frees scan_en: OpenSTA can't replace the port delays
# that name a reference pin, and the APB clock mux arcs differ by mode. The
# test_mode paths therefore keep their functional timing in that repair.
if {[llength [info procs ::repair_shift_hold]] && [llength [all_clocks]]} {
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -max 5000 [get_ports scan_en]
  set_input_delay {*}$outside -min 0    [get_ports scan_en]
} else {
  source [file join [file dirname [info script]] fairway_cmc.sdc]
}
