# ============================================================================
# fairway_cmc.sdc
# Top constraints, common to the three modes
# ============================================================================

# Times in ps and capacitances in fF, the units of the ASAP7 Liberty. The
# mode file sets sdc_mode to func, mbist or shift before sourcing this one.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# In shift mode the test clock mux hands the APB flops to clk, so pclk
# reaches no register there but keeps its period.
if {$sdc_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1250
}
create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period 10000        [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8   [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

switch $sdc_mode {
  func {
    # Functional mode: scan off, APB flops on pclk, reset synchronizers used.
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
    # MBIST: the controller owns the collars and the host port is closed.
    set_case_analysis 1 [get_ports mbist_mode]
  }
  shift {
    # Shift mode: every flop on clk, SRAMs bypassed, reset synchronizers
    # bypassed. scan_en is left free, so shift and capture are both timed.
    set_case_analysis 1 [get_ports test_mode]
    # Shift mode: MBIST is off.
    set_case_analysis 0 [get_ports mbist_mode]
  }
}

# The timer's clock network ignores the constant on test_mode, so the clock
# that the APB clock mux does not select is cut by hand. The mux is plain
# logic, so the arc into its output gate (the driver of net apb_clk) that
# comes from the unselected clock port is found by tracing and disabled.
if {$sdc_mode eq "shift"} {
  set unselected_clock pclk
} else {
  set unselected_clock clk
}
set apb_clock_driver [get_pins -of_objects [get_nets apb_clk] -filter "direction == output"]
set apb_clock_gate   [get_cells -of_objects $apb_clock_driver]
foreach gate_input [get_pins -of_objects $apb_clock_gate -filter "direction == input"] {
  set sources {}
  foreach source [get_fanin -to $gate_input -flat -startpoints_only -trace_arcs all] {
    lappend sources [get_full_name $source]
  }
  if {"clk" in $sources && "pclk" in $sources} {
    error "the APB clock mux output gate takes both clocks on [get_full_name $gate_input]"
  }
  if {$unselected_clock in $sources} {
    # Unselected clock of the APB clock mux, held off by test_mode (above).
    set_disable_timing -from [get_property $gate_input lib_pin_name] \
        -to [get_property $apb_clock_driver lib_pin_name] $apb_clock_gate
  }
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# The cells' Liberty limits transition only at their input pins, so a weak
# gate driving a long wire into a slice's input pin went unchecked (737 ps
# at the pin in record closure_pass5). The specification's 320 ps is set
# on the whole design, so that the repairs hold those nets to it too.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and presetn are asynchronous to every clock. They are launched at
# the edge of the clock that they serve, and their paths into the reset
# synchronizers, and in shift mode through the bypass to the flops, are
# bounded by one period of that clock with no hold check. Every scan
# pattern holds both resets at 1 through shift and capture, so the bypass
# carries no transition in test mode.
if {$sdc_mode eq "shift"} {
  set apb_reset_clock clk
} else {
  set apb_reset_clock pclk
}
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock $apb_reset_clock [get_ports presetn]

# Asynchronous core reset, see above: bounded by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous core reset, see above: no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
# Asynchronous APB reset, see above: bounded by one period of its clock.
set_max_delay [get_property [get_clocks $apb_reset_clock] period] -ignore_clock_latency \
    -from [get_ports presetn]
# Asynchronous APB reset, see above: no hold relation.
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Shift mode ports
# ----------------------------------------------------------------------------

# In shift mode every other port carries scan or capture data on the 10 ns
# clock, with half the period outside.
if {$sdc_mode eq "shift"} {
  set shift_inputs [get_ports -filter "direction == input" {host_* dram* apb_* scan_*}]
  set_input_delay  {*}$core_outside -max 5000 $shift_inputs
  set_input_delay  {*}$core_outside -min 0    $shift_inputs
  set_output_delay {*}$core_outside -max 5000 [all_outputs]
  set_output_delay {*}$core_outside -min 0    [all_outputs]
  return
}

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# clk and pclk are asynchronous. Control crosses through two-flop
# synchronizers and configuration as held data qualified by a synchronized
# request, so each crossing is bounded by one core period and has no hold
# check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Asynchronous crossing, see above: no hold relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Asynchronous crossing, see above.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Asynchronous crossing, see above: no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Host port
# ----------------------------------------------------------------------------

set host_inputs  [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay  {*}$core_outside -max 560 $host_inputs
set_input_delay  {*}$core_outside -min 0   $host_inputs
set_output_delay {*}$core_outside -max 560 $host_outputs
set_output_delay {*}$core_outside -min 0   $host_outputs

# ----------------------------------------------------------------------------
# DRAM ports
# ----------------------------------------------------------------------------

set dram_inputs  [get_ports -filter "direction == input" dram*]
set dram_outputs [get_ports -filter "direction == output" dram*]
set_input_delay  {*}$core_outside -max 500 $dram_inputs
set_input_delay  {*}$core_outside -min 0   $dram_inputs
set_output_delay {*}$core_outside -max 500 $dram_outputs
set_output_delay {*}$core_outside -min 0   $dram_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Scan ports carry data only in shift mode. In the functional modes they
# take the host port's budget, so that no path is left unconstrained.
set scan_inputs [get_ports scan_in[*]]
set_input_delay  {*}$core_outside -max 560 $scan_inputs
set_input_delay  {*}$core_outside -min 0   $scan_inputs
set_output_delay {*}$core_outside -max 560 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0   [get_ports scan_out[*]]

# ----------------------------------------------------------------------------
# APB
# ----------------------------------------------------------------------------

set apb_outside [at_mean_arrival pclk]
set apb_inputs  [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay  {*}$apb_outside -max 5000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs
