# ----------------------------------------------------------------------------
# swap_vt.tcl -- partition SLVT and delay-cell swaps on the routed database
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl

# ============================================================================
# Session
# ============================================================================

# One corner a session, as in sign-off: setup and slew at SS on the routed
# database, then hold at FF on the result. The parasitics go in ahead of
# the constraints, because the port budgets take their reference register
# from the clock's mean arrival when the SDC is read.
set swap_phase  $::env(SWAP_PHASE)
set swap_corner [dict get {setup SS hold FF} $swap_phase]
set swap_start  $::env(SWAP_START)
set swap_out    ${swap_start}_vt
set session_db  [dict get [list setup $swap_start hold ${swap_out}_setup] $swap_phase]

read_db $build_dir/$session_db.odb
read_corner_libs $swap_corner $place_vts
set db    [ord::get_db]
set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${swap_out}_$swap_phase.spef
read_spef $build_dir/${swap_out}_$swap_phase.spef

set ::clock_tree_built 1
read_flow_constraints
read_sdc constraints/lkf_part_func_config.sdc
set_propagated_clock [all_clocks]
set_max_transition 320 [current_design]

source flow/common/swap.tcl

# ============================================================================
# Budget
# ============================================================================

# Revision B0 is A0's routed partition with the ECO. A0's own swaps, which
# change no footprint or wire, are taken over first, and every other change
# of an A0 cell counts against 2% of A0's standard cells, less the cells
# that the ECO added. A0 itself has no budget.
proc masters_of {file} {
  set other [odb::dbDatabase_create]
  odb::read_db $other $file
  set masters [dict create]
  set standard 0
  foreach inst [[[$other getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    dict set masters [$inst getName] [$master getName]
    if {[$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]]} {
      incr standard
    }
  }
  odb::dbDatabase_destroy $other
  return [list $masters $standard]
}

if {[info exists ::env(SWAP_BASE_DB)]} {
  lassign [masters_of $::env(SWAP_BASE_DB)] counted standard_cells
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $counted [$inst getName]]} {
      incr added
    }
  }
  set limit [expr {int(0.02 * $standard_cells) - $added}]
  puts "A0 cells that may still be resized: $limit (2% of $standard_cells, less $added added)"
} else {
  lassign [masters_of $build_dir/$swap_start.odb] counted
  set limit [dict size $counted]
}

# ============================================================================
# Swaps
# ============================================================================

set swapped [dict create]
if {$swap_phase eq "setup"} {
  if {[info exists ::env(SWAP_BASE_DB)]} {
    set taken 0
    dict for {name master} $counted {
      set inst [$block findInst $name]
      if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [$db findMaster $master]
        incr taken
      }
    }
    puts "A0 swaps taken over: $taken"
  }
  report_slack "before the swaps"
  repair_setup 10
  repair_slew

  # The hold session takes back only this session's own swaps.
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

set resized [changed]
puts [format "cells changed against the budget's base: %d (%d allowed)" $resized $limit]
if {$resized > $limit} {
  error "the swaps resize more cells than the ECO may"
}
report_checks -path_delay max -format slack_only -digits 1
report_checks -path_delay min -format slack_only -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -fields {cap slew fanout} -digits 1
report_checks -path_delay min -fields {cap slew fanout} -digits 1
