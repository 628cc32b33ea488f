# ----------------------------------------------------------------------------
# swap.tcl -- master swaps on a routed database, one corner a session
# ----------------------------------------------------------------------------

# A session that sources this file has read the routed database, one
# corner's Liberty, the parasitics and then the SDC, and sets swap_phase
# (setup at SS, hold at FF), swap_start and swap_out (database names in
# build_dir), counted (cells whose swaps count against the budget, with
# their masters in the counted database) and limit (that budget).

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
  global swap_corner
  puts [format "%s at %s: setup %.1f ps, hold %.1f ps, setup misses %d, hold misses %d" $when $swap_corner \
    [worst max] [worst min] [llength [failing max 100000]] [llength [failing min 100000]]]
}

# ============================================================================
# Swaps
# ============================================================================

# A threshold-voltage twin shares the footprint and pins of its cell, so no
# wire changes.
proc fast_twin {master} {
  global db
  if {![regsub {_(R|L)$} [$master getName] {_SL} twin]} {
    return NULL
  }
  return [$db findMaster $twin]
}

proc swap_to {inst master} {
  global swapped
  if {![dict exists $swapped [$inst getName]]} {
    dict set swapped [$inst getName] [[$inst getMaster] getName]
  }
  $inst swapMaster $master
}

proc changed {} {
  global block counted
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $counted $name] && [dict get $counted $name] ne [[$inst getMaster] getName]} {
      incr count
    }
  }
  return $count
}

