# ============================================================================
# clock_skew.tcl
# Clock arrival at both levels' registers and SRAMs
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
set run       ${mode}_$corner
set top_dir   $build_dir/fairway_cmc
set slice_dir $build_dir/cmc_slice
set slices    {u_slice0 u_slice1 u_slice2 u_slice3}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set sdc_file constraints/fairway_cmc_$mode.sdc
set inputs [list $top_dir/final.v $slice_dir/final.v $sdc_file \
    $top_dir/views/fairway_cmc_$corner.spef $slice_dir/views/cmc_slice_$corner.spef]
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

# ----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------------

foreach lib [concat $cell_libs($corner) $sram_libs] {
  read_liberty $lib
}

read_verilog $slice_dir/final.v
read_verilog $top_dir/final.v
link_design fairway_cmc

read_spef $top_dir/views/fairway_cmc_$corner.spef
foreach slice $slices {
  read_spef -path $slice $slice_dir/views/cmc_slice_$corner.spef
}

# A failed SPEF read leaves thousands of drivers bare, and the clock
# arrivals would then be those of a wireless tree.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "FAIL report_parasitic_annotation gave no count"
  puts "CHECK FAIL"
  exit 1
}
if {$unannotated > 16} {
  puts "FAIL $unannotated drivers without parasitics"
  puts "CHECK FAIL"
  exit 1
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock arrival by group
# ----------------------------------------------------------------------------

# Late arrival of the rising edge of clk at every register and SRAM clock
# pin, grouped as the top's registers, each slice's registers and each
# slice's SRAMs. Registers on pclk alone (the APB block outside shift) are
# counted apart.
set late        [dict create]
set early       [dict create]
set other_clock 0
set unclocked   0
set sram_pins   [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {![llength $clocks]} {
    incr unclocked
    continue
  }
  if {"clk" ni $clocks} {
    incr other_clock
    continue
  }
  set group top
  regexp {^(u_slice[0-3])/} $name -> group
  set reference [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $reference]} {
    dict set sram_pins $name $group
    set group ${group}_sram
  }
  dict lappend late  $group [get_property $pin arrival_max_rise]
  dict lappend early $group [get_property $pin arrival_min_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc figure {name value} {
  puts [format "FIGURE %-48s %9.1f" $name $value]
}

puts [format "FIGURE %-48s %9d" clock_registers_other_clock_$run $other_clock]
puts [format "FIGURE %-48s %9d" clock_registers_unclocked_$run $unclocked]

set groups [concat top $slices [lmap slice $slices {string cat $slice _sram}]]
set means [dict create]
foreach group $groups {
  if {![dict exists $late $group]} {
    puts "FAIL no clk arrival at any pin of $group"
    puts "CHECK FAIL"
    exit 1
  }
  set values [dict get $late $group]
  dict set means $group [mean $values]
  puts [format "FIGURE %-48s %9d" clock_${group}_pins_$run [llength $values]]
  figure clock_${group}_mean_${run}_ps       [mean $values]
  figure clock_${group}_min_${run}_ps        [tcl::mathfunc::min {*}$values]
  figure clock_${group}_max_${run}_ps        [tcl::mathfunc::max {*}$values]
  figure clock_${group}_early_mean_${run}_ps [mean [dict get $early $group]]
}

# Each slice's clock pin, read at the cells that its clk net drives inside,
# and the slice's register insertion from there
foreach slice $slices {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $slice/clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend loads [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $loads]} {
    puts "FAIL no cell on the clk net of $slice"
    puts "CHECK FAIL"
    exit 1
  }
  set port [tcl::mathfunc::min {*}$loads]
  figure clock_${slice}_clock_pin_${run}_ps $port
  figure clock_${slice}_insertion_${run}_ps [expr {[dict get $means $slice] - $port}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set failures 0
proc target {name value pass limit} {
  global failures
  if {!$pass} {
    puts [format "FAIL %-48s %9.1f, limit %s" $name $value $limit]
    incr failures
  }
}

# A register that clk does not reach can't be balanced.
target clock_registers_unclocked_$run $unclocked [expr {$unclocked == 0}] "none"

set top_mean [dict get $means top]
foreach slice $slices {
  set offset [expr {[dict get $means $slice] - $top_mean}]
  figure clock_${slice}_offset_${run}_ps $offset
  target clock_${slice}_offset_${run}_ps $offset [expr {abs($offset) <= 25.0}] "25 ps either way"
}

if {$corner eq "slow"} {
  target clock_top_mean_${run}_ps $top_mean [expr {$top_mean <= 550.0}] "550 ps at most"
}

# Each SRAM against its own slice's register mean, at SS only
foreach slice $slices {
  set aheads {}
  dict for {name group} $sram_pins {
    if {$group ne $slice} {
      continue
    }
    set ahead [expr {[dict get $means $slice] - [get_property [get_pins $name] arrival_max_rise]}]
    lappend aheads $ahead
  }
  set least [tcl::mathfunc::min {*}$aheads]
  set most  [tcl::mathfunc::max {*}$aheads]
  figure clock_${slice}_sram_ahead_min_${run}_ps $least
  figure clock_${slice}_sram_ahead_max_${run}_ps $most
  if {$corner eq "slow"} {
    target clock_${slice}_sram_ahead_min_${run}_ps $least [expr {$least >= 50.0}] "50 ps at least"
    target clock_${slice}_sram_ahead_max_${run}_ps $most [expr {$most <= 100.0}] "100 ps at most"
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

puts [format "\n%-56s %9s %9s" "SRAM clock pin" "arrival" "ahead"]
foreach name [lsort -dictionary [dict keys $sram_pins]] {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  set slice [dict get $sram_pins $name]
  puts [format "%-56s %9.1f %9.1f" $name $arrival [expr {[dict get $means $slice] - $arrival}]]
}
puts "\nLate arrival of the rising clk edge in ps. Ahead is the slice's register mean less the pin's arrival."

if {$failures} {
  puts "NOTE $failures targets missed in $run"
  puts "CHECK FAIL"
  exit 1
}
puts "CHECK PASS"
