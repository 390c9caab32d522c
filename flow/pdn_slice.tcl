# ============================================================================
# pdn_slice.tcl
# Slice power grid, M1 to M6
# ============================================================================

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set out_dir $::env(BUILD_DIR)/$::env(LEVEL)
set_thread_count 4

read_db $out_dir/floorplan.odb

# Macro grid: M5 straps over the SRAMs at a third of the core pitch. Row
# pieces narrower than row_min_width are removed once the halos are cut.
set macro_m5_pitch 1.8
set macro_m5_offset 0.9
set row_min_width  6.0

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

# The rows are cut around the macros before the grid is drawn, so that the
# M1 and M2 followpin rails stop at the macros' halo. Drawn over full rows,
# they crossed every macro's M1 and M2 obstruction (20 supply shorts). Row
# pieces narrower than row_min_width (the pair channels, 2 um once the halos
# are taken off) are removed: no M5 strap crosses them, and the macro clock
# buffers placed there saw the slice's worst static drop (18 mV).
set block [ord::get_db_block]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDbUnitsPerMicron])}]
cut_rows -halo_width_x $macro_halo -halo_width_y [expr {$macro_halo + $row_height}] -row_min_width $row_min_width

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M5 runs over the macros, whose supply pins are M4 bars, and M6 carries the
# block pins that the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# Each macro's supply pins are M4 bars across its full width. At the core
# pitch alone the free-chunk buffer's bars reached the M5 straps only every
# 5.4 um, and its middle read 9.3 mV of drop. The macro grid adds M5
# straps between the core's, at a third of its pitch, joined to the bars and
# to the M6 straps above.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_masters \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid srams -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
write_db $out_dir/pdn.odb
