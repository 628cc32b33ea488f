# ----------------------------------------------------------------------------
# resize.tcl -- port buffers, electrical repair and legalization
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl
load_checkpoint scan_stitch SS
read_sdc $::env(SDC_FILE)
set_wire_parasitics
set_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]

# ============================================================================
# Port buffers and electrical repair
# ============================================================================

# buffer_ports skips an input under case analysis, so scan_en gets its
# buffer by hand. Its loads, one for every flop, are then split by
# repair_design.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en \
  -buffer_name input_scan_en -net_name scan_en_buffered

repair_design

# ============================================================================
# Setup repair
# ============================================================================

# SLVT enters here only, to stay within its 28% share of the cells.
estimate_parasitics -placement
set_dont_use $dont_use_cells
repair_timing -setup -repair_tns 100
set_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]

detailed_placement
check_placement

# New buffers have their supply pins joined by the rules the grid stage left.
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

write_db $build_dir/placed.odb
