# ----------------------------------------------------------------------------
# eco.tcl -- timing, slew and clock repair on the routed partition
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl
source flow/part/stall_reserve.tcl

set corners {SS FF}
read_db $build_dir/detail_route.odb
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [corner_libs $corner $place_vts] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_flow_constraints
read_sdc constraints/lkf_part_func_config.sdc
set_wire_parasitics
set_propagated_clock [all_clocks]
set_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]

set block    [ord::get_db_block]
set dbu      [$block getDefUnits]
set period   [get_property [get_clocks clk] period]

proc report_slack {label} {
  puts "slack $label"
  foreach corner {SS FF} {
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
  }
  report_tns -max -digits 1
}

# ============================================================================
# Extracted parasitics
# ============================================================================

# extract_parasitics with several corners loaded gave setup +91 ps where
# sign-off reads -153 ps on the same database (run P10). Written out and read
# back for each corner, the same extraction gives sign-off's figure.
#
# extract_parasitics also drops the router's patches from the wires that it
# reads (run P12: 128,752 in detail_route.odb, none in eco_placed.odb, and
# 20,275 M2 minimum-area rules broken in sign-off), so it runs in a session
# of its own.
set spef    $build_dir/eco_extracted.spef
set extract $build_dir/eco_extract.tcl
set channel [open $extract w]
puts $channel "source flow/common/openroad.tcl"
puts $channel "read_db $build_dir/detail_route.odb"
puts $channel "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
puts $channel "write_spef $spef"
close $channel
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $extract >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $spef
}
report_slack "before repair"

# Every cell's place and master and every net's pins, so that the nets of
# new, moved or resized cells and of changed connections can be routed again
# afterwards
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

global_route -start_incremental

# ============================================================================
# Port-register clock arrivals
# ============================================================================

# Registers on port paths must arrive within 5% of the period of the mean
# register arrival at every corner. SS has the widest spread, so it is
# balanced there, with the same case analysis on scan_en as the func mode.
proc arrival {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

proc port_registers {} {
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set registers [dict create]
  foreach port [get_ports *] {
    if {[get_name $port] in {clk scan_en VDD VSS}} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set found [get_fanout -from $port -endpoints_only -flat]
    } else {
      set found [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $found {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [dict exists $clock_pins [get_full_name $cell]]} {
        dict set registers [get_full_name $cell] [dict get $clock_pins [get_full_name $cell]]
      }
    }
  }
  return $registers
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

set_case_analysis 0 [get_ports scan_en]
set registers [port_registers]
set mean      [mean_clock_arrival clk SS]
set window    [expr {0.05 * $period}]
puts [format "port registers %d, mean arrival at SS %.1f ps, window %.1f ps" [dict size $registers] $mean $window]

# A late register, or the clock gate above it, takes its clock from the input
# of the buffer that drives it, which saves that buffer's delay. An early one
# gets a delay buffer on its clock pin.
set hops   [dict create]
set delays {}
proc driver_pin {pin} {
  return [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

# A hop moves a clock pin up one buffer, so the registers that it clocks
# launch earlier by the buffer's delay: their hold slack must cover it. Run
# P12 hopped u_scatter.f9_extra and u_suffix.p10_extra without that check and
# hold failed from u_scatter.f9_lanes into u_suffix.p10_cp.
proc clock_sinks {pin} {
  set cells {}
  set frontier [list $pin]
  for {set level 0} {$level < 4 && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach out $frontier {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        } else {
          lappend cells $cell
        }
      }
    }
    set frontier $next
  }
  return $cells
}

proc launch_hold_slack {cell} {
  if {[string match ICG* [get_property $cell ref_name]]} {
    set cells [clock_sinks [get_pins -of_objects $cell -filter "direction == output"]]
  } else {
    set cells [list $cell]
  }
  set worst 1e9
  foreach register $cells {
    foreach out [get_pins -quiet -of_objects $register -filter "direction == output"] {
      set slack [get_property $out slack_min]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# A hop lands only on a leaf net, one that already clocks a register or a
# clock gate. The nets above the leaves drive buffers only and are routed as
# trunks: run P12 hopped u_scatter.f9_extra onto clknet_3_6_0_clk_regs and
# its clock pin read 183.4 ps of slew at TT.
proc leaf_net {net} {
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $load] ref_name]]} {
      return 1
    }
  }
  return 0
}

