# ============================================================================
# eco.tcl
# Timing repair on the routed database, in rounds
# ============================================================================

# Round 1 repairs the routed database; each later round repairs the one
# before it, from its own extraction, and stops the ECO when it finds
# nothing to repair. A round's new cells and nets are timed without wires
# until they are routed (the top's slice clock delay buffer came 20 ps
# slower once routed, and 22 pins that the round's buffers had repaired
# went back over the slew limit), so only a round after them judges them.
# Every step but extract writes eco/roundN.odb and eco.odb without fill;
# flow/fill.py then fills eco.odb into final.odb. Each repair step writes
# eco/roundN.status: "repaired", or "clean" when it found nothing to do.

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set out_dir $::env(BUILD_DIR)/$::env(LEVEL)
set eco_dir $out_dir/eco
set step    $::env(STEP)
set round   [expr {[info exists ::env(ROUND)] ? $::env(ROUND) : 1}]
set_thread_count 4
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
file mkdir $eco_dir

if {$step eq "reroute"} {
  set input_db $eco_dir/round$round.odb
} elseif {$round == 1} {
  set input_db $out_dir/routed.odb
} else {
  set input_db $eco_dir/round[expr {$round - 1}].odb
}
read_db $input_db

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

proc note {path text} {
  set handle [open $path a]
  puts $handle $text
  close $handle
}

# Geometry of the regular wiring of the named nets in a DEF that write_def
# made: name -> the sorted routing statements, without the TAPER keyword,
# which only says whether a segment has the net's non-default width.
proc def_geometry {path names} {
  set wanted {}
  foreach name $names {
    dict set wanted $name 1
  }
  set geometry {}
  set handle [open $path]
  set in_nets 0
  set keep 0
  while {[gets $handle line] >= 0} {
    if {!$in_nets} {
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set keep [dict exists $wanted $name]
      set text ""
    }
    if {!$keep} {
      continue
    }
    append text " " $line
    if {[regexp {;\s*$} $line]} {
      set start [string first "+ ROUTED" $text]
      set body [expr {$start < 0 ? "" : [string range $text [expr {$start + 8}] end]}]
      regsub -all {\mTAPER\M} $body {} body
      set statements {}
      foreach statement [split [string map {" NEW " \x01} [string trimright [string trim $body] ";"]] \x01] {
        lappend statements [join [regexp -all -inline {\S+} $statement] " "]
      }
      dict set geometry $name [lsort $statements]
      set keep 0
    }
  }
  close $handle
  return $geometry
}
# Wire length of such statements, in database units: the sum of the
# two-point segments ('*' repeats the point before); vias and patches add
# nothing.
proc def_wire_length {statements} {
  set total 0
  foreach statement $statements {
    if {[string match "* RECT *" $statement]} {
      continue
    }
    set points [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $statement]
    if {[llength $points] < 6} {
      continue
    }
    lassign [lrange $points 0 2] match x1 y1
    lassign [lrange $points 3 5] match x2 y2
    if {$x2 eq "*"} {
      set x2 $x1
    }
    if {$y2 eq "*"} {
      set y2 $y1
    }
    set total [expr {$total + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return $total
}
proc marker_count {path} {
  if {![file exists $path]} {
    error "detailed route wrote no marker report $path"
  }
  set handle [open $path]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}
# One detailed route; a pin without access point (DRT-1231) frees its net
# and the route runs again, up to three times. It stopped the first slice
# ECO on a pin of an unchanged flop (rsp_data[85]_reg/SE) whose net had a
# new driver. Returns the nets freed so.
proc route_once {report_path args} {
  global report
  set block [ord::get_db_block]
  set freed {}
  for {set attempt 1} {1} {incr attempt} {
    file delete $report_path
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_path -verbose 1 {*}$args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return $freed
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt > 3 || ![llength $pins]} {
      error "detailed route failed: $message"
    }
    foreach {match pin} $pins {
      # Instance names keep their escaped brackets in the database.
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "detailed route: no instance for pin $pin"
      }
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend freed [$net getName]
      note $report "route: $pin has no access point, net [$net getName] rerouted"
    }
  }
}


# The ECO's detailed route runs with the clock nets' non-default rule
# (double spacing from CTS) taken off and puts it back afterwards. Reading
# the routed database afresh, the router applies that spacing to the clock
# nets' pin access on M1 and M2 as well, and found 114 spacing markers
# between clock nets and the rails that its own route had not seen (the
# same wires of macro clock nets passed sign-off's routing check in record
# closure_pass2). Its later iterations then rip up the clock nets
# beside those markers: on the first ECOs of both levels they rerouted the
# slice's clock root (dropping its clk port connection) and the macro clock
# chains, so that hold met by the repair was missed once routed. Every
# clock net that the ECO did not touch must come out of the route with its
# wiring unchanged, or the ECO fails, but for a local detour: the top's
# first round in a clean build moved two leaf nets' wires by a few
# segments beside new cells, within 1 um of length. A held clock net whose
# wire length changed by at most 5 um passes, and the next round's
# extraction times it.
proc route_touched {touched} {
  global eco_dir round report
  set block [ord::get_db_block]
  set clock_held {}
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && [$net getSigType] eq "CLOCK" &&
        [$net getWire] ne "NULL"} {
      lappend clock_held [$net getName]
    }
  }
  write_def $eco_dir/preroute.def
  set held_geometry [def_geometry $eco_dir/preroute.def $clock_held]
  if {[dict size $held_geometry] != [llength $clock_held]} {
    error "clock nets missing from $eco_dir/preroute.def"
  }
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  note $report "non-default rules taken off for the route: [expr {[llength $rules] / 2}] nets"

  # The database before the route, for a route tried again by hand.
  write_db $eco_dir/preroute.odb
  set_thread_count 8
  route_once $eco_dir/round${round}_route_drc.rpt
  set_thread_count 4
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
  set drc_count [marker_count $eco_dir/round${round}_route_drc.rpt]
  note $report "detailed route violations $drc_count"

  # Without their rule the clock nets' wires are written back without the
  # rule's marks, so they are compared by their geometry in DEF.
  write_def $eco_dir/routed_eco.def
  set now [def_geometry $eco_dir/routed_eco.def $clock_held]
  set moved_clock {}
  set detours 0
  set detour_limit [expr {5 * [$block getDbUnitsPerMicron]}]
  dict for {name geometry} $held_geometry {
    if {![dict exists $now $name]} {
      lappend moved_clock $name
    } elseif {[dict get $now $name] ne $geometry} {
      set wire_before [def_wire_length $geometry]
      set wire_after  [def_wire_length [dict get $now $name]]
      if {$wire_after > 0 && abs($wire_after - $wire_before) <= $detour_limit} {
        incr detours
        note $report [format "clock net %s rerouted locally: %.2f um of wire, %.2f um before" \
            $name [expr {double($wire_after) / [$block getDbUnitsPerMicron]}] \
            [expr {double($wire_before) / [$block getDbUnitsPerMicron]}]]
      } else {
        lappend moved_clock $name
      }
    }
  }
  note $report "clock nets not touched by the ECO [llength $clock_held], changed by its route [expr {[llength $moved_clock] + $detours}], of them local detours $detours"
  if {[llength $moved_clock]} {
    write_db $eco_dir/eco_rejected.odb
    error "the ECO's route changed clock nets that it did not touch: $moved_clock"
  }
  return $drc_count
}

