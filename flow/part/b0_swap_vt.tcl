# ----------------------------------------------------------------------------
# b0_swap_vt.tcl -- threshold-voltage swaps on the routed B0 partition
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl

# ============================================================================
# Start of the ECO count
# ============================================================================

# The ECO's budget counts against A0's routed database, as the ECO stage
# does. Cells that A0 lacks are the ECO's own, and their swaps are free.
set a0_db [odb::dbDatabase_create]
odb::read_db $a0_db $::env(A0_BUILD_DIR)/eco.odb
set a0_masters [dict create]
set standard_cells 0
foreach inst [[[$a0_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  dict set a0_masters [$inst getName] [$master getName]
  if {[$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]]} {
    incr standard_cells
  }
}
odb::dbDatabase_destroy $a0_db

# ============================================================================
# Timing on extracted parasitics
# ============================================================================

# One corner a session, as in sign-off: setup and slew at SS on B0's routed
# database, then the hold guard at FF on the result. The parasitics go in
# ahead of the constraints, because the port budgets take their reference
# register from the clock's mean arrival when the SDC is read.
set phase $::env(SWAP_PHASE)
set corner [dict get {setup SS hold FF} $phase]
set start  [dict get {setup eco hold eco_vt_setup} $phase]
read_db $build_dir/$start.odb
read_corner_libs $corner $place_vts
set db    [ord::get_db]
set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_vt_$phase.spef
read_spef $build_dir/eco_vt_$phase.spef

set ::clock_tree_built 1
read_flow_constraints
read_sdc constraints/lkf_part_func_config.sdc
set_propagated_clock [all_clocks]

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $a0_masters [$inst getName]]} {
    incr added
  }
}
set limit [expr {int(0.02 * $standard_cells) - $added}]
puts "A0 cells that may still be resized: $limit (2% of $standard_cells, less $added added)"

# ============================================================================
# Slack
# ============================================================================

proc worst {delay} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no $delay path"
  }
  return [get_property [lindex $paths 0] slack]
}

proc failing {delay count {margin 0}} {
  find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -slack_max $margin
}

# Each cell on the path with the delay from its input pin to its output pin
proc path_insts {path} {
  set delays  [dict create]
  set arrival {}
  foreach point [get_property $path points] {
    set pin  [get_property $point pin]
    set time [get_property $point arrival]
    if {![$pin is_top_level_port]} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![dict exists $delays $inst]} {
        dict set delays $inst 0.0
      } elseif {$arrival ne ""} {
        dict set delays $inst [expr {$time - $arrival}]
      }
    }
    set arrival $time
  }
  return $delays
}

proc report_slack {when} {
  global corner
  puts [format "%s at %s: setup %.1f ps, hold %.1f ps, setup misses %d, hold misses %d" $when $corner \
    [worst max] [worst min] [llength [failing max 100000]] [llength [failing min 100000]]]
}

report_slack "before the swaps"

# ============================================================================
# Swaps
# ============================================================================

# Each swap takes a cell's SLVT twin, which shares the footprint and pins of
# its RVT and LVT twins, so no wire changes.
proc fast_twin {master} {
  global db
  if {![regsub {_(R|L)$} [$master getName] {_SL} twin]} {
    return NULL
  }
  return [$db findMaster $twin]
}

proc swap {inst} {
  global swapped
  dict set swapped [$inst getName] [[$inst getMaster] getName]
  $inst swapMaster [fast_twin [$inst getMaster]]
}

# The ECO's copy of the routed database, with the masters of this session.
# Extraction rewrites the routed wires of the session's own database (4.4
# million shapes read back as 0.8 million), so that one is never written.
proc write_copy {from to} {
  global block
  set copy [odb::dbDatabase_create]
  odb::read_db $copy $from
  set copy_block [[$copy getChip] getBlock]
  foreach inst [$block getInsts] {
    set twin [$copy_block findInst [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[[$twin getMaster] getName] ne $master} {
      $twin swapMaster [$copy findMaster $master]
    }
  }
  odb::write_db $copy $to
}

proc a0_resized {} {
  global block a0_masters
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $a0_masters $name] && [dict get $a0_masters $name] ne [[$inst getMaster] getName]} {
      incr count
    }
  }
  return $count
}

