# ----------------------------------------------------------------------------
# route.tcl -- top detailed route on M2 to M7
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl

read_db $build_dir/global_route.odb

# ============================================================================
# Detailed route
# ============================================================================

# The router stops after twenty passes. A route that ends with violations
# is kept under another name for reading, and stops the stage.
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -droute_end_iter      20 \
  -output_drc           $build_dir/route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose              1

set violations [detailed_route_num_drvs]
if {$violations > 0} {
  write_db $build_dir/route_violations.odb
  error "detailed route ended with $violations violations, see $build_dir/route_drc.rpt"
}

write_db $build_dir/route.odb