# Nets named after an instance (insert_buffer names the chains of the
# top's clock tree so, macro_clock_0_1 and the rest) are renamed before
# anything else. In SPEF, a net's inner node NAME:N reads as pin N of an
# instance NAME when one exists: the top's first ECO read its extraction
# with 648 such nodes dropped from the clock chains to the slices, and
# placed the slices' clock pins 17 to 44 ps earlier than flat timing did.
set renamed_first [rename_clashing_nets]

# With ECO=none the routed database is kept, with the renames alone.
if {$step eq "keep"} {
  remove_fillers
  set handle [open $out_dir/eco_timing.rpt w]
  puts $handle "ECO skipped (ECO=none): the final database is the routed one, fill aside"
  puts $handle "nets renamed after an instance of the same name $renamed_first"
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
  write_spef $eco_dir/round$round.spef
  exit 0
}

# ----------------------------------------------------------------------------
# Shift-mode hold from the shift constraints alone
# ----------------------------------------------------------------------------

# The repair step times shift mode by reading the shift constraints over the
# functional ones (flow/shift_hold.tcl), where every port but scan_en keeps
# its functional delay and the APB flops stay on pclk. The top's APB inputs,
# which shift mode times against clk's mean arrival into the APB flops that
# the test clock mux hands to clk, were therefore never timed as sign-off
# times them: the top of a clean build missed hold by 3.5 ps at SS in shift
# (apb_pwdata[25] into push_chunk[25]_reg, flat timing -1.3 ps). This step
# times shift mode at one corner, in a session of its own with the shift
# constraints alone, as sign-off does, from the round's extraction, and
# lists the worst hold slack and every endpoint under the margin for the
# repair step.
set shift_alone_margin 3
if {$step eq "shift"} {
  set corner $::env(CORNER)
  foreach lib [concat $cell_libs($corner) $sram_libs $block_libs($corner)] {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc constraints/$::env(LEVEL)_shift.sdc
  set_propagated_clock [all_clocks]
  read_spef $eco_dir/round$round.spef
  # The worst slack is read first: a later timing query leaves the paths
  # that find_timing_paths returned dangling (a crash in get_property).
  set worst [sta::worst_slack -min]
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max $shift_alone_margin -sort_by_slack]
  set handle [open $eco_dir/round${round}_shift_$corner.txt w]
  puts $handle "worst [format %.2f $worst]"
  foreach path $paths {
    puts $handle "[get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]]"
  }
  close $handle
  exit 0
}

