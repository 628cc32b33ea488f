# ----------------------------------------------------------------------------
# final.tcl -- fill, final database and picture
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl

# The ECO route's database, or the detailed route's with TOP_ECO=0
read_db $build_dir/$::env(FINAL_FROM).odb

# ============================================================================
# Fill
# ============================================================================

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# ============================================================================
# Final database
# ============================================================================

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# ============================================================================
# Picture
# ============================================================================

# Drawn without a display, by Qt's offscreen platform
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.5 $build_dir/route.png
