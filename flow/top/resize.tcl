# ----------------------------------------------------------------------------
# resize.tcl -- electrical repair, legalization and placement checks
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl

set view_dir $::env(VIEW_DIR)

read_db $build_dir/scan_stitch.odb
read_corner_libs SS $place_vts
read_liberty $view_dir/lkf_part_SS.lib
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set signal_layers M2-M7
set_wire_parasitics
set_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]

# ============================================================================
# Electrical repair and legalization
# ============================================================================

# The broadcast and merge nets run the length of the spine, so slew and
# capacitance are mended before timing is read. The cells are then
# legalized, inside their fences, so that the grid check below sees them on
# their rows.
estimate_parasitics -placement

# Every port gets a buffer of its own, the channel inputs into the
# partitions' value pins too. buffer_ports skips the clocks and the inputs
# under case analysis.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Channel port buffers
# A channel port's buffer stands in the edge channel rows at its port's
# height. Left to the row mover below, these buffers went to the spine,
# 190 um from their ports, and the channel inputs lost 140 ps (run T16).
# The legalizer places them once, and from then on they stay fixed and keep
# their size. A fixed buffer that repair widened stood past its row's end.
set die_middle   [expr {[[$block getDieArea] xMax] / 2}]
set edge_buffers [dict create]
foreach bterm [$block getBTerms] {
  if {![string match ch* [$bterm getName]]} {
    continue
  }
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "BUFx4_ASAP7_75t_R"} {
      set buffer [$iterm getInst]
      break
    }
  }
  if {$buffer eq ""} {
    error "channel port [$bterm getName] has no buffer"
  }
  set port  [$bterm getBBox]
  set side  [expr {[$port xMin] < $die_middle ? "west" : "east"}]
  set row_x [expr {$side eq "west" ? 1e12 : -1e12}]
  foreach row [$block getRows] {
    if {[string match ${side}_row_* [$row getName]]} {
      set row_box [$row getBBox]
      set row_x [expr {$side eq "west" ? min($row_x, [$row_box xMin]) : max($row_x, [$row_box xMax])}]
    }
  }
  set width [[$buffer getMaster] getWidth]
  set x [expr {$side eq "west" ? $row_x + 2 * $width : $row_x - 3 * $width}]
  $buffer setLocation $x [expr {([$port yMin] + [$port yMax]) / 2}]
  dict set edge_buffers [$buffer getName] $buffer
}
puts "channel port buffers beside their ports: [dict size $edge_buffers]"

# scan_en reaches every scan flop from its port. It gets a buffer of its own
# beside the port, whose loads repair_design then splits. The SDC holds it
# by case analysis, and repair_design leaves a constant net alone (7,330
# loads on one net at global route, run T7), so it is released for this
# repair only.
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en \
  -buffer_name input_scan_en -net_name scan_en_buffered
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup repair
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Global placement stops at an overflow of 0.30 and leaves cells over the
# partitions and in the channels, which have no rows. Placement blockages
# there would keep them out, but with them global placement finds no free
# area in the spine fences and diverges, so the legalizer is allowed to move
# cells up to 200 um instead.
#
# Each such cell is first moved to the nearest point of the spine's or the
# band's rows. Searching from over a partition, the legalizer had not placed
# 2,401 of them after 40 minutes (run T12).
proc row_area {prefix} {
  global block
  set box {}
  foreach row [$block getRows] {
    if {![string match ${prefix}_row_* [$row getName]]} {
      continue
    }
    set bbox [$row getBBox]
    set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {![llength $box]} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
        [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
  return $box
}
set areas [list [row_area spine] [row_area band]]
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $edge_buffers [$inst getName]]} {
    continue
  }
  set bbox   [$inst getBBox]
  set width  [expr {[$bbox xMax] - [$bbox xMin]}]
  set height [expr {[$bbox yMax] - [$bbox yMin]}]
  set x      [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set y      [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  set best   {}
  foreach area $areas {
    lassign $area lx ly ux uy
    set nx [expr {min(max($x, $lx + $width), $ux - $width)}]
    set ny [expr {min(max($y, $ly + $height), $uy - $height)}]
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $nx $ny]
    }
  }
  if {[lindex $best 0] > 0} {
    $inst setLocation [expr {[lindex $best 1] - $width / 2}] [expr {[lindex $best 2] - $height / 2}]
    incr moved
  }
}
puts "cells moved onto the row areas before legalization: $moved"

# The edge channels' placement blockages are lifted for the port buffers'
# only legalization.
set edge_blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend edge_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
detailed_placement -max_displacement {200 200}
dict for {name buffer} $edge_buffers {
  $buffer setPlacementStatus FIRM
  set_dont_touch [get_cells $name]
}

