# ----------------------------------------------------------------------------
# cts.tcl -- spine clock trunk, register tree, balance and repair
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl

set view_dir $::env(VIEW_DIR)
set corners  {SS FF}

read_db $build_dir/placed.odb
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [corner_libs $corner $place_vts] $macro_libs $view_dir/lkf_part_$corner.lib] {
    read_liberty -corner $corner $lib
  }
}
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set signal_layers M2-M7
set clock_layers  M4-M7
set_wire_parasitics

# The platform's clock wire estimate is that of a thin layer. The trunk and
# the upper levels of the tree run on M5 and above.
set_wire_rc -clock -layer M5

set_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc centre {object} {
  global dbu
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ============================================================================
# Clock gate clones
# ============================================================================

# Synthesis gives each enable one gate, and the output slice's two gates
# each drive 513 registers along the whole north band. Below such a gate the
# tree builder hangs a deep branch, whose gate then sits that branch's delay
# ahead of the registers, and the enable loses it. Every gate with more than
# gate_sinks registers, or with registers spread over more than gate_spread
# in x or y, is split into clones placed among their registers. A clone
# joins its gate's fence.
set gate_sinks  24
set gate_spread 40.0

proc sink_groups {sinks} {
  global gate_sinks gate_spread
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $gate_sinks && max($spread_x, $spread_y) <= $gate_spread} {
    return [list $sinks]
  }
  set parts  [expr {max(2, ([llength $sinks] + $gate_sinks - 1) / $gate_sinks)}]
  set axis   [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set cut    [expr {[llength $sorted] * ($parts / 2) / $parts}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$cut - 1}]]] [sink_groups [lrange $sorted $cut end]]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set split  0
set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [concat [list $iterm] [centre [$iterm getInst]]]
    }
  }
  set groups [sink_groups $sinks]
  if {[llength $groups] < 2} {
    continue
  }
  incr split

  set fence [$gate getGroup]
  set width [expr {[[$gate getMaster] getWidth] / 2.0 / $dbu}]
  set index 0
  foreach members $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $members {lindex $sink 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $members {lindex $sink 2}]] / [llength $members]}]
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
      set net   [odb::dbNet_create $block "[$gated getName]_clone$index"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $net
      foreach sink $members {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      if {$fence ne "NULL"} {
        $fence addInst $clone
      }
      incr clones
    }
    $clone setLocation [um [expr {$x - $width}]] [um $y]
    $clone setPlacementStatus PLACED
    incr index
  }
}
puts "clock gates: [llength $gates], split: $split, clones added: $clones"

# ============================================================================
# Partition clock pins
# ============================================================================

# The partitions' clock pins are taken off clk while the register tree is
# built, so that the tree builder neither puts them on a macro tree of its
# own nor balances them against the registers. The trunk below feeds them.
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set partition_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  }
}
if {[llength $partition_pins] != 8} {
  error "clk reaches [llength $partition_pins] partition clock pins, expected 8"
}
foreach iterm $partition_pins {
  $iterm disconnect
}

# ============================================================================
# Register tree
# ============================================================================

# The tree, the trunk and the delay chain are LVT. The partitions' trees are
# LVT, and with RVT here the top's registers slowed from FF to SS by a
# different factor than the partitions' arrivals. Dummy loads are left out:
# with both corners loaded, the tree builder finds no layout for the
# inverter it picks for them (CTS-0118).
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -dont_use_dummy_load \
  -repair_clock_nets

set tree_roots {}
foreach iterm [$clock_net getITerms] {
  lappend tree_roots $iterm
}

# ============================================================================
# Spine trunk
# ============================================================================

# The trunk runs down the middle of the spine and forks like an H-tree laid
# along one line: from the north band to the middle of the column, up and
# down to the points between rows 0 and 1 and rows 2 and 3, and from there
# to one tap in each row. Every partition thus sees the same number of
# buffers and the same wire length. Each tap drives the clock pins of the
# west and east partitions of its row.
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set segment      80.0
set trunk_cells  {}

