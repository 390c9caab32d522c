# ============================================================================
# cmc_slice.tcl
# Flow settings of the slice partition
# ============================================================================

set design     cmc_slice
set rtl_files  [concat [lsort [glob -nocomplain $::env(RTL_ROOT)/lib/*.sv]] \
                       [lsort [glob -nocomplain $::env(RTL_ROOT)/slice/*.sv]]]
set block_netlists {}
set block_lefs {}
foreach corner {slow fast typical} {
  set block_libs($corner) {}
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set clock_period_ps 1250

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Standard cells grow by scan, the clock tree, taps and repair after
# synthesis. The allowance is added before the outline is sized.
set utilization      0.53
set growth_allowance 0.12
set macro_channel    6.0
set dram_channel     12.0
set band_height      42.0
set corner_pin_span  25.0
# Mirrored copies can put one horizontal and one vertical pin layer on the
# top's tracks, not two: M4 and M6 tracks are 8 nm apart modulo their
# common 16 nm step. The side pins therefore use M4 alone, on every track
# of the spine-side band.
set pin_layers_ew    {M4}
set pin_layers_ns    {M5}
set band_pin_step    1

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width       0.018
set m5_strap_width   0.12
set m5_strap_spacing 0.072
set m5_strap_offset  0.300
set m6_strap_width   0.288
set m6_strap_spacing 0.096
set m6_strap_offset  0.513
set strap_pitch      5.4
set supply_pin_layer M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set min_routing_layer M2
set max_routing_layer M6
set place_density     0.62
set macro_halo        2.0
