# ============================================================================
# test_clock.tcl
# The test clock mux's clk input, tapped so that the APB flip-flops meet the
# top's registers in shift mode
# ============================================================================

# Sourced by flow/hold_shift.tcl on the top's clock tree database, with the
# shift constraints read and parasitics estimated, before the shift-mode
# hold repair.
#
# In test_mode the APB flip-flops take clk through the test clock mux
# (cmc_clock_mux, plain gates) and the APB tree behind it. The tree builder
# hung the mux's clk input on a branch of the register tree, so in shift
# the APB flip-flops came about 150 ps after the top's other registers
# (698 ps against 550 ps at SS on record closure_pass4), which put the
# top's mean register arrival over the design plan's 550 ps (section 11)
# and left shift paths into the APB flip-flops to hold buffers. Here the
# mux's clk input leaves that branch for the clock port, behind delay
# buffers that bring the APB flip-flops' mean arrival to the other
# registers' mean, at the slow corner.

set test_clock_buffer BUFx4_ASAP7_75t_L

# Mean of the late arrivals at a list of pins
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {$time in {"" INF -INF}} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set total [expr {$total + $time}]
    incr count
  }
  if {$count == 0} {
    error "no pins to average"
  }
  return [expr {$total / $count}]
}

# Register clock pins behind a net, through buffers and inverters (the APB
# tree), as database terminals
proc tree_clock_pins {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lappend found $iterm
        } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
          set out [[$iterm getInst] findITerm Y]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Database names carry their own escapes, as the timer reads them.
proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

set block     [ord::get_db_block]
set apb_net   [$block findNet apb_clk]
set clk_net   [[$block findBTerm clk] getNet]
set pclk_net  [[$block findBTerm pclk] getNet]

# The tap joins the register tree behind the clock port buffer
# (flow/tree_balance.tcl), so that the port net keeps only the chain heads.
set tap_net [[$port_buffer findITerm Y] getNet]
if {$apb_net eq "NULL"} {
  error "no net apb_clk: the test clock mux's output is not found"
}

# The mux's gates: the driver of apb_clk and the gates that feed it. Its
# clk input is the one gate input on a net of the register tree (driven by
# a clock tree buffer or the clock port).
set mux_gates {}
foreach iterm [$apb_net getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend mux_gates [$iterm getInst]
  }
}
if {[llength $mux_gates] != 1} {
  error "apb_clk has [llength $mux_gates] drivers"
}
foreach iterm [[lindex $mux_gates 0] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && ![regexp {^clkbuf_} [[$other getInst] getName]]} {
        lappend mux_gates [$other getInst]
      }
    }
  }
}
set tap {}
foreach gate $mux_gates {
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || $net eq $pclk_net} {
      continue
    }
    set on_tree [expr {$net eq $clk_net || $net eq $tap_net}]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [regexp {^clkbuf_} [[$other getInst] getName]]} {
        set on_tree 1
      }
    }
    if {$on_tree} {
      lappend tap $iterm
    }
  }
}
if {[llength $tap] != 1} {
  error "the test clock mux has [llength $tap] inputs on the register tree"
}
set tap [lindex $tap 0]
set tap_name [[$tap getInst] getName]/[[$tap getMTerm] getName]

# The APB flip-flops and the other registers of the level, in shift
set apb_pins {}
foreach iterm [tree_clock_pins $apb_net] {
  lappend apb_pins [sta_pin $iterm]
}
set apb_names [dict create]
foreach pin $apb_pins {
  dict set apb_names [get_full_name $pin] 1
}
set register_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    continue
  }
  if {![dict exists $apb_names [get_full_name $pin]]} {
    lappend register_pins $pin
  }
}
set registers [mean_arrival $register_pins]
set apb_before [mean_arrival $apb_pins]
set tap_before [get_property [get_pins $tap_name] arrival_max_rise]
set behind [expr {$apb_before - $tap_before}]
puts [format "test clock: %d APB flip-flops at %.1f ps, %d other registers at %.1f ps; mux input %s at %.1f ps, %.1f ps ahead of the APB flip-flops" \
    [llength $apb_pins] $apb_before [llength $register_pins] $registers $tap_name $tap_before $behind]

# The mux input moves to the clock port buffer's net, and delay buffers are put
# ahead of it until the APB flip-flops' mean meets the registers' mean. A
# first buffer gives the delay of one (28.7 ps, where 25 ps had been
# counted on, so that nine buffers came 45 ps late); the second pass falls
# short by up to a buffer, and the third rounds to the nearest.
set old_net [$tap getNet]
$tap disconnect
$tap connect $tap_net
# The tree builder gave the mux input a branch of its own (13 buffers from
# delaybuf_0_clk), which now drives nothing: its buffers are taken out,
# from the mux's end back to the first net with other loads.
set net $old_net
set dropped 0
while {[llength [$net getBTerms]] == 0} {
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    break
  }
  set in_net [[$driver findITerm A] getNet]
  set net_name [$net getName]
  delete_instance [get_cells [$driver getName]]
  delete_net [get_nets $net_name]
  incr dropped
  set net $in_net
}
puts "test clock: $dropped buffers of the mux input's old branch taken out"
estimate_parasitics -placement
set step  0.0
set added 0
foreach pass {1 2 3} {
  set now [mean_arrival $apb_pins]
  set left [expr {[mean_arrival $register_pins] - $now}]
  if {$pass == 1} {
    set count [expr {$left > 0 ? 1 : 0}]
  } elseif {$pass == 2} {
    set count [expr {int(floor($left / $step)) - 1}]
  } else {
    set count [expr {int(round($left / $step))}]
  }
  if {$count <= 0} {
    puts [format "test clock pass %d: APB flip-flops %.1f ps before the registers, none added" $pass $left]
    continue
  }
  for {set index 1} {$index <= $count} {incr index} {
    incr added
    insert_buffer -buffer_cell $test_clock_buffer -load_pins [get_pins $tap_name] \
        -buffer_name test_clock_delay_$added -net_name test_clock_delay_$added
  }
  detailed_placement
  estimate_parasitics -placement
  set after [mean_arrival $apb_pins]
  set step [expr {($after - $now) / $count}]
  puts [format "test clock pass %d: %d delay buffers, APB flip-flops at %.1f ps (%.1f ps a buffer)" \
      $pass $count $after $step]
}
foreach inst [$block getInsts] {
  if {[string match test_clock_delay_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        [$iterm getNet] setSigType CLOCK
      }
    }
  }
}
set apb_after [mean_arrival $apb_pins]
set registers_after [mean_arrival $register_pins]
puts [format "test clock: %d delay buffers; APB flip-flops at %.1f ps, other registers at %.1f ps" \
    $added $apb_after $registers_after]
