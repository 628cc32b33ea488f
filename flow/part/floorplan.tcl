# ----------------------------------------------------------------------------
# floorplan.tcl -- partition outline, macros and pins
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl

read_kit_lefs
read_corner_libs $synth_corner $place_vts
read_verilog $build_dir/synth.v
link_design lkf_part

# ABC's buffers come out as chains of BUFx2 on the high-fanout nets (the
# synchronous reset reached 230 ps of slew through them), and repair_design
# does not rebuild them. They are removed here and the placed netlist is
# buffered again by the placer's and the resizer's repair.
remove_buffers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# ============================================================================
# Outline
# ============================================================================

# Every DFFHQN becomes an SDFHx1 after the floorplan, so each flop counts at
# the scan flop's area.
set scan_area  [master_area [[ord::get_db] findMaster $scan_cell]]
set cells      0
set flops      0
set cell_area  0.0
set macros     {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[string match DFFHQN* [$master getName]]} {
    incr cells
    incr flops
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
if {[llength $macros] != 8} {
  error "expected 8 SRAMs, found [llength $macros]"
}

set row_height  0.27
set site_width  0.054
set margin      1.08

# The outline is fixed at RTL freeze. It was sized from the frozen RTL's
# synthesized cells, flops counted as scan flops, and the SRAMs at 52%
# starting utilization and 1.3:1, with the row count kept at 4 modulo 8:
# with the core 1.08 um above the die origin, both SRAM rows then sit flush
# with the core edge with their M4 pins on the M4 tracks (pitch 0.048,
# offset 0.012).
set rows        524
set sites       3437
set core_height [expr {$rows * $row_height}]
set core_width  [expr {$sites * $site_width}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
set core_util   [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

set outline [open $build_dir/floorplan_outline.rpt w]
foreach {label value} [list \
    "standard cells"                     $cells \
    "flops (counted as SDFHx1)"          $flops \
    "cell area with scan flops (um2)"    [format %.1f $cell_area] \
    "macros"                             [llength $macros] \
    "macro area (um2)"                   [format %.1f $macro_area] \
    "core width x height (um)"           [format "%.3f x %.3f" $core_width $core_height] \
    "core rows"                          $rows \
    "die width x height (um)"            [format "%.3f x %.3f" $die_width $die_height] \
    "aspect ratio"                       [format %.3f [expr {$core_width / $core_height}]] \
    "starting utilization (%)"           [format %.2f $core_util]] {
  set line [format "%-36s %s" $label $value]
  puts $line
  puts $outline $line
}
close $outline

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site      $place_site
source $platform_dir/openRoad/make_tracks.tcl

set core    [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# ============================================================================
# SRAMs
# ============================================================================

# Facing pairs: the west SRAM of a pair is mirrored so that its pins face
# east into the pair's 10 um channel, and the backs of the two pairs abut.
# Each step is a whole number of sites, so the SRAMs stay on the site grid
# (the abutting backs are 0.02 um apart).
set sram_width   16.72
set sram_height  42.0
set pair_pitch   [expr {495 * $site_width}]
set back_pitch   [expr {310 * $site_width}]
set row_span     [expr {2 * $pair_pitch + $back_pitch + $sram_width}]
set row_start    [expr {$core_lx + round(($core_width - $row_span) / 2 / $site_width) * $site_width}]
set sram_x [list \
  $row_start \
  [expr {$row_start + $pair_pitch}] \
  [expr {$row_start + $pair_pitch + $back_pitch}] \
  [expr {$row_start + 2 * $pair_pitch + $back_pitch}]]

# Read data (rd_out) lies at the bottom of the LEF. The north row keeps it
# at its lower edge and the south row is flipped about x, so that in both
# rows the read data faces the middle band.
set north_y      [expr {$core_uy - $sram_height}]
set south_y      $core_ly
set north_orient {MY R0 MY R0}
set south_orient {R180 MX R180 MX}

set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
foreach inst $srams index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  if {$index < 4} {
    set y      $north_y
    set orient [lindex $north_orient $column]
  } else {
    set y      $south_y
    set orient [lindex $south_orient $column]
  }
  place_macro -macro_name [$inst getName] -location [list [lindex $sram_x $column] $y] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "%-40s %-5s %9.3f %9.3f" [$inst getName] $orient [lindex $sram_x $column] $y]
}

# ============================================================================
# Keep-outs, rows and taps
# ============================================================================

# A 1 um halo beside each SRAM leaves 8 um of rows in each channel, room for
# the address and data registers and about five hold buffers per SRAM input.
# The 2 um halo towards the middle band keeps cells off the read-data pins.
set halo_x 1.0
set halo_y 2.0
foreach inst $srams {
  odb::dbBox_create $inst [um $halo_x] [um $halo_y] [um $halo_x] [um $halo_y]
}

tapcell \
  -distance       25 \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $halo_x \
  -halo_width_y   $halo_y

# Soft blockages keep global placement out of each channel's mouth, where
# the channel's wiring meets the middle band.
set mouth_depth 4.0
set mouth_reach 2.0
foreach left {0 2} {
  set x1 [expr {[lindex $sram_x $left] + $sram_width}]
  set x2 [lindex $sram_x [expr {$left + 1}]]
  foreach {y1 y2} [list \
      [expr {$north_y - $mouth_reach}] [expr {$north_y + $mouth_depth}] \
      [expr {$south_y + $sram_height - $mouth_depth}] [expr {$south_y + $sram_height + $mouth_reach}]] {
    set blockage [odb::dbBlockage_create $block [um $x1] [um $y1] [um $x2] [um $y2]]
    $blockage setSoft
  }
}

# ============================================================================
# Reserved M6 bands
# ============================================================================

# Every 96 M6 tracks, a band of 32 is left to the top's buses: a third of
# the tracks, evenly spaced over the whole height. The blockages stop signal
# routing only. The power grid puts its M6 straps between the bands.
set m6          [[[ord::get_db] getTech] findLayer M6]
set m6_pitch    0.064
set m6_offset   0.016
set band_period 96
set band_tracks 32
set band_first  32
set tracks      [expr {int(floor(($die_height - $m6_offset) / $m6_pitch)) + 1}]
set reserved    0
for {set first $band_first} {$first < $tracks} {incr first $band_period} {
  set last [expr {min($first + $band_tracks, $tracks) - 1}]
  set y1   [expr {max(0.0, $m6_offset + $first * $m6_pitch - $m6_pitch / 2)}]
  set y2   [expr {min($die_height, $m6_offset + $last * $m6_pitch + $m6_pitch / 2)}]
  odb::dbObstruction_create $block $m6 0 [um $y1] [um $die_width] [um $y2]
  incr reserved [expr {$last - $first + 1}]
}
puts [format "M6 tracks reserved for the top: %d of %d (%.1f%%)" \
  $reserved $tracks [expr {100.0 * $reserved / $tracks}]]

# ============================================================================
# Pins
# ============================================================================

# The value stream enters on the west (die-facing) edge and everything else
# uses the east (spine) edge, with clk at its middle. The long edges, shared
# with neighbouring partitions, carry no pins.
proc bus_order {a b} {
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $a -> a_name a_bit
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $b -> b_name b_bit
  if {$a_name ne $b_name} {
    return [string compare $a_name $b_name]
  }
  return [expr {($a_bit eq "" ? 0 : $a_bit) - ($b_bit eq "" ? 0 : $b_bit)}]
}

proc ports_like {patterns} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -command bus_order $names]
}

