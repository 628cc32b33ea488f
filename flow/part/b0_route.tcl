# ----------------------------------------------------------------------------
# b0_route.tcl -- detailed route of revision B0 from its global-route guides
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl
load_checkpoint eco_placed SS
set_wire_parasitics

set block [ord::get_db_block]

# ============================================================================
# Wires
# ============================================================================

# The B0 ECO leaves about 2,600 nets without a wire: those whose pins it
# changed and those that its incremental global route moved beside them.
# Routed in scratch sessions against A0's wires held fixed (A0's ECO route),
# such a set did not converge (17,955 violations after four passes of run
# B7). Every net keeps its guides from the incremental global route, so
# every signal and clock wire is taken off and the router routes the whole
# partition from those guides, as the A0 route stage does from its own. The
# cells, their places and the power grid stay as the ECO left them.
set routable 0
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr routable
  if {[llength [$net getGuides]] == 0} {
    error "net [$net getName] has no guides to route"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "B0 route: $routable nets to route, $destroyed wires taken off"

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
