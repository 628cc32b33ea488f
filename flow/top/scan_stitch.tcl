# ----------------------------------------------------------------------------
# scan_stitch.tcl -- top chains through the partitions, by location
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl
read_db $build_dir/place.odb

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains 8

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc partition_pin {index name} {
  global block
  set iterm [[$block findInst u_part$index] findITerm $name]
  if {$iterm eq "NULL"} {
    error "u_part$index has no pin $name"
  }
  return $iterm
}

# Removes the buffers that led a partition's scan output to a port, or the
# buffers and tie cell that held a scan output low, once the port has been
# taken off their net.
proc sweep_constant {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads  0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || [[$driver getMaster] isBlock]} {
      return
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match TIE* $master]} {
      error "scan output driven by $master"
    }
    set upstream NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# The port that clocks a flop, followed back through clock gates and buffers
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      error "clock of [$inst getName] passes [[$driver getMaster] getName]"
    }
  }
  error "clock of [$inst getName] is more than 16 cells deep"
}

# Orders flops by a greedy walk from a start point to the nearest flop left.
# The walk finishes the flops of one clock net (one clock gate, before the
# tree) before it steps to another. A link between two flops of one gate
# needed a hold buffer 6 times in 799 in the north band of run T21, a link
# between two gates 2,203 times in 3,756, because the gates' branches of
# the tree differ in delay and the scan input is a direct wire.
set gate_penalty 1000000000
proc nearest_walk {entries start} {
  global gate_penalty
  lassign $start x y
  set gate ""
  set order {}
  while {[llength $entries]} {
    set best     0
    set distance -1
    set position 0
    foreach entry $entries {
      set step [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$gate ne "" && [lindex $entry 3] ne $gate} {
        incr step $gate_penalty
      }
      if {$distance < 0 || $step < $distance} {
        set distance $step
        set best     $position
      }
      incr position
    }
    set entry [lindex $entries $best]
    set entries [lreplace $entries $best $best]
    lappend order [lindex $entry 0]
    lassign [lrange $entry 1 3] x y gate
  }
  return $order
}

# Cuts a list into equal parts and gives them to the chains in the order of
# their ranks.
proc share_out {entries axis ranks} {
  global chains
  set entries [lsort -integer -index $axis $entries]
  set total   [llength $entries]
  set parts   {}
  for {set rank 0} {$rank < $chains} {incr rank} {
    set first [expr {$rank * $total / $chains}]
    set last  [expr {($rank + 1) * $total / $chains - 1}]
    dict set parts [lindex $ranks $rank] [lrange $entries $first $last]
  }
  return $parts
}

# ============================================================================
# Flops by clock and place
# ============================================================================

# A clk flop belongs to the north band above the partitions, or else to the
# spine strip of the partition beside it. Place decides, not the unit name,
# so pipeline stages added along the spine join the nearest partition.
set partitions {}
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_part$index]
  if {$inst eq "NULL"} {
    error "no partition u_part$index"
  }
  lappend partitions $inst
}
set band_floor [[[lindex $partitions 0] getBBox] yMax]
set middle_x   [expr {[[$block getDieArea] xMax] / 2}]

set groups [dict create north {} reg_clk {}]
for {set index 0} {$index < 8} {incr index} {
  dict set groups spine$index {}
}
set domain_count [dict create clk 0 reg_clk 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_cell} {
    continue
  }
  set source [clock_source $inst]
  if {$source ni {clk reg_clk}} {
    error "[$inst getName] is clocked from '$source'"
  }
  dict incr domain_count $source
  set entry [concat [list $inst] [centre $inst] [list [[[$inst findITerm CLK] getNet] getName]]]
  if {$source eq "reg_clk"} {
    dict lappend groups reg_clk $entry
    continue
  }
  lassign [lrange $entry 1 2] x y
  if {$y >= $band_floor} {
    dict lappend groups north $entry
    continue
  }
  set side   [expr {$x < $middle_x ? 0 : 4}]
  set nearest 0
  set distance -1
  for {set row 0} {$row < 4} {incr row} {
    set box  [[lindex $partitions [expr {$side + $row}]] getBBox]
    set step [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < 0 || $step < $distance} {
      set distance $step
      set nearest  $row
    }
  }
  dict lappend groups spine[expr {$side + $nearest}] $entry
}
puts "scan flops: [dict get $domain_count clk] on clk, [dict get $domain_count reg_clk] on reg_clk"

# ============================================================================
# Chain order
# ============================================================================

# Chain k runs from scan_in[k] through chain k of each partition in turn,
# each followed by its share of that partition's spine strip, then through
# its share of the north band to scan_out[k]. The chain ends in the north
# band because scan_out keeps a functional output budget, which a flop at
# the south end of the spine could not meet. The north band is shared in
# strips from west to east, each spine strip in bands from south to north,
# matched to the chains by the order of their pins.
set output_ranks {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend output_ranks [list $chain [lindex [centre [$block findBTerm "scan_out\[$chain\]"]] 0]]
}
set north_parts [share_out [dict get $groups north] 1 \
  [lmap entry [lsort -integer -index 1 $output_ranks] {lindex $entry 0}]]

