# ----------------------------------------------------------------------------
# place.tcl -- timing- and routability-driven global placement
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl
load_checkpoint pdn SS
read_sdc $::env(SDC_FILE)
set_wire_parasitics

# SLVT is kept for timing repair after the clock tree.
set_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]

# ============================================================================
# Global placement
# ============================================================================

# The reserved M6 bands and the SRAMs' M1 to M4 obstructions already lower
# the router's capacity there; the adjustment covers the rest of each layer.
set_global_routing_layer_adjustment M2-M6 0.25

# Free rows are kept at a density of 0.55, so that repair and hold buffers
# find room near their pins without moving the placement far.
global_placement \
  -timing_driven \
  -routability_driven \
  -density 0.55

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

write_db $build_dir/place.odb
