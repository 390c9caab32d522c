# ============================================================================
# clock_latency.tcl
# Mean register clock arrival of a hardened level
# ============================================================================

# The top balances its registers against the slice's by this mean of the
# registers on clk, written beside each timing view. The view's max_clock_tree_path is the latest
# register, and with a weak driver on the clock port it read 380 ps where
# the slices' registers, driven by the top's tree, sat 270 ps behind their
# pins in flat timing.
proc write_register_latency {path} {
  set late 0.0
  set early 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]] ||
        [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {$max in {"" INF -INF} || $min in {"" INF -INF}} {
      continue
    }
    set late [expr {$late + $max}]
    set early [expr {$early + $min}]
    incr count
  }
  if {$count == 0} {
    error "no clocked register to measure"
  }
  set handle [open $path w]
  puts $handle [format "registers %d" $count]
  puts $handle [format "mean_late_ps %.1f" [expr {$late / $count}]]
  puts $handle [format "mean_early_ps %.1f" [expr {$early / $count}]]
  close $handle
}

# Mean late clock arrival at a level's own flip-flops on clk, macros and
# blocks left out
proc level_register_latency {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set time [get_property $pin arrival_max_rise]
    if {$time in {"" INF -INF}} {
      continue
    }
    set total [expr {$total + $time}]
    incr count
  }
  if {$count == 0} {
    error "no clocked flip-flop to measure"
  }
  return [expr {$total / $count}]
}

# Mean register latency of a hardened block, from the file beside its view
proc block_register_latency {lib_file} {
  set path [file rootname $lib_file].clock
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp -line {^mean_late_ps ([-0-9.eE]+)$} $text -> value]} {
    error "no mean register latency in $path"
  }
  return $value
}
