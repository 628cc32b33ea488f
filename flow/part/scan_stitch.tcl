# ----------------------------------------------------------------------------
# scan_stitch.tcl -- eight scan chains ordered by location
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl
load_checkpoint place SS

set block  [ord::get_db_block]
set chains 8
set strips 4

proc centre {inst} {
  set box [$inst getBBox]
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

# Removes the buffers and tie cell that held a scan output low, once the
# port has been taken off their net.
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
    if {$loads > 0 || $driver eq ""} {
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

# ============================================================================
# Chain order
# ============================================================================

# The flops are cut into eight horizontal bands of equal count, one chain to
# a band, and each band into four strips walked east, west, east, west in
# turn. A chain thus starts and ends at the east edge, where its ports are,
# and each hop goes to a near neighbour.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_cell} {
    lappend flops [concat [list $inst] [centre $inst]]
  }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]

set scan_inputs {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set box   [$bterm getBBox]
  lappend scan_inputs [list $chain [$box yMin]]
}
set scan_inputs [lsort -integer -index 1 $scan_inputs]

set list_file [open $build_dir/scan_chains.txt w]
puts $list_file "# chain order instance"
puts $list_file "# scan_in\[chain\] feeds order 0 and the last flop drives scan_out\[chain\]."
puts $list_file "# Each SDFHx1 has only QN, so the data inverts at every flop."

for {set band 0} {$band < $chains} {incr band} {
  set chain [lindex $scan_inputs $band 0]
  set first [expr {$band * $total / $chains}]
  set last  [expr {($band + 1) * $total / $chains - 1}]
  set members [lrange $flops $first $last]

  set order {}
  set size  [llength $members]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $members [expr {$strip * $size / $strips}] [expr {($strip + 1) * $size / $strips - 1}]]
    if {$strip % 2 == 0} {
      set part [lsort -integer -decreasing -index 1 $part]
    } else {
      set part [lsort -integer -increasing -index 1 $part]
    }
    foreach entry $part {
      lappend order [lindex $entry 0]
    }
  }

  # ==========================================================================
  # Stitch
  # ==========================================================================

  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $previous
    }
    puts $list_file "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }

  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_output getNet]
  $scan_output disconnect
  $scan_output connect $previous

  # The tie net can keep other loads (flops with a constant D) and with them
  # the port's name. A netlist written from the database would then join the
  # tie to the port, so the net is renamed first.
  $tied rename "scan_tie_$chain"
  sweep_constant $tied
  puts "chain $chain: $position flops"
}
close $list_file

write_db $build_dir/scan_stitch.odb