if {$phase eq "setup"} {

  # ==========================================================================
  # Setup paths at SS
  # ==========================================================================

  # The ECO's own cells on paths under the margin go first. A0 cells count
  # against the ECO's budget, so each round takes the eight whose arcs add
  # up to the most delay over those paths. The margin of 10 ps covers the
  # new extraction after fill.
  set margin  10
  set swapped [dict create]
  for {set round 1} {$round <= 40} {incr round} {
    set chosen [dict create]
    foreach path [failing max 1000 $margin] {
      foreach inst [dict keys [path_insts $path]] {
        if {![dict exists $a0_masters [$inst getName]] && [fast_twin [$inst getMaster]] ne "NULL"} {
          dict set chosen $inst 1
        }
      }
    }
    foreach inst [dict keys $chosen] {
      swap $inst
    }
    report_slack "own cells, round $round, [dict size $chosen] swaps"
    if {[dict size $chosen] == 0} {
      break
    }
  }

  set resized 0
  for {set round 1} {$round <= 100 && $resized < $limit} {incr round} {
    set score [dict create]
    foreach path [failing max 1000 $margin] {
      dict for {inst delay} [path_insts $path] {
        if {[dict exists $a0_masters [$inst getName]] && [fast_twin [$inst getMaster]] ne "NULL"} {
          dict incr score $inst [expr {int(round($delay))}]
        }
      }
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $score]
    set chosen [lrange [dict keys $ranked] 0 [expr {min(7, $limit - $resized - 1)}]]
    foreach inst $chosen {
      swap $inst
      incr resized
    }
    report_slack "A0 cells, round $round, [llength $chosen] swaps"
    if {[llength $chosen] == 0} {
      break
    }
  }

  # ==========================================================================
  # Slew misses at SS
  # ==========================================================================

  # The driver of each net over sign-off's data slew limit (320 ps) is
  # swapped too, while the budget lasts. A stronger driver only shortens
  # its net's edges.
  set_max_transition 320 [current_design]
  proc slew_misses {} {
    global build_dir
    set file $build_dir/eco_vt_slew.rpt
    report_check_types -max_slew -violators > $file
    set channel [open $file]
    set pins {}
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
        if {$pin ni $pins} {
          lappend pins $pin
        }
      } elseif {[string match "*VIOLATED*" $line]} {
        error "unread slew report line: $line"
      }
    }
    close $channel
    return $pins
  }

  proc driver {name} {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    if {[get_property $pin direction] eq "output"} {
      return [sta::sta_to_db_inst [$pin instance]]
    }
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      return [sta::sta_to_db_inst [$other instance]]
    }
    return NULL
  }

  for {set round 1} {$round <= 5} {incr round} {
    set misses [slew_misses]
    set count 0
    foreach name $misses {
      set inst [driver $name]
      if {$inst eq "NULL" || [fast_twin [$inst getMaster]] eq "NULL"} {
        continue
      }
      if {[dict exists $a0_masters [$inst getName]]} {
        if {$resized >= $limit} {
          continue
        }
        incr resized
      }
      swap $inst
      incr count
    }
    report_slack "slew round $round, [llength $misses] pins over, $count swaps"
    if {$count == 0} {
      break
    }
  }
  puts "pins over the slew limit at SS: [llength [slew_misses]]"

  set report [open $build_dir/eco_vt_setup_swaps.rpt w]
  dict for {name master} $swapped {
    puts $report "$name $master"
  }
  close $report
  write_copy $build_dir/eco.odb $build_dir/eco_vt_setup.odb

} else {

  # ==========================================================================
  # Hold guard at FF
  # ==========================================================================

  # A swapped cell on a path that misses hold at FF gets its old master back.
  set swapped [dict create]
  set report  [open $build_dir/eco_vt_setup_swaps.rpt]
  foreach line [split [string trim [read $report]] "\n"] {
    dict set swapped {*}$line
  }
  close $report
  for {set round 1} {$round <= 10} {incr round} {
    set count 0
    foreach path [failing min 400] {
      foreach inst [dict keys [path_insts $path]] {
        set name [$inst getName]
        if {[dict exists $swapped $name]} {
          $inst swapMaster [$db findMaster [dict get $swapped $name]]
          dict unset swapped $name
          incr count
        }
      }
    }
    report_slack "hold round $round, $count swaps taken back"
    if {$count == 0} {
      break
    }
  }
  puts "swapped cells kept: [dict size $swapped]"
  write_copy $build_dir/eco_vt_setup.odb $build_dir/eco_vt.odb
}

# ============================================================================
# Budget
# ============================================================================

set resized [a0_resized]
puts [format "A0 cells resized: %d (%d allowed)" $resized $limit]
if {$resized > $limit} {
  error "the swaps resize more A0 cells than the ECO may"
}
report_checks -path_delay max -format slack_only -digits 1
report_checks -path_delay min -format slack_only -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -fields {cap slew fanout} -digits 1
report_checks -path_delay min -fields {cap slew fanout} -digits 1