# ----------------------------------------------------------------------------
# Route again in a fresh session
# ----------------------------------------------------------------------------

# A route that stops on a pin without access point runs again in the same
# session, where the router keeps the wires of the stopped attempt. The
# slice's first round so ended with 444 markers, shorts between its 46
# rerouted nets and their neighbours, unchanged from the fifth iteration
# on. This step reads the round's database afresh, frees every signal net
# that a marker names, and routes them again. Markers left after it stop
# the ECO.
if {$step eq "reroute"} {
  set report $out_dir/eco_timing.rpt
  set block [ord::get_db_block]
  set first $eco_dir/round${round}_route_drc_first.rpt
  file rename -force $eco_dir/round${round}_route_drc.rpt $first
  set handle [open $first]
  set text [read $handle]
  close $handle
  set touched {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "marker net $name not in the database"
    }
    if {![$net isSpecial] && [$net getSigType] ni {CLOCK POWER GROUND}} {
      dict set touched $name $net
    }
  }

  remove_fillers
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
      -clock M4-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.10
  global_route -start_incremental
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  note $report "round $round, route again: [marker_count $first] markers, [dict size $touched] signal nets freed"
  global_route -end_incremental
  set drc_count [route_touched $touched]
  note $report "round $round, routed again ([clock format [clock seconds] -format %H:%M -gmt 1] UTC)"
  write_db $eco_dir/round$round.odb
  file copy -force $eco_dir/round$round.odb $out_dir/eco.odb
  if {$drc_count > 0} {
    error "$drc_count markers after the route again, in $eco_dir/round${round}_route_drc.rpt"
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Corners, constraints and parasitics
# ----------------------------------------------------------------------------

# The typical corner is loaded for the clock-pin slew, which sign-off
# holds to 60 ps there.
set eco_corners {slow fast typical}
define_corners {*}$eco_corners
foreach corner $eco_corners {
  foreach lib [concat $cell_libs($corner) $sram_libs $block_libs($corner)] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
foreach corner $eco_corners {
  read_spef -corner $corner $eco_dir/round$round.spef
}

set report $out_dir/eco_timing.rpt
if {$round == 1} {
  file delete $report
}
note $report "round $round, extracted ([clock format [clock seconds] -format %H:%M -gmt 1] UTC)"
if {$renamed_first} {
  note $report "nets renamed after an instance of the same name, before extraction $renamed_first"
}
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns              >> $report

# The slice keeps a wider hold margin, because flat timing reads hold
# inside a block a few ps worse than the block alone.
set hold_margin [expr {$::env(LEVEL) eq "cmc_slice" ? 10 : 5}]
source flow/shift_hold.tcl
source flow/clock_latency.tcl

# Cells as they came, against which new, resized and moved cells are found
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
# come early gets delay buffers at its clock pin; a late block first loses
# the delay buffers that an earlier round gave it, and if every block comes
# late the level's own tree is delayed at its root. A block's clock pin is
# changed only when its offset lies outside the design plan's bound
# (section 11, -25 to +25 ps at SS) and the change brings it nearer to
# zero. A buffer taken off gains its routed step, read from the extracted
# arrivals at its input and at the block's clock pin; a buffer put in is
# estimated at delay_step, since its net has no wire yet. A BUFx4 of such a
# chain adds 33.5 to 36.5 ps once routed and extracted (flat timing of the
# four slices after 4 and 5 buffers each, at SS), and one at slice 0's
# clock pin of the top added 45.9 ps. With the removal step measured, a
# block that a buffer put past the bound is brought back inside it by the
# next round whenever one routed step is under twice the bound, since the
# removals that leave it nearest zero then leave it within half a step.
set delay_buffer BUFx4_ASAP7_75t_L
set delay_step   35.0
set clock_blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $sram_masters &&
      [$inst findITerm clk] ne "NULL"} {
    lappend clock_blocks $inst
  }
}
set block_insertion 0.0
if {[llength $clock_blocks]} {
  set block_insertion [block_register_latency [lindex $block_libs(slow) 0]]
}
proc block_offsets {} {
  global clock_blocks block_insertion
  set registers [level_register_latency]
  set offsets {}
  foreach inst $clock_blocks {
    set pin [get_pins [$inst getName]/clk]
    lappend offsets [expr {[get_property $pin arrival_max_rise] + $block_insertion - $registers}]
  }
  return $offsets
}
# The delay buffers of earlier rounds that drive a block's clock pin, the
# one nearest the pin first
proc pin_delay_buffers {inst} {
  set found {}
  set iterm [$inst findITerm clk]
  while {1} {
    set driver {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || ![string match eco_clock_delay_* [[$driver getInst] getName]]} {
      break
    }
    lappend found [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
  return $found
}
# Takes a buffer out of a clock path: the loads of its output net join its
# input net, whose wiring is redone. The timer's own netlist commands make
# the change, so that its graph follows it (a net destroyed in the database
# alone crashed the fanout check).
set freed_nets {}
proc bypass_buffer {buffer} {
  global freed_nets
  set name    [$buffer getName]
  set in_net  [[$buffer findITerm A] getNet]
  set out_net [[$buffer findITerm Y] getNet]
  if {[llength [$out_net getBTerms]]} {
    error "buffer $name drives a port"
  }
  set load_pins {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set in_name  [$in_net getName]
  set out_name [$out_net getName]
  foreach load_pin $load_pins {
    disconnect_pin $out_name $load_pin
  }
  delete_instance [get_cells $name]
  delete_net [get_nets $out_name]
  foreach load_pin $load_pins {
    connect_pin $in_name $load_pin
  }
  set in_net [[ord::get_db_block] findNet $in_name]
  if {[$in_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$in_net getWire]
  }
  lappend freed_nets $in_net
}
# The inputs on the clock port's net other than the chains to the blocks:
# the register tree's root and the root of the tree that the clock tree
# builder gave the port's other sinks
proc register_tree_roots {} {
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  set tree_roots {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && ![string match macro_clock_* $name]} {
      lappend tree_roots $name/[[$iterm getMTerm] getName]
    }
  }
  if {![llength $tree_roots]} {
    error "no register tree on the clock port"
  }
  return $tree_roots
}

set clock_changes 0
set clock_bound 25.0
# The routed delay that taking off the first count buffers of a block's
# chain gains: the arrival at the block's clock pin less that at the input
# of the last buffer taken off
proc removal_gain {inst buffers count} {
  if {$count == 0} {
    return 0.0
  }
  set pin_arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  set input [get_pins [[lindex $buffers [expr {$count - 1}]] getName]/A]
  return [expr {$pin_arrival - [get_property $input arrival_max_rise]}]
}
if {[llength $clock_blocks]} {
  set offsets [block_offsets]
  note $report "block registers against the level's, measured (ps): [lmap value $offsets {format %.1f $value}]"
  # Every removal is chosen from the arrivals as extracted, before any
  # buffer is taken off.
  set estimate {}
  set removals {}
  foreach inst $clock_blocks offset $offsets {
    set best 0
    set best_offset $offset
    if {$offset > $clock_bound} {
      set buffers [pin_delay_buffers $inst]
      for {set count 1} {$count <= [llength $buffers]} {incr count} {
        set after [expr {$offset - [removal_gain $inst $buffers $count]}]
        if {abs($after) < abs($best_offset)} {
          set best $count
          set best_offset $after
        }
      }
      if {$best} {
        note $report [format "%s/clk: %.1f ps late, %d buffers taken off, routed step %.1f ps" \
            [$inst getName] $offset $best [expr {$offset - $best_offset}]]
        lappend removals $inst [lrange $buffers 0 [expr {$best - 1}]]
      }
    }
    lappend estimate $best_offset
  }
  foreach {inst buffers} $removals {
    foreach buffer $buffers {
      note $report "delay buffer [$buffer getName] taken off [$inst getName]/clk"
      bypass_buffer $buffer
      incr clock_changes
    }
  }
  set late [tcl::mathfunc::min {*}$estimate]
  set count [expr {int(round($late / $delay_step))}]
  if {$late > $clock_bound && $count > 0} {
    set tree_roots [register_tree_roots]
    set tree 0
    foreach root $tree_roots {
      incr tree
      for {set index 1} {$index <= $count} {incr index} {
        insert_buffer -buffer_cell $delay_buffer -load_pins $root \
            -buffer_name eco_root_delay_r${round}_${tree}_$index -net_name eco_root_delay_r${round}_${tree}_$index
        incr clock_changes
      }
    }
    note $report "roots of the level's trees ([join $tree_roots {, }]) delayed by $count buffers each"
    set estimate [lmap offset $estimate {expr {$offset - $count * $delay_step}}]
  }
  set final {}
  foreach inst $clock_blocks offset $estimate {
    set count [expr {int(round(-$offset / $delay_step))}]
    if {$offset < -$clock_bound && $count > 0} {
      for {set index 1} {$index <= $count} {incr index} {
        insert_buffer -buffer_cell $delay_buffer -load_pins [$inst getName]/clk \
            -buffer_name eco_clock_delay_[$inst getName]_r${round}_$index \
            -net_name eco_clock_delay_[$inst getName]_r${round}_$index
        incr clock_changes
      }
      set offset [expr {$offset + $count * $delay_step}]
    }
    lappend final $offset
  }
  note $report "block registers against the level's, estimated after (ps): [lmap value $final {format %.1f $value}]"
  foreach inst $clock_blocks offset $final {
    if {abs($offset) > $clock_bound} {
      note $report [format "%s/clk: %.1f ps, outside the bound of %.0f ps, and no change brings it nearer" \
          [$inst getName] $offset $clock_bound]
    }
  }
}

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

# The design plan (section 11) clocks each SRAM 50 to 100 ps ahead of its
# level's mean register arrival at SS. The tree stage sets the lead with
# delay buffers at the head of each SRAM group's repeater chain, beside the
# clock port. A chain whose earliest SRAM leads by less than 50 ps here
# loses head delay buffers, the fewest that bring that SRAM to 55 ps (5 ps
# for the estimate), and none that would take the chain's latest SRAM past
# 95 ps. A buffer's removal gains its own delay from input to output, as
# routed and extracted: the head buffers stand together beside the port,
# so the wire that the buffer before it then drives hardly grows. Taking
# off the chain's last repeater instead gained nothing once routed (record
# closure_pass4, section 7): the stage before it then drove the long wire
# to the SRAM. The tree stage had given the write buffer's chain six head
# buffers at an estimated 25 ps each, which came 25 ps late at the tree's
# estimate and 29.5 ps ahead once routed.
set sram_lead_min 50.0
set sram_lead_max 100.0
set sram_lead_aim 55.0
set sram_lead_room 5.0
# The head delay buffers of the chain that clocks an SRAM, the one nearest
# the chain first, found by walking back from the SRAM's clock pin.
proc sram_head_buffers {inst} {
  set iterm [$inst findITerm clk]
  set found {}
  while {1} {
    set driver {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    if {[string match macro_clock_delay_* [$cell getName]]} {
      lappend found $cell
    } elseif {[llength $found]} {
      break
    }
    set iterm [$cell findITerm A]
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $found
}
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters && [$inst findITerm clk] ne "NULL"} {
    lappend sram_clock_pins $inst
  }
}
if {[llength $sram_clock_pins]} {
  set registers [level_register_latency]
  set chains [dict create]
  foreach inst $sram_clock_pins {
    set lead [expr {$registers - [get_property [get_pins [$inst getName]/clk] arrival_max_rise]}]
    set buffers [sram_head_buffers $inst]
    set key [expr {[llength $buffers] ? [[lindex $buffers 0] getName] : "none"}]
    dict lappend chains $key [list $inst $lead $buffers]
  }
  dict for {key members} $chains {
    set leads [lmap member $members {lindex $member 1}]
    set least [tcl::mathfunc::min {*}$leads]
    set most  [tcl::mathfunc::max {*}$leads]
    set names [join [lmap member $members {[lindex $member 0] getName}] {, }]
    note $report [format "SRAM lead: %s %.1f to %.1f ps ahead (%d head delay buffers)" \
        $names $least $most [llength [lindex $members 0 2]]]
    if {$least >= $sram_lead_min} {
      continue
    }
    set gained 0.0
    foreach buffer [lindex $members 0 2] {
      if {$least + $gained >= $sram_lead_aim} {
        break
      }
      set name  [$buffer getName]
      set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] -
                       [get_property [get_pins $name/A] arrival_max_rise]}]
      if {$most + $gained + $delay > $sram_lead_max - $sram_lead_room} {
        note $report [format "  %s (%.1f ps) stays: the latest SRAM would lead by %.1f ps" \
            $name $delay [expr {$most + $gained + $delay}]]
        break
      }
      note $report [format "  head delay buffer %s taken off (%.1f ps)" $name $delay]
      bypass_buffer $buffer
      set gained [expr {$gained + $delay}]
      incr clock_changes
    }
    note $report [format "  estimated after: %.1f to %.1f ps ahead" \
        [expr {$least + $gained}] [expr {$most + $gained}]]
  }
}

