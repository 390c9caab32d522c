# ============================================================================
# place.tcl
# Taps, global placement and the first timing report
# ============================================================================

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set out_dir $::env(BUILD_DIR)/$::env(LEVEL)
set_thread_count 4
suppress_message STA 1212

read_db $out_dir/scan.odb
foreach lib [concat $cell_libs(slow) $sram_libs $block_libs(slow)] {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc constraints/$::env(LEVEL)_func.sdc
source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set ::env(TAP_CELL_NAME)     $tap_cell
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
source $platform_dir/openRoad/tapcell.tcl
global_connect

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The placer makes one timing-driven pass, at 30% overflow, because each
# pass repairs and rebuffers the whole netlist (several minutes a slice).
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left 1 -pad_right 1 -timing_driven_net_reweight_overflow 30
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

set report $out_dir/place_timing.rpt
report_worst_slack -max              >  $report
report_worst_slack -min              >> $report
report_tns                           >> $report
utl::teeStringBegin
report_design_area
set area [string trim [utl::teeStringEnd]]
set handle [open $report a]
puts $handle $area
puts $handle "setup violations [sta::endpoint_violation_count max]"
puts $handle "hold violations [sta::endpoint_violation_count min]"
close $handle
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report

# Worst setup slack into and out of every SRAM, for the 40 ps rule.
set sram_report $out_dir/place_sram.rpt
set handle [open $sram_report w]
puts $handle [format "%-52s %-10s %10s %10s" instance master "in (ps)" "out (ps)"]
foreach inst [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set worst_in  1e9
  set worst_out 1e9
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set worst_in [expr {min($worst_in, $slack)}]
    } else {
      set worst_out [expr {min($worst_out, $slack)}]
    }
  }
  puts $handle [format "%-52s %-10s %10.1f %10.1f" [get_full_name $inst] \
      [get_property $inst ref_name] $worst_in $worst_out]
}
close $handle

write_db $out_dir/placed.odb
