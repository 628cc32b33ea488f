# ----------------------------------------------------------------------------
# global_route.tcl -- top global route and repair on its parasitics
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl

set view_dir $::env(VIEW_DIR)
set corners  {SS FF}

read_db $build_dir/cts.odb
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [corner_libs $corner $place_vts] $macro_libs $view_dir/lkf_part_$corner.lib] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Signal nets stay on M2 to M7, the specification's layers for the top.
# Runs T20 to R2 gave them M8 as well, which cleared the north band's
# overflow but put 1,583 nets on M8 (R2's sign-off). On M2 to M7 the
# partitions leave the north band, their reserved M6 bands and the channels
# as the only horizontal routes, and the router cleared the band's
# overflow by sending 116 nets 700 to 860 um around through the channels
# between partition rows (run T19).
set signal_layers M2-M7
set clock_layers  M4-M7
set_wire_parasitics
set_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]

proc report_slack {label} {
  puts "slack $label"
  foreach corner {SS FF} {
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
  }
  report_tns -max -digits 1
}

# ============================================================================
# Global route
# ============================================================================

# The partitions block M1 to M6 over their outlines, so the spine, the north
# band and the channels carry every top net below M7. Pin access comes first,
# so that the guides reach the points that the detailed router will use.
#
# M2 and M3 give up more of their capacity to the cells' pin access, as in
# the partition. Run T14 reached zero overflow with 0.05 on M4 and nothing
# on M6, which planned the north band and the spine's north end at nearly
# every track, and the detailed router could not realize it (run T15).
# With 0.20 on M4 to M6 and 0.15 on M7, the 30 um band still overflowed by
# 354 between x 100 and 200 um, and 296 more spilled onto M7 over u_part0
# (run T16). With M8 free for the top's nets, the band reached zero
# overflow without a rip-up round at 0.10 on M4 and 0.05 on M6 (run T20),
# but the detailed router then failed in the band, and most of all on M4
# (4,706 of 17,208 violations after two passes, run T21). M4 and M6 now
# keep 0.25 and 0.20, which sends more of the band's horizontal wiring to
# M6. M7, which carries only the top's straps over the partitions, keeps
# 0.10.
foreach {layer adjustment} {M2 0.40 M3 0.35 M4 0.25 M5 0.20 M6 0.20 M7 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Clock nets with every pin in the north band lose the tree's non-default
# rule (double spacing). They are short gated branches, and the router took
# the rule off them one by one anyway, restarting its overflow iterations
# each time (run T13). The trunk and the spine keep it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band_bottom 1e9
foreach row [$block getRows] {
  if {[string match band_row_* [$row getName]]} {
    set band_bottom [expr {min($band_bottom, [[$row getBBox] yMin])}]
  }
}
set band_bottom [expr {$band_bottom - round(2.2 * $dbu)}]
set released 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set inside 1
  foreach iterm [$net getITerms] {
    if {[[$iterm getBBox] yMin] < $band_bottom} {
      set inside 0
      break
    }
  }
  if {$inside && [llength [$net getBTerms]] == 0} {
    $net setNonDefaultRule NULL
    incr released
  }
}
puts "clock nets in the north band without the non-default rule: $released"

pin_access
set congestion_file $build_dir/global_route_congestion.rpt

# With 30 rounds of rip-up, 13 overflow were left, 10 of them on one clock
# net routed up an M7 strap column over u_part0 (run T16). The stage takes
# 100 rounds, as the partition's does.
#
# Congestion is allowed so that a route with overflow still leaves its
# report, a database and a picture to read. Any overflow then stops the
# stage.
proc route_globally {label} {
  global build_dir congestion_file
  file delete -force $congestion_file
  tee -variable route_messages [list global_route -allow_congestion -congestion_iterations 100 \
    -congestion_report_file $congestion_file -verbose]
  if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_messages -> overflow]} {
    error "the global router wrote no congestion table ($label)"
  }
  if {$overflow > 0} {
    write_db $build_dir/global_route_congested.odb
    set ::env(QT_QPA_PLATFORM) offscreen
    catch {
      save_image -resolution 0.5 -display_option {{Heat Maps/Routing Congestion} true} \
        $build_dir/global_route_congestion.png
    }
    error "global route ($label) left an overflow of $overflow, see $congestion_file"
  }
}