# Extraction rewrites the routed wires of the session's own database (4.4
# million shapes of B0's partition read back as 0.8 million), so the
# session's masters go onto a fresh copy of the start database instead.
proc write_copy {from to} {
  global block
  set copy [odb::dbDatabase_create]
  odb::read_db $copy $from
  set copy_block [[$copy getChip] getBlock]
  foreach inst [$block getInsts] {
    set twin   [$copy_block findInst [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[[$twin getMaster] getName] ne $master} {
      $twin swapMaster [$copy findMaster $master]
    }
  }
  odb::write_db $copy $to
}

# ============================================================================
# Pin access of a swapped master
# ============================================================================

# A delay cell in a buffer's place has other pin and obstruction shapes on
# M1. The swap stands only where every via that reached the buffer's area
# from M2 lands on its own pin, clear of the cell's other M1 shapes.
set m1_spacing 18

proc placed_box {inst box} {
  lassign [$inst getLocation] x y
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign $box x0 y0 x1 y1
  switch [$inst getOrient] {
    R0    { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
    MX    { return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
    MY    { return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
    R180  { return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
  }
  error "[$inst getName]: orientation [$inst getOrient] not handled"
}

proc overlaps {a b gap} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 + $gap && $bx0 < $ax1 + $gap && $ay0 < $by1 + $gap && $by0 < $ay1 + $gap}
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# Boxes of a net's wire that meet M1 inside a cell: V1 vias and M1 segments
proc m1_boxes {net cell} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set paths  [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set shaped [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shaped]} {
      set shape [$shaped cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ne "M1"} {
        continue
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[overlaps $box $cell 0]} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

proc pins_reached {inst cell} {
  global m1_spacing
  set shapes [dict create]
  foreach iterm [$inst getITerms] {
    set rects {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq "M1"} {
        lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    dict set shapes $iterm $rects
  }
  set blocked {}
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "M1"} {
      lappend blocked [placed_box $inst [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set others $blocked
    dict for {other rects} $shapes {
      if {$other ne $iterm} {
        lappend others {*}$rects
      }
    }
    foreach box [m1_boxes $net $cell] {
      lassign $box x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set landed 0
      foreach rect [dict get $shapes $iterm] {
        if {[inside $x $y $rect]} {
          set landed 1
        }
      }
      if {!$landed} {
        return 0
      }
      foreach rect $others {
        if {[overlaps $box $rect $m1_spacing]} {
          return 0
        }
      }
    }
  }
  return 1
}

# ============================================================================
# Setup at SS
# ============================================================================

# Cells that do not count go first, on every path under the margin. Counted
# cells follow eight a round, ranked by their arcs' delay summed over those
# paths, while the budget lasts. The margin of 10 ps covers the new
# extraction after fill.
proc repair_setup {margin} {
  global counted limit
  for {set round 1} {$round <= 40} {incr round} {
    set chosen [dict create]
    foreach path [failing max 1000 $margin] {
      foreach inst [dict keys [path_insts $path]] {
        if {![dict exists $counted [$inst getName]] && [fast_twin [$inst getMaster]] ne "NULL"} {
          dict set chosen $inst 1
        }
      }
    }
    foreach inst [dict keys $chosen] {
      swap_to $inst [fast_twin [$inst getMaster]]
    }
    report_slack "free cells, round $round, [dict size $chosen] swaps"
    if {[dict size $chosen] == 0} {
      break
    }
  }
  for {set round 1} {$round <= 200} {incr round} {
    set room [expr {$limit - [changed]}]
    set score [dict create]
    foreach path [failing max 1000 $margin] {
      dict for {inst delay} [path_insts $path] {
        if {[dict exists $counted [$inst getName]] && [fast_twin [$inst getMaster]] ne "NULL"} {
          dict incr score $inst [expr {int(round($delay))}]
        }
      }
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $score]
    set chosen [lrange [dict keys $ranked] 0 [expr {min(7, $room - 1)}]]
    foreach inst $chosen {
      swap_to $inst [fast_twin [$inst getMaster]]
    }
    report_slack "counted cells, round $round, [llength $chosen] swaps"
    if {[llength $chosen] == 0} {
      break
    }
  }
}

# ============================================================================
# Slew at SS
# ============================================================================

proc slew_misses {} {
  global build_dir
  set file $build_dir/swap_slew.rpt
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

# The driver of each net over the limit takes its SLVT twin while the budget
# lasts. A stronger driver only shortens its net's edges.
proc repair_slew {} {
  global counted limit
  for {set round 1} {$round <= 5} {incr round} {
    set misses [slew_misses]
    set count 0
    foreach name $misses {
      set inst [driver $name]
      if {$inst eq "NULL" || [fast_twin [$inst getMaster]] eq "NULL"} {
        continue
      }
      if {[dict exists $counted [$inst getName]] && [changed] >= $limit} {
        continue
      }
      swap_to $inst [fast_twin [$inst getMaster]]
      incr count
    }
    report_slack "slew round $round, [llength $misses] pins over, $count swaps"
    if {$count == 0} {
      break
    }
  }
  puts "pins over the slew limit: [llength [slew_misses]]"
}

# ============================================================================
# Hold at FF
# ============================================================================

# A swap of the setup session on a path that misses hold is taken back.
# Then a BUFx2 on a path that still misses becomes a delay cell of its size
# or one site smaller, where its pins stay reached, one cell a path and
# round. A gap of one site takes a filler in the final stage.
proc repair_hold {} {
  global db counted limit
  for {set round 1} {$round <= 10} {incr round} {
    set count 0
    foreach insts [lmap path [failing min 400] {dict keys [path_insts $path]}] {
      foreach inst $insts {
        set name [$inst getName]
        if {[dict exists $::setup_swaps $name]} {
          $inst swapMaster [$db findMaster [dict get $::setup_swaps $name]]
          dict unset ::setup_swaps $name
          incr count
        }
      }
    }
    report_slack "hold round $round, $count setup swaps taken back"
    if {$count == 0} {
      break
    }
  }
  set delay_cells [lmap name {HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R} {$db findMaster $name}]
  for {set round 1} {$round <= 10} {incr round} {
    set count 0
    foreach insts [lmap path [failing min 400] {dict keys [path_insts $path]}] {
      foreach inst $insts {
        if {![string match BUFx2_ASAP7_75t_* [[$inst getMaster] getName]]
            || ([dict exists $counted [$inst getName]] && [changed] >= $limit)} {
          continue
        }
        set master [$inst getMaster]
        set box    [$inst getBBox]
        set cell   [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set chosen NULL
        foreach delay_cell $delay_cells {
          $inst swapMaster $delay_cell
          set reached [pins_reached $inst $cell]
          $inst swapMaster $master
          if {$reached} {
            set chosen $delay_cell
            break
          }
        }
        if {$chosen ne "NULL"} {
          swap_to $inst $chosen
          incr count
          break
        }
      }
    }
    report_slack "hold round $round, $count delay cells"
    if {$count == 0} {
      break
    }
  }

  # A miss with no such buffer: the capturing register takes the flavour
  # that leaves the fewest hold misses, then the best worst slack.
  # Path ends do not outlive a netlist change, so the registers are listed
  # first.
  set registers {}
  foreach path [failing min 400] {
    set pin [get_property $path endpoint]
    if {![$pin is_top_level_port]} {
      lappend registers [sta::sta_to_db_inst [$pin instance]]
    }
  }
  foreach inst [lsort -unique $registers] {
    set master [$inst getMaster]
    if {![regexp {^(.*)_(R|L|SL)$} [$master getName] -> base flavour]
        || ([dict exists $counted [$inst getName]] && [changed] >= $limit)} {
      continue
    }
    set best $master
    set best_misses [llength [failing min 100000]]
    set best_slack  [worst min]
    foreach other {R L SL} {
      set twin [$db findMaster ${base}_$other]
      if {$other eq $flavour || $twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      set misses [llength [failing min 100000]]
      set slack  [worst min]
      if {$misses < $best_misses || ($misses == $best_misses && $slack > $best_slack)} {
        set best $twin
        set best_misses $misses
        set best_slack  $slack
      }
      $inst swapMaster $master
    }
    if {$best ne $master} {
      swap_to $inst $best
    }
  }
  report_slack "hold, capturing registers"
}
