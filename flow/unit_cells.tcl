# ============================================================================
# unit_cells.tcl
# Cells by unit from a hierarchical synthesis
# ============================================================================

yosys -import
package require json
source flow/platform.tcl
set out_dir $::env(BUILD_DIR)/unit_cells
file mkdir $out_dir

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set lib_args {}
foreach lib $cell_libs(slow) {
  lappend lib_args -liberty $lib
}

set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell [lindex $buffer_cell 0]"
puts $handle "set_load 3.898"
close $handle

# ----------------------------------------------------------------------------
# Units of each level
# ----------------------------------------------------------------------------

# Every module instantiated by a level's own module belongs to a unit of the
# plan or to one that the plan did not name. The SRAM wrappers are taken out
# of the units that hold them and counted on their own, as the plan lists
# them. The plan's cells per flip-flop come from its level estimates: 25,000
# cells for a budget of 8,600 flip-flops in the slice, 16,000 cells for the
# 3,740 flip-flops it estimated at the top.
set units {
  cmc_slice {
    cmc_ingress         {Slice ingress}
    cmc_meta_cache      {Metadata cache}
    cmc_request_queue   {Request queue}
    cmc_scheduler       {Scheduler}
    cmc_write_buffer    {Write buffer}
    cmc_chunk_buffer    {Free-chunk buffer}
    cmc_relocation      {Relocation}
    cmc_read_path       {Read path}
    cmc_response_link   {Read path}
    cmc_dram_port       {DRAM port}
    cmc_config          {Configuration registers}
    cmc_credit_counter  {Credit returns}
    cmc_sram            {SRAM wrappers}
  }
  fairway_cmc {
    cmc_host_ingress    {Host ingress and interleave}
    cmc_rsp_arbiter     {Response slots}
    cmc_apb_regs        {APB block}
    cmc_cfg_bridge      {APB block}
    cmc_mbist           {MBIST controller}
    cmc_reset_sync      {Wrappers}
    cmc_clock_mux       {Wrappers}
  }
}
set plan_cells(cmc_slice)   25000
set plan_flops(cmc_slice)   8600
set plan_cells(fairway_cmc) 16000
set plan_flops(fairway_cmc) 3740

# ----------------------------------------------------------------------------
# Statistics
# ----------------------------------------------------------------------------

# Module names lose the leading backslash and the instance path that
# read_slang appends to every module below the top.
proc base_name {name} {
  regsub {^\\} $name {} name
  regsub {\$.*$} $name {} name
  return $name
}

proc module_key {modules name} {
  foreach candidate [list $name "\\$name"] {
    if {[dict exists $modules $candidate]} {
      return $candidate
    }
  }
  return ""
}

proc is_cell {type} {
  return [string match *_ASAP7_75t_* $type]
}

proc is_flop {type} {
  return [string match *DFF* $type]
}

# Standard cells and flip-flops of a module and its submodules. Macros are
# left out.
proc module_total {modules name} {
  set cells 0
  set flops 0
  dict for {type count} [dict get $modules $name num_cells_by_type] {
    set child [module_key $modules $type]
    if {$child ne ""} {
      lassign [module_total $modules $child] child_cells child_flops
      incr cells [expr {$count * $child_cells}]
      incr flops [expr {$count * $child_flops}]
    } elseif {[is_cell $type]} {
      incr cells $count
      if {[is_flop $type]} {
        incr flops $count
      }
    } elseif {![string match fakeram* $type]} {
      error "cell type $type of $name is neither a module, a macro nor a library cell"
    }
  }
  return [list $cells $flops]
}

proc add_figures {name cells flops} {
  global figures
  lassign $figures($name) old_cells old_flops
  set figures($name) [list [expr {$old_cells + $cells}] [expr {$old_flops + $flops}]]
}

# ----------------------------------------------------------------------------
# Synthesis of each level with its hierarchy kept
# ----------------------------------------------------------------------------

