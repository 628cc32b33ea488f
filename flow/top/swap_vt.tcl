# ----------------------------------------------------------------------------
# swap_vt.tcl -- top SLVT and delay-cell swaps on the routed database
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl

# ============================================================================
# Session
# ============================================================================

# One corner a session, as in sign-off, with the partition's view of that
# corner: setup and slew at SS, then hold at FF on the result. The
# parasitics go in ahead of the SDC, as the partition's stage does.
set view_dir    $::env(VIEW_DIR)
set swap_phase  $::env(SWAP_PHASE)
set swap_corner [dict get {setup SS hold FF} $swap_phase]
set swap_start  $::env(SWAP_START)
set swap_out    ${swap_start}_vt
set session_db  [dict get [list setup $swap_start hold ${swap_out}_setup] $swap_phase]

read_db $build_dir/$session_db.odb
read_corner_libs $swap_corner $place_vts
read_liberty $view_dir/lkf_part_$swap_corner.lib
set db    [ord::get_db]
set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${swap_out}_$swap_phase.spef
read_spef $build_dir/${swap_out}_$swap_phase.spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_max_transition 320 [current_design]

source flow/common/swap.tcl

# The top has no ECO budget. The earlier stages keep SLVT out, since sizing,
# buffers and clones reached the same slack there (run T23); on the routed
# top a swap is the only change that needs no new wire.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $build_dir/$swap_start.odb
set counted [dict create]
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  dict set counted [$inst getName] [[$inst getMaster] getName]
}
odb::dbDatabase_destroy $start_db
set limit [dict size $counted]

# ============================================================================
# Swaps
# ============================================================================

set swapped [dict create]
if {$swap_phase eq "setup"} {
  report_slack "before the swaps"
  repair_setup 10
  repair_slew
  set channel [open $build_dir/${swap_out}_setup.rpt w]
  dict for {name master} $swapped {
    puts $channel "$name $master"
  }
  close $channel
  write_copy $build_dir/$swap_start.odb $build_dir/${swap_out}_setup.odb
} else {
  set setup_swaps [dict create]
  set channel [open $build_dir/${swap_out}_setup.rpt]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {$line ne ""} {
      dict set setup_swaps {*}$line
    }
  }
  close $channel
  report_slack "before the swaps"
  repair_hold
  write_copy $build_dir/${swap_out}_setup.odb $build_dir/$swap_out.odb
}

# ============================================================================
# Result
# ============================================================================

puts "cells changed: [changed]"
report_checks -path_delay max -format slack_only -digits 1
report_checks -path_delay min -format slack_only -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -fields {cap slew fanout} -digits 1
report_checks -path_delay min -fields {cap slew fanout} -digits 1
