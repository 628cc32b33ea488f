# ----------------------------------------------------------------------------
# b0_eco.tcl -- revision B0 logic inserted into the routed A0 partition
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl

set a0_dir $::env(A0_BUILD_DIR)
read_db $a0_dir/eco.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set slots 8

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc instance {name} {
  global block
  set inst [$block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in the A0 database"
  }
  return $inst
}

proc pin_net {name pin} {
  return [[[instance $name] findITerm $pin] getNet]
}

proc conflict_flop {lower upper} {
  global slots
  return "u_range_map.m5_conflict\[[expr {$lower * $slots + $upper}]\]"
}

proc request_flop {slot bit} {
  return "u_range_map.m5_requests\[[expr {$slot * 14 + $bit}]\]"
}

# Request slot fields in the flattened m5_requests flops, from bit 0 up
set entry_bits   2
set row_bits     8
set request_bit  13

# ============================================================================
# A0 state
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
set standard_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr standard_cells
  }
}
puts "A0 standard cells, taps left out: $standard_cells"

global_route -start_incremental

# ============================================================================
# Loads to rewire
# ============================================================================

# The functional loads of a register output are found through its buffers
# and inverters, with the polarity at which each load sees the register.
# Scan inputs are left on the chain.
proc repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc functional_loads {net polarity} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE}} {
      continue
    }
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      set inverts [string match INV* [[$inst getMaster] getName]]
      lappend loads {*}[functional_loads [output_net $inst] [expr {$polarity ^ $inverts}]]
    } else {
      lappend loads [list $iterm $polarity]
    }
  }
  return $loads
}

# Registers reached from a load through logic
proc register_cone {inst} {
  set seen      [dict create]
  set registers [dict create]
  set frontier  [list $inst]
  while {[llength $frontier]} {
    set next {}
    foreach cell $frontier {
      if {[dict exists $seen [$cell getName]]} {
        continue
      }
      dict set seen [$cell getName] 1
      if {[regexp {^(SDF|DFF|ICG|fakeram)} [[$cell getMaster] getName]]} {
        dict set registers [$cell getName] 1
        continue
      }
      set net [output_net $cell]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE}} {
          lappend next [$iterm getInst]
        }
      }
    }
    set frontier $next
  }
  return [dict keys $registers]
}

# A request bit reaches A6 twice: through the grant of its slot (gather,
# return and served flags) and through the lookup flags of the lanes. Only
# the grant's loads take the B0 request, so each load is sorted by the
# registers that it reaches, and a load that reaches both stops the ECO.
set grant_loads [dict create]
for {set slot 1} {$slot < $slots} {incr slot} {
  set net [pin_net [request_flop $slot $request_bit] QN]
  foreach load [functional_loads $net 0] {
    lassign $load iterm polarity
    set lanes 0
    set other 0
    foreach register [register_cone [$iterm getInst]] {
      if {[string match {u_arbiter.a6_lanes*} $register]} {
        incr lanes
      } else {
        incr other
      }
    }
    if {$lanes && $other} {
      error "request load [[$iterm getInst] getName] of slot $slot reaches both the lanes and the grant"
    }
    if {$other} {
      dict lappend grant_loads $slot $load
    }
  }
  puts "slot $slot: [llength [dict get $grant_loads $slot]] grant loads of the request bit"
}

# Every functional load of a pair term is in the arbiter's hold and grants,
# so all of them take the masked term.
set conflict_loads [dict create]
for {set upper 1} {$upper < $slots} {incr upper} {
  for {set lower 0} {$lower < $upper} {incr lower} {
    dict set conflict_loads [list $lower $upper] [functional_loads [pin_net [conflict_flop $lower $upper] QN] 0]
  }
}

# ============================================================================
# Mapped B0 logic
# ============================================================================

# Yosys writes one pin a line. Constant outputs are not used here
# and are skipped. Any other assignment stops the ECO.
proc read_mapped {file} {
  set cells {}
  set cell  {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\($} $line -> master name]} {
      set cell [list $master $name]
      set pins {}
    } elseif {[llength $cell] && [regexp {^\s*\.(\w+)\(\s*(\S+?)\s*\),?$} $line -> pin net]} {
      lappend pins $pin $net
    } elseif {[llength $cell] && [regexp {^\s*\);$} $line]} {
      lappend cells [list {*}$cell $pins]
      set cell {}
    } elseif {[regexp {^\s*assign\s+(.*?)\s*=\s*(.*?);$} $line -> target source]} {
      if {![regexp {^\d+'b[01]+$} $source]} {
        error "assignment $target = $source in $file"
      }
    }
  }
  close $channel
  return $cells
}

