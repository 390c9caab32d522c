# ============================================================================
# pdn_top.tcl
# Top power grid, M7 straps and M8/M9 mesh
# ============================================================================

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set out_dir $::env(BUILD_DIR)/$::env(LEVEL)
set_thread_count 4

read_db $out_dir/floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# The rows are cut around the slices before the grid is drawn. Drawn over
# full rows, the M1 and M2 rails and their via stacks ran through every
# slice, into its M2 obstruction (8 shorts a slice) and over its own cells
# in the merged GDS (1.9 million V1 markers, the VSS drop of 8.7% and the
# short that joined VDD, VSS and two bist_fail nets).
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The rails reach M7 through M5 and M6 straps, as in the slice. Stacks
# from the rails straight to M7 put 0.544 um pads on M3 to M6 at every
# rail under every M7 strap, and the detailed route of the spine ended with
# 43 M3 shorts and 7 spacing errors between signal wires and those pads
# after eleven iterations. A 0.12 um M5 strap blocks about three M3 tracks.
# M7 crosses the slices' M6 straps at right angles in every orientation.
# The supply pins are the mesh straps on M8 and M9, so that the chip's grid
# can join the block on either layer.
define_pdn_grid -name core -voltage_domains CORE -pins [list M8 $supply_pin_layer]
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the deck's cut spacing on V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slice grid
# ----------------------------------------------------------------------------

# Over each slice the M7 straps run at the slice's own M6 pitch, in place
# of the core's, and the M8 and M9 mesh at 12.5 um. With the core's M7 at
# 10.8 um and the mesh at 25 um, the slices' 64.6 mW each gave 3.21% of
# static drop at the slice (signoff's analysis, which draws each slice pin's
# current at that pin's middle); the mesh at 12.5 um alone gave 2.12%,
# M7 at 5.4 um alone 2.30%, both together 1.01% (the design plan, section 8).
# Default via arrays break the deck's cut spacing on V6.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells cmc_slice \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid slices -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $slice_m7_pitch -offset 0.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

pdngen
source flow/pdn_vias.tcl
puts "grid vias removed, cuts outside their metal: [remove_unenclosed_grid_vias]"
write_db $out_dir/pdn.odb
