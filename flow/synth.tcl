# ============================================================================
# synth.tcl
# Yosys synthesis of one level to ASAP7 cells
# ============================================================================

yosys -import
source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set out_dir $::env(BUILD_DIR)/$::env(LEVEL)

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs(slow)
read_liberty -overwrite -setattr liberty_cell -lib {*}$sram_libs

foreach netlist $block_netlists {
  read_verilog -lib $netlist
}
read_slang --top $design -D SYNTHESIS --ignore-assertions {*}$rtl_files
setattr -unset init

# A flop that drives a kept wire is kept too. The keep on the wire alone
# leaves the flop to opt_merge, which folded the four copies of the
# response select into one.
setattr -set keep 1 {a:keep} {%ci1} {t:$dff} {%i}
hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Synthesis runs without the adder map and without its own ABC pass, so
# that the delay-driven ABC run below maps the arithmetic. The stock full and
# half adder cells are too slow for 800 MHz on ASAP7.
synth -top $design -flatten -noabc
opt -purge

# Every flop takes the name of the wire that it drives, so registers keep
# their RTL names.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $flop_lib(slow) {*}$dont_use_args
opt

set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell [lindex $buffer_cell 0]"
puts $handle "set_load 3.898"
close $handle

set lib_args {}
foreach lib $cell_libs(slow) {
  lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
    -constr $constraint_file -D $clock_period_ps

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $out_dir/synth_check.rpt check -assert -mapped
tee -o $out_dir/synth_stat.rpt stat {*}$lib_args -liberty [lindex $sram_libs 0] \
    -liberty [lindex $sram_libs 1] -liberty [lindex $sram_libs 2] -liberty [lindex $sram_libs 3]
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v

proc count_cells {pattern} {
  return [llength [split [string trim [tee -q -s result.string select -list t:$pattern]] "\n"]]
}
set total [count_cells *]
set handle [open $out_dir/synth_count.rpt w]
puts $handle [format "%-16s %8s %7s" group cells percent]
foreach {group pattern} {all * flops *DFF* scan_flops SDF* srams fakeram* lvt *_L rvt *_R slvt *_SL} {
  set count [count_cells $pattern]
  puts $handle [format "%-16s %8d %6.1f%%" $group $count [expr {100.0 * $count / $total}]]
}
close $handle
