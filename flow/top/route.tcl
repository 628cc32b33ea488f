# ----------------------------------------------------------------------------
# route.tcl -- top detailed route on M2 to M7
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl

read_db $build_dir/global_route.odb

# The router takes its layers from set_routing_layers, as global route did.
set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# Detailed route
# ============================================================================

# The router stops after twenty passes, or after ROUTE_END_ITER for a
# first look at a dirty layout, so that a route that does not converge
# still leaves a database, with its violations in the report; the count is
# written beside it and sign-off's DRC and routing checks judge it.
set end_iter [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 20}]
puts "detailed route: at most $end_iter passes"
detailed_route \
  -droute_end_iter      $end_iter \
  -output_drc           $build_dir/route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose              1

set violations [detailed_route_num_drvs]
set fh [open $build_dir/route_violations.txt w]
puts $fh "detailed route violations: $violations"
close $fh
puts "detailed route ended with $violations violations"

check_antennas
write_db $build_dir/route.odb
