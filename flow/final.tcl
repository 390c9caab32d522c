# ============================================================================
# final.tcl
# Final layout files and hand-off views
# ============================================================================

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set level    $::env(LEVEL)
set out_dir  $::env(BUILD_DIR)/$level
set view_dir $out_dir/views
set view     $::env(VIEW)
set_thread_count 4
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
file mkdir $view_dir

# The ASAP7 kit has one set of extraction rules, so every corner's SPEF
# comes from the same extraction.
set corners {slow typical fast}

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout reads the LEF paths of its technology file relative to the DEF's
# folder. A run-time technology file is written with paths from there,
# because a GDS streamed with paths that do not resolve loses its vias with
# a warning only.
if {$view eq "gds"} {
  set technology $out_dir/klayout.lyt
  exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
      --template $platform_dir/KLayout/asap7.lyt --output $technology \
      --lef-files $tech_lef {*}$cell_lefs {*}$sram_lefs {*}$block_lefs \
      --reference-dir $out_dir
  set streams {}
  foreach vt $vt_flavours {
    lappend streams $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_suffix $vt]_220121a.gds
  }
  foreach lef $block_lefs {
    lappend streams $::env(BUILD_DIR)/[file rootname [file tail $lef]]/final.gds
  }
  # The kit's fakeram macros have no layout, so they stay empty cells and
  # are black boxes to the decks.
  set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
  set status [catch {exec klayout -zz -rd design_name=$level -rd in_def=$out_dir/final.def \
      -rd in_files=[join $streams " "] -rd seal_file= -rd out_file=$out_dir/final.gds \
      -rd tech_file=$technology -rd layer_map= \
      -r $::env(FLOW_HOME)/util/def2stream.py >& $out_dir/logs/stream.log} message]
  if {$status} {
    puts "stream failed: $message"
    exit 1
  }
  file copy -force $out_dir/final.gds $view_dir/$level.gds
  exit 0
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_db $out_dir/final.odb

set physical_cells {}
foreach vt {L R SL} {
  lappend physical_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt TAPCELL_ASAP7_75t_$vt
  foreach size {1 2 4 6 10} {
    lappend physical_cells DECAPx${size}_ASAP7_75t_$vt
  }
}

# ----------------------------------------------------------------------------
# Layout, netlist, abstract and parasitics
# ----------------------------------------------------------------------------

# The top's abstract is chip integration's: its obstructions stop at M7,
# where the supply mesh on M8 and M9 (its pins) begins, and leave the notch
# free for the management controller. The abstract blocks every occupied
# layer over the whole die, notch included, so its rectangles are replaced.
proc hand_off_obstructions {text} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set notch {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] == 0 && [$box xMin] > 0 && [$box xMax] < [$die xMax]} {
      set notch [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }
  if {![llength $notch]} {
    error "no notch blockage on the south edge"
  }
  lassign $notch left bottom right top
  set outline [list "0 0 $left $height" "$right 0 $width $height" "$left $top $right $height"]
  set result {}
  set in_obstructions 0
  set skip 0
  set replaced 0
  foreach line [split $text \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$layer in {V7 M8 V8 M9 V9 Pad}}]
      if {$skip} {
        continue
      }
    } elseif {$in_obstructions && $skip} {
      continue
    } elseif {$in_obstructions && [regexp {^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} \
        $line -> indent x0 y0 x1 y1]} {
      if {abs($x0) < 1e-3 && abs($y0) < 1e-3 && abs($x1 - $width) < 1e-3 && abs($y1 - $height) < 1e-3} {
        foreach rectangle $outline {
          lappend result "${indent}RECT  $rectangle ;"
        }
        incr replaced
        continue
      }
    }
    lappend result $line
  }
  if {$replaced == 0} {
    error "no whole-die obstruction found in the abstract"
  }
  return [join $result \n]
}

