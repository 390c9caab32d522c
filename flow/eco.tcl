# ============================================================================
# eco.tcl
# Timing repair on the routed database
# ============================================================================

# Every step but extract writes eco.odb without fill; flow/fill.py then
# fills it into final.odb.

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set out_dir $::env(BUILD_DIR)/$::env(LEVEL)
set eco_dir $out_dir/eco
set step    $::env(STEP)
set_thread_count 4
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
file mkdir $eco_dir

read_db $out_dir/routed.odb

# insert_buffer appends a number to the net name it is given, so a delay
# buffer's output net can take the name of a later delay buffer. Verilog
# readers reject a net and an instance of one name, so such nets are
# renamed before the final database is written.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      set fresh ${name}_net
      while {[$block findNet $fresh] ne "NULL" || [$block findInst $fresh] ne "NULL"} {
        append fresh _n
      }
      $net rename $fresh
      incr renamed
    }
  }
  return $renamed
}

# With ECO=none the routed database is kept, with the renames alone.
if {$step eq "keep"} {
  remove_fillers
  set renamed [rename_clashing_nets]
  set handle [open $out_dir/eco_timing.rpt w]
  puts $handle "ECO skipped (ECO=none): the final database is the routed one, fill aside"
  puts $handle "nets renamed after an instance of the same name $renamed"
  close $handle
  write_db $out_dir/eco.odb
  exit 0
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database that it runs on,
# so it runs in a session of its own and only its SPEF is kept.
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $eco_dir/routed.spef
  exit 0
}

# ----------------------------------------------------------------------------
# Corners, constraints and parasitics
# ----------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $cell_libs($corner) $sram_libs $block_libs($corner)] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/routed.spef
}

proc note {path text} {
  set handle [open $path a]
  puts $handle $text
  close $handle
}

set report $out_dir/eco_timing.rpt
file delete $report
note $report "routed, extracted"
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns              >> $report

# The slice keeps a wider hold margin, because flat timing reads hold
# inside a block a few ps worse than the block alone.
set hold_margin [expr {$::env(LEVEL) eq "cmc_slice" ? 10 : 5}]
source flow/shift_hold.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
# Clock nets stay on M4 and above, whose resistance (12 to 20 ohm/um) is
# that of M5, on which the tree and its repairs were estimated. Left on M2
# and up, the slice's clock wires went 90% onto M2 and M3 (36 to 46 ohm/um),
# and the macro chains came 30 ps after the registers at FF.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.10
global_route -start_incremental

# ----------------------------------------------------------------------------
# Block clock pins
# ----------------------------------------------------------------------------

# The tree was balanced against the blocks' views from their clock tree.
# Against the routed blocks' mean register latency, a block whose registers
# now come early gets delay buffers at its clock pin, and if every block
# comes late the level's own tree is delayed at its root.
source flow/clock_latency.tcl
set delay_buffer BUFx4_ASAP7_75t_L
set delay_step   25.0
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $sram_masters &&
      [$inst findITerm clk] ne "NULL"} {
    lappend blocks $inst
  }
}
proc block_offsets {blocks insertion} {
  set registers [level_register_latency]
  set offsets {}
  foreach inst $blocks {
    set pin [get_pins [$inst getName]/clk]
    lappend offsets [expr {[get_property $pin arrival_max_rise] + $insertion - $registers}]
  }
  return $offsets
}
if {[llength $blocks]} {
  set insertion [block_register_latency [lindex $block_libs(slow) 0]]
  set offsets [block_offsets $blocks $insertion]
  note $report "block registers against the level's, before (ps): [lmap value $offsets {format %.1f $value}]"
  set late [tcl::mathfunc::min {*}$offsets]
  if {$late > $delay_step / 2} {
    set root [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]
    set tree_roots {}
    foreach pin $root {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {![string match macro_clock_* $name]} {
        lappend tree_roots [get_full_name $pin]
      }
    }
    if {[llength $tree_roots] != 1} {
      error "no single root of the register tree: $tree_roots"
    }
    set count [expr {int(round($late / $delay_step))}]
    for {set step 1} {$step <= $count} {incr step} {
      insert_buffer -buffer_cell $delay_buffer -load_pins [lindex $tree_roots 0] \
          -buffer_name eco_root_delay_$step -net_name eco_root_delay_$step
    }
    set offsets [block_offsets $blocks $insertion]
  }
  foreach inst $blocks offset $offsets {
    set count [expr {int(round(-$offset / $delay_step))}]
    for {set step 1} {$step <= $count} {incr step} {
      insert_buffer -buffer_cell $delay_buffer -load_pins [$inst getName]/clk \
          -buffer_name eco_clock_delay_[$inst getName]_$step \
          -net_name eco_clock_delay_[$inst getName]_$step
    }
  }
  set offsets [block_offsets $blocks $insertion]
  note $report "block registers against the level's, after (ps): [lmap value $offsets {format %.1f $value}]"
}

# Slew and capacitance first: the routed wires left pins over the 0.32 ns
# slew limit that the repair after global route had met.
# No gate is cloned here: the clone's new net is timed without parasitics
# until it is routed, and a buffer cloned on the slice's write-data enable
# tree took 199.8 ps once routed, where the repair had counted on slack.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
repair_shift_hold constraints/$::env(LEVEL)_func.sdc $hold_margin

# New and resized cells move; every other cell is held where it is.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new, resized or moved cells lose their wires and are routed anew.
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set entry [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $entry} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note $report "cells added, resized or moved $changed, nets rerouted [dict size $touched]"

global_route -end_incremental

# The router's pin access is computed again only for changed cells. It
# stopped on the first slice ECO with DRT-1231 on a pin of an unchanged flop
# (rsp_data[85]_reg/SE) whose net had a new driver. Such a pin's net loses
# its wires too, and the route is run again, up to three times.
set block [ord::get_db_block]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 0} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$attempt > 3 || ![llength $pins]} {
    error "detailed route failed: $message"
  }
  foreach {match pin} $pins {
    set pin [string map {\\ {}} $pin]
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    note $report "route attempt $attempt: $pin has no access point, net [$net getName] rerouted"
  }
}

set drc_count 0
if {[file exists $eco_dir/route_drc.rpt]} {
  set handle [open $eco_dir/route_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
note $report "detailed route violations $drc_count"

set hold_list [open $out_dir/hold_buffers.txt a]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] && [string match hold* $name]} {
    puts $hold_list $name
  }
}
close $hold_list

# Fill (flow/fill.py) follows in a session of its own.
report_design_area >> $report
note $report "nets renamed after an instance of the same name [rename_clashing_nets]"
write_db $out_dir/eco.odb
