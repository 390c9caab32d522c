# ============================================================================
# cmc_slice.sdc
# Slice constraints, common to the three modes
# ============================================================================

# Times in ps and capacitances in fF, the units of the ASAP7 Liberty. The
# mode file sets sdc_mode to func, mbist or shift before sourcing this one.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

if {$sdc_mode eq "shift"} {
  set clock_period 10000
} else {
  set clock_period 1250
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

switch $sdc_mode {
  func {
    # Functional mode: scan, scan enable and MBIST are off.
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode: every scan flop takes its D input.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: the request path owns the SRAMs.
    set_case_analysis 0 [get_ports mbist_mode]
  }
  mbist {
    # MBIST runs on the core clock with scan off.
    set_case_analysis 0 [get_ports test_mode]
    # MBIST: every scan flop takes its D input.
    set_case_analysis 0 [get_ports scan_en]
    # MBIST: the collars own the SRAMs.
    set_case_analysis 1 [get_ports mbist_mode]
  }
  shift {
    # Shift mode: the SRAMs are bypassed. scan_en is left free, so that both
    # shift and capture paths are timed.
    set_case_analysis 1 [get_ports test_mode]
    # Shift mode: MBIST is off.
    set_case_analysis 0 [get_ports mbist_mode]
  }
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM views are typical only, so their own delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

# The timing views are written with ::timing_view set, and without drivers,
# because write_timing_model counts a port's driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Shift mode ports
# ----------------------------------------------------------------------------

# In shift mode every port carries scan traffic or capture data between
# flops on the 10 ns clock. The top takes half the period.
if {$sdc_mode eq "shift"} {
  set shift_inputs [all_inputs -no_clocks]
  set_input_delay  {*}$outside -max 5000 $shift_inputs
  set_input_delay  {*}$outside -min 0    $shift_inputs
  set_output_delay {*}$outside -max 5000 [all_outputs]
  set_output_delay {*}$outside -min 0    [all_outputs]
  return
}

# ----------------------------------------------------------------------------
# Spine link, configuration and BIST buses
# ----------------------------------------------------------------------------

# A top flop and up to 200 um of spine wire take 850 ps. The scan ports sit
# in the same band and take the same budget in the functional modes.
set spine_ports {req_* rsp_* cfg_* bist_* scan_in[*] scan_out[*]}
set spine_inputs  [get_ports -filter "direction == input" $spine_ports]
set spine_outputs [get_ports -filter "direction == output" $spine_ports]
set_input_delay  {*}$outside -max 850 $spine_inputs
set_input_delay  {*}$outside -min 0   $spine_inputs
set_output_delay {*}$outside -max 850 $spine_outputs
set_output_delay {*}$outside -min 0   $spine_outputs

# rsp_valid and rsp_last feed the top's response slots and pickers, which
# take 950 ps of the cycle behind these two pins.
set_output_delay {*}$outside -max 950 [get_ports {rsp_valid rsp_last}]

# ----------------------------------------------------------------------------
# DRAM port
# ----------------------------------------------------------------------------

# The top's 500 ps at its pins, plus 50 ps through its port buffer and edge
# strip.
set dram_inputs  [get_ports -filter "direction == input" dram_*]
set dram_outputs [get_ports -filter "direction == output" dram_*]
set_input_delay  {*}$outside -max 550 $dram_inputs
set_input_delay  {*}$outside -min 0   $dram_inputs
set_output_delay {*}$outside -max 550 $dram_outputs
set_output_delay {*}$outside -min 0   $dram_outputs

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n comes from a top flop and is registered once on entry.
set_input_delay {*}$outside -max 600 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]