route_globally "first"

estimate_parasitics -global_routing
report_slack "global route"

# The worst paths before any repair, so that a repair that does not end
# still leaves them to read (run T18: setup -5,677.9 ps and hold -887.4 ps
# at SS before repair, and repair_design ran into the stage's limit).
foreach corner $corners {
  set unrepaired $build_dir/global_route_unrepaired_$corner.rpt
  report_checks -path_delay max -scenes $corner -fields {fanout cap slew} -digits 1 > $unrepaired
  report_checks -path_delay min -scenes $corner -fields {fanout cap slew} -digits 1 >> $unrepaired
}

# ============================================================================
# Repair on routed parasitics
# ============================================================================

# Setup at SS and hold at both corners, with the delay cells free for hold
# as in the tree stage. Setup repair on routed parasitics reroutes after
# every batch of moves, and on the partition it did not end within an hour
# (run P8), so it works on the worst path only, for at most ten passes.
# Only the nets that the repair and legalization touched are routed again.
# The channel ports' nets end on fixed buffers under set_dont_touch, so
# hold repair stopped on them (RSZ-3009 on ch5_tuser[14], run T16). Those
# nets are held too, and hold delay goes after the buffers.
set port_nets {}
foreach bterm [$block getBTerms] {
  if {[string match ch* [$bterm getName]]} {
    lappend port_nets [[$bterm getNet] getName]
  }
}
set_dont_touch [get_nets $port_nets]

# Each move of the repairs below reroutes the nets it touched, with the
# router's rip-up rounds. After 100 rounds the band sits at zero overflow
# with nothing to spare, so a reroute that adds one overflow ran all 100
# rounds again for every hold buffer: hold repair had not ended after an
# hour (run T17, grt::Graph2D::updateCongestionHistory under
# rsz::RepairHold::makeHoldDelay). The repairs' reroutes take 5 rounds, and
# the global route after legalization takes the full 100 again. That
# did not save the hold repair (see below).
grt::set_congestion_iterations 5

# The scan enable nets are repaired too, without their case analysis (see
# the tree stage).
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 0 -max_passes 10

# Hold is repaired with 20 ps to spare. With 6 ps, the spine's
# configuration paths into the partitions missed by 13 to 16 ps after the
# detailed route (run T15), worst at TT, which the flow does not repair.
#
# On global-route parasitics every hold buffer reroutes its nets, and each
# reroute walks the whole grid for its overflow: with 5 rounds, as with
# 100, hold repair for 2,018 endpoints had not ended after 20 minutes
# (run T17, grt::FastRouteCore::run under rsz::RepairHold::makeHoldDelay).
# Hold is therefore repaired on placement parasitics, with the clock wires
# on M5 as in the tree stage, and the slack on global-route parasitics is
# reported again after the global route below.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 20 -max_buffer_percent 40
set_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]

grt::set_congestion_iterations 100

# The hold buffers came on placement parasitics, so the global router never
# saw their nets, and an incremental route after legalization crashed on
# the first of them (run T20: signal 11 in grt::GlobalRouter::addDirtyNet
# under dpl::Opendp::updateDbInstLocations), so the cells are legalized
# and every net is routed again.
detailed_placement -max_displacement {200 200}
global_connect
check_placement
route_globally "after repair"

estimate_parasitics -global_routing
report_slack "after repair"

# ============================================================================
# Antennas
# ============================================================================

# The kit's technology LEF has no antenna rules and its library no diode,
# so there is nothing for repair_antennas to insert. The check still runs,
# and any violation it finds stops the stage.
tee -variable antenna_messages {check_antennas -report_file $build_dir/antenna.rpt}
if {![regexp {Found 0 net violations} $antenna_messages]} {
  error "antenna check did not report zero violations"
}

# ============================================================================
# Reports
# ============================================================================

set report $build_dir/global_route_timing.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -digits 1 >> $report
  report_checks -path_delay max -scenes $corner -group_path_count 40 -endpoint_path_count 1 \
    -format summary -digits 1 > $build_dir/global_route_paths_$corner.rpt
}

write_db $build_dir/global_route.odb
