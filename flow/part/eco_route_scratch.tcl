# ----------------------------------------------------------------------------
# eco_route_scratch.tcl -- ECO net routing in a session read from DEF
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl

set scratch_dir $::env(ECO_SCRATCH_DIR)
set pass        $::env(ECO_PASS)
set input       [expr {$pass == 1 ? "eco_placed" : "eco_pass[expr {$pass - 1}]"}]

read_kit_lefs
read_def $scratch_dir/$input.def
set_routing_layers -signal $signal_layers -clock $clock_layers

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

proc hold_net {net} {
  global itr path pshape held
  set wire  [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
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
