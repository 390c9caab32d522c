# ============================================================================
# budgets.tcl
# Partition and port budget shares, both levels flat
# ============================================================================

# Run in sta from the repository's root, one mode and one corner a session
# (MODE, CORNER), on the same netlists and SPEF as flat timing. The
# platform file is sourced first, because its loops leave a variable named
# corner behind.

source flow/platform.tcl
suppress_msg 1212 1111 1140

set build_dir $::env(BUILD_DIR)
set mode      $::env(MODE)
set corner    $::env(CORNER)
set top_dir   $build_dir/fairway_cmc
set slice_dir $build_dir/cmc_slice
set slices    {u_slice0 u_slice1 u_slice2 u_slice3}

proc fail {message} {
  puts "FAIL budgets: $message"
  puts "CHECK FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The budgets are read from the SDC views that each level wrote with its
# final timing, so that they are those of its own sign-off.
set sdc_file       constraints/fairway_cmc_$mode.sdc
set top_sdc_view   $top_dir/views/fairway_cmc_$mode.sdc
set slice_sdc_view $slice_dir/views/cmc_slice_$mode.sdc
set top_spef       $top_dir/views/fairway_cmc_$corner.spef
set slice_spef     $slice_dir/views/cmc_slice_$corner.spef

set inputs [list $top_dir/final.v $slice_dir/final.v $sdc_file $top_sdc_view $slice_sdc_view \
    $top_spef $slice_spef]
set missing {}
foreach path $inputs {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  fail "missing [join $missing {, }]"
}

# ----------------------------------------------------------------------------
# Budgets of each level's own constraints
# ----------------------------------------------------------------------------

# {input|output port} max delay, in ps, from a written SDC
proc read_budgets {path} {
  set budgets [dict create]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {![regexp {^set_(input|output)_delay\s} $line -> direction]} {
      continue
    }
    if {![regexp {^set_\w+_delay\s+([-0-9.]+)\s.*\[get_ports \{([^\}]+)\}\]\s*$} $line -> value ports]} {
      close $handle
      fail "unparsed port delay in $path: $line"
    }
    if {[regexp {\s-min\s} $line]} {
      continue
    }
    foreach port $ports {
      dict set budgets $direction $port $value
    }
  }
  close $handle
  if {![dict size $budgets]} {
    fail "no port delay in $path"
  }
  return $budgets
}

set top_budgets   [read_budgets $top_sdc_view]
set slice_budgets [read_budgets $slice_sdc_view]

# One max delay for every port of a group, or the group is ill defined
proc group_budget {budgets direction ports label} {
  set values {}
  foreach port $ports {
    if {![dict exists $budgets $direction $port]} {
      fail "$label: no $direction delay on $port"
    }
    lappend values [expr {double([dict get $budgets $direction $port])}]
  }
  set values [lsort -unique -real $values]
  if {[llength $values] != 1} {
    fail "$label: its ports carry the budgets $values"
  }
  return [lindex $values 0]
}

# ----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------------

foreach lib [concat $cell_libs($corner) $sram_libs] {
  read_liberty $lib
}

read_verilog $slice_dir/final.v
read_verilog $top_dir/final.v
link_design fairway_cmc

read_spef $top_spef
foreach slice $slices {
  read_spef -path $slice $slice_spef
}

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "report_parasitic_annotation gave no count:\n$annotation"
}
puts "FIGURE budgets_unannotated_drivers_${mode}_$corner $unannotated"
if {$unannotated > 16} {
  fail "$unannotated drivers without parasitics"
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# References
# ----------------------------------------------------------------------------

# Each level's budgets count from the mean clock arrival at its own
# registers, late for setup and early for hold, as its constraints take
# them from the register nearest that mean. The SRAMs are left out.
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set late  [dict create]
set early [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set level top
    regexp {^(u_slice[0-3])/} [get_full_name $pin] -> level
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {$max in {"" INF -INF} || $min in {"" INF -INF}} {
      continue
    }
    dict lappend late  $level,$clock_name $max
    dict lappend early $level,$clock_name $min
  }
}
set references [dict create]
foreach key [lsort [dict keys $late]] {
  lassign [split $key ,] level clock_name
  set values [dict get $late $key]
  dict set references $key [list [mean $values] [mean [dict get $early $key]]]
  puts [format "REFERENCE %s %s %-8s %-4s %6d %8.1f %8.1f" $mode $corner $level $clock_name \
      [llength $values] {*}[dict get $references $key]]
}

