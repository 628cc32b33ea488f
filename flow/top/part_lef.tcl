# ----------------------------------------------------------------------------
# part_lef.tcl -- partition LEF abstract for the top
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl

read_db $::env(PART_DB)

# Every layer that the partition uses is blocked over its whole outline, so
# the top crosses the partitions on M7 only. The reserved M6 bands are not
# yet opened in this view.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/lkf_part.lef
