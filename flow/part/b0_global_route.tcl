# ----------------------------------------------------------------------------
# b0_global_route.tcl -- global route of revision B0, every wire taken off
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
# B7), and neither did the whole partition from the guides of the ECO's
# incremental global route, which ran without the A0 route's layer
# adjustments (3,246 violations after nine passes, run B10). Every signal
# and clock wire is therefore taken off, and the partition is routed
# globally and then in detail as the A0 route stages do. The cells, their
# places and the power grid stay as the ECO left them.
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
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "B0 route: $routable nets to route, $destroyed wires taken off"

# ============================================================================
# Global routing
# ============================================================================

# The A0 global-route stage's capacities and pin access
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.2
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build_dir/route_congestion.rpt -verbose
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
    error "net [$net getName] has no guides to route"
  }
}

write_db $build_dir/eco_global_route.odb