# The blockages come back around the port buffers' rows, since the placement
# check counts a cell under a blockage as off its row.
set pieces 0
foreach box $edge_blockages {
  lassign $box lx ly ux uy
  set taken {}
  dict for {name buffer} $edge_buffers {
    set cell [$buffer getBBox]
    if {[$cell xMax] > $lx && [$cell xMin] < $ux && [$cell yMax] > $ly && [$cell yMin] < $uy} {
      lappend taken [list [$cell yMin] [$cell yMax]]
    }
  }
  set bottom $ly
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span low high
    if {$low > $bottom} {
      odb::dbBlockage_create $block $lx $bottom $ux $low
      incr pieces
    }
    set bottom [expr {max($bottom, $high)}]
  }
  if {$bottom < $uy} {
    odb::dbBlockage_create $block $lx $bottom $ux $uy
    incr pieces
  }
}
puts "edge channel blockages around the port buffers: $pieces"

# Those moves cost over 100 ps on the paths between the spine and the north
# band (run T5), so the nets are repaired again from their legal places and
# the few new cells legalized.
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement -max_displacement {200 200}
check_placement -verbose

# Repair buffers join the supply nets only by the grid's connection rules.
# global_connect passes over cells under set_dont_touch, so the port
# buffers are released for it.
dict for {name buffer} $edge_buffers {
  unset_dont_touch [get_cells $name]
}
global_connect
dict for {name buffer} $edge_buffers {
  set_dont_touch [get_cells $name]
}

estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

set report $build_dir/place_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay max -from [get_clocks reg_clk] -to [get_clocks clk] -digits 1 >> $report
report_checks -path_delay max -from [get_clocks clk] -to [get_clocks reg_clk] -digits 1 >> $report
puts [format "worst setup slack at SS: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "total negative slack at SS: %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# Worst path into each unit, each partition and the output ports
set paths [open $build_dir/place_paths.rpt w]
puts $paths [format "%-18s %9s  %-44s %s" endpoints slack_ps startpoint endpoint]
set groups {}
foreach unit {u_reset_ctrl u_reg_front u_reg_file u_load_broadcast u_bitmap_merge u_result_out} {
  lappend groups $unit [get_pins -quiet -of_objects [get_cells -quiet $unit.*] -filter "direction == input"]
}
for {set index 0} {$index < 8} {incr index} {
  lappend groups u_spine$index [get_pins -quiet -of_objects [get_cells -quiet u_spine$index.*] -filter "direction == input"]
}
for {set index 0} {$index < 8} {incr index} {
  lappend groups u_part$index [get_pins -quiet u_part$index/* -filter "direction == input"]
}
lappend groups outputs [all_outputs]
foreach {label pins} $groups {
  set ends [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    puts $paths [format "%-18s %9s" $label "no paths"]
    continue
  }
  set path_end [lindex $ends 0]
  puts $paths [format "%-18s %9.1f  %-44s %s" $label \
    [sta::time_sta_ui [$path_end slack]] \
    [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
}
close $paths

# The picture is drawn without a display, by Qt's offscreen platform.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.5 -display_option {Layers/M7 false} $build_dir/place.png

# ============================================================================
# Checks
# ============================================================================

set failures {}

# Unconstrained endpoints and ports without delays
tee -variable setup_messages -quiet {check_setup -verbose}
if {[string trim $setup_messages] ne ""} {
  puts $setup_messages
  lappend failures "check_setup reports unconstrained or unclocked timing"
}

# Macros: inside the die, on the manufacturing grid, no overlap
set die  [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "[$inst getName] lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "[$inst getName] is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "[$inst getName] is not fixed"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "[$inst getName] overlaps $other"
    }
  }
  lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Supplies: every supply pin on a supply net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ============================================================================
# Floorplan report
# ============================================================================

# One line for each partition, fence and port, read by check_top_floorplan.py
proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

set floorplan [open $build_dir/floorplan_check.rpt w]
puts $floorplan "die [microns [$die xMax]] [microns [$die yMax]]"
puts $floorplan "routing $signal_layers"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    set halo_values {0 0 0 0}
  } else {
    set halo_values [list [microns [$halo xMin]] [microns [$halo yMin]] [microns [$halo xMax]] [microns [$halo yMax]]]
  }
  puts $floorplan "partition [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $halo_values"
}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set members 0
  set outside 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMin] || [$cell yMin] < [$box yMin] ||
          [$cell xMax] > [$box xMax] || [$cell yMax] > [$box yMax]} {
        incr outside
      }
    }
  }
  set prefix [string map {fence_ ""} [$region getName]]
  set unit_cells 0
  foreach inst [$block getInsts] {
    if {[string match "u_$prefix.*" [$inst getName]]} {
      incr unit_cells
    }
  }
  puts $floorplan "fence [$region getName] [$region getRegionType] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $members $unit_cells $outside"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $floorplan "pin [$bterm getName] [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
  }
}
close $floorplan

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures]} {
  error "placement checks failed:\n[join [lsort -unique $failures] \n]"
}

write_db $build_dir/placed.odb
