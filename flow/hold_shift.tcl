# ============================================================================
# hold_shift.tcl
# Shift-mode hold repair of the top, in a session of its own
# ============================================================================

# The top's shift constraints can't be read over its functional ones (the
# APB clock mux arcs and the port delays that name a reference pin differ),
# so its shift-mode hold is repaired here, on the clock tree's database,
# with the shift constraints alone.
source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set out_dir $::env(BUILD_DIR)/$::env(LEVEL)
set_thread_count 4
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

read_db $out_dir/cts.odb

define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $cell_libs($corner) $sram_libs $block_libs($corner)] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_shift.sdc
set_propagated_clock [all_clocks]
source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
estimate_parasitics -placement

source flow/tree_balance.tcl
source flow/test_clock.tcl

set block [ord::get_db_block]
set instances_before {}
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] 1
}

puts "shift mode, before hold repair:"
report_worst_slack -min
repair_timing -hold -hold_margin 5 -verbose
puts "shift mode, after hold repair:"
report_worst_slack -min
report_worst_slack -max

detailed_placement
check_placement -verbose

set hold_list [open $out_dir/hold_buffers.txt a]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name] && [string match hold* $name]} {
    puts $hold_list $name
  }
}
close $hold_list

write_db $out_dir/cts.odb