# Module ports that meet the A0 netlist
set port_nets [dict create]
proc bind {module port net} {
  global port_nets
  dict set port_nets "$module $port" $net
}

set new_insts {}
proc insert_module {module prefix} {
  global db block build_dir port_nets new_insts
  set local_nets [dict create]
  set count 0
  foreach cell [read_mapped $build_dir/$module.v] {
    lassign $cell master_name name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master "${prefix}[string trim $name _\\ ]"]
    lappend new_insts $inst
    foreach {pin net_name} $pins {
      set key "$module $net_name"
      if {[dict exists $port_nets $key]} {
        set net [dict get $port_nets $key]
      } elseif {[regexp {^\w+\[\d+\]$} $net_name]} {
        # A port bit that the ECO leaves open
        continue
      } else {
        if {![dict exists $local_nets $net_name]} {
          dict set local_nets $net_name [odb::dbNet_create $block "${prefix}net[string trim $net_name _\\ ]"]
        }
        set net [dict get $local_nets $net_name]
      }
      [$inst findITerm $pin] connect $net
    }
    incr count
  }
  puts "$module: $count cells inserted"
}

# ============================================================================
# M5 share compare and registers
# ============================================================================

# Inputs are the D nets of the A0 M5 registers
for {set upper 1} {$upper < $slots} {incr upper} {
  for {set lower 0} {$lower < $upper} {incr lower} {
    bind lkf_b0_share_compare "conflict\[[expr {$lower * $slots + $upper}]\]" \
      [pin_net [conflict_flop $lower $upper] D]
  }
}
for {set slot 0} {$slot < $slots} {incr slot} {
  for {set bit 0} {$bit < $row_bits} {incr bit} {
    bind lkf_b0_share_compare "row\[[expr {$slot * $row_bits + $bit}]\]" \
      [pin_net [request_flop $slot [expr {$entry_bits + $bit}]] D]
  }
  bind lkf_b0_share_compare "request\[$slot\]" [pin_net [request_flop $slot $request_bit] D]
}

# Each share flag is clocked like the pair term of its slot and the slot
# below, on the same M5 gate leaf and scan enable.
set share_flops {}
for {set slot 1} {$slot < $slots} {incr slot} {
  set neighbour [instance [conflict_flop [expr {$slot - 1}] $slot]]
  set flop [odb::dbInst_create $block [$neighbour getMaster] [escaped "u_range_map.m5_share\[$slot\]"]]
  set share   [odb::dbNet_create $block [escaped "u_range_map.share\[$slot\]"]]
  set share_n [odb::dbNet_create $block [escaped "u_range_map.m5_share_n\[$slot\]"]]
  [$flop findITerm D]   connect $share
  [$flop findITerm QN]  connect $share_n
  [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$flop findITerm SE]  connect [[$neighbour findITerm SE] getNet]
  bind lkf_b0_share_compare "share\[$slot\]" $share
  bind lkf_b0_grant_follow "share_n\[$slot\]" $share_n
  lappend new_insts $flop
  lappend share_flops $flop
}

insert_module lkf_b0_share_compare b0_share_

# ============================================================================
# A6 pair masks and grant requests
# ============================================================================

for {set slot 0} {$slot < $slots} {incr slot} {
  bind lkf_b0_grant_follow "request_n\[$slot\]" [pin_net [request_flop $slot $request_bit] QN]
  bind lkf_b0_grant_follow "served_n\[$slot\]" [pin_net "u_arbiter.served\[$slot\]" QN]
}
for {set upper 1} {$upper < $slots} {incr upper} {
  for {set lower 0} {$lower < $upper} {incr lower} {
    set index [expr {$lower * $slots + $upper}]
    bind lkf_b0_grant_follow "conflict_n\[$index\]" [pin_net [conflict_flop $lower $upper] QN]
    set masked   [odb::dbNet_create $block "b0_grant_masked_conflict_$index"]
    set masked_n [odb::dbNet_create $block "b0_grant_masked_conflict_n_$index"]
    bind lkf_b0_grant_follow "masked_conflict\[$index\]" $masked
    bind lkf_b0_grant_follow "masked_conflict_n\[$index\]" $masked_n
    foreach load [dict get $conflict_loads [list $lower $upper]] {
      lassign $load iterm polarity
      $iterm disconnect
      $iterm connect [expr {$polarity ? $masked : $masked_n}]
    }
  }
}
for {set slot 1} {$slot < $slots} {incr slot} {
  set request   [odb::dbNet_create $block "b0_grant_request_$slot"]
  set request_n [odb::dbNet_create $block "b0_grant_request_n_$slot"]
  bind lkf_b0_grant_follow "grant_request\[$slot\]" $request
  bind lkf_b0_grant_follow "grant_request_n\[$slot\]" $request_n
  foreach load [dict get $grant_loads $slot] {
    lassign $load iterm polarity
    $iterm disconnect
    $iterm connect [expr {$polarity ? $request : $request_n}]
  }
}

