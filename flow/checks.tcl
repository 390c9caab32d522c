# ============================================================================
# checks.tcl
# Constraint, macro and supply checks on the placed database
# ============================================================================

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set out_dir $::env(BUILD_DIR)/$::env(LEVEL)
set mode    $::env(MODE)
set_thread_count 4
suppress_message STA 1212

read_db $out_dir/placed.odb
foreach lib [concat $cell_libs(slow) $sram_libs $block_libs(slow)] {
  read_liberty $lib
}

set failures {}
set report [open $out_dir/checks_$mode.rpt w]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

utl::teeStringBegin
read_sdc constraints/$::env(LEVEL)_$mode.sdc
set messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*not found.*$} $messages]
puts $report [format "%-6s %-32s %6d" $mode "names matching nothing" [llength $unmatched]]
foreach line $unmatched {
  puts $report "  $line"
  lappend failures "unmatched name"
}

utl::teeStringBegin
set clean [check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks]
set messages [utl::teeStringEnd]
puts $report [format "%-6s %-32s %6s" $mode "clocks and loops" [expr {$clean ? "clean" : "FAIL"}]]
if {!$clean} {
  puts $report $messages
  lappend failures "check_setup"
}

# Until the chains are stitched (every SI still on its own D), scan outputs
# are driven by nothing that the timing views time, so they are left out.
set stitched 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] &&
      [[$inst findITerm SI] getNet] ne [[$inst findITerm D] getNet]} {
    set stitched 1
    break
  }
}
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [utl::teeStringEnd]
set unconstrained {}
set listed 0
foreach line [split $messages "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
    continue
  }
  incr listed
  if {!$stitched && [string match scan_out* $endpoint]} {
    continue
  }
  lappend unconstrained $endpoint
}

# A count that the list does not match means the report was misread.
if {[regexp {There are (\d+) unconstrained endpoints} $messages -> counted] && $counted != $listed} {
  lappend failures "unconstrained endpoint list misread"
  puts $report "  check_setup counts $counted unconstrained endpoints and lists $listed"
}
puts $report [format "%-6s %-32s %6d" $mode "unconstrained endpoints" [llength $unconstrained]]
foreach endpoint [lrange $unconstrained 0 19] {
  puts $report "  $endpoint"
}
if {[llength $unconstrained]} {
  lappend failures "unconstrained endpoint"
}

# Macros and supplies are the same in every mode.
if {$mode ne "func"} {
  close $report
  if {[llength $failures]} {
    exit 1
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set illegal 0
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] &&
        [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      lappend problems "lies on a placement blockage"
    }
  }
  if {[llength $problems]} {
    incr illegal
    puts $report "  illegal macro $name: [join $problems {, }]"
  }
}
puts $report [format "%-6s %-32s %6d of %d" $mode "illegal macros" $illegal [llength $macros]]
if {$illegal} {
  lappend failures "illegal macro"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 20} {
        puts $report "  open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts $report [format "%-6s %-32s %6d" $mode "unconnected supply pins" $open_pins]
if {$open_pins} {
  lappend failures "supply pin"
}

# Cells are not yet legalized, so only the grid itself is traced.
foreach net {VDD VSS} {
  set error_file $out_dir/logs/power_grid_$net.rpt
  set status [catch {check_power_grid -net $net -floorplanning -error_file $error_file} message]
  puts $report [format "%-6s %-32s %6s" $mode "power grid $net" [expr {$status ? "FAIL" : "clean"}]]
  if {$status} {
    puts $report "  $message"
    lappend failures "power grid $net"
  }
}

close $report
if {[llength $failures]} {
  puts "checks failed: [lsort -unique $failures]"
  exit 1
}