# ----------------------------------------------------------------------------
# Clock pins over the slew limit
# ----------------------------------------------------------------------------

# Sign-off holds every clock pin to 60 ps at the typical corner. A driver
# of a pin over 57 ps is sized up one step.
set clock_slew_limit 57.0
set clock_upsize {
  BUFx2 BUFx3 BUFx3 BUFx4 BUFx4 BUFx5 BUFx5 BUFx6f BUFx6f BUFx8 BUFx8 BUFx10
  BUFx10 BUFx12 BUFx12 BUFx12f BUFx12f BUFx16f BUFx16f BUFx24
}
proc clock_pins_over {limit} {
  array set keys {-corner typical}
  set scenes [sta::parse_scenes_or_all keys]
  set over {}
  foreach pin [all_registers -clock_pins] {
    set worst 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set text [$vertex slew_scenes_string $edge $scenes max 0 3]
        if {![regexp {^\s*(-?[0-9.]+)} $text -> slew]} {
          error "no slew of [get_full_name $pin] at the typical corner: $text"
        }
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$worst > $limit} {
      lappend over [get_full_name $pin] $worst
    }
  }
  return $over
}
# Sizing stops at BUFx12f: in a clean build's top, one APB clock pin's
# slew came from its wire (the pin 64 um from its driver), and BUFx16f and
# BUFx24 loaded the net before them so that the pin went from 57.5 to
# 81.7 ps. Past that size the net is split instead.
set clock_upsize_last {BUFx12f BUFx16f BUFx24}
set clock_split_buffer BUFx12_ASAP7_75t_L
set clock_split_index 0
proc clock_pin_xy {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set slow_clock_pins [clock_pins_over $clock_slew_limit]
set upsized {}
foreach {name slew} $slow_clock_pins {
  note $report [format "clock pin %s: %.1f ps at the typical corner" $name $slew]
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {[dict exists $upsized [get_full_name $cell]]} {
    continue
  }
  if {[regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_.*)$} $master -> size suffix] &&
      [dict exists $clock_upsize $size] && $size ni $clock_upsize_last} {
    set bigger [dict get $clock_upsize $size]$suffix
    replace_cell $cell $bigger
    dict set upsized [get_full_name $cell] $bigger
    note $report "  driver [get_full_name $cell] $master -> $bigger"
    incr clock_changes
    continue
  }
  # The driver is as large as it goes: the far half of the net's loads go
  # behind a new clock buffer at their centroid.
  set net   [get_nets -of_objects [get_pins $name]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  lassign [clock_pin_xy $driver] dx dy
  set ranked {}
  foreach load $loads {
    lassign [clock_pin_xy $load] lx ly
    lappend ranked [list [expr {abs($lx - $dx) + abs($ly - $dy)}] $load $lx $ly]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  set far {}
  set sx 0.0
  set sy 0.0
  foreach entry [lrange $ranked 0 [expr {max(0, [llength $ranked] / 2 - 1)}]] {
    lassign $entry distance load lx ly
    lappend far $load
    set sx [expr {$sx + $lx}]
    set sy [expr {$sy + $ly}]
  }
  incr clock_split_index
  set split_name eco_clock_split_r${round}_$clock_split_index
  insert_buffer -buffer_cell $clock_split_buffer -load_pins $far \
      -location [list [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]] \
      -buffer_name $split_name -net_name $split_name
  # insert_buffer may number the names it is given, so the new net is
  # found from a load that it now drives.
  set split_net [[sta::sta_to_db_pin [lindex $far 0]] getNet]
  $split_net setSigType CLOCK
  set split_driver ""
  foreach iterm [$split_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set split_driver [[$iterm getInst] getName]
    }
  }
  dict set upsized [get_full_name $cell] split
  note $report [format "  driver [get_full_name $cell] ($master) is as large as it goes: %d far loads of %d behind %s at (%.1f, %.1f)" \
      [llength $far] [llength $loads] $split_driver [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]]
  incr clock_changes
}

