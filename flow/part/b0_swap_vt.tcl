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

load_checkpoint_corners eco
set ::clock_tree_built 1
read_flow_constraints
read_sdc constraints/lkf_part_func_config.sdc
set_wire_parasitics
set_propagated_clock [all_clocks]

set db    [ord::get_db]
set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_vt_start.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/eco_vt_start.spef
}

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

proc worst {delay corner} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no $delay path at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

proc failing {delay corner count {margin 0}} {
  find_timing_paths -path_delay $delay -scenes $corner -group_path_count $count \
    -endpoint_path_count 1 -slack_max $margin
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
  puts [format "%s: setup %.1f ps at SS, hold %.1f ps at FF, SS setup misses %d, FF hold misses %d" $when \
    [worst max SS] [worst min FF] [llength [failing max SS 100000]] [llength [failing min FF 100000]]]
}

report_slack "before the swaps"

# ============================================================================
# Swaps on the failing setup paths
# ============================================================================

# Each cell on a failing path at SS is swapped to SLVT, which shares the
# footprint and pins of its RVT and LVT twins, so no wire changes. The
# ECO's own cells go first. A0 cells count against the ECO's budget, so each
# round takes the eight whose arcs add up to the most delay over all failing
# paths. Swaps go on to a margin of 10 ps, since sign-off extracts again
# after fill.
set margin 10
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

set swapped [dict create]
for {set round 1} {$round <= 40} {incr round} {
  set chosen [dict create]
  foreach path [failing max SS 1000 $margin] {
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
  foreach path [failing max SS 1000 $margin] {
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

# ============================================================================
# Swaps on slew misses
# ============================================================================

# The driver of each net with a slew miss at SS is swapped too, while the
# budget lasts. A stronger driver only shortens its net's edges. The limit
# is sign-off's data slew limit of 320 ps.
set_max_transition 320 [current_design]
proc slew_misses {} {
  global build_dir
  set file $build_dir/eco_vt_slew.rpt
  report_check_types -max_slew -violators -scenes SS > $file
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

# ============================================================================
# Hold guard
# ============================================================================

# A swapped cell on a path that misses hold at FF gets its old master back.
for {set round 1} {$round <= 10} {incr round} {
  set count 0
  foreach path [failing min FF 400] {
    foreach inst [dict keys [path_insts $path]] {
      set name [$inst getName]
      if {![dict exists $swapped $name]} {
        continue
      }
      $inst swapMaster [$db findMaster [dict get $swapped $name]]
      dict unset swapped $name
      if {[dict exists $a0_masters $name]} {
        incr resized -1
      }
      incr count
    }
  }
  report_slack "hold round $round, $count swaps taken back"
  if {$count == 0} {
    break
  }
}

# ============================================================================
# Results
# ============================================================================

set report [open $build_dir/eco_vt_swaps.rpt w]
dict for {name master} $swapped {
  puts $report "$name $master [[[$block findInst $name] getMaster] getName]"
}
close $report
puts [format "swapped cells: %d, of them A0 cells %d (%d allowed)" [dict size $swapped] $resized $limit]
if {$resized > $limit} {
  error "the swaps resize more A0 cells than the ECO may"
}

foreach corner {SS FF} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes SS -fields {cap slew fanout} -digits 1

write_db $build_dir/eco_vt.odb