insert_module lkf_b0_grant_follow b0_grant_

# ============================================================================
# Unused cells
# ============================================================================

# Most loads read a request or pair term at one polarity, so the other
# output's cells are removed. A0 repeaters whose loads all moved stay in
# place without loads, since no A0 cell may be removed.
set names {}
foreach inst $new_insts {
  lappend names [$inst getName]
}
set removed_new {}
set changed 1
while {$changed} {
  set changed 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [output_net $inst]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      continue
    }
    lappend removed_new $name
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    set changed 1
  }
}
set new_insts {}
foreach name $names {
  if {$name ni $removed_new} {
    lappend new_insts [$block findInst $name]
  }
}
puts "unused new cells removed: [llength $removed_new]"

# ============================================================================
# Scan stitch
# ============================================================================

# The share flags go into the chain right after the pair term of slots 0
# and 1, in slot order, and the chain file gets their lines.
set channel [open $a0_dir/scan_chains.txt]
set chain_lines [split [string trimright [read $channel]] "\n"]
close $channel

set anchor_name [conflict_flop 0 1]
set anchor_line -1
for {set index 0} {$index < [llength $chain_lines]} {incr index} {
  lassign [lindex $chain_lines $index] chain order name
  if {$name eq $anchor_name} {
    set anchor_line  $index
    set anchor_chain $chain
    set anchor_order $order
  }
}
if {$anchor_line < 0} {
  error "$anchor_name is in no scan chain"
}
lassign [lindex $chain_lines [expr {$anchor_line + 1}]] next_chain next_order next_name
if {$next_chain ne $anchor_chain} {
  error "$anchor_name ends its chain"
}

set next_si [[instance $next_name] findITerm SI]
set link    [$next_si getNet]
foreach flop $share_flops {
  [$flop findITerm SI] connect $link
  set link [[$flop findITerm QN] getNet]
}
$next_si disconnect
$next_si connect $link

set chains_out [open $build_dir/scan_chains.txt w]
foreach line $chain_lines {
  if {[string match "#*" $line]} {
    puts $chains_out $line
    continue
  }
  lassign $line chain order name
  if {$chain == $anchor_chain && $order > $anchor_order} {
    incr order [llength $share_flops]
  }
  puts $chains_out "$chain $order $name"
  if {$name eq $anchor_name} {
    set position $order
    for {set slot 1} {$slot < $slots} {incr slot} {
      puts $chains_out "$chain [incr position] u_range_map.m5_share\[$slot\]"
    }
  }
}
close $chains_out
puts "share flags in chain $anchor_chain after $anchor_name (order $anchor_order)"

# ============================================================================
# Placement
# ============================================================================

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Each new cell goes to the mean place of the cells that it meets, A0 cells
# first and new cells once they have a place.
set placed [dict create]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || [[$other getMTerm] getName] in {SI SE}} {
          continue
        }
        if {[dict exists $before [$cell getName]] || [dict exists $placed [$cell getName]]} {
          lassign [centre $cell] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
    if {$count} {
      set x [expr {round($sum_x / $count - [[$inst getMaster] getWidth] / 2.0)}]
      set y [expr {round($sum_y / $count - [[$inst getMaster] getHeight] / 2.0)}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    error "new cell [$inst getName] meets no placed cell"
  }
}

# A0 cells are locked, so that only the new cells find sites.
set_placement_padding -global -left 0 -right 0
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
# ECO count
# ============================================================================

set added   0
set moved   0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] x y master
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
set limit [expr {int(0.02 * $standard_cells)}]
set removed [expr {[dict size $before] - ([llength [$block getInsts]] - $added)}]
puts [format "ECO cells: added %d, moved %d, resized %d, removed %d, total %d of %d allowed (2%% of %d)" \
  $added $moved $resized $removed [expr {$added + $moved + $resized}] $limit $standard_cells]
if {$added + $moved + $resized > $limit} {
  error "the ECO changes more than 2% of the standard cells"
}

# ============================================================================
# Nets to route again
# ============================================================================

set changed [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
puts "nets changed by the ECO: [dict size $changed]"
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental -congestion_report_file $build_dir/b0_eco_congestion.rpt

# The incremental global route also drops the wires of nets that it routes
# again beside the changed ones, so the route stage gets more nets than the
# ECO changed.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "nets without a wire after the incremental global route: $unrouted"
global_connect
write_db $build_dir/eco_placed.odb
write_verilog $build_dir/eco_placed.v
