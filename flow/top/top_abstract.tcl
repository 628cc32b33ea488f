# ----------------------------------------------------------------------------
# top_abstract.tcl -- top LEF abstract and extracted parasitics
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl

set view_dir $::env(TOP_VIEW_DIR)

read_db $::env(TOP_DB)
read_corner_libs TT $place_vts
read_liberty $::env(VIEW_DIR)/lkf_part_TT.lib

# ============================================================================
# Abstract
# ============================================================================

# Every layer that the top uses is blocked over its whole outline, so that
# the chip routes across it above M7 only.
write_abstract_lef -bloat_occupied_layers $view_dir/lkf_top.lef

# ============================================================================
# Parasitics
# ============================================================================

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "$unrouted signal nets of $::env(TOP_DB) have no wire, so it has no parasitics to hand off"
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/lkf_top.spef