# ----------------------------------------------------------------------------
# Misses
# ----------------------------------------------------------------------------

# What this round finds before it repairs: slack in func (every corner), hold
# in shift (the shift step's sessions), slew and capacitance. Neither the
# cells' Liberty nor the SDC sets a fanout limit, and the timer's fanout
# count crashed on this database (signal 11 in CheckFanouts), so it is not
# asked. From the second round on, a round that finds none of these and no
# clock pin to change writes the database as it came and reports it clean.
# Shift mode is not timed in this session before the functional repairs: with
# the shift constraints read and the functional ones read over them again,
# the slice's worst setup path of round 3 read +4.7 ps against -3.0 ps
# before, because an input delay with a reference pin can be neither
# replaced nor unset, so repair_timing found no setup violation there.
set func_sdc constraints/$::env(LEVEL)_func.sdc
# The shift step's lists, one a corner: the worst slack, then each endpoint
# under the margin with its slack.
set shift_alone_ps ""
set shift_alone_pins {}
foreach corner $eco_corners {
  set path $eco_dir/round${round}_shift_$corner.txt
  if {![file exists $path]} {
    error "no shift-mode timing of round $round at $corner ($path)"
  }
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  if {![regexp {^worst (\S+)$} [lindex $lines 0] -> worst] || ![string is double -strict $worst]} {
    error "unparsed first line of $path: [lindex $lines 0]"
  }
  if {$shift_alone_ps eq "" || $worst < $shift_alone_ps} {
    set shift_alone_ps $worst
  }
  foreach line [lrange $lines 1 end] {
    if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> name slack]} {
      error "unparsed line of $path: $line"
    }
    if {![dict exists $shift_alone_pins $name $corner] || $slack < [dict get $shift_alone_pins $name $corner]} {
      dict set shift_alone_pins $name $corner $slack
    }
  }
}
set misses [dict create \
  setup_ps       [format %.1f [sta::worst_slack -max]] \
  hold_ps        [format %.1f [sta::worst_slack -min]] \
  shift_alone_ps [format %.1f $shift_alone_ps] \
  slew           [sta::max_slew_violation_count] \
  capacitance    [sta::max_capacitance_violation_count]]