set spine_parts {}
for {set index 0} {$index < 8} {incr index} {
  set ranks {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend ranks [list $chain [lindex [centre [partition_pin $index "scan_out\[$chain\]"]] 1]]
  }
  set ranks [lmap entry [lsort -integer -index 1 $ranks] {lindex $entry 0}]
  dict set spine_parts $index [share_out [dict get $groups spine$index] 2 $ranks]
}

# Each element of a chain is a flop, or a partition with the chain's index.
# The north strip is walked back from scan_out[k], so the chain ends beside
# its pin.
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order {}
  for {set index 0} {$index < 8} {incr index} {
    lappend order [list u_part$index $chain]
    set start [centre [partition_pin $index "scan_out\[$chain\]"]]
    set order [concat $order [nearest_walk [dict get $spine_parts $index $chain] $start]]
  }
  set finish [centre [$block findBTerm "scan_out\[$chain\]"]]
  set order [concat $order [lreverse [nearest_walk [dict get $north_parts $chain] $finish]]]
  dict set orders $chain $order
}
dict set orders 8 [nearest_walk [dict get $groups reg_clk] [centre [$block findBTerm "scan_in\[8\]"]]]

# A synchronizer's first stage goes straight ahead of its second, so that
# its output reaches no other flop and no chain ends on it.
set flop_chain {}
dict for {chain order} $orders {
  foreach element $order {
    if {[llength $element] == 1} {
      dict set flop_chain [$element getName] $chain
    }
  }
}
set moved 0
foreach name [dict keys $flop_chain] {
  if {![regexp {^(.*)\.stage1$} $name -> prefix] || ![dict exists $flop_chain $prefix.stage2]} {
    continue
  }
  set first  [$block findInst $name]
  set second [$block findInst $prefix.stage2]
  set chain  [dict get $flop_chain $name]
  set order  [dict get $orders $chain]
  set position [lsearch -exact $order $first]
  dict set orders $chain [lreplace $order $position $position]

  set chain [dict get $flop_chain $prefix.stage2]
  set order [dict get $orders $chain]
  set position [lsearch -exact $order $second]
  dict set orders $chain [linsert $order $position $first]
  dict set flop_chain $name $chain
  incr moved
}
puts "synchronizer first stages placed ahead of their second: $moved"

# ============================================================================
# Stitch
# ============================================================================

# The netlist links the partitions' chains straight to each other and to the
# ports, and ties scan_out[8] low. Those links are taken apart first.
for {set index 0} {$index < 8} {incr index} {
  for {set chain 0} {$chain < $chains} {incr chain} {
    [partition_pin $index "scan_in\[$chain\]"] disconnect
  }
}
for {set chain 0} {$chain <= $chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net  [$port getNet]
  $port disconnect
  sweep_constant $net
}

set list_file [open $build_dir/scan_chains.txt w]
puts $list_file "# chain order element"
puts $list_file "# scan_in\[chain\] feeds order 0 and the last element drives scan_out\[chain\]."
puts $list_file "# An element u_partN passes through that partition's chain of the same index."
puts $list_file "# Each SDFHx1 has only QN, so the data inverts at every flop."

dict for {chain order} $orders {
  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  set flops    0
  foreach element $order {
    if {[llength $element] == 2} {
      lassign $element name index
      set inst [$block findInst $name]
      [$inst findITerm "scan_in\[$index\]"] connect $previous
      set previous [[$inst findITerm "scan_out\[$index\]"] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_${name}_$index"]
        [$inst findITerm "scan_out\[$index\]"] connect $previous
      }
      puts $list_file "$chain $position $name"
    } else {
      [$element findITerm SI] connect $previous
      set output [$element findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
        $output connect $previous
      }
      puts $list_file "$chain $position [string map {\\ {}} [$element getName]]"
      incr flops
    }
    incr position
  }
  [$block findBTerm "scan_out\[$chain\]"] connect $previous
  puts "chain $chain: $flops top flops, [expr {$position - $flops}] partition chains"
}
close $list_file

# ============================================================================
# Checks
# ============================================================================

# Every scan flop has its scan input, and no scan input is left open.
set open_inputs 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_cell && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open_inputs
  }
}
for {set index 0} {$index < 8} {incr index} {
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {[[partition_pin $index "scan_in\[$chain\]"] getNet] eq "NULL"} {
      incr open_inputs
    }
  }
}
if {$open_inputs} {
  error "$open_inputs scan inputs are left open"
}

write_db $build_dir/scan_stitch.odb
