# ============================================================================
# flat_timing.tcl
# Flat timing of the top with its four slices
# ============================================================================

# Run in sta, one mode and one corner a session (MODE, CORNER), from the
# repository's root. With several corners loaded, clock latencies can mix
# the slow and fast corners.

set build_dir $::env(BUILD_DIR)
set mode      $::env(MODE)
set top_dir   $build_dir/fairway_cmc
set slice_dir $build_dir/cmc_slice
set slices    {u_slice0 u_slice1 u_slice2 u_slice3}
set corners   [list $::env(CORNER)]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set sdc_file     constraints/fairway_cmc_$mode.sdc
set top_report   $top_dir/final_timing_$mode.rpt

set inputs [list $top_dir/final.v $slice_dir/final.v $sdc_file $top_report]
foreach corner $corners {
  lappend inputs $top_dir/views/fairway_cmc_$corner.spef $slice_dir/views/cmc_slice_$corner.spef
}
set missing {}
foreach path $inputs {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  puts "FAIL flat timing: missing [join $missing {, }]"
  exit 1
}

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------

source flow/platform.tcl
suppress_msg 1212 1111 1140
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $cell_libs($corner) $sram_libs] {
    read_liberty -corner $corner $lib
  }
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

read_verilog $slice_dir/final.v
read_verilog $top_dir/final.v
link_design fairway_cmc

# One corner is defined, so each SPEF is read without -corner: read with
# -corner, each file replaced much of the one before, and most nets were
# left without parasitics (report_parasitic_annotation).
set corner [lindex $corners 0]
read_spef $top_dir/views/fairway_cmc_$corner.spef
foreach slice $slices {
  read_spef -path $slice $slice_dir/views/cmc_slice_$corner.spef
}

# Every net that drives a load carries parasitics, or the run fails.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "FAIL flat timing: report_parasitic_annotation gave no counts:\n$annotation"
  exit 1
}
puts "FIGURE flat_unannotated_drivers_${mode}_$corner $unannotated"
puts "FIGURE flat_partially_unannotated_drivers_${mode}_$corner $partial"
# The top alone leaves two drivers without parasitics (nets with no
# wire); a few more are allowed, thousands are a failed read.
set unannotated_limit 16
if {$unannotated > $unannotated_limit} {
  puts "FAIL flat timing: $unannotated drivers without parasitics"
  exit 1
}

# ----------------------------------------------------------------------------
# Constraints and slack
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The top's own run, from its SPEF and the slice's timing views
set own {}
set handle [open $top_report]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^FIGURE\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> figure_mode corner check slack]} {
    dict set own $corner,$check $slack
  }
}
close $handle

set misses {}
foreach corner $corners {
  foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "INF"}]
    set level [expr {[dict exists $own $corner,$check] ? [format %.1f [dict get $own $corner,$check]] : "none"}]
    puts [format "FIGURE flat_%s_slack_%s_%s_ps %8s   top alone %8s" $check $mode $corner $slack $level]
    if {$slack ne "INF" && $slack < 0} {
      lappend misses "$check $slack ps at $corner"
    }
  }
}

report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

# Negative slack across both levels fails the check.
if {[llength $misses]} {
  puts "FAIL flat timing in $mode: [join $misses {, }]"
  puts "CHECK FAIL"
  exit 1
}
puts "CHECK PASS"
