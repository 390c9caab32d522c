# ============================================================================
# abstract.tcl
# Slice abstract and timing view for one corner
# ============================================================================

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set out_dir  $::env(BUILD_DIR)/$::env(LEVEL)
set view_dir $out_dir/abstract
set corner   $::env(CORNER)
file mkdir $view_dir
set_thread_count 4
suppress_message STA 1212

read_db $out_dir/cts.odb
foreach lib [concat $cell_libs($corner) $sram_libs] {
  read_liberty $lib
}
# With ::timing_view set the constraints leave out the port drivers, which
# write_timing_model would count into every arc.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]
source $rc_script
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The top derates the slice's arcs as it derates its own cells, so the view
# is written without the base derate. The SRAMs keep the extra 5% that their
# typical-only views carry.
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late  1.0 -cell_delay -net_delay
set_timing_derate -early 0.95 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.05 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) \
    $view_dir/$::env(LEVEL)_$corner.lib

# The mean latency is measured with the mode's derates, after the model:
# measured before it, the model kept the derated arcs.
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]
source flow/clock_latency.tcl
write_register_latency $view_dir/$::env(LEVEL)_$corner.clock

# Every layer that the slice uses is blocked whole, so the top crosses it
# on M7 only.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(LEVEL).lef
}