dict for {name pin} $registers {
  set offset [expr {[arrival $pin SS] - $mean}]
  if {$offset > $window - 6} {
    set load $pin
    set gate ""
    for {set level 0} {$level < 4} {incr level} {
      set driver [driver_pin $load]
      if {$driver eq ""} {
        break
      }
      set cell [get_cells -of_objects $driver]
      if {[string match ICG* [get_property $cell ref_name]]} {
        set gate $cell
        break
      }
      set load [get_pins -of_objects $cell -filter "direction == input"]
    }
    set load   [expr {$gate ne "" ? [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] : $pin}]
    set driver [driver_pin $load]
    if {$driver eq "" || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
      puts "port register $name: no buffer to skip"
      continue
    }
    set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    set saved [expr {[arrival $driver SS] - [arrival $input SS]}]
    if {![leaf_net [get_nets -of_objects $input]]} {
      puts [format "port register %s: %.1f ps late, %s is above the leaves" $name $offset [get_full_name [get_nets -of_objects $input]]]
      continue
    }
    set hold [launch_hold_slack [get_cells -of_objects $load]]
    if {$hold - $saved < 5} {
      puts [format "port register %s: %.1f ps late, hold slack %.1f ps from its registers is under %.1f ps saved" $name $offset $hold $saved]
      continue
    }
    if {$offset - $saved < -$window + 10} {
      puts [format "port register %s: %.1f ps late, skipping %s would leave it early" $name $offset [get_full_name $driver]]
      continue
    }
    dict set hops [get_full_name $load] [list $load $input $offset $saved]
  } elseif {$offset < -$window + 8} {
    lappend delays [sta::sta_to_db_inst [get_cells -of_objects $pin]] $pin $offset
  }
}

dict for {pin_name hop} $hops {
  lassign $hop load input offset saved
  set iterm    [sta::sta_to_db_pin $load]
  set upstream [[sta::sta_to_db_pin $input] getNet]
  puts [format "clock hop %s from %s to %s (%.1f ps late, %.1f ps saved)" \
    $pin_name [[$iterm getNet] getName] [$upstream getName] $offset $saved]
  $iterm disconnect
  $iterm connect $upstream
}

foreach {register pin offset} $delays {
  lassign [centre $register] x y
  puts [format "clock delay on %s (%.1f ps early)" [get_full_name $pin] $offset]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -location [list $x $y] \
    -buffer_name eco_clock_delay_ -net_name eco_clock_delay_net
}
unset_case_analysis [get_ports scan_en]

# ============================================================================
# Clock-pin slew
# ============================================================================

# Clock pins must see at most 60 ps at TT, which is about 64 ps at SS, the
# worst corner loaded here. The pins over it hang on leaf buffers that the
# tree left far from their registers, or on a trunk net. A leaf buffer moves
# to the middle of its registers; a register on a trunk net gets a buffer of
# its own halfway along the wire.
set moved {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew <= 58} {
    continue
  }
  set name   [get_full_name $pin]
  set iterm  [sta::sta_to_db_pin $pin]
  set net    [$iterm getNet]
  set driver [driver_of $iterm]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    puts "clock slew at $name: driver is not a buffer"
    continue
  }
  set sinks {}
  set leaf 1
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      lappend sinks [$other getInst]
      if {[string match BUF* [[[$other getInst] getMaster] getName]]} {
        set leaf 0
      }
    }
  }
  if {$leaf} {
    if {[$driver getName] in $moved} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
      lassign [centre $sink] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round(($sum_x / [llength $sinks]) * $dbu - [[$driver getMaster] getWidth] / 2.0)}]
    set y [expr {round(($sum_y / [llength $sinks]) * $dbu - [[$driver getMaster] getHeight] / 2.0)}]
    puts [format "clock slew at %s (%.1f ps): %s moves from %s to %d %d" \
      $name $slew [$driver getName] [$driver getLocation] $x $y]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    lappend moved [$driver getName]
  } else {
    lassign [centre [$iterm getInst]] sink_x sink_y
    lassign [centre $driver] driver_x driver_y
    set x [expr {($sink_x + $driver_x) / 2.0}]
    set y [expr {($sink_y + $driver_y) / 2.0}]
    puts [format "clock slew at %s (%.1f ps): buffer at %.1f %.1f" $name $slew $x $y]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pin -location [list $x $y] \
      -buffer_name eco_clock_slew_ -net_name eco_clock_slew_net
  }
}

# ============================================================================
# Slew, setup and hold
# ============================================================================

repair_design -slew_margin 10

set_stall_reserve
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin 10 -repair_tns 100
set_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]
unset_stall_reserve

repair_timing -hold -hold_margin 8
report_slack "after repair"

# ============================================================================
# Legalization
# ============================================================================

# Cells that kept their place and master are locked, so that only new,
# resized and moved cells find new sites.
set_placement_padding -global -left 0 -right 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" \
      && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]] \
      && $name ni $moved} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ============================================================================
# Nets to route again
# ============================================================================

set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}

# Nets that lost or gained a pin without a cell change, such as the clock
# hops and the nets of buffers that the repair removed
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}

puts "cells changed: [expr {[llength [$block getInsts]] - [llength $locked]}], nets to route again: [dict size $changed]"
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
global_connect
write_db $build_dir/eco_placed.odb
