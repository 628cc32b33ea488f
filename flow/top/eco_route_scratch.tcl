# ----------------------------------------------------------------------------
# eco_route_scratch.tcl -- top ECO net routing in a session read from DEF
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl

set scratch_dir $::env(ECO_SCRATCH_DIR)
set pass        $::env(ECO_PASS)
set input       [expr {$pass == 1 ? "eco_placed" : "eco_pass[expr {$pass - 1}]"}]

read_kit_lefs
read_lef $::env(VIEW_DIR)/lkf_part.lef
read_def $scratch_dir/$input.def
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# In later passes the held nets come back from the last pass's DEF as
# special nets. Those named in its violations are released before the
# guides are read, since special nets get no guides.
set release {}
if {$pass > 1} {
  set channel [open $scratch_dir/eco_release$pass.txt]
  set release [split [string trim [read $channel]] "\n"]
  close $channel
  foreach name $release {
    set net [$block findNet $name]
    if {[$net getSigType] in {POWER GROUND} || ![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
}
read_guides $scratch_dir/eco_placed.guide

# ============================================================================
# Held wiring
# ============================================================================

# The router's first pass rips up every routed net in each region that it
# works on, and nets without guides then break (3.3 million violations and
# 2,133 broken nets after the first pass in run P11). Every net that kept its
# wire is therefore held as a special net, with its own shapes as special
# wires, which the router never rips up.
set itr    [odb::dbWirePathItr]
set path   [odb::dbWirePath]
set pshape [odb::dbWirePathShape]
set held   [dict create]

# The path iterator below returns no patches (the RECT shapes of a routed
# net), so a held net would lose them and the router would route other nets
# across them (run P13: one short and 362 spacing markers at sign-off). They
# are read from the DEF's net section instead.
proc read_patches {def_file} {
  global block
  set scale   [expr {[$block getDbUnitsPerMicron] / 1000.0}]
  set patches [dict create]
  set inside  0
  set name    ""
  set channel [open $def_file]
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> value]} {
        set scale [expr {[$block getDbUnitsPerMicron] / double($value)}]
      } elseif {[regexp {^NETS } $line]} {
        set inside 1
      }
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    regexp {^\s*-\s+(\S+)} $line -> name
    if {![string match "*RECT*" $line]} {
      continue
    }
    if {![regexp {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)(?:\s+TAPER)?(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} \
        $line -> layer x y dx1 dy1 dx2 dy2]} {
      error "unread patch in $def_file: $line"
    }
    set box {}
    foreach value [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]] {
      lappend box [expr {round($value * $scale)}]
    }
    dict lappend patches $name [list $layer {*}$box]
  }
  close $channel
  foreach name [dict keys $patches] {
    if {[$block findNet $name] eq "NULL"} {
      error "patch of net $name, which the block does not hold"
    }
  }
  return $patches
}

proc hold_net {net} {
  global itr path pshape held patches tech
  set wire  [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  if {[dict exists $patches [$net getName]]} {
    foreach patch [dict get $patches [$net getName]] {
      lassign $patch layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
  }
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  $net clearGuides
  $net setSpecial
  dict set held [$net getName] $net
}

# The released nets are routed again from their guides in a session of their
# own, because a net released in the session that held it gets no pin access
# (DRT-0218).
set routed {}
if {$pass == 1} {
  set tech    [[ord::get_db] getTech]
  set patches [read_patches $scratch_dir/$input.def]
  set count 0
  dict for {name list} $patches {
    incr count [llength $list]
  }
  puts "patches read from $input.def: $count on [dict size $patches] nets"
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      hold_net $net
    } elseif {[llength [$net getGuides]] > 0} {
      lappend routed [$net getName]
    }
  }
  set end_iteration 6
} else {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net isSpecial]} {
      $net clearGuides
    } elseif {[$net getWire] ne "NULL" || [$net getName] in $release} {
      lappend routed [$net getName]
    }
  }
  set end_iteration 20
}
puts "pass $pass: held nets [expr {$pass == 1 ? [dict size $held] : "from the last pass"}], nets to route [llength $routed]"

foreach name $routed {
  if {[llength [[$block findNet $name] getGuides]] == 0} {
    error "net $name has no guides to route"
  }
}

# ============================================================================
# Detailed routing
# ============================================================================

detailed_route \
  -droute_end_iter        $end_iteration \
  -output_drc             $scratch_dir/eco_pass${pass}_drc.rpt \
  -verbose                1

# ============================================================================
# Results
# ============================================================================

foreach name $routed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "net $name has no wire after the route"
  }
}

set channel [open $scratch_dir/eco_pass${pass}_nets.txt w]
foreach name $routed {
  puts $channel $name
}
close $channel
write_def $scratch_dir/eco_pass$pass.def
