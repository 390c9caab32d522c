# ============================================================================
# sram_slack.tcl
# Setup slack of paths into and out of the SRAMs
# ============================================================================

# Inputs come from the environment: LEVEL, DB, SDC and, once routed, SPEF.
# Any Tcl error ends the run with CHECK FAIL.

set limit_ps 40.0
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc finish {} {
  global failures
  if {$failures} {
    puts "CHECK FAIL"
    exit 1
  }
  puts "CHECK PASS"
  exit 0
}

if {[catch {

  foreach name {LEVEL DB SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "environment variable $name is not set"
    }
  }
  foreach path [list $::env(DB) $::env(SDC)] {
    if {![file exists $path]} {
      error "$path not found"
    }
  }
  if {![info exists ::env(BUILD_DIR)]} {
    set ::env(BUILD_DIR) [file normalize build]
  }
  if {![info exists ::env(RTL_ROOT)]} {
    set ::env(RTL_ROOT) rtl
  }
  source flow/platform.tcl
  source flow/$::env(LEVEL).tcl
  set_thread_count 4
  suppress_message STA 1212

  # --------------------------------------------------------------------------
  # Design at the slow corner
  # --------------------------------------------------------------------------

  read_db $::env(DB)
  foreach lib [concat $cell_libs(slow) $sram_libs $block_libs(slow)] {
    read_liberty $lib
  }
  read_sdc $::env(SDC)

  # The func SDC carries these derates. They are set again here, so that the
  # figure never rests on an SDC that has lost them.
  set_timing_derate -early 0.95 -cell_delay -net_delay
  set_timing_derate -late  1.05 -cell_delay -net_delay
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

  # --------------------------------------------------------------------------
  # Parasitics
  # --------------------------------------------------------------------------

  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} {
      error "$::env(SPEF) not found"
    }
    read_spef $::env(SPEF)
    puts "parasitics extracted from $::env(SPEF)"
  } else {
    source $rc_script
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "NOTE estimate: parasitics estimated from placement, no SPEF given"
  }

  # Clock tree buffers carry the tree builder's clkbuf prefix. Without them
  # the clocks stay ideal, as in placement.
  if {[llength [get_cells -quiet clkbuf_*]] > 0} {
    set_propagated_clock [all_clocks]
    puts "clocks propagated through the built tree"
  } else {
    puts "NOTE estimate: no clock tree yet, clocks are ideal"
  }

  # --------------------------------------------------------------------------
  # Paths at every SRAM
  # --------------------------------------------------------------------------

  set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
  puts "FIGURE srams [llength $srams]"
  if {[llength $srams] == 0} {
    error "no SRAM in $::env(LEVEL), which holds its SRAMs inside the slices"
  }

  set worst_in  1e30
  set worst_out 1e30
  puts [format "%-52s %-16s %9s %9s" instance master "in (ps)" "out (ps)"]
  foreach sram $srams {
    set inputs {}
    set clocks {}
    foreach pin [get_pins -of_objects $sram] {
      set port [get_property $pin lib_pin_name]
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      if {$port eq "clk"} {
        lappend clocks $pin
      } else {
        lappend inputs $pin
      }
    }
    if {[llength $clocks] != 1 || [llength $inputs] == 0} {
      error "[get_full_name $sram] has [llength $clocks] clock pins and [llength $inputs] inputs"
    }

    set slacks {}
    foreach {kind option pins} [list in -to $inputs out -from $clocks] {
      set paths [find_timing_paths $option $pins -path_delay max -group_path_count 1 \
                     -endpoint_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        fail "[get_full_name $sram]: no constrained path $kind"
        lappend slacks nan
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      if {$slack eq "INF" || $slack eq ""} {
        fail "[get_full_name $sram]: paths $kind are unconstrained"
        lappend slacks nan
        continue
      }
      lappend slacks $slack
      if {$kind eq "in"} {
        set worst_in [expr {min($worst_in, $slack)}]
      } else {
        set worst_out [expr {min($worst_out, $slack)}]
      }
    }
    puts [format "%-52s %-16s %9s %9s" [get_full_name $sram] [get_property $sram ref_name] \
              {*}[lmap slack $slacks {expr {$slack eq "nan" ? "none" : [format %.1f $slack]}}]]
  }

  # --------------------------------------------------------------------------
  # Verdict
  # --------------------------------------------------------------------------

  if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
    error "times are not reported in ps"
  }
  puts [format "FIGURE sram_in_slack_ps %.1f" $worst_in]
  puts [format "FIGURE sram_out_slack_ps %.1f" $worst_out]
  puts [format "FIGURE sram_slack_ps %.1f" [expr {min($worst_in, $worst_out)}]]
  if {$worst_in < $limit_ps} {
    fail [format "paths into the SRAMs keep %.1f ps, under %.0f ps" $worst_in $limit_ps]
  }
  if {$worst_out < $limit_ps} {
    fail [format "paths out of the SRAMs keep %.1f ps, under %.0f ps" $worst_out $limit_ps]
  }

} message]} {
  puts $message
  fail "sram_slack stopped on an error"
}

finish