# A net must not share its buffer's name. SPEF writes a net's inner nodes
# as NET:N, which a reader then takes for pin N of the instance of that
# name, and drops the net's parasitics.
proc add_buffer {name x y input} {
  global block trunk_master trunk_cells
  set inst [odb::dbInst_create $block $trunk_master clock_trunk_$name]
  $inst setLocation [um [expr {$x - [$trunk_master getWidth] / 2.0 / $::dbu}]] [um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block clock_trunk_net_$name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend trunk_cells $inst
  return $output
}

# Buffers every segment or less along x from one y to another. The last one
# stands at the far end.
proc run_line {name x from to input} {
  global segment
  set count [expr {max(1, int(ceil(abs($to - $from) / $segment)))}]
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set y [expr {$from + ($to - $from) * $step / double($count)}]
    set net [add_buffer ${name}_$step $x $y $net]
  }
  return $net
}

set rows {}
foreach iterm $partition_pins {
  lassign [centre $iterm] x y
  dict lappend rows [format %.3f $y] $iterm
}
if {[dict size $rows] != 4} {
  error "partition clock pins lie in [dict size $rows] rows, expected 4"
}
set row_y [lsort -real -decreasing [dict keys $rows]]

set pin_x      [lsort -real [lmap iterm $partition_pins {lindex [centre $iterm] 0}]]
set trunk_x    [expr {([lindex $pin_x 3] + [lindex $pin_x 4]) / 2.0}]
set band_floor [tcl::mathfunc::max {*}[lmap iterm $partition_pins {expr {[[[$iterm getInst] getBBox] yMax] / double($dbu)}}]]
set root_y     [expr {$band_floor + 4.0}]
set middle_y   [expr {([lindex $row_y 1] + [lindex $row_y 2]) / 2.0}]
set north_y    [expr {([lindex $row_y 0] + [lindex $row_y 1]) / 2.0}]
set south_y    [expr {([lindex $row_y 2] + [lindex $row_y 3]) / 2.0}]

set root   [add_buffer root $trunk_x $root_y $clock_net]
set middle [run_line down $trunk_x $root_y $middle_y $root]
set north  [run_line north $trunk_x $middle_y $north_y $middle]
set south  [run_line south $trunk_x $middle_y $south_y $middle]
foreach row {0 1 2 3} branch [list $north $north $south $south] from [list $north_y $north_y $south_y $south_y] {
  set y   [lindex $row_y $row]
  set tap [run_line row$row $trunk_x $from $y $branch]
  foreach iterm [dict get $rows $y] {
    $iterm connect $tap
  }
}
puts [format "trunk: %d buffers at x %.3f, taps at y %s" [llength $trunk_cells] $trunk_x $row_y]

# The tree builder's cells and the trunk are legalized together. The trunk
# is then fixed, so that later repair moves only the logic round it. Tree
# buffers that land over a partition or in a channel have no row there, so
# they may move as far as at placement.
detailed_placement -max_displacement {200 200}
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
global_connect

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Clock arrivals
# ============================================================================

