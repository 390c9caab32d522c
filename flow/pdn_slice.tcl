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

# ----------------------------------------------------------------------------
# Rail reach
# ----------------------------------------------------------------------------

# Every point of a placeable row's M2 rail must lie within two strap
# pitches of a via up to M3 (row ends beside a macro lie up to one pitch
# out). A rail beside a macro grid's halo gets no via from the
# core grid, and such a rail between two macros fed a clock buffer 43 um
# from its nearest via (1.44% static drop).
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round(2 * $strap_pitch * $dbu)}]
set row_edges {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach edge [list [$box yMin] [$box yMax]] {
    dict lappend row_edges $edge [list [$box xMin] [$box xMax]]
  }
}
set far 0
foreach supply {VDD VSS} {
  set rails {}
  set vias {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach shape [$swire getWires] {
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M2"} {
          dict lappend vias $y [expr {([$shape xMin] + [$shape xMax]) / 2}]
        }
      } elseif {[[$shape getTechLayer] getName] eq "M2"} {
        dict set rails $y 1
      }
    }
  }
  foreach y [dict keys $rails] {
    set spans {}
    dict for {edge pieces} $row_edges {
      if {abs($edge - $y) <= 20} {
        set spans [concat $spans $pieces]
      }
    }
    set xs [lsort -integer [expr {[dict exists $vias $y] ? [dict get $vias $y] : {}}]]
    foreach span $spans {
      lassign $span left right
      set points [list $left $right]
      for {set i 1} {$i < [llength $xs]} {incr i} {
        set middle [expr {([lindex $xs $i] + [lindex $xs [expr {$i - 1}]]) / 2}]
        if {$middle > $left && $middle < $right} {
          lappend points $middle
        }
      }
      foreach x $points {
        set distance inf
        foreach via_x $xs {
          set distance [expr {min($distance, abs($x - $via_x))}]
        }
        if {$distance > $reach} {
          incr far
          puts [format "rail reach: %s rail at y %.3f um, x %.2f um lies %s from a via to M3" $supply \
              [expr {double($y) / $dbu}] [expr {double($x) / $dbu}] \
              [expr {$distance eq "inf" ? "with no via" : [format "%.1f um" [expr {double($distance) / $dbu}]]}]]
        }
      }
    }
  }
}
if {$far} {
  error "$far rail points lie farther than two strap pitches from a via to M3"
}

write_db $out_dir/pdn.odb
