# ============================================================================
# cts.tcl
# Legalization, clock tree and timing repair
# ============================================================================

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set out_dir $::env(BUILD_DIR)/$::env(LEVEL)
set_thread_count 4
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

read_db $out_dir/stitched.odb

# ----------------------------------------------------------------------------
# Corners and constraints
# ----------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $cell_libs($corner) $sram_libs $block_libs($corner)] {
    read_liberty -corner $corner $lib
  }
}

set sdc_file constraints/$::env(LEVEL)_func.sdc
read_sdc $sdc_file
source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------

# buffer_ports passes over inputs under case analysis. The test inputs
# switch in other modes, so they get their buffer by hand.
buffer_ports -inputs -outputs -buffer_cell [lindex $buffer_cell 0]
foreach port {test_mode scan_en mbist_mode} {
  insert_buffer -buffer_cell [lindex $buffer_cell 0] -net $port \
      -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
# The test inputs are constants in this mode, so the timer sees no slew on
# their nets. Their case is lifted for the electrical repair, so that
# scan_en gets its buffer tree for shift, and the file is read again after.
# repair_design keeps a margin of 20% under the 0.32 ns slew limit, which
# routed wires used up: 346 slice pins ended over it with no margin.
unset_case_analysis [get_ports {test_mode scan_en mbist_mode}]
repair_design -slew_margin 20 -cap_margin 10
read_sdc $sdc_file
repair_tie_fanout -separation 1 [join [lrange $tie_low 0 1] /]
repair_tie_fanout -separation 1 [join [lrange $tie_high 0 1] /]

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

proc arrival {pin side} {
  return [get_property [get_pins $pin] arrival_${side}_rise]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean clock arrival at the flip-flops, macros left out
proc register_latency {side macro_masters} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      continue
    }
    set time [get_property $pin arrival_${side}_rise]
    if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
      continue
    }
    set total [expr {$total + $time}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# Mean register latency of a hardened block, written beside its view
proc block_insertion {lib_file} {
  set path [file rootname $lib_file].clock
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp -line {^mean_late_ps ([-0-9.eE]+)$} $text -> value]} {
    error "no mean register latency in $path"
  }
  return $value
}

# The SRAMs are clocked ahead of the flip-flops by the planned advance. A
# hardened block is clocked ahead by its own insertion delay, so that its
# flip-flops line up with the level's own.
set sram_advance 75.0
set block [ord::get_db_block]
set macro_masters {}
set macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$inst findITerm clk] eq "NULL"} {
    continue
  }
  lappend macro_masters [$master getName]
  if {[$master getName] in $sram_masters} {
    set advance $sram_advance
  } else {
    set advance [block_insertion [lindex $block_libs(slow) 0]]
  }
  lappend macro_clock_pins [list $inst $advance]
}
set macro_masters [lsort -unique $macro_masters]

# The macro clock pins are taken off before the tree is built. Left on, the
# builder gave them a macro tree of its own that reached the SRAMs after
# the flip-flops. They are joined to the register tree below.
foreach entry $macro_clock_pins {
  [[lindex $entry 0] findITerm clk] disconnect
}

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clocks
# ----------------------------------------------------------------------------

# The register tree is an H-tree, so its early taps lie near the middle
# while the macros sit at the edges. Each group of macro clock pins (the two
# SRAMs of a way face each other) gets its own chain of LVT repeaters from
# the clock port, the first beside the port, one every 100 um and the last
# at the pins. Where a chain still arrives later than the register mean
# less its advance, the register tree's root is delayed by buffers ahead of it.
# Chains that then arrive early get delay buffers at their head.
proc build_chain {block group root_net root_point pins_point spacing} {
  set dbu [$block getDbUnitsPerMicron]
  lassign $root_point x0 y0
  lassign $pins_point x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {$length <= 30 * $dbu ? 1 : int(ceil($length / ($spacing * $dbu))) + 1}]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set chain {}
  set net $root_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$stages > 1 ? $length * ($stage - 1) / double($stages - 1) : $length}]
    set run_x [expr {abs($x1 - $x0)}]
    if {$along <= $run_x} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run_x)}]
    }
    set buffer [odb::dbInst_create $block $master macro_clock_${group}_$stage]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block macro_clock_${group}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend chain $buffer
  }
  return [list $chain $net]
}

# Delay buffers ahead of one pin, named with a prefix and a running number
proc add_delay {pin prefix count} {
  global delay_buffer delay_count
  for {set step 1} {$step <= $count} {incr step} {
    incr delay_count
    insert_buffer -buffer_cell $delay_buffer -load_pins $pin \
        -buffer_name ${prefix}_$delay_count -net_name ${prefix}_$delay_count
  }
}

proc group_arrival {members} {
  set total 0.0
  foreach inst $members {
    set total [expr {$total + [arrival [$inst getName]/clk max]}]
  }
  return [expr {$total / [llength $members]}]
}

set spacing      100.0
set delay_buffer BUFx4_ASAP7_75t_L
set delay_step   25.0
set delay_count  0
set dbu [$block getDbUnitsPerMicron]