# A partition's arrival at a corner is its clk pin's plus the mean arrival
# of its registers behind that pin, which the view's session writes beside
# the view. The view's clock tree path only serves to refuse a view of a
# partition without a tree.
proc partition_mean {corner} {
  global view_dir
  set channel [open $view_dir/lkf_part_$corner.lib]
  set text [read $channel]
  close $channel
  set pattern {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
  if {![regexp $pattern $text -> longest]} {
    error "the $corner view has no clock tree path on clk"
  }
  if {$longest > 937.5} {
    error "the $corner view gives a clock tree path of $longest ps, more than a period: it was written from a partition without a clock tree"
  }
  set channel [open $view_dir/lkf_part_$corner.arrival]
  set text [read $channel]
  close $channel
  if {![regexp {mean_arrival ([-0-9.]+)} $text -> mean] || $mean <= 0} {
    error "no mean register arrival beside the $corner view"
  }
  return $mean
}

# Arrival at a clock pin, midway between its early and late rising edge at
# one corner, as the SDC's mean arrival and the clock check take it
proc arrival {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# ============================================================================
# Gated branches
# ============================================================================

# A clock gate's pin is early by the delay of the branch below it, which the
# tree builder built up to three buffers deep for 24 registers. res_tready
# reaches the output slice's gates 420 ps after the registers' mean arrival,
# and the core reset synchronizer and the merge buffer's state reach the
# register file's and the merge entries' gates (their pins 100 to 125 ps
# ahead of the registers, run T6). Below every gate the branch is therefore
# cut back to the buffer next to the gate, which then drives all the gate's
# registers and is sized up to BUFx12f for their load. The leaf balance
# below restores their arrival ahead of the gate.
sta::worst_slack_cmd max
set register_clock [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  dict set register_clock [sta::sta_to_db_inst [get_cells -of_objects $pin]] $pin
}
set head_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

set cut     0
set removed 0
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
  set gate  [sta::sta_to_db_inst $cell]
  set heads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend heads [$iterm getInst]
    }
  }
  if {[llength $heads] != 1 || ![string match BUF* [[[lindex $heads 0] getMaster] getName]]} {
    continue
  }
  set head_net [[[lindex $heads 0] findITerm Y] getNet]
  set buffers  {}
  set sinks    {}
  set nets     [list $head_net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[dict exists $register_clock $inst]} {
        lappend sinks $iterm
      } else {
        set buffers {}
        break
      }
    }
  }
  if {![llength $buffers] || ![llength $sinks]} {
    continue
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $head_net
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  set head [lindex $heads 0]
  if {[[$head getMaster] getName] ne [$head_master getName]} {
    $head swapMaster $head_master
  }
  incr cut
}
puts "gated branches cut back: $cut, branch buffers removed: $removed"
estimate_parasitics -placement

# ============================================================================
# Leaf balance
# ============================================================================

# The tree builder puts the clock gates on a tree of their own and pads the
# registers' tree to match it, which left the registers' arrival spread over
# 280 ps at SS, the output slice 160 ps early among them. Each leaf, the
# registers behind one clock gate or else behind one buffer, is delayed
# towards the late end of that spread by buffers ahead of the gate or the
# buffer. A gate thus moves with its registers, which keeps its enable's
# budget. The target is the 98th percentile of the leaves' mean arrival at
# SS, and the few later leaves are left as they are. At the 90th percentile
# the spine registers of two partitions stayed up to 78 ps late.
set leaf_cell BUFx4_ASAP7_75t_L
sta::worst_slack_cmd max

# The unit of a register is the nearest clock gate above it, or else the
# buffer that drives it.
proc clock_unit {driver_cell} {
  set cell $driver_cell
  for {set level 0} {$level < 40} {incr level} {
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return [list $cell [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
    }
    if {![string match BUF* $master]} {
      break
    }
    set input  [get_pins -of_objects $cell -filter "lib_pin_name == A"]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
  }
  if {![string match BUF* [get_property $driver_cell ref_name]]} {
    return {}
  }
  return [list $driver_cell [get_pins -of_objects $driver_cell -filter "lib_pin_name == A"]]
}

set leaves     [dict create]
set leaf_input [dict create]
set units      [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "lkf_part"} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set driver_cell [get_cells -of_objects $driver]
  set key         [get_full_name $driver_cell]
  if {![dict exists $units $key]} {
    dict set units $key [clock_unit $driver_cell]
  }
  set unit [dict get $units $key]
  if {![llength $unit]} {
    continue
  }
  lassign $unit unit_cell unit_input
  set inst [sta::sta_to_db_inst $unit_cell]
  dict lappend leaves $inst $pin
  dict set leaf_input $inst $unit_input
}

