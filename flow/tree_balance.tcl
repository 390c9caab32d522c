# ============================================================================
# tree_balance.tcl
# The top's register tree against the slices, counted on clk's registers
# ============================================================================

# Sourced by flow/hold_shift.tcl on the top's clock tree database, with the
# shift constraints read and parasitics estimated, before the test clock
# tap (flow/test_clock.tcl) and the shift-mode hold repair.
#
# The tree stage delays the register tree's root until the latest slice
# chain plus the slice's insertion delay meets the mean register arrival.
# That mean counts every flip-flop of the level, and in func the 317 APB
# flip-flops sit on pclk at about 200 ps, so the root came about 30 ps
# later than clk's own registers needed (the slices -39.1 to -18.2 ps
# against the top's registers, by the tree's estimate, in a clean build).
# In shift every flip-flop is on clk; here the slices are measured against
# the mean of the top's registers other than the APB flip-flops (which the
# test clock tap places next). If the slices are early on average, the root
# loses delay buffers, as many as bring the slices' mean nearest to the
# registers by the delay that each buffer gives, and the last one left is
# sized to come nearer still. The mean counts, not the latest slice, because
# the port delays count from a register near the mean arrival, and across
# both levels the slices' registers make most of that mean: with the
# slices' mean 8 ps ahead of the top's registers, the top's outputs read
# 5 ps worse in flat timing than in the top's own.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock port buffer
# ----------------------------------------------------------------------------

# The port's driving cell (a BUFx2) drove the wires to the register tree's
# root and to the test clock branch, about 140 um, so the chain heads beside
# the port saw 130 ps of slew and the slices' clock pins came 50 ps late.
# Every load of the port net other than the chain heads moves behind one
# buffer beside the port.
set port_term [$block findBTerm clk]
set port_net  [$port_term getNet]
set port_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && ![string match macro_clock_* [[$iterm getInst] getName]]} {
    lappend port_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
if {![llength $port_loads]} {
  error "no register tree on the clock port's net"
}
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $port_loads \
    -buffer_name clock_port_buffer -net_name clock_port_net
set port_buffer ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [string match clock_port_buffer* [[$iterm getInst] getName]]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer eq ""} {
  error "the clock port buffer is not on the port's net"
}
[[$port_buffer findITerm Y] getNet] setSigType CLOCK
set port_box [[lindex [$port_term getBPins] 0] getBBox]
$port_buffer setLocation [$port_box xMin] [$port_box yMin]
$port_buffer setPlacementStatus PLACED
detailed_placement
estimate_parasitics -placement
puts [format "clock port buffer %s: %d loads, port net slew %.1f ps" [$port_buffer getName] \
    [llength $port_loads] [get_property [get_ports clk] slew_max_rise]]

# Mean arrival of the top's own registers on clk, with the APB flip-flops
# (those behind net apb_clk) left out
proc balance_register_mean {} {
  set apb_names [dict create]
  set block [ord::get_db_block]
  set apb_net [$block findNet apb_clk]
  set nets [list $apb_net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          dict set apb_names [$inst getName] 1
        } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [dict exists $apb_names [$inst getName]]} {
      continue
    }
    set time [get_property $pin arrival_max_rise]
    if {$time in {"" INF -INF}} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set total [expr {$total + $time}]
    incr count
  }
  if {$count == 0} {
    error "no register on clk to measure"
  }
  return [expr {$total / $count}]
}

# The slices' registers against the top's: clock pin arrival plus the
# slice's own mean register latency from its view, less the top's mean
set balance_blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $sram_masters &&
      [$inst findITerm clk] ne "NULL"} {
    lappend balance_blocks $inst
  }
}
proc balance_offsets {insertion} {
  global balance_blocks
  set registers [balance_register_mean]
  set offsets {}
  foreach inst $balance_blocks {
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    lappend offsets [expr {$arrival + $insertion - $registers}]
  }
  return $offsets
}

proc offset_mean {offsets} {
  return [expr {[tcl::mathop::+ {*}$offsets] / double([llength $offsets])}]
}

# The design plan's bound on each slice against the registers (section 11)
set balance_bound 25.0
set balance_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

if {[llength $balance_blocks]} {
  source flow/clock_latency.tcl
  set balance_insertion [block_register_latency [lindex $block_libs(slow) 0]]
  set offsets [balance_offsets $balance_insertion]
  puts "tree balance: slices against the top's registers (ps): [lmap value $offsets {format %.1f $value}]"
  # The root delay chain: the buffers named clock_root_delay_* from the
  # clock port to the register tree's root. They are taken off from the
  # root's end: the first one, on the port's slow edge, shows 48.7 ps, but
  # its removal would hand that edge to the next one and gain only a
  # buffer's usual 26 ps.
  set chain {}
  set net [[$port_buffer findITerm Y] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clock_root_delay_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
  set mean [offset_mean $offsets]
  set removed 0
  foreach buffer [lreverse $chain] {
    if {$mean >= 0} {
      break
    }
    set name  [$buffer getName]
    set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] -
                     [get_property [get_pins $name/A] arrival_max_rise]}]
    # Taken off only if that brings the slices' mean nearer to the registers
    if {abs($mean + $delay) >= abs($mean) || [tcl::mathfunc::max {*}$offsets] + $delay > $balance_bound} {
      break
    }
    # The timer's own netlist commands make the change, so that its graph
    # follows it.
    set in_name  [[[$buffer findITerm A] getNet] getName]
    set out_name [[[$buffer findITerm Y] getNet] getName]
    set load_pins {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $buffer} {
        lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    foreach load_pin $load_pins {
      disconnect_pin $out_name $load_pin
    }
    delete_instance [get_cells $name]
    delete_net [get_nets $out_name]
    foreach load_pin $load_pins {
      connect_pin $in_name $load_pin
    }
    incr removed
    estimate_parasitics -placement
    set offsets [balance_offsets $balance_insertion]
    set mean [offset_mean $offsets]
    puts [format "tree balance: root delay buffer %s taken off (%.1f ps); slices now %s" \
        $name $delay [lmap value $offsets {format %.1f $value}]]
  }
  puts "tree balance: $removed of [llength $chain] root delay buffers taken off"

  # Root delay buffers come in steps of about 25 ps, so the last one left is
  # sized for the slices' mean nearest the registers, within the bound.
  set left [lrange $chain 0 end-$removed]
  if {[llength $left]} {
    set name [[lindex $left end] getName]
    set best_master [[[lindex $left end] getMaster] getName]
    set best_mean $mean
    foreach master $balance_sizes {
      replace_cell [get_cells $name] $master
      estimate_parasitics -placement
      set trial [balance_offsets $balance_insertion]
      set trial_mean [offset_mean $trial]
      puts [format "tree balance: %s as %s, slices %s, mean %.1f" $name $master \
          [lmap value $trial {format %.1f $value}] $trial_mean]
      if {abs($trial_mean) < abs($best_mean) && [tcl::mathfunc::max {*}$trial] <= $balance_bound &&
          [tcl::mathfunc::min {*}$trial] >= -$balance_bound} {
        set best_master $master
        set best_mean $trial_mean
      }
    }
    replace_cell [get_cells $name] $best_master
    detailed_placement
    estimate_parasitics -placement
    set offsets [balance_offsets $balance_insertion]
    puts [format "tree balance: %s kept as %s; slices %s, mean %.1f" $name $best_master \
        [lmap value $offsets {format %.1f $value}] [offset_mean $offsets]]
  }
}
