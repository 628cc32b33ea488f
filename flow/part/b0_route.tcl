# ----------------------------------------------------------------------------
# b0_route.tcl -- detailed route of revision B0 from its global route
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl
load_checkpoint eco_global_route SS
set_wire_parasitics

set block [ord::get_db_block]

# ============================================================================
# Detailed routing
# ============================================================================

# As the A0 route stage: M2 to M6 from set_routing_layers, twenty passes at
# most, so that a route that does not converge still leaves a database with
# its violations in the report.
detailed_route \
  -droute_end_iter        20 \
  -output_drc             $build_dir/route_drc.rpt \
  -drc_report_iter_step   10 \
  -verbose                1

foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    error "net [$net getName] has no wire after the route"
  }
}

check_antennas
write_db $build_dir/eco.odb