note $report "round $round finds: $misses, clock changes $clock_changes"
set clean [expr {$clock_changes == 0 &&
                 [dict get $misses setup_ps] >= 0 && [dict get $misses hold_ps] >= 0 &&
                 [dict get $misses shift_alone_ps] >= 0 &&
                 [dict get $misses slew] == 0 && [dict get $misses capacitance] == 0}]
if {$round > 1 && $clean} {
  note $report "round $round: nothing to repair; the database of round [expr {$round - 1}] is kept"
  file copy -force $input_db $eco_dir/round$round.odb
  file copy -force $input_db $out_dir/eco.odb
  set handle [open $eco_dir/round$round.status w]
  puts $handle clean
  close $handle
  exit 0
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------


# ----------------------------------------------------------------------------
# Buffers on the paths under 0 ps, by this round's extraction
# ----------------------------------------------------------------------------

# The buffer with the longest stage delay on each path under 0 ps is sized
# up first, while the round's extracted parasitics still stand. The slice's
# second round read -3.0 ps from dram_wready to the write strobes behind a
# BUFx2 of 20 loads (81 ps), and repair_timing with a 5 ps setup margin
# stopped there on a net whose incremental global route it could not
# rebuild (RSZ-0074), leaving a database on which the route step crashed.
# The paths are read in full before any cell changes, since a change leaves
# the paths that find_timing_paths returned dangling.
set buffer_upsize {
  BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R
  BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R
  BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
}
set upsizes {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  set previous ""
  set longest 0.0
  set chosen ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output" &&
        ![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
      set master [get_property $cell ref_name]
      if {[dict exists $buffer_upsize $master] && $arrival - $previous > $longest} {
        set longest [expr {$arrival - $previous}]
        set chosen [list [get_full_name $cell] $master]
      }
    }
    set previous $arrival
  }
  if {$chosen ne "" && ![dict exists $upsizes [lindex $chosen 0]]} {
    dict set upsizes [lindex $chosen 0] [list [lindex $chosen 1] $longest $slack]
  }
}
dict for {name entry} $upsizes {
  lassign $entry master longest slack
  set new_master [dict get $buffer_upsize $master]
  note $report [format "sized up %s from %s to %s (stage %.1f ps, path slack %.1f ps)" \
      $name $master $new_master $longest $slack]
  replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $new_master
}

