# ============================================================================
# model_check.tcl
# Port slack through the top's timing view and flat
# ============================================================================

# Run in sta from the repository's root, one corner a session (CORNER), in
# func mode, the mode of the timing view. VIEW=model times the top's
# Liberty view as a black box, VIEW=flat the netlists of both levels with
# their SPEF. The platform file is sourced first, because its loops leave a
# variable named corner behind.

source flow/platform.tcl
suppress_msg 1212 1111 1140

set build_dir $::env(BUILD_DIR)
set view      $::env(VIEW)
set corner    $::env(CORNER)
set top_dir   $build_dir/fairway_cmc
set slice_dir $build_dir/cmc_slice
set sdc_file  constraints/fairway_cmc_func.sdc
set slices    {u_slice0 u_slice1 u_slice2 u_slice3}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set inputs [list $top_dir/final.v $sdc_file]
if {$view eq "model"} {
  lappend inputs $top_dir/views/fairway_cmc_$corner.lib
} else {
  lappend inputs $slice_dir/final.v $top_dir/views/fairway_cmc_$corner.spef \
      $slice_dir/views/cmc_slice_$corner.spef
}
set missing {}
foreach path $inputs {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  puts "FAIL missing [join $missing {, }]"
  puts "CHECK FAIL"
  exit 1
}

foreach lib [concat $cell_libs($corner) $sram_libs] {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Black box of the top's timing view
# ----------------------------------------------------------------------------

# The view is instantiated as u_block in a wrapper with the top's own
# ports, so that the top's constraints apply unchanged.
if {$view eq "model"} {
  read_liberty $top_dir/views/fairway_cmc_$corner.lib

  set declarations {}
  set names {}
  set handle [open $top_dir/final.v]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $handle
  if {![llength $names]} {
    puts "FAIL no port declarations in $top_dir/final.v"
    puts "CHECK FAIL"
    exit 1
  }

  set wrapper $top_dir/model_check_wrapper.v
  set handle [open $wrapper w]
  puts $handle "module fairway_cmc_model ([join $names {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle "  fairway_cmc u_block ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design fairway_cmc_model

  read_sdc $sdc_file

  # The view is timed as a chip would time it, with the clock propagated
  # to its pin. The outside registers then sit at the clock source, so no
  # budget reference is needed here.
  set_propagated_clock [all_clocks]
  set references [list clk 0.0 0.0 source pclk 0.0 0.0 source]
}

# ----------------------------------------------------------------------------
# Both levels flat
# ----------------------------------------------------------------------------

if {$view eq "flat"} {
  read_verilog $slice_dir/final.v
  read_verilog $top_dir/final.v
  link_design fairway_cmc
  read_spef $top_dir/views/fairway_cmc_$corner.spef
  foreach slice $slices {
    read_spef -path $slice $slice_dir/views/cmc_slice_$corner.spef
  }

  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated > 16} {
    puts "FAIL parasitics missing:\n$annotation"
    puts "CHECK FAIL"
    exit 1
  }

  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  # The register that the constraints chose as the reference of each
  # clock's port budgets is read from the record that their at_mean_arrival
  # keeps, because the constraints name it nowhere else.
  set references {}
  foreach clock {clk pclk} {
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 1} {
      puts "FAIL no single reference register for $clock: $chosen"
      puts "CHECK FAIL"
      exit 1
    }
    set pin [get_pins [lindex [split [lindex $chosen 0] ,] 1]]
    puts "NOTE $clock budgets count from [get_full_name $pin]"
    lappend references $clock [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
        [get_full_name $pin]
  }
}

# ----------------------------------------------------------------------------
# Worst slack by interface
# ----------------------------------------------------------------------------

set interfaces {
  host_in     input  host_*
  host_out    output host_*
  dram0_in    input  dram0_*
  dram0_out   output dram0_*
  dram1_in    input  dram1_*
  dram1_out   output dram1_*
  dram2_in    input  dram2_*
  dram2_out   output dram2_*
  dram3_in    input  dram3_*
  dram3_out   output dram3_*
  apb_in      input  apb_*
  apb_out     output apb_*
  scan_in     input  scan_in*
  scan_out    output scan_out*
  reset_in    input  {rst_n presetn}
}

set result $top_dir/model_check_${view}_$corner.txt
set handle [open $result w]
foreach {clock late early name} $references {
  puts $handle [format "REFERENCE %-4s %9.1f %9.1f %s" $clock $late $early $name]
}
foreach {interface direction pattern} $interfaces {
  set ports [get_ports -filter "direction == $direction" $pattern]
  if {![llength $ports]} {
    puts "FAIL no $direction port matches $pattern"
    puts "CHECK FAIL"
    exit 1
  }
  set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {side check} {max setup min hold} {
    set paths [find_timing_paths $from_to $ports -path_delay $side -sort_by_slack]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set slack [format %.1f [get_property $path slack]]
      set register [get_full_name [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
    } else {
      set slack none
      set register -
    }
    puts $handle [format "SLACK %-10s %-5s %9s %s" $interface $check $slack $register]
    puts [format "FIGURE model_check_%s_%s_%s_%s_ps %s" $view $interface $check $corner $slack]
    report_checks $from_to $ports -path_delay $side -format full_clock_expanded -digits 1
  }
}
close $handle
puts "CHECK PASS"
