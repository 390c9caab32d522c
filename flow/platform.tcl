# ============================================================================
# platform.tcl
# ASAP7 views used by every stage
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

# LVT comes first: flip-flops, ties and clock buffers are taken from it.
set vt_flavours {LVT RVT SLVT}
set vt_suffix   {LVT L RVT R SLVT SL}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}

set sram_masters {fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram7_64x28}
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
  lappend sram_lefs $lef_dir/$master.lef
  lappend sram_libs $lib_dir/$master.lib
}

# ----------------------------------------------------------------------------
# Timing views by corner
# ----------------------------------------------------------------------------

# The SRAM views exist for the typical corner only and serve every corner,
# with the 10% derate of the constraints on top.
set corner_tags {slow SS fast FF typical TT}
foreach {corner tag} $corner_tags {
  set cell_libs($corner) {}
  foreach vt $vt_flavours {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend cell_libs($corner) $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    lappend cell_libs($corner) $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
}
set flop_lib(slow) $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so every flip-flop must come out as DFFHQN.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set site_name      asap7sc7p5t
set tap_cell       TAPCELL_ASAP7_75t_L
set tie_high       {TIEHIx1_ASAP7_75t_L H}
set tie_low        {TIELOx1_ASAP7_75t_L L}
set buffer_cell    {BUFx2_ASAP7_75t_L A Y}
set tracks_script  $platform_dir/openRoad/make_tracks.tcl
set rc_script      $platform_dir/setRC.tcl