proc leaf_arrivals {corner} {
  global leaves
  set means [dict create]
  dict for {driver pins} $leaves {
    set times [lmap pin $pins {arrival $pin $corner}]
    dict set means $driver [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# A buffer that drives both registers and further tree buffers is delayed
# on its registers' pins alone. Delayed at its input, it took the leaves
# below it along, and those were then delayed again on their own, which left
# the spine registers of u_part3 and u_part7 up to 91 ps late (run T8).
dict for {driver pins} $leaves {
  set subtree 0
  if {![string match BUF* [[$driver getMaster] getName]]} {
    dict set leaf_loads $driver [list [dict get $leaf_input $driver]]
    continue
  }
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set subtree 1
      break
    }
  }
  dict set leaf_loads $driver [expr {$subtree ? $pins : [list [dict get $leaf_input $driver]]}]
}

set leaf_stages [dict create]
proc add_leaf_stage {driver} {
  global leaf_cell leaf_loads leaf_stages
  set pins [dict get $leaf_loads $driver]
  lassign [centre $driver] x y
  insert_buffer -buffer_cell $leaf_cell -net [get_full_name [get_nets -of_objects [lindex $pins 0]]] \
    -load_pins $pins -location [list $x $y] -buffer_name leaf_delay_ -net_name leaf_delay
  set stage [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
  dict lappend leaf_stages $driver [sta::sta_to_db_inst [get_cells -of_objects $stage]]
}

# The newest stage of a leaf is taken out, its loads back on its input.
proc remove_leaf_stage {driver} {
  global leaf_stages
  set stage  [lindex [dict get $leaf_stages $driver] end]
  dict set leaf_stages $driver [lrange [dict get $leaf_stages $driver] 0 end-1]
  set input  [[$stage findITerm A] getNet]
  set output [[$stage findITerm Y] getNet]
  odb::dbInst_destroy $stage
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

set before [leaf_arrivals SS]
set sorted [lsort -real [dict values $before]]
set target [lindex $sorted [expr {int(0.98 * ([llength $sorted] - 1))}]]

# Late leaves
#
# A leaf more than 12 ps above the target is moved onto the input net of the
# nearest buffer leaf below the target, within 60 um, and the buffers left
# without a load are removed. The balance below then delays it like any
# early leaf. In run T6 the core reset synchronizer's leaf hung 300 um from
# its tree buffer and launched 217 ps after the mean into the register
# file's clock gates (-120.4 ps), and its scan neighbour missed hold.
proc remove_unloaded {net} {
  set removed 0
  while {1} {
    set source {}
    set loads  0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$loads || $source eq "" || ![string match BUF* [[$source getMaster] getName]]} {
      return $removed
    }
    set input [[$source findITerm A] getNet]
    odb::dbInst_destroy $source
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}

set pulled  0
set dropped 0
dict for {driver mean} $before {
  if {$mean - $target <= 12.0} {
    continue
  }
  lassign [centre $driver] x y
  set nearest  {}
  set distance 60.0
  dict for {other other_mean} $before {
    if {$other_mean > $target || ![string match BUF* [[$other getMaster] getName]]} {
      continue
    }
    lassign [centre $other] other_x other_y
    set length [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$length < $distance} {
      set nearest  $other
      set distance $length
    }
  }
  if {$nearest eq ""} {
    puts [format "late leaf %s (%.1f ps) has no earlier leaf within 60 um" [$driver getName] $mean]
    continue
  }
  set iterm   [sta::sta_to_db_pin [dict get $leaf_input $driver]]
  set old_net [$iterm getNet]
  set new_net [[sta::sta_to_db_pin [dict get $leaf_input $nearest]] getNet]
  $iterm disconnect
  $iterm connect $new_net
  incr dropped [remove_unloaded $old_net]
  puts [format "late leaf %s (%.1f ps) moved to the net of %s, %.1f um away" \
    [$driver getName] $mean [$nearest getName] $distance]
  incr pulled
}
puts "late leaves moved: $pulled, buffers removed: $dropped"

# Far leaves
#
# A leaf whose tree buffer stands more than 100 um away, behind the repair's
# wire buffers, is moved onto the input net of the nearest buffer leaf
# within 60 um whose own tree buffer is near. In run T25C the band's west
# part hung from spine buffers 220 to 400 um away, and on global-route
# parasitics the register file's capture gate came 151 ps after its write
# strobes, where the placement estimate had balanced them. With the pull,
# setup after the global-route stage went from -113.7 to -69.0 ps at SS and
# hold from -30.8 to -6.7 ps at FF (run T25E).
proc tree_source {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set level 0} {$level < 20} {incr level} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "" || ![regexp {^(wire|max_length)} [$source getName]]} {
      return $source
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

set far 0
dict for {driver mean} $before {
  set source [tree_source [dict get $leaf_input $driver]]
  if {$source eq ""} {
    continue
  }
  lassign [centre $driver] x y
  lassign [centre $source] source_x source_y
  if {abs($source_x - $x) + abs($source_y - $y) <= 100.0} {
    continue
  }
  set nearest  {}
  set distance 60.0
  dict for {other other_mean} $before {
    if {$other eq $driver || ![string match BUF* [[$other getMaster] getName]]} {
      continue
    }
    set other_source [tree_source [dict get $leaf_input $other]]
    if {$other_source eq ""} {
      continue
    }
    lassign [centre $other_source] other_source_x other_source_y
    lassign [centre $other] other_x other_y
    if {abs($other_source_x - $other_x) + abs($other_source_y - $other_y) > 100.0} {
      continue
    }
    set length [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$length < $distance} {
      set nearest  $other
      set distance $length
    }
  }
  if {$nearest eq ""} {
    puts [format "far leaf %s has no near-fed leaf within 60 um" [$driver getName]]
    continue
  }
  set iterm   [sta::sta_to_db_pin [dict get $leaf_input $driver]]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [[sta::sta_to_db_pin [dict get $leaf_input $nearest]] getNet]
  incr dropped [remove_unloaded $old_net]
  puts [format "far leaf %s (tree buffer %s %.1f um away) moved to the net of %s, %.1f um away" \
    [$driver getName] [$source getName] [expr {abs($source_x - $x) + abs($source_y - $y)}] [$nearest getName] $distance]
  incr far
  incr pulled
}
puts "far leaves moved: $far"
if {$pulled} {
  estimate_parasitics -placement
  set before [leaf_arrivals SS]
}

set short  [dict create]
dict for {driver mean} $before {
  if {$target - $mean > 12.0} {
    dict set short $driver [expr {$target - $mean}]
  }
}
dict for {driver gap} $short {
  add_leaf_stage $driver
}
estimate_parasitics -placement
set after  [leaf_arrivals SS]
set added  [dict size $short]
set counts [dict create]
dict for {driver gap} $short {
  set leaf_step [expr {[dict get $after $driver] - [dict get $before $driver]}]
  if {$leaf_step > 5.0} {
    dict set counts $driver [expr {round(($target - [dict get $after $driver]) / $leaf_step)}]
  }
}
dict for {driver count} $counts {
  for {} {$count > 0} {incr count -1} {
    add_leaf_stage $driver
    incr added
  }
}
puts [format "leaves: %d, target %.1f ps at SS, %d delayed with %d buffers" \
  [dict size $leaves] $target [dict size $short] $added]
detailed_placement -max_displacement {200 200}
global_connect
estimate_parasitics -placement

# Legalization moves stages in the crowded ends of the spine, and the stages
# were counted by the first one's step. Leaf 74 of u_spine3 ended 80 ps over
# the target (run T9). A leaf more than 12 ps over the target loses its
# newest stage, round by round, while one remains.
set trimmed 0
for {set round 0} {$round < 6} {incr round} {
  set over {}
  dict for {driver mean} [leaf_arrivals SS] {
    if {$mean - $target > 12.0 && [dict exists $leaf_stages $driver] && [llength [dict get $leaf_stages $driver]]} {
      lappend over $driver
    }
  }
  if {![llength $over]} {
    break
  }
  foreach driver $over {
    remove_leaf_stage $driver
    incr trimmed
  }
  estimate_parasitics -placement
}
set spread [dict values [leaf_arrivals SS]]
puts [format "leaf stages taken out again: %d; leaf arrivals at SS after balance: %.1f to %.1f ps" \
  $trimmed [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]

# ============================================================================
# Balance to the partitions' arrival
# ============================================================================

# Spine registers: the registers on each partition's pins, found as the
# clock check finds them
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] ne "lkf_part"} {
    dict set register_pins [get_full_name $cell] $pin
  }
}

set partitions [lmap iterm $partition_pins {$iterm getInst}]
set spine [dict create]
foreach part $partitions {
  set name  [$part getName]
  set found {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[regexp {^(clk|scan_)} [get_property $pin lib_pin_name]]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set ends [get_fanin -to $pin -startpoints_only -flat]
    } else {
      set ends [get_fanout -from $pin -endpoints_only -flat]
    }
    foreach end $ends {
      set cell [get_cells -quiet -of_objects $end]
      if {$cell ne "" && [dict exists $register_pins [get_full_name $cell]]} {
        lappend found [dict get $register_pins [get_full_name $cell]]
      }
    }
  }
  if {![llength $found]} {
    error "no spine registers found on $name"
  }
  dict set spine $name [lsort -unique $found]
}

