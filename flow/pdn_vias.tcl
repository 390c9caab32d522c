# ============================================================================
# pdn_vias.tcl
# Grid vias whose cuts do not fit their own metal
# ============================================================================

# Where a strap of one grid ends within a strap of another, pdngen can make
# a via over a sliver of their overlap. At the top, the core grid's M7 strap
# at x 179.232 um overlaps by 28 nm the ends of the M8 straps over slice 0,
# and pdngen put there ten via7_8_28_1600_21_1_78_78 arrays, whose cuts
# stand outside their 28 nm of M7: sign-off's DRC found 21 markers of
# V7.AUX.1 ("V7 must be inside M7 and M8") on one of them. repair_pdn_vias
# removes none of them (the via's metal lies inside both straps). This
# removes every supply via whose cuts leave its own metal, and returns the
# count of each via removed.
proc remove_unenclosed_grid_vias {} {
  set block [ord::get_db_block]
  set bad {}
  foreach via [$block getVias] {
    set cuts {}
    set metals {}
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getType] eq "CUT"} {
        lappend cuts $box
      } else {
        lappend metals $box
      }
    }
    foreach cut $cuts {
      foreach metal $metals {
        if {[$cut xMin] < [$metal xMin] || [$cut xMax] > [$metal xMax] ||
            [$cut yMin] < [$metal yMin] || [$cut yMax] > [$metal yMax]} {
          dict set bad [$via getName] 1
        }
      }
    }
  }
  set removed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && [$box getBlockVia] ne "NULL" &&
            [dict exists $bad [[$box getBlockVia] getName]]} {
          dict incr removed [[$box getBlockVia] getName]
          odb::dbSBox_destroy $box
        }
      }
    }
  }
  return $removed
}
