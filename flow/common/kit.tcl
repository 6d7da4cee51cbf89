# ============================================================================
# kit.tcl  ASAP7 views and cell choices
# ============================================================================

set kit_dir     $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------

# Logic and flops map to LVT. The clock gate wrapper instantiates the RVT
# ICG, so the RVT views are loaded as well. SLVT is not used.
set kit_vts {L R}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set kit_tech_lef  $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs {}
foreach vt $kit_vts {
  lappend kit_cell_lefs $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set kit_macro_lef $kit_dir/lef/fakeregfile_128x64.lef
set kit_macro_lib $kit_lib_dir/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# corner is SS, TT or FF
proc kit_libs {corner} {
  global kit_lib_dir kit_vts
  set files {}
  foreach vt $kit_vts {
    set tag ${vt}VT
    lappend files $kit_lib_dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz
    lappend files $kit_lib_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz
    lappend files $kit_lib_dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz
    lappend files $kit_lib_dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz
    lappend files $kit_lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
  return $files
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set kit_flop       DFFHQNx1_ASAP7_75t_L
set kit_scan_flop  SDFHx1_ASAP7_75t_L
set kit_buffer     BUFx2_ASAP7_75t_L
set kit_tie_high   TIEHIx1_ASAP7_75t_L
set kit_tie_low    TIELOx1_ASAP7_75t_L
set kit_tap        TAPCELL_ASAP7_75t_L
set kit_site       asap7sc7p5t

# The platform bars the fractional drives to ease congestion. Scan flops
# and clock gates come only from the flow and the wrappers. RVT cells are
# loaded for the wrapper's clock gate alone, so buffering and sizing stay
# on LVT.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL* *_ASAP7_75t_R}
