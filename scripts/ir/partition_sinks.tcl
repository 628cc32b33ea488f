# ----------------------------------------------------------------------------
# partition_sinks.tcl -- current sinks along the partitions' pin straps
# ----------------------------------------------------------------------------

read_db $::env(DATABASE)

set block      [ord::get_db_block]
set tech       [ord::get_db_tech]
set dbu        [$block getDbUnitsPerMicron]
set sink_pitch [expr {round(5.4 * $dbu)}]
set sink_lib   [lindex [[ord::get_db] getLibs] 0]
set list       [open $::env(SINK_LIST) w]
set parts      0

# ============================================================================
# Sinks
# ============================================================================

# One sink every 5.4 um along each M6 pin strap, the pitch of the partition's
# M5 straps, each a square of the strap's width on it.
foreach part [$block getInsts] {
  set master [$part getMaster]
  if {[$master getName] ne "lkf_part"} {
    continue
  }
  if {[$part getOrient] ni {R0 MX MY R180}} {
    error "[$part getName] has orientation [$part getOrient]"
  }
  lassign [$part getLocation] part_x part_y
  set flip_x [expr {[$part getOrient] in {MY R180}}]
  set flip_y [expr {[$part getOrient] in {MX R180}}]
  puts $list "partition [$part getName]"
  incr parts

  foreach net {VDD VSS} {
    set points {}
    foreach mpin [[$master findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        set x1 [expr {$flip_x ? [$master getWidth] - [$box xMax] : [$box xMin]}]
        set x2 [expr {$flip_x ? [$master getWidth] - [$box xMin] : [$box xMax]}]
        set y1 [expr {$flip_y ? [$master getHeight] - [$box yMax] : [$box yMin]}]
        set y2 [expr {$flip_y ? [$master getHeight] - [$box yMin] : [$box yMax]}]
        for {set x [expr {$x1 + $sink_pitch / 2}]} {$x < $x2} {incr x $sink_pitch} {
          lappend points [list [expr {$part_x + $x}] [expr {$part_y + $y1}] [expr {$y2 - $y1}]]
        }
      }
    }
    if {[llength $points] == 0} {
      error "[$part getName] has no M6 $net pin"
    }

    set index 0
    foreach point $points {
      lassign $point x y height
      set sink_master [$sink_lib findMaster partition_sink_${net}_$height]
      if {$sink_master eq "NULL"} {
        set sink_master [odb::dbMaster_create $sink_lib partition_sink_${net}_$height]
        $sink_master setWidth  $height
        $sink_master setHeight $height
        set mterm [odb::dbMTerm_create $sink_master $net INOUT [expr {$net eq "VDD" ? "POWER" : "GROUND"}]]
        odb::dbBox_create [odb::dbMPin_create $mterm] [$tech findLayer M6] 0 0 $height $height
        $sink_master setFrozen
      }
      set name [$part getName]_sink_${net}_$index
      set sink [odb::dbInst_create $block $sink_master $name]
      $sink setLocation [expr {$x - $height / 2}] $y
      $sink setPlacementStatus FIRM
      [$sink findITerm $net] connect [$block findNet $net]
      puts $list "sink $name $net [llength $points]"
      incr index
    }
  }
}
close $list
if {$parts == 0} {
  error "no lkf_part instance in $::env(DATABASE)"
}
write_db $::env(SINK_DB)