if {$view eq "layout"} {
  foreach lib [concat $cell_libs(slow) $sram_libs $block_libs(slow)] {
    read_liberty $lib
  }

  # The DEF and the netlist are written before extraction, which drops the
  # router's patches from the database. KLayout reads every LEF in the
  # DEF's folder, so no LEF may be written there.
  write_def $out_dir/final.def
  write_verilog -remove_cells $physical_cells $out_dir/final.v
  file copy -force $out_dir/final.v $view_dir/$level.v

  # Every layer that the block uses is blocked whole, so the level above
  # crosses it only where its own rules allow. The file is replaced only
  # when it changes, because the top's floorplan depends on it.
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef.new
  set handle [open $view_dir/$level.lef.new]
  set fresh [read $handle]
  close $handle
  if {$level eq "fairway_cmc"} {
    set fresh [hand_off_obstructions $fresh]
    # The rewritten abstract is what the file must hold: the rewrite was
    # once kept in memory only, and the hand-off LEF of the first full
    # build still blocked M1 to Pad over the whole die, notch included.
    set handle [open $view_dir/$level.lef.new w]
    puts -nonewline $handle $fresh
    close $handle
  }
  set previous ""
  if {[file exists $view_dir/$level.lef]} {
    set handle [open $view_dir/$level.lef]
    set previous [read $handle]
    close $handle
  }
  if {$fresh ne $previous} {
    file rename -force $view_dir/$level.lef.new $view_dir/$level.lef
  } else {
    file delete $view_dir/$level.lef.new
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  foreach corner $corners {
    write_spef $view_dir/${level}_$corner.spef
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------

# One corner a session: with several loaded, every view gets the slow
# clock-to-output. The SDC's driving cell is left out, because the view
# would count it into every arc.
if {$view eq "liberty"} {
  set corner $::env(CORNER)
  set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
  set suffix [expr {$mode eq "func" ? "" : "_$mode"}]
  foreach lib [concat $cell_libs($corner) $sram_libs $block_libs($corner)] {
    read_liberty $lib
  }
  source $rc_script
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc constraints/${level}_$mode.sdc
  read_spef $view_dir/${level}_$corner.spef
  set_propagated_clock [all_clocks]

  # The level above derates these arcs as it derates its own cells, so the
  # base derate is taken off and the SRAMs keep only their extra 5%.
  set_timing_derate -early 1.0 -cell_delay -net_delay
  set_timing_derate -late  1.0 -cell_delay -net_delay
  set_timing_derate -early 0.95 -cell_delay [get_lib_cells -quiet */fakeram*]
  set_timing_derate -late  1.05 -cell_delay [get_lib_cells -quiet */fakeram*]

  write_timing_model -library_name ${level}_$corner$suffix -cell_name $level \
      $view_dir/${level}_$corner$suffix.lib

  # The mean latency is measured with the derates of the mode, after the
  # model: measured before it, the model kept the derated arcs.
  set_timing_derate -early 0.95 -cell_delay -net_delay
  set_timing_derate -late  1.05 -cell_delay -net_delay
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet */fakeram*]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells -quiet */fakeram*]
  source flow/clock_latency.tcl
  write_register_latency $view_dir/${level}_$corner$suffix.clock
  exit 0
}

# ----------------------------------------------------------------------------
# Timing of one mode and its SDC
# ----------------------------------------------------------------------------

# One corner a session, as sign-off times them: with both corners loaded,
# the reference pin that at_mean_arrival gives the input delays is chosen
# with both, and the top's shift-mode hold at SS read 0.1 ps there against
# 4.8 ps one corner a session (record signoff_from_empty). The
# SDC of the mode is written from the slow session, so its reference pins
# are those of clk's mean arrival at SS.
if {$view eq "timing"} {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  foreach lib [concat $cell_libs($corner) $sram_libs $block_libs($corner)] {
    read_liberty $lib
  }
  source $rc_script
  set ::clock_tree_built 1
  read_sdc constraints/${level}_$mode.sdc
  read_spef $view_dir/${level}_$corner.spef
  set_propagated_clock [all_clocks]

  set report $out_dir/final_timing_${mode}_$corner.rpt
  set handle [open $report w]
  foreach {side label} {max setup min hold} {
    set path [find_timing_paths -path_delay $side -sort_by_slack]
    set slack [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "INF"}]
    puts $handle [format "FIGURE %-6s %-5s %-5s %10s ps" $mode $corner $label $slack]
  }
  close $handle
  report_tns -digits 1 >> $report
  report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

  if {$corner eq "slow"} {
    write_sdc -no_timestamp $view_dir/${level}_$mode.sdc
  }
  exit 0
}

puts "unknown view $view"
exit 1
