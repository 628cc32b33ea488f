# ----------------------------------------------------------------------------
# eco_route.tcl -- detailed routing of the nets that the ECO changed
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl
read_db $build_dir/eco_placed.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Scratch route
# ============================================================================

# The router stopped with signal 11 in dbITerm::setAccessPoint when it wrote
# back into the ECO's database (run P11), whose resized cells keep the access
# points of the routed run. The changed nets are therefore routed in a scratch
# session read from DEF, and their wires are copied back here.
set scratch_dir $build_dir/eco_scratch
file mkdir $scratch_dir
write_def    $scratch_dir/eco_placed.def
write_guides $scratch_dir/eco_placed.guide

# The first pass holds every net that kept its wire and routes the rest. It
# fell from 6,220 violations to 46 in six passes and stayed there in run P11,
# against held wires. Each later pass releases the held nets named in the
# last pass's violations and routes them with the rest, in a session of its
# own. Run P12's second pass left one short against a net that its first
# pass had not named.
proc scratch_pass {pass} {
  global scratch_dir
  set ::env(ECO_SCRATCH_DIR) $scratch_dir
  set ::env(ECO_PASS)        $pass
  exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/part/eco_route_scratch.tcl \
    >@ stdout 2>@ stderr
}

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
        if {[$block findNet $net_name] eq "NULL"} {
          error "unknown net $net_name in $report"
        }
        dict set nets $net_name 1
      } else {
        error "unparsed source $source in $report"
      }
    }
  }
  return [dict keys $nets]
}

# The first pass takes half an hour. Its results are kept with the hash of
# its inputs and reused while that hash holds.
set first_key [list $::env(THREADS)]
foreach file [list $scratch_dir/eco_placed.def $scratch_dir/eco_placed.guide flow/part/eco_route_scratch.tcl] {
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

set last_pass 4
set pass      1
while {$pass < $last_pass} {
  set named   [report_nets $scratch_dir/eco_pass${pass}_drc.rpt]
  set routed  [read_lines $scratch_dir/eco_pass${pass}_nets.txt]
  set release {}
  foreach name $named {
    if {$name ni $routed} {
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

# A copied wire must hold exactly the scratch wire's shapes.
set names [read_lines $scratch_dir/eco_pass${pass}_nets.txt]
set copied 0
foreach name $names {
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

odb::dbChip_destroy [$db findChip eco_scratch]
file copy -force $scratch_dir/eco_pass${pass}_drc.rpt $build_dir/eco_route_drc.rpt

check_antennas
write_db $build_dir/eco.odb
