# ----------------------------------------------------------------------------
# cts.tcl -- clock tree and post-tree timing repair
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl
source flow/part/stall_reserve.tcl
load_checkpoint_corners placed
read_flow_constraints
set_wire_parasitics
set_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]

# ============================================================================
# Clock gate cloning
# ============================================================================

# Synthesis gives each enable one gate, which can drive 700 registers. The
# tree builder then hangs a deep branch below the gate, whose clock pin sits
# that branch's insertion delay ahead of the registers, and the enable (the
# stall loop among them) loses it. Each gate is split into clones of at most
# gate_sinks registers, placed among them, so every gated branch is shallow.
# The gates of V0 to A6 stay whole: there the stall would have to reach every
# clone, and that wire cost more than the shallower branches gained.
set gate_sinks  24
set whole_gates {u_value_in.* u_decode.* u_fold.* u_range_map.* u_arbiter.*}

proc split_sinks {sinks parts} {
  if {$parts == 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis     [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted   [lsort -integer -index $axis $sinks]
  set first    [expr {$parts / 2}]
  set cut      [expr {[llength $sorted] * $first / $parts}]
  return [concat \
    [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_sinks [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

set block  [ord::get_db_block]
set gates  {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set whole 0
  foreach pattern $whole_gates {
    if {[string match $pattern [$inst getName]]} {
      set whole 1
    }
  }
  if {!$whole} {
    lappend gates $inst
  }
}

set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set parts [expr {([llength $sinks] + $gate_sinks - 1) / $gate_sinks}]
  if {$parts < 2} {
    continue
  }

  set index 0
  foreach group [split_sinks $sinks $parts] {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]

    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
      set net   [odb::dbNet_create $block "[$gated getName]_clone$index"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr index
  }
}
puts "clock gates split: [llength $gates], clones added: $clones, at most $gate_sinks registers a gate"
global_connect
detailed_placement

# ============================================================================
# Scan enable
# ============================================================================

# Under case analysis scan_en is a constant, and the earlier stages left it
# one net to every flop. Free now, it is buffered like any other net.
estimate_parasitics -placement
repair_design
detailed_placement

# ============================================================================
# Clock tree
# ============================================================================

# The SRAM clock pins come off the net while the tree is built. Left on it,
# they get a macro tree of their own that clocks them well ahead of the
# registers around them.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  }
}

# The tree builder's dummy loads stop it with CTS-0118 on this kit (no
# physical master for CKINVDCx5p33), so the tree is balanced without them.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
  -root_buf               BUFx12_ASAP7_75t_L \
  -buf_list               $clock_buffers \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -balance_levels \
  -repair_clock_nets

# Each SRAM gets a clock buffer of its own beside its clock pin, driven from
# the parent net of the nearest ungated leaf, so that it is clocked with the
# registers around it. Hung on a leaf net directly, up to four SRAMs shared
# one leaf 20 to 60 um away, and global routing then read 156 ps of wire to
# the pin at FF. Nets below a clock gate are not candidates, because the
# SRAM would then stop with that gate.
set root      [[$block findBTerm clk] getNet]
set ungated   [list $root]
for {set index 0} {$index < [llength $ungated]} {incr index} {
  foreach iterm [[lindex $ungated $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend ungated [[$inst findITerm Y] getNet]
    }
  }
}
set leaf_buffers {}
foreach net $ungated {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend leaf_buffers [$driver getInst]
        }
      }
      break
    }
  }
}
if {![llength $leaf_buffers]} {
  error "no ungated leaf buffer for the SRAMs"
}

set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set units       [$block getDbUnitsPerMicron]
set index       0
foreach sram $srams {
  set pin      [$sram findITerm clk]
  set pin_box  [$pin getBBox]
  set pin_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest  ""
  set distance 1e12
  foreach leaf $leaf_buffers {
    set box [$leaf getBBox]
    set gap [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$gap < $distance} {
      set distance $gap
      set nearest  $leaf
    }
  }
  set parent [[$nearest findITerm A] getNet]

  set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_$index"]
  set net    [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net

  set macro_box [$sram getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - 3 * $units}]
  } else {
    set x [expr {[$macro_box xMax] + 1 * $units}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%-32s from %-28s parent %-28s %6.1f um" [$sram getName] [$nearest getName] \
    [$parent getName] [expr {$distance / double($units)}]]
  incr index
}
detailed_placement

# ============================================================================
# Constraints after the tree
# ============================================================================

# The port budgets count from the registers' mean clock arrival, which the
# SDC measures once the tree exists.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ============================================================================
# Timing repair
# ============================================================================

# SLVT enters in setup repair only, to stay within its 28% share of the
# cells. Setup is repaired to 50 ps and hold to 15 ps, because global
# routing's parasitics read setup about 50 ps and hold up to 40 ps worse
# (runs P8 and P9), and repair on those parasitics is too slow to carry it.
set_stall_reserve
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin 50 -repair_tns 100
set_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]
repair_timing -hold -hold_margin 15
unset_stall_reserve

detailed_placement
check_placement
global_connect

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
foreach corner {SS FF} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
  report_clock_skew -scenes $corner -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1

set slvt  0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

write_db $build_dir/cts.odb
