# ----------------------------------------------------------------------------
# eco_route.tcl -- detailed routing of the nets that the ECO changed
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl
read_db $build_dir/eco_placed.odb
read_corner_libs SS $place_vts
set_wire_parasitics

set block [ord::get_db_block]

# ============================================================================
# Held wiring
# ============================================================================

# The router's first pass rips up every routed net in each region that it
# works on, and nets without guides then break (3.3 million violations and
# 2,133 broken nets after the first pass in run P11). Every net that kept its
# wire is therefore held as a special net, with its own shapes as special
# wires, which the router never rips up. Its regular wire is detached and
# put back after routing.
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
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  dict set held [$net getName] [list $net $wire $swire $guides]
}

# A held net that meets a violation is routed again from its guides.
proc release_net {name} {
  global held
  lassign [dict get $held $name] net wire swire guides
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
  odb::dbWire_destroy $wire
  foreach guide $guides {
    lassign $guide layer via_layer x_min y_min x_max y_max congested jumper connected
    set box   [odb::new_Rect $x_min $y_min $x_max $y_max]
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
  dict unset held $name
}

proc restore_net {name} {
  global held
  lassign [dict get $held $name] net wire swire guides
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
  dict unset held $name
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    hold_net $net
  }
}
puts "held nets [dict size $held]"

# ============================================================================
# Detailed routing
# ============================================================================

# The first route of run P11 fell from 6,220 violations to 46 in six passes
# and stayed there, against held wires. Those nets are released and the
# route runs again.
detailed_route \
  -droute_end_iter        6 \
  -output_drc             $build_dir/eco_route_first_drc.rpt \
  -verbose                1

set sources [dict create]
set channel [open $build_dir/eco_route_first_drc.rpt]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> names]} {
    continue
  }
  foreach source $names {
    if {[regexp {^inst:(.*)$} $source -> inst_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            dict set sources [[$iterm getNet] getName] 1
          }
        }
      }
    } else {
      regsub {^net:} $source {} net_name
      dict set sources $net_name 1
    }
  }
}
close $channel

set released 0
foreach name [dict keys $sources] {
  if {[dict exists $held $name]} {
    release_net $name
    incr released
  }
}
puts "held nets released after the first route: $released"

detailed_route \
  -droute_end_iter        20 \
  -output_drc             $build_dir/eco_route_drc.rpt \
  -verbose                1

# ============================================================================
# Held wiring back
# ============================================================================

foreach name [dict keys $held] {
  restore_net $name
}

check_antennas
write_db $build_dir/eco.odb