set west_pins [ports_like {value_*}]
set east_north [concat \
  [ports_like {bitmap_*}] [ports_like {sts_*}] [ports_like {scan_in*}] \
  [lrange [ports_like {scan_out*}] 0 3]]
set east_south [concat \
  [lrange [ports_like {scan_out*}] 4 end] [ports_like {scan_en rst_n}] [ports_like {cfg_*}]]
set east_pins [concat $east_north {clk} $east_south]
if {[llength $east_north] != [llength $east_south]} {
  error "east edge halves differ: [llength $east_north] and [llength $east_south] pins"
}
set placed_count [expr {[llength $west_pins] + [llength $east_pins]}]
if {$placed_count != [llength [$block getBTerms]]} {
  error "$placed_count of [llength [$block getBTerms]] ports have an edge"
}

# Pins are spread evenly over the edge, each on an M4 track.
set m4_pitch  0.048
set m4_offset 0.012
set pin_size  {0.240 0.024}
set edge_low  [expr {$core_ly + 2.0}]
set edge_high [expr {$core_uy - 2.0}]
foreach {pins x} [list $west_pins 0 $east_pins $die_width] {
  set count [llength $pins]
  set step  [expr {($edge_high - $edge_low) / ($count - 1)}]
  foreach name $pins index [lsort -integer -decreasing [lsearch -all $pins *]] {
    set y [expr {$edge_low + $index * $step}]
    set y [expr {$m4_offset + round(($y - $m4_offset) / $m4_pitch) * $m4_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
      -pin_size $pin_size -force_to_die_boundary
  }
}

write_db $build_dir/floorplan.odb