# The steps of flow/synth.tcl without -flatten, so that every module is
# mapped alone. Logic is not optimized across module boundaries here, so
# the totals differ somewhat from those of the flat netlists.
set rows {}
foreach level {cmc_slice fairway_cmc} {
  design -reset
  source flow/$level.tcl
  read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs(slow)
  read_liberty -overwrite -setattr liberty_cell -lib {*}$sram_libs

  set folders [expr {$level eq "cmc_slice" ? {lib slice} : {lib slice top}}]
  set rtl_files {}
  foreach folder $folders {
    set rtl_files [concat $rtl_files [lsort [glob $::env(RTL_ROOT)/$folder/*.sv]]]
  }
  set box_args [expr {$level eq "cmc_slice" ? {} : {--blackboxed-module cmc_slice}}]
  read_slang --top $level --keep-hierarchy {*}$box_args -D SYNTHESIS --ignore-assertions \
      {*}$rtl_files
  setattr -unset init
  hierarchy -check -top $level

  synth -top $level -noabc
  opt -purge
  dfflibmap -liberty $flop_lib(slow) {*}$dont_use_args
  opt
  abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
      -constr $constraint_file -D $clock_period_ps
  setundef -zero
  opt_clean -purge
  hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
  insbuf -buf {*}$buffer_cell

  set stat_file $out_dir/${level}_stat.json
  tee -q -o $stat_file stat -json {*}$lib_args

  # The statistics follow the liberty reader's messages in the file.
  set handle [open $stat_file]
  set text [read $handle]
  close $handle
  set start [string first "\{" $text]
  if {$start < 0} {
    error "no statistics in $stat_file"
  }
  set modules [dict get [json::json2dict [string range $text $start end]] modules]
  set level_key [module_key $modules $level]
  if {$level_key eq ""} {
    error "no module $level in $stat_file"
  }

  # Units of the level
  set unit_map [dict get $units $level]
  set order {}
  foreach {module unit} $unit_map {
    if {$unit ni $order} {
      lappend order $unit
    }
  }
  set glue "Logic of $level itself"
  lappend order $glue
  array unset figures
  foreach unit $order {
    set figures($unit) {0 0}
  }

  # The slices are black boxes at the top.
  dict for {type count} [dict get $modules $level_key num_cells_by_type] {
    set module [base_name $type]
    if {$level eq "fairway_cmc" && $module eq "cmc_slice"} {
      continue
    }
    set child [module_key $modules $type]
    if {$child eq ""} {
      if {![is_cell $type]} {
        error "cell type $type of $level is neither a module nor a library cell"
      }
      add_figures $glue $count [expr {[is_flop $type] ? $count : 0}]
      continue
    }
    if {![dict exists $unit_map $module]} {
      error "module $type of $level belongs to no unit"
    }
    set unit [dict get $unit_map $module]
    lassign [module_total $modules $child] cells flops
    add_figures $unit [expr {$count * $cells}] [expr {$count * $flops}]
    if {$unit eq "SRAM wrappers"} {
      continue
    }

    dict for {inner inner_count} [dict get $modules $child num_cells_by_type] {
      if {[base_name $inner] ne "cmc_sram"} {
        continue
      }
      lassign [module_total $modules [module_key $modules $inner]] cells flops
      set cells [expr {$count * $inner_count * $cells}]
      set flops [expr {$count * $inner_count * $flops}]
      add_figures $unit [expr {-$cells}] [expr {-$flops}]
      add_figures {SRAM wrappers} $cells $flops
    }
  }

  # Rows, with the cells that the plan's ratio gives each unit's flip-flops
  set ratio [expr {double($plan_cells($level)) / $plan_flops($level)}]
  set total_cells 0
  set total_flops 0
  foreach unit $order {
    lassign $figures($unit) cells flops
    incr total_cells $cells
    incr total_flops $flops
  }
  foreach unit $order {
    lassign $figures($unit) cells flops
    lappend rows [list $level $unit $cells $flops [expr {round($ratio * $flops)}]]
  }
  lappend rows [list $level Total $total_cells $total_flops [expr {round($ratio * $total_flops)}]]
  puts [format "unit cells: %s %d cells, %d flip-flops" $level $total_cells $total_flops]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

proc thousands {value} {
  return [regsub -all {\d(?=(\d{3})+$)} $value {&,}]
}

proc table_line {cells widths} {
  set parts {}
  foreach cell $cells width $widths {
    lappend parts [format "%-${width}s" $cell]
  }
  return [string trimright [join $parts "  "]]
}

set headers {Level Unit Cells Flip-flops {Cells a flip-flop} {At the plan's ratio} {Above it}}
set lines {}
foreach row $rows {
  lassign $row level unit cells flops planned
  set per_flop [expr {$flops ? [format "%.1f" [expr {double($cells) / $flops}]] : "none"}]
  lappend lines [list "``$level``" $unit [thousands $cells] [thousands $flops] $per_flop \
      [thousands $planned] [thousands [expr {$cells - $planned}]]]
}
set widths {}
for {set column 0} {$column < [llength $headers]} {incr column} {
  set width [string length [lindex $headers $column]]
  foreach line $lines {
    set width [expr {max($width, [string length [lindex $line $column]])}]
  }
  lappend widths $width
}
set rule {}
foreach width $widths {
  lappend rule [string repeat = $width]
}
set rule [join $rule "  "]

set handle [open $out_dir/unit_cells.rst w]
puts $handle $rule
puts $handle [table_line $headers $widths]
puts $handle $rule
foreach line $lines {
  puts $handle [table_line $line $widths]
}
puts $handle $rule
close $handle
puts "unit cells: table written to $out_dir/unit_cells.rst"
