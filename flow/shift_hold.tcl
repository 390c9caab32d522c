# ============================================================================
# shift_hold.tcl
# Hold repair in shift mode, between the functional repairs
# ============================================================================

# The flow times the functional mode, where scan_en and test_mode are held
# at 0, so the paths that only shift mode times (scan_en into every scan
# flop, scan data into SI, the SRAM bypass under test_mode) never had their
# hold repaired: sign-off read -28.3 ps on scan_en at the slice. Hold does
# not depend on the period, so the shift constraints are read over the
# functional ones, scan_en is freed, hold is repaired, and the functional
# constraints are read again. That does not restore the functional timing
# exactly, because an input delay with a reference pin can be neither
# replaced nor unset (the slice's worst setup path read +4.7 ps after it
# against -3.0 ps before), so this repair comes after every functional one
# and later reports of the same session read the port delays so left.
proc repair_shift_hold {func_sdc hold_margin} {
  set shift_sdc [string map {_func.sdc _shift.sdc} $func_sdc]
  if {$shift_sdc eq $func_sdc || ![file exists $shift_sdc]} {
    error "no shift-mode SDC beside $func_sdc"
  }
  read_sdc $shift_sdc
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  puts "shift mode, before hold repair:"
  report_worst_slack -min
  repair_timing -hold -hold_margin $hold_margin -verbose
  puts "shift mode, after hold repair:"
  report_worst_slack -min
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
}