# Spine registers' mean arrival less their partition's arrival, by partition
proc spine_offsets {corner} {
  global partitions spine
  set mean    [partition_mean $corner]
  set offsets [dict create]
  foreach part $partitions {
    set name   [$part getName]
    set target [expr {[arrival [get_pins $name/clk] $corner] + $mean}]
    set times  [lmap pin [dict get $spine $name] {arrival $pin $corner}]
    dict set offsets $name [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $target}]
  }
  return $offsets
}

# Delay that the register tree lacks, averaged over the partitions
proc tree_shortfall {corner} {
  set offsets [dict values [spine_offsets $corner]]
  return [expr {-[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
}

# A register tree that is early is delayed by a chain of buffers ahead of
# its root, a late one by the same chain ahead of the trunk's root. One
# buffer is put in first to measure its step at both corners. The chain
# then gets the length, none included, that leaves the smaller worst
# remainder of the two.
set delay_cell BUFx4_ASAP7_75t_L
foreach corner $corners {
  dict set shortfall $corner [tree_shortfall $corner]
  puts [format "register tree short of the partitions at %s: %.1f ps" $corner [dict get $shortfall $corner]]
}
if {[dict get $shortfall SS] >= 0} {
  set delayed_pins [get_pins [lmap iterm $tree_roots {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  set delayed_inst [[lindex $tree_roots 0] getInst]
} else {
  set delayed_pins [get_pins clock_trunk_root/A]
  set delayed_inst [$block findInst clock_trunk_root]
}
lassign [centre $delayed_inst] delay_x delay_y

set stages      0
set chain_cells {}
proc remove_delay_stage {} {
  global stages chain_cells
  incr stages -1
  set last        [lindex $chain_cells end]
  set chain_cells [lrange $chain_cells 0 end-1]
  set input  [[$last findITerm A] getNet]
  set output [[$last findITerm Y] getNet]
  odb::dbInst_destroy $last
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}
proc add_delay_stage {} {
  global delayed_pins delay_cell delay_x delay_y stages chain_cells
  set net [get_nets -of_objects [get_pins [lindex $delayed_pins 0]]]
  insert_buffer -buffer_cell $delay_cell -net [get_full_name $net] -load_pins $delayed_pins \
    -location [list $delay_x $delay_y] -buffer_name clock_delay_ -net_name clock_delay
  set net    [get_nets -of_objects [get_pins [lindex $delayed_pins 0]]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  lappend chain_cells [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  incr stages
}

add_delay_stage
estimate_parasitics -placement
foreach corner $corners {
  dict set step $corner [expr {[tree_shortfall $corner] - [dict get $shortfall $corner]}]
}
if {[dict get $step SS] * [dict get $shortfall SS] >= 0} {
  error "a delay stage moved the SS shortfall from [dict get $shortfall SS] by [dict get $step SS] ps"
}
set count 0
set best  1e9
for {set length 0} {$length <= 60} {incr length} {
  set worst [tcl::mathfunc::max {*}[lmap corner $corners {
    expr {abs([dict get $shortfall $corner] + $length * [dict get $step $corner])}}]]
  if {$worst < $best} {
    set best  $worst
    set count $length
  }
}
while {$stages < $count} {
  add_delay_stage
}
if {$count == 0} {
  remove_delay_stage
}
puts [format "delay chain: %d x %s, steps %s ps, worst remainder %.1f ps expected" \
  $stages $delay_cell [lmap corner $corners {format %.1f [dict get $step $corner]}] $best]

# The first stage's step also holds the change in load on the clock port's
# net, so the chain is measured again once legal and lengthened while that
# lowers the worse corner's remainder.
detailed_placement -max_displacement {200 200}
global_connect
estimate_parasitics -placement
proc worst_remainder {} {
  global corners
  return [tcl::mathfunc::max {*}[lmap corner $corners {expr {abs([tree_shortfall $corner])}}]]
}
set remainder [worst_remainder]
while {$stages < 60} {
  add_delay_stage
  detailed_placement -max_displacement {200 200}
  estimate_parasitics -placement
  set longer [worst_remainder]
  if {$longer >= $remainder} {
    remove_delay_stage
    detailed_placement -max_displacement {200 200}
    estimate_parasitics -placement
    break
  }
  set remainder $longer
}
puts [format "delay chain: %d stages, worst remainder %.1f ps" $stages $remainder]
global_connect

# ============================================================================
# Constraints on the built tree
# ============================================================================

# The port budgets count from the registers' mean arrival, which the SDC
# takes from the tree once it is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Balance report
# ============================================================================

set report [open $build_dir/cts_balance.rpt w]
puts $report [format "%-8s %-6s %8s %8s %10s %6s %8s %8s %8s" \
  partition corner pin_ps part_ps arrival_ps spine mean_ps early_ps late_ps]
foreach corner $corners {
  set mean [partition_mean $corner]
  foreach part $partitions {
    set name    [$part getName]
    set pin     [arrival [get_pins $name/clk] $corner]
    set target  [expr {$pin + $mean}]
    set offsets [lmap register [dict get $spine $name] {expr {[arrival $register $corner] - $target}}]
    puts $report [format "%-8s %-6s %8.1f %8.1f %10.1f %6d %+8.1f %+8.1f %+8.1f" $name $corner $pin $mean $target \
      [llength $offsets] [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
  puts $report [format "top registers at %s: mean arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
close $report
puts [exec cat $build_dir/cts_balance.rpt]

# ============================================================================
# Clock network fixed
# ============================================================================

# Repair buffers land over the partitions and in the channels, and their
# legalization pushed tree buffers up to 200 um. Every cell of the clock
# network is fixed before repair.
set nets  [list [[$block findBTerm clk] getNet] [[$block findBTerm reg_clk] getNet]]
set fixed 0
for {set index 0} {$index < [llength $nets]} {incr index} {
  foreach iterm [[lindex $nets $index] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
puts "clock network cells fixed: $fixed"

# ============================================================================
# Repair at both corners
# ============================================================================

# The channel nets run from the die edge across the edge channel into the
# partitions' value_ pins. Setup repair leaves them alone, because a buffer
# legalized in the spine cost 450 ps of setup on its net. Hold repair gives
# them delay cells in the edge channel rows below.
set channel_nets [get_nets ch*]
set_dont_touch $channel_nets


# SLVT enters here only, to stay within its 28% share of the cells. Setup
# repair works on the worst tenth of the failing endpoints. The misses that
# remain need register stages that the RTL lacks. Working on half of them,
# the first pass had not ended after seven minutes.
# The clock gate clones above hang on their gate's scan enable net, which
# the SDC holds at 0, and repair_design leaves a constant net alone: in run
# T27 the output slice's clones read 0.78 ns of slew on their test enables
# at sign-off. The case analysis is lifted for the slew repair only, as at
# placement.
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 10

# The repair cells are legalized and the nets repaired again from their
# legal places, as at placement.
detailed_placement -max_displacement {200 200}
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 10

# The edge channel rows are opened for the channel nets' delay cells. The
# partitions' view asks 160.4 ps of hold after their clock pin at SS, which
# a minimum input delay of 0 at the top's mean arrival misses by 29.1 ps
# (run T13), and the budget may not rise.
#
# The port nets themselves stay held: they run only from the port to its
# fixed input buffer, and hold repair stopped on one of them when it was
# free (RSZ-3009 on ch2_tuser[14], run R1), as the global-route stage's did
# (run T16). The delay goes on the buffer's net into the partition.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Hold repair may use the kit's delay cells, which the platform's list bars
# with every other *xp* cell. Each does the work of several buffers.
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
set_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]

detailed_placement -max_displacement {200 200}
check_placement
global_connect
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

set report $build_dir/cts_timing.rpt
report_clock_latency -include_internal_latency -digits 1 > $report
report_clock_skew -digits 1 >> $report
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -digits 1 >> $report
}
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 40 -endpoint_path_count 1 \
    -format summary -digits 1 > $build_dir/cts_paths_$corner.rpt
}
puts [format "worst setup slack: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "worst hold slack: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts [format "total negative setup slack: %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

write_db $build_dir/cts.odb