# ----------------------------------------------------------------------------
# Slew on routed wires
# ----------------------------------------------------------------------------

# repair_design times the nets that it builds without wires (EST-0027),
# so by its estimate it met the slew limit in every round, while the
# routed nets of the top's spine came back over it: a net of 36 loads on
# M2 and M3 reached its farthest pin through 4.3 kOhm (355 ps at FF)
# behind a BUFx10 whose own output slew was 19 ps. Each pin over the limit
# by this round's extraction is repaired here from where its net's pins
# lie: a driver over the limit is sized up if it is a buffer, and gets a
# buffer beside it otherwise; a load over it gets the far half of its
# net's loads (or, alone, the far half of its wire) behind a new buffer.
set split_buffer BUFx6f_ASAP7_75t_L
# A report names a pin of a flattened register with the brackets of its
# instance name, which the lookup must escape, and a pin of a hardened
# block's bus port (u_slice3/req_data[105]) with the bus's own brackets,
# which it must not escape.
proc pin_named {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "no single pin named $name"
  }
  return $pin
}
proc pin_xy {pin} {
  set object [sta::sta_to_db_pin $pin]
  set box [$object getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      if {$name ni $pins} {
        lappend pins $name
      }
    } elseif {[regexp {VIOLATED} $line]} {
      error "unparsed slew report line: $line"
    }
  }
  return $pins
}
# Each net is repaired once a round, for the first of its pins in the
# report (the worst), and the nets are all found before any is changed.
set slew_nets {}
foreach name [slew_violators] {
  set net [get_nets -of_objects [pin_named $name]]
  set net_name [get_full_name $net]
  if {![dict exists $slew_nets $net_name]} {
    dict set slew_nets $net_name [list $net $name]
  }
}
set slew_index 0
dict for {net_name entry} $slew_nets {
  lassign $entry net name
  set pin [pin_named $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads  [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $driver] != 1 || ![llength $loads]} {
    note $report "slew: $name on $net_name has no single driver and a load in the level; left to repair_design"
    continue
  }
  set driver_cell [get_cells -of_objects $driver]
  set master [get_property $driver_cell ref_name]
  incr slew_index
  if {[get_full_name $pin] eq [get_full_name $driver]} {
    if {[regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_.*)$} $master -> size suffix] &&
        [dict exists $clock_upsize $size] && $size ni {BUFx12f BUFx16f}} {
      set bigger [dict get $clock_upsize $size]$suffix
      replace_cell $driver_cell $bigger
      note $report "slew: driver $name ($master) sized up to $bigger"
    } else {
      insert_buffer -buffer_cell $split_buffer -net $net_name -location [pin_xy $driver] \
          -buffer_name eco_slew_r${round}_$slew_index -net_name eco_slew_r${round}_$slew_index
      note $report "slew: driver $name ($master) gets a buffer beside it on $net_name"
    }
    continue
  }
  lassign [pin_xy $driver] dx dy
  set ranked {}
  foreach load $loads {
    lassign [pin_xy $load] lx ly
    lappend ranked [list [expr {abs($lx - $dx) + abs($ly - $dy)}] [get_full_name $load] $lx $ly]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  if {[llength $ranked] == 1} {
    lassign [lindex $ranked 0] distance load lx ly
    set far [list $load]
    set location [list [expr {($lx + $dx) / 2.0}] [expr {($ly + $dy) / 2.0}]]
  } else {
    set far {}
    set sx 0.0
    set sy 0.0
    foreach entry [lrange $ranked 0 [expr {([llength $ranked] + 1) / 2 - 1}]] {
      lassign $entry distance load lx ly
      lappend far $load
      set sx [expr {$sx + $lx}]
      set sy [expr {$sy + $ly}]
    }
    set location [list [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]]
  }
  insert_buffer -buffer_cell $split_buffer -load_pins [lmap load $far {pin_named $load}] \
      -location $location \
      -buffer_name eco_slew_r${round}_$slew_index -net_name eco_slew_r${round}_$slew_index
  note $report [format "slew: %s on %s (%d loads): %d far loads behind a buffer at (%.1f, %.1f)" \
      $name $net_name [llength $loads] [llength $far] {*}$location]
}

