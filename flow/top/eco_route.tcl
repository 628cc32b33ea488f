# ----------------------------------------------------------------------------
# eco_route.tcl -- top ECO route of the changed and violating nets
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl

read_db $build_dir/eco_placed.odb

set db    [ord::get_db]
set block [ord::get_db_block]

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}

# Nets named in a router report, with every net of a named instance
proc report_nets {report} {
  global block
  set nets [dict create]
  foreach line [read_lines $report] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> names]} {
      continue
    }
    foreach source [regexp -all -inline {\S+} $names] {
      if {[regexp {^inst:(.*)$} $source -> inst_name]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
          error "unknown instance $inst_name in $report"
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getNet] getName] 1
          }
        }
      } elseif {[regexp {^net:(.*)$} $source -> net_name]} {
        dict set nets $net_name 1
      } else {
        error "unparsed source $source in $report"
      }
    }
  }
  return [dict keys $nets]
}

# ============================================================================
# Nets to route
# ============================================================================

set eco_nets [read_lines $build_dir/eco_nets.txt]
foreach name $eco_nets {
  if {[$block findNet $name] eq "NULL"} {
    error "net $name of eco_nets.txt is not in eco_placed.odb"
  }
}

# The detailed route's own violations are cleared by routing their signal
# nets again with the ECO's nets. A net that the ECO removed has no wire
# left to release.
set released {}
foreach name [report_nets $build_dir/route_drc.rpt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "net $name of route_drc.rpt was removed by the ECO"
    continue
  }
  if {[$net getSigType] in {POWER GROUND} || $name in $eco_nets} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend released $name
}
puts "ECO nets: [llength $eco_nets], nets released from the route's violations: [llength $released] ([join $released { }])"

# ============================================================================
# Guides
# ============================================================================

# global_route -start_incremental and -end_incremental on this database
# routed no net (GRT-0014 "Routed nets: 0"), because the ECO changed the
# netlist in its own session and no pin moves between the two calls here.
# A plain global route routes only the nets without a wire, and counts the
# wires of every other net as used capacity.
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} {M2 0.40 M3 0.35 M4 0.25 M5 0.20 M6 0.20 M7 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $build_dir/eco_route_congestion.rpt -verbose

set unguided 0
foreach name [concat $eco_nets $released] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    puts "net $name has no guides"
    incr unguided
  }
}
if {$unguided > 0} {
  error "$unguided nets to route have no guides after the global route"
}

# ============================================================================
# Scratch route
# ============================================================================

# As in the partition's ECO route, the nets are routed in scratch sessions
# read from DEF, which hold every wired net as special wiring, and the new
# wires are copied back here.
set scratch_dir $build_dir/eco_route_scratch
file mkdir $scratch_dir
write_def    $scratch_dir/eco_placed.def
write_guides $scratch_dir/eco_placed.guide

proc scratch_pass {pass} {
  global scratch_dir
  set ::env(ECO_SCRATCH_DIR) $scratch_dir
  set ::env(ECO_PASS)        $pass
  exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/top/eco_route_scratch.tcl \
    >@ stdout 2>@ stderr
}

# The first pass is kept with the hash of its inputs and reused while that
# hash holds, so that a failure in a later pass does not cost it again.
set first_key [list $::env(THREADS)]
foreach file [list $scratch_dir/eco_placed.def $scratch_dir/eco_placed.guide flow/top/eco_route_scratch.tcl \
    $::env(VIEW_DIR)/lkf_part.lef] {
  lappend first_key [lindex [exec sha256sum $file] 0]
}
set first_outputs [list $scratch_dir/eco_pass1.def $scratch_dir/eco_pass1_drc.rpt \
  $scratch_dir/eco_pass1_nets.txt $scratch_dir/eco_pass1.key]
set reuse 1
foreach file $first_outputs {
  if {![file exists $file]} {
    set reuse 0
  }
}
if {$reuse} {
  set reuse [expr {[join [read_lines $scratch_dir/eco_pass1.key]] eq $first_key}]
}
if {$reuse} {
  puts "first pass reused: inputs unchanged"
} else {
  file delete {*}$first_outputs
  scratch_pass 1
  set channel [open $scratch_dir/eco_pass1.key w]
  puts $channel $first_key
  close $channel
}
foreach file [glob -nocomplain $scratch_dir/eco_pass* $scratch_dir/eco_release*] {
  if {$file ni $first_outputs} {
    file delete $file
  }
}

# Each later pass releases the held nets named in the last pass's violations
set last_pass [expr {[info exists ::env(ECO_ROUTE_PASSES)] ? $::env(ECO_ROUTE_PASSES) : 4}]
set pass      1
while {$pass < $last_pass} {
  set named   [report_nets $scratch_dir/eco_pass${pass}_drc.rpt]
  set routed  [read_lines $scratch_dir/eco_pass${pass}_nets.txt]
  set release {}
  foreach name $named {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "unknown net $name in eco_pass${pass}_drc.rpt"
    }
    if {[$net getSigType] ni {POWER GROUND} && $name ni $routed} {
      lappend release $name
    }
  }
  puts "pass $pass: [llength $named] nets in violations, [llength $release] held nets released"
  if {[llength $named] == 0} {
    break
  }
  incr pass
  set channel [open $scratch_dir/eco_release$pass.txt w]
  puts $channel [join $release "\n"]
  close $channel
  scratch_pass $pass
}
set violations [llength [lsearch -all [read_lines $scratch_dir/eco_pass${pass}_drc.rpt] "violation type:*"]]
puts "router violations after pass $pass: $violations"
file copy -force $scratch_dir/eco_pass${pass}_drc.rpt $build_dir/eco_route_drc.rpt

# ============================================================================
# Wire copy
# ============================================================================

odb::dbChip_create $db [$db getTech] eco_scratch
read_def -chip eco_scratch $scratch_dir/eco_pass$pass.def
set scratch_block [[$db findChip eco_scratch] getBlock]

set itr    [odb::dbWirePathItr]
set path   [odb::dbWirePath]
set pshape [odb::dbWirePathShape]

proc wire_shapes {wire} {
  global itr path pshape
  set shapes {}
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      set box   [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
      } else {
        set name [[$shape getTechLayer] getName]
      }
      lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# A copied wire must hold exactly the scratch wire's shapes
set copied 0
foreach name [read_lines $scratch_dir/eco_pass${pass}_nets.txt] {
  set net    [$block findNet $name]
  set source [$scratch_block findNet $name]
  if {$net eq "NULL" || $source eq "NULL" || [$source getWire] eq "NULL"} {
    error "routed net $name has no scratch wire to copy"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  $wire append [$source getWire]
  if {[wire_shapes $wire] ne [wire_shapes [$source getWire]]} {
    error "wire of $name differs from its scratch route after the copy"
  }
  incr copied
}
puts "wires copied from the scratch route: $copied"
odb::dbChip_destroy [$db findChip eco_scratch]

# ============================================================================
# Checks
# ============================================================================

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL"} {
    incr unrouted
    puts "unrouted net [$net getName]"
  }
}
if {$unrouted > 0} {
  error "$unrouted nets without a wire after the ECO route"
}

check_antennas

# A route with violations left is written beside the stage's output, so
# that the final stage never takes it.
if {$violations > 0} {
  write_db $build_dir/eco_route_violations.odb
  error "$violations router violations left after pass $pass (eco_route_drc.rpt)"
}
write_db $build_dir/eco_route.odb
