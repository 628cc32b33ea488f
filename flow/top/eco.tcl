# ----------------------------------------------------------------------------
# eco.tcl -- timing repair and legalization on the routed top
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl

set view_dir $::env(VIEW_DIR)
set corners  {SS FF}

read_db $build_dir/route.odb
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [corner_libs $corner $place_vts] $macro_libs $view_dir/lkf_part_$corner.lib] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Layers as in the global-route stage
set signal_layers M2-M7
set clock_layers  M4-M7
set_wire_parasitics

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc report_slack {label} {
  puts "slack $label"
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    foreach path {max min} {
      puts [format "  %s %s  worst %8.1f ps  total %10.1f ps" $corner $path \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $path]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $path]]]
    }
  }
}

# ============================================================================
# Extracted parasitics
# ============================================================================

# Extraction runs in a session of its own, because extract_parasitics drops
# the router's patches from the wires it reads and this session writes the
# database. The SPEF is read back for each corner, as in the partition's ECO.
set spef    $build_dir/eco_extracted.spef
set extract $build_dir/eco_extract.tcl
set channel [open $extract w]
puts $channel "source flow/common/openroad.tcl"
puts $channel "read_db $build_dir/route.odb"
puts $channel "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
puts $channel "write_spef $spef"
close $channel
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $extract >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $spef
}
report_slack "before repair"

# ============================================================================
# Cells and nets before repair
# ============================================================================

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# ============================================================================
# Setup and hold
# ============================================================================

# On a wired database repair_timing takes its net trees and the estimates
# of changed nets from the global router, which skips wired nets and builds
# them from their guides. That build reached 1 of the 20 pins of net3754
# (RSZ-0074), and with an incremental route started the router stopped on
# a pin without a segment (GRT-0703). The repair therefore sees the top as
# placed. A changed net gets a Steiner estimate, and every other net keeps
# its extracted parasitics.
rename design_is_routed design_is_routed_wired
proc design_is_routed {args} {
  return 0
}
est::set_parasitics_src placement

# The channel ports' nets end on fixed buffers, as in the global-route stage
set port_nets {}
foreach bterm [$block getBTerms] {
  if {[string match ch* [$bterm getName]]} {
    lappend port_nets [[$bterm getNet] getName]
  }
}
set_dont_touch [get_nets $port_nets]

# SLVT stays out. With it, setup repair reached the same slack by 125 swaps
# to SLVT, and without it by sizing, buffering and cloning (run T23).
set_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 100
report_slack "after setup repair"

# Hold is repaired at both corners with the delay cells free
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 8 -max_buffer_percent 5
report_slack "after hold repair"

rename design_is_routed {}
rename design_is_routed_wired design_is_routed

# ============================================================================
# Legalization
# ============================================================================

# Cells that kept their place and master are locked, so that only new and
# resized cells find new sites.
set_placement_padding -global -left 0 -right 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" \
      && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -report_file_name $build_dir/eco_placement.rpt
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ============================================================================
# Changed cells and nets
# ============================================================================

# The north band starts at the top edge of the partitions' first row.
set band_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  }
}

set added   0
set resized 0
set moved   0
set in_band 0
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 2] ne [lindex $now 2]} {
    incr resized
  } elseif {[dict get $before $name] ne $now} {
    incr moved
  } else {
    continue
  }
  if {[[$inst getBBox] yMin] >= $band_bottom} {
    incr in_band
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# Nets that lost or gained a pin without a cell change, such as those of
# buffers that the repair removed
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}

# The changed nets lose their wires, so that a later route sees them as
# open. Their names go to a list for that route.
set channel [open $build_dir/eco_nets.txt w]
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $channel $name
}
close $channel

# ============================================================================
# Reports
# ============================================================================

set report $build_dir/eco_timing.rpt
set channel [open $report w]
puts $channel [format "cells added %d, resized %d, moved %d, removed %d" $added $resized $moved $removed]
puts $channel [format "changed cells in the north band (y >= %.3f um): %d" [expr {$band_bottom / double($dbu)}] $in_band]
puts $channel "nets to route again: [dict size $changed]"
close $channel
report_checks -path_delay max -scenes SS -digits 1 >> $report
report_checks -path_delay min -scenes FF -digits 1 >> $report
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 40 -endpoint_path_count 1 \
    -format summary -digits 1 > $build_dir/eco_paths_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 40 -endpoint_path_count 1 \
    -format summary -digits 1 >> $build_dir/eco_paths_$corner.rpt
}
report_slack "after legalization"
puts [format "cells added %d, resized %d, moved %d, removed %d, %d of them in the north band, nets to route again %d" \
  $added $resized $moved $removed $in_band [dict size $changed]]

global_connect
write_db $build_dir/eco_placed.odb
