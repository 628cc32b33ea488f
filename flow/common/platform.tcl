# ----------------------------------------------------------------------------
# platform.tcl -- ASAP7 kit paths, libraries and layers
# ----------------------------------------------------------------------------

# ============================================================================
# Kit
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $lef_dir/fakeram_256x64.lef]

# ============================================================================
# Liberty by corner
# ============================================================================

# Corner names follow the kit's file names: SS is the slow corner (0.63 V,
# 100 C), FF the fast one and TT the typical one.
proc corner_libs {corner vts} {
  global lib_dir
  set files {}
  foreach vt $vts {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  }
  return $files
}

# The SRAM has only a typical view, which serves every corner.
set macro_libs [list $lib_dir/fakeram_256x64.lib]

set synth_corner  SS
set synth_vts     {R L}
set place_vts     {R L SL}

# ============================================================================
# Cells
# ============================================================================

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set scan_cell      SDFHx1_ASAP7_75t_R
set tap_cell       TAPCELL_ASAP7_75t_R
set tie_high       {TIEHIx1_ASAP7_75t_R H}
set tie_low        {TIELOx1_ASAP7_75t_R L}
set port_buffer    BUFx4_ASAP7_75t_R
set place_site     asap7sc7p5t

# ============================================================================
# Layers
# ============================================================================

set signal_layers  M2-M6
set clock_layers   M4-M6
set pin_layer      M4
set supply_layer   M6
set max_layer      M6