# Slew and capacitance first: the routed wires left pins over the 0.32 ns
# slew limit that the repair after global route had met.
# No gate is cloned here: the clone's new net is timed without parasitics
# until it is routed, and a buffer cloned on the slice's write-data enable
# tree took 199.8 ps once routed, where the repair had counted on slack.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Shift-mode hold that only the shift constraints alone show (the shift
# step's lists): each endpoint under the margin gets delay buffers at its
# pin, as many as its worst corner needs at the smallest delay that a
# buffer gave there, where its functional setup slack leaves room for them.
set shift_buffer BUFx2_ASAP7_75t_R
set shift_buffer_ps {slow 15.0 typical 10.0 fast 7.0}
set shift_room_ps 60.0
set shift_index 0
dict for {name corners} $shift_alone_pins {
  set pin [pin_named $name]
  set count 0
  dict for {corner slack} $corners {
    set need [expr {int(ceil(($shift_alone_margin - $slack) / [dict get $shift_buffer_ps $corner]))}]
    set count [expr {max($count, $need)}]
  }
  set room [get_property $pin slack_max]
  if {$room < $shift_room_ps + 20.0 * $count} {
    note $report [format "shift hold: %s (%s) left alone, functional setup slack %.1f ps" $name $corners $room]
    continue
  }
  for {set i 0} {$i < $count} {incr i} {
    incr shift_index
    insert_buffer -buffer_cell $shift_buffer -load_pins [list $pin] -location [pin_xy $pin] \
        -buffer_name hold_shift_r${round}_$shift_index -net_name hold_shift_r${round}_${shift_index}_n
  }
  note $report [format "shift hold: %s (%s) gets %d delay buffers, functional setup slack %.1f ps" \
      $name $corners $count $room]
}

# Shift-mode hold repair reads the shift constraints over the functional
# ones, so it comes after every step that times the functional mode.
repair_shift_hold $func_sdc $hold_margin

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
foreach net $freed_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note $report "cells added, resized or moved $changed, nets rerouted [dict size $touched]"

global_route -end_incremental

set drc_count [route_touched $touched]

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
note $report "round $round done ([clock format [clock seconds] -format %H:%M -gmt 1] UTC)"
write_db $eco_dir/round$round.odb
file copy -force $eco_dir/round$round.odb $out_dir/eco.odb
set handle [open $eco_dir/round$round.status w]
puts $handle repaired
close $handle