if {[llength $macro_clock_pins]} {
  # Pins within 15 um of a group's first pin, and with its advance, join it.
  set groups {}
  foreach entry $macro_clock_pins {
    lassign $entry inst advance
    lassign [pin_point [$inst findITerm clk]] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] first group_advance members
      lassign $first fx fy
      if {$group_advance == $advance && abs($fx - $x) + abs($fy - $y) <= 15 * $dbu} {
        lset groups $index 2 [concat $members [list $inst]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list [list $x $y] $advance [list $inst]]
    }
  }

  # The register tree starts at its root buffer, or at the buffer that
  # repair put ahead of it on a long port wire.
  set root [$block findBTerm clk]
  set tree_root ""
  set entries {}
  foreach iterm [[$root getNet] getITerms] {
    set name [[$iterm getInst] getName]
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]] || [string match macro_clock_* $name]} {
      continue
    }
    lappend entries $name
    if {[regexp {^clkbuf_(regs_)?0_} $name] || [llength $entries] == 1} {
      set tree_root [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  if {$tree_root eq "" || ([llength $entries] > 1 && ![regexp {clkbuf_(regs_)?0_} [get_full_name $tree_root]])} {
    error "no single root of the register tree on the clk net: [join $entries {, }]"
  }

  set heads {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set members [lindex $groups $index 2]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [pin_point [$inst findITerm clk]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set pins [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    lassign [build_chain $block $index [$root getNet] [pin_point $root] $pins $spacing] chain net
    foreach inst $members {
      [$inst findITerm clk] connect $net
    }
    lappend heads [get_pins [[lindex $chain 0] getName]/A]
  }
  detailed_placement
  estimate_parasitics -placement

  # Root delay for the latest group
  set registers [register_latency max $macro_masters]
  set lateness 0.0
  foreach group $groups {
    lassign $group first advance members
    set lateness [expr {max($lateness, [group_arrival $members] - ($registers - $advance))}]
  }
  # Rounded up, so that the latest group gets at least its advance and the
  # others are evened out at their heads.
  set count [expr {$lateness > 0 ? int(ceil($lateness / $delay_step)) : 0}]
  if {$count > 0} {
    add_delay $tree_root clock_root_delay $count
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "macro clock: register tree root delayed by %d buffers for %.1f ps" $count $lateness]

  # Head delay for the early groups, twice so that the second pass can
  # correct the first by the delay that a buffer really gave
  set step_delay [lrepeat [llength $groups] $delay_step]
  foreach pass {1 2} {
    set registers [register_latency max $macro_masters]
    set before {}
    set added {}
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] first advance members
      set early [expr {($registers - $advance) - [group_arrival $members]}]
      set count [expr {int(round($early / [lindex $step_delay $index]))}]
      lappend before [group_arrival $members]
      lappend added [expr {max(0, $count)}]
      if {$count > 0} {
        add_delay [lindex $heads $index] macro_clock_delay $count
      }
    }
    detailed_placement
    estimate_parasitics -placement
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] first advance members
      set now [group_arrival $members]
      if {[lindex $added $index] > 0} {
        lset step_delay $index [expr {($now - [lindex $before $index]) / [lindex $added $index]}]
      }
      puts [format "macro clock pass %d: group %d, %d pins, %d delay buffers, %.1f ps, target %.1f" \
          $pass $index [llength $members] [lindex $added $index] $now \
          [expr {[register_latency max $macro_masters] - $advance}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

source flow/shift_hold.tcl

# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set hold_margin [expr {$::env(LEVEL) eq "cmc_slice" ? 10 : 5}]
set instances_before {}
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] 1
}

# The setup margin is what routing took from the slice last time (the
# detailed route read 20 to 45 ps worse than the tree's estimate).
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
repair_shift_hold $sdc_file $hold_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set hold_list [open $out_dir/hold_buffers.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name] && [string match hold* $name]} {
    puts $hold_list $name
  }
}
close $hold_list

set report $out_dir/cts_timing.rpt
report_worst_slack -max                 >  $report
report_worst_slack -min                 >> $report
report_tns                              >> $report
report_design_area                      >> $report
report_clock_skew                       >> $report
report_clock_latency                    >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

# Register and macro insertion delays, slow and fast corner
set handle [open $out_dir/clock_skew.rpt w]
set register_slow [register_latency max $macro_masters]
set register_fast [register_latency min $macro_masters]
puts $handle [format "%-56s %9s %9s %9s %9s" "clock pin" "slow" "fast" "ahead" "planned"]
puts $handle [format "%-56s %9.1f %9.1f %9s %9s" "flip-flops, mean" $register_slow $register_fast - -]
foreach entry $macro_clock_pins {
  lassign $entry inst advance
  set name [$inst getName]
  set slow [arrival $name/clk max]
  set fast [arrival $name/clk min]
  puts $handle [format "%-56s %9.1f %9.1f %9.1f %9.1f" $name/clk $slow $fast \
      [expr {$register_slow - $slow}] $advance]
}
puts $handle "\nTimes in ps. Ahead is the flip-flop mean less the pin's arrival at the slow corner."
close $handle

write_db $out_dir/cts.odb