proc reference {level clock_name side} {
  global references
  if {![dict exists $references $level,$clock_name]} {
    fail "no register of $level on $clock_name to count the budgets from"
  }
  return [lindex [dict get $references $level,$clock_name] [expr {$side eq "max" ? 0 : 1}]]
}

# Flat timing takes the top's constraints, whose port delays count from the
# register nearest the mean of both levels. Paths from and to the top's
# ports are moved from that register to the reference of the level split.
set port_references [dict create]
foreach chosen [array names ::clock_arrival::chosen] {
  lassign [split $chosen ,] clock_name pin_name
  set pin [get_pins $pin_name]
  dict set port_references $clock_name \
      [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  puts [format "PORT_REFERENCE %s %s %-4s %8.1f %8.1f %s" $mode $corner $clock_name \
      {*}[dict get $port_references $clock_name] $pin_name]
}

proc port_reference {clock_name side} {
  global port_references
  if {![dict exists $port_references $clock_name]} {
    fail "the constraints chose no reference register for $clock_name"
  }
  return [lindex [dict get $port_references $clock_name] [expr {$side eq "max" ? 0 : 1}]]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Slice groups are named by port and direction and timed through the pins
# of all four instances. Every slice port must fall in one group or be
# static in the mode.
set slice_groups {
  req_in          input   {req_*}
  req_credit      output  {req_*}
  rsp_credit      input   {rsp_*}
  rsp_enable      output  {rsp_valid rsp_last}
  rsp_out         output  {rsp_demand* rsp_tag* rsp_status* rsp_sectors* rsp_data*}
  cfg_in          input   {cfg_*}
  cfg_out         output  {cfg_*}
  bist_in         input   {bist_*}
  bist_fail       output  {bist_*}
  dram_cmd_ready  input   {dram_cmd_ready}
  dram_wready     input   {dram_wready}
  dram_read       input   {dram_rvalid dram_rdata*}
  dram_out        output  {dram_*}
  rst_n           input   {rst_n}
  scan_in         input   {scan_in*}
  scan_out        output  {scan_out*}
}
if {$mode eq "shift"} {
  lappend slice_groups scan_en input {scan_en}
  set static_ports {clk test_mode mbist_mode}
} else {
  set static_ports {clk test_mode scan_en mbist_mode}
}

set top_groups {
  host_in   input   {host_*}
  host_out  output  {host_*}
  apb_in    input   {apb_*}
  apb_out   output  {apb_*}
}

# Port names of the slice, from the first instance
set slice_ports [dict create]
set first_slice [lindex $slices 0]
foreach pin [get_pins $first_slice/*] {
  regsub "^$first_slice/" [get_full_name $pin] {} name
  dict set slice_ports $name [get_property $pin direction]
}
set owner [dict create]
foreach {group direction patterns} $slice_groups {
  set matched 0
  dict for {name port_direction} $slice_ports {
    if {$port_direction ne $direction} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        if {[dict exists $owner $name]} {
          fail "slice port $name falls in [dict get $owner $name] and $group"
        }
        dict set owner $name $group
        incr matched
        break
      }
    }
  }
  if {!$matched} {
    fail "slice group $group ($direction $patterns) matches no port"
  }
}
dict for {name port_direction} $slice_ports {
  regsub {\[\d+\]$} $name {} base
  if {![dict exists $owner $name] && $base ni $static_ports} {
    fail "slice port $name ($port_direction) is in no group"
  }
}

# ----------------------------------------------------------------------------
# Shares of one path
# ----------------------------------------------------------------------------

# The slice pin is no timing node in flat timing, so a path is cut at the
# first slice cell after the crossing net (inputs) or the last one before
# it (outputs). The crossing net is counted in the top's share. Launch and
# capture count from the reference of the level split (the slice instance,
# or the top for its own ports), and a top port's delay from the
# register that the constraints chose. The result is in ps.
proc level_of {index cut direction instance} {
  if {$instance eq "top"} {
    return top
  }
  if {$direction eq "input"} {
    return [expr {$index <= $cut ? "top" : "slice"}]
  }
  return [expr {$index <= $cut ? "slice" : "top"}]
}

proc path_shares {path_end instance direction} {
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  set count [llength $points]
  set first_pin [lindex $points 0 0]
  set last_pin  [lindex $points end 0]
  set launch_clock  [get_name [get_property $path_end startpoint_clock]]
  set capture_clock [get_name [$path_end target_clk]]
  set period   [get_property [$path_end target_clk] period]
  set margin   [sta::time_sta_ui [$path_end margin]]
  set target   [sta::time_sta_ui [$path_end target_clk_delay]]
  set required [sta::time_sta_ui [$path_end data_required_time]]
  set slack    [sta::time_sta_ui [$path_end slack]]
  set from_port [get_property $first_pin is_port]
  set to_port   [$path_end is_output_delay]
  if {[$path_end is_path_delay]} {
    fail "the path to [get_full_name $last_pin] is bounded by a path delay, which has no budget split"
  }

  # Uncertainty, less any reconvergence credit
  set uncertainty [expr {$period + $target - $margin - $required}]

  set reference_clock [expr {$direction eq "input" ? $capture_clock : $launch_clock}]
  set own_reference [reference $instance $reference_clock max]

  # Cut
  set cut [expr {$count - 1}]
  set crossing -
  if {$instance ne "top"} {
    set cut -1
    for {set index 0} {$index < $count - 1} {incr index} {
      set here [string match $instance/* [get_full_name [lindex $points $index 0]]]
      set next [string match $instance/* [get_full_name [lindex $points [expr {$index + 1}] 0]]]
      if {$direction eq "input" && !$here && $next} {
        set cut $index
        break
      }
      if {$direction eq "output" && $here && !$next} {
        set cut $index
        break
      }
    }
    if {$cut < 0} {
      fail "no crossing of $instance on the path from [get_full_name $first_pin] to [get_full_name $last_pin]"
    }
    set inside_pin [lindex $points [expr {$direction eq "input" ? $cut + 1 : $cut}] 0]
    set crossing [get_full_name [get_nets -of_objects $inside_pin]]
  }

  # Stages
  set parts [dict create]
  foreach level {top slice} {
    foreach part {clock launch logic buffers wire setup largest_cell_ps largest_wire_ps} {
      dict set parts $level,$part 0.0
    }
    dict set parts $level,logic_cells 0
    dict set parts $level,buffer_cells 0
    dict set parts $level,largest_cell -
  }
  for {set index 1} {$index < $count} {incr index} {
    set delay [expr {[lindex $points $index 1] - [lindex $points [expr {$index - 1}] 1]}]
    set pin [lindex $points $index 0]
    set level [level_of [expr {$index - ($direction eq "input" ? 1 : 0)}] $cut $direction $instance]
    if {[get_property $pin is_port] || [get_property $pin direction] eq "input"} {
      dict set parts $level,wire [expr {[dict get $parts $level,wire] + $delay}]
      if {$delay > [dict get $parts $level,largest_wire_ps]} {
        dict set parts $level,largest_wire_ps $delay
      }
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(BUF|HB)} $cell]} {
      dict set parts $level,buffers [expr {[dict get $parts $level,buffers] + $delay}]
      dict incr parts $level,buffer_cells
      continue
    }
    dict set parts $level,logic [expr {[dict get $parts $level,logic] + $delay}]
    dict incr parts $level,logic_cells
    if {$delay > [dict get $parts $level,largest_cell_ps]} {
      dict set parts $level,largest_cell_ps $delay
      regsub {_ASAP7_75t_\w+$} $cell {} short
      dict set parts $level,largest_cell $short
    }
  }

  # Launch
  set external 0.0
  set first_level [level_of 0 $cut $direction $instance]
  if {$from_port} {
    set external [expr {[lindex $points 0 1] - [port_reference $launch_clock max]}]
  } else {
    set clock_pin [lindex [get_pins -of_objects [get_cells -of_objects $first_pin] -filter "is_clock"] 0]
    if {$clock_pin eq ""} {
      fail "no clock pin at the start [get_full_name $first_pin]"
    }
    set latency [get_property $clock_pin arrival_max_rise]
    dict set parts $first_level,clock [expr {$latency - $own_reference}]
    dict set parts $first_level,launch [expr {[lindex $points 0 1] - $latency}]
  }

  # Capture
  set last_level [level_of [expr {$count - 1}] $cut $direction $instance]
  if {$to_port} {
    set external [expr {$external + $margin}]
  } else {
    dict set parts $last_level,setup $margin
    dict set parts $last_level,clock \
        [expr {[dict get $parts $last_level,clock] + $own_reference - $target}]
  }

  set shares [dict create top 0.0 slice 0.0]
  foreach level {top slice} {
    foreach part {clock launch logic buffers wire setup} {
      dict set shares $level [expr {[dict get $shares $level] + [dict get $parts $level,$part]}]
    }
  }
  set moved [expr {$period - $uncertainty - $external - [dict get $shares top] - [dict get $shares slice]}]
  if {!$from_port && !$to_port && abs($moved - $slack) > 0.05} {
    fail "shares of the path to [get_full_name $last_pin] sum to a slack of $moved ps, not $slack ps"
  }

  return [dict create parts $parts shares $shares external $external uncertainty $uncertainty \
      period $period slack $moved flat_slack $slack from_port $from_port to_port $to_port \
      crossing $crossing start [get_full_name $first_pin] end [get_full_name $last_pin]]
}

# Hold slack of a path, moved from the constraints' register to the
# reference of the level split where the path meets a top port
proc hold_slack {path_end instance direction} {
  set slack [sta::time_sta_ui [$path_end slack]]
  set points [get_property $path_end points]
  set first_pin [get_property [lindex $points 0] pin]
  set last_pin  [get_property [lindex $points end] pin]
  set launch_clock  [get_name [get_property $path_end startpoint_clock]]
  set capture_clock [get_name [$path_end target_clk]]
  if {[$path_end is_path_delay]} {
    fail "the hold path to [get_full_name $last_pin] is bounded by a path delay"
  }
  set own_reference [reference $instance [expr {$direction eq "input" ? $capture_clock : $launch_clock}] min]
  set moved $slack
  if {[get_property $first_pin is_port]} {
    set moved [expr {$moved + $own_reference - [port_reference $launch_clock min]}]
  }
  if {[$path_end is_output_delay]} {
    set moved [expr {$moved + [sta::time_sta_ui [$path_end target_clk_delay]] - $own_reference}]
  }
  return [list $moved $slack [get_full_name $first_pin] [get_full_name $last_pin]]
}

# ----------------------------------------------------------------------------
# Slice groups
# ----------------------------------------------------------------------------

proc value {number} {
  return [format %.1f $number]
}

# SHARE (each instance) and BUDGET (the worst) lines hold the mode, corner,
# group, direction and instance, then in ps the external, top and slice
# shares, their budgets, the top and slice margins, the uncertainty, the
# setup slack from the level's reference and the flat slack, then the slice
# pin, start and end. A dash marks a part that the path does not have. A
# margin is the budget less the share, and less the uncertainty where the
# share holds a flip-flop, as each level's own sign-off charges it there.
proc report_group {group direction instance shares budgets} {
  global mode corner
  lassign $budgets external_budget top_budget slice_budget top_register
  set uncertainty [dict get $shares uncertainty]
  set top [dict get $shares shares top]
  set slice [dict get $shares shares slice]
  set top_margin [expr {$top_budget - $top - ($top_register ? $uncertainty : 0.0)}]
  set fields [list $mode $corner $group $direction $instance]
  if {$external_budget eq "-"} {
    lappend fields - [value $top]
  } else {
    lappend fields [value [dict get $shares external]] [value $top]
  }
  if {$instance eq "top"} {
    lappend fields - $external_budget [value $top_budget] - [value $top_margin] -
  } else {
    set slice_margin [expr {$slice_budget - $slice - $uncertainty}]
    lappend fields [value $slice] $external_budget [value $top_budget] [value $slice_budget] \
        [value $top_margin] [value $slice_margin]
  }
  lappend fields [value $uncertainty] [value [dict get $shares slack]] [value [dict get $shares flat_slack]] \
      [dict get $shares crossing] [dict get $shares start] [dict get $shares end]
  return $fields
}

# PATH lines split a level's share of the worst setup path into its clock
# offset from the reference, clock to output, logic, buffers, wire and
# setup, with the counts of logic and buffer cells, the slowest logic cell
# and the slowest net.
proc report_parts {group shares levels} {
  global mode corner
  set parts [dict get $shares parts]
  foreach level $levels {
    set fields [list PATH $mode $corner $group $level]
    foreach part {clock launch logic buffers wire setup} {
      lappend fields [value [dict get $parts $level,$part]]
    }
    lappend fields [dict get $parts $level,logic_cells] [dict get $parts $level,buffer_cells] \
        [dict get $parts $level,largest_cell] [value [dict get $parts $level,largest_cell_ps]] \
        [value [dict get $parts $level,largest_wire_ps]]
    puts [join $fields " "]
  }
}

foreach {group direction patterns} $slice_groups {
  set worst ""
  set worst_hold ""
  foreach slice $slices {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet -filter "direction == $direction" $slice/$pattern]
    }
    if {![llength $pins]} {
      fail "slice group $group has no pin on $slice"
    }
    set names [lmap pin $pins {get_full_name $pin}]

    set paths [find_timing_paths -through $pins -path_delay max -sort_by_slack]
    if {![llength $paths]} {
      fail "no setup path through $group of $slice"
    }
    set shares [path_shares [lindex $paths 0] $slice $direction]
    if {[dict get $shares crossing] ni $names} {
      fail "the worst path through $group of $slice crosses at [dict get $shares crossing], not at a pin of the group"
    }

    # Budgets of the slice's own constraints, and of a top port on the path
    set budget [group_budget $slice_budgets $direction [lmap name $names {regsub "^$slice/" $name {}}] $group]
    set period [dict get $shares period]
    set top_budget $budget
    set slice_budget [expr {$period - $budget}]
    set external_budget -
    set top_register 1
    set port [expr {$direction eq "input" ? [dict get $shares start] : [dict get $shares end]}]
    if {[dict get $shares from_port] && $direction eq "input" ||
        [dict get $shares to_port] && $direction eq "output"} {
      set external_budget [group_budget $top_budgets $direction [list $port] $group]
      if {abs([dict get $shares external] - $external_budget) > 0.5} {
        fail "$group: $port has [dict get $shares external] ps in flat timing, $external_budget ps in the top's view"
      }
      set top_budget [expr {$budget - $external_budget}]
      set top_register 0
    } elseif {[dict get $shares from_port] || [dict get $shares to_port]} {
      fail "$group: the worst path of $slice runs from or to a top port on the wrong side"
    }

    set line [report_group $group $direction $slice $shares \
        [list $external_budget $top_budget $slice_budget $top_register]]
    puts "SHARE [join $line { }]"
    if {$worst eq "" || [dict get $shares slack] < [dict get $worst_shares slack]} {
      set worst $line
      set worst_shares $shares
    }

    set paths [find_timing_paths -through $pins -path_delay min -sort_by_slack]
    if {![llength $paths]} {
      fail "no hold path through $group of $slice"
    }
    set hold [hold_slack [lindex $paths 0] $slice $direction]
    if {$worst_hold eq "" || [lindex $hold 0] < [lindex $worst_hold 0]} {
      set worst_hold [concat $hold $slice]
    }
  }
  puts "BUDGET [join $worst { }]"
  report_parts $group $worst_shares {top slice}
  report_checks -through [get_pins [dict get $worst_shares crossing]] -to [dict get $worst_shares end] \
      -path_delay max -format full -fields {input_pin cap fanout} -digits 1
  lassign $worst_hold moved slack start end instance
  puts "HOLD $mode $corner $group $instance [value $moved] [value $slack] $start $end"
}

# ----------------------------------------------------------------------------
# Top port groups
# ----------------------------------------------------------------------------

foreach {group direction patterns} $top_groups {
  set ports [get_ports -quiet -filter "direction == $direction" $patterns]
  if {![llength $ports]} {
    fail "top group $group ($direction $patterns) matches no port"
  }
  set names [lmap port $ports {get_full_name $port}]
  set from_to [expr {$direction eq "input" ? "-from" : "-to"}]

  set paths [find_timing_paths $from_to $ports -path_delay max -sort_by_slack]
  if {![llength $paths]} {
    fail "no setup path $from_to $group"
  }
  set shares [path_shares [lindex $paths 0] top $direction]
  if {[string match u_slice* [dict get $shares start]] || [string match u_slice* [dict get $shares end]]} {
    fail "$group: the worst path runs into a slice, [dict get $shares start] to [dict get $shares end]"
  }
  set external_budget [group_budget $top_budgets $direction $names $group]
  if {abs([dict get $shares external] - $external_budget) > 0.5} {
    fail "$group: [dict get $shares external] ps outside in flat timing, $external_budget ps in the top's view"
  }
  set top_budget [expr {[dict get $shares period] - $external_budget}]
  set line [report_group $group $direction top $shares [list $external_budget $top_budget - 1]]
  puts "BUDGET [join $line { }]"
  report_parts $group $shares {top}
  report_checks -from [dict get $shares start] -to [dict get $shares end] \
      -path_delay max -format full -fields {input_pin cap fanout} -digits 1

  set paths [find_timing_paths $from_to $ports -path_delay min -sort_by_slack]
  if {![llength $paths]} {
    fail "no hold path $from_to $group"
  }
  lassign [hold_slack [lindex $paths 0] top $direction] moved slack start end
  puts "HOLD $mode $corner $group top [value $moved] [value $slack] $start $end"
}

puts "CHECK PASS"
