# ----------------------------------------------------------------------------
# floorplan.tcl -- top outline, partitions, rows, fences and pins
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl

set view_dir $::env(VIEW_DIR)

read_kit_lefs
read_lef $view_dir/lkf_part.lef
read_corner_libs $synth_corner $place_vts
read_liberty $view_dir/lkf_part_${synth_corner}.lib
read_verilog $build_dir/synth.v
link_design lkf_top

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# ============================================================================
# Outline
# ============================================================================

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lkf_part"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 8} {
  error "expected 8 partitions, found [llength $partitions]"
}
set part_master [[lindex $partitions 0] getMaster]
set part_width  [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]

# The north band is 30 um high. At 20 um its top rows were 60 to 85% full
# after the tree and repair, and the detailed router left 6,576
# violations there (run T15).
#
# Partition origins step on a 0.192 um grid in y, which keeps the
# partitions' M4 pins (pitch 0.048) and M6 supply pins (pitch 0.064) on the
# top's tracks, mirrored or not. In x they step on whole sites.
set channel    4.0
set spine      30.0
set band       30.0
set site_width 0.054
set row_height 0.27
set y_grid     0.192

set west_x  [snap $channel $site_width]
set east_x  [snap [expr {$west_x + $part_width + $spine}] $site_width]
set die_width [snap [expr {$east_x + $part_width + $channel}] $site_width]

set row_y {}
for {set row 0} {$row < 4} {incr row} {
  lappend row_y [snap [expr {$channel + (3 - $row) * ($part_height + $channel)}] $y_grid]
}
set top_edge   [expr {[lindex $row_y 0] + $part_height}]
set die_height [snap [expr {$top_edge + $band}] $row_height]

set outline [open $build_dir/floorplan_outline.rpt w]
foreach {label value} [list \
    "partition width x height (um)" [format "%.3f x %.3f" $part_width $part_height] \
    "spine width (um)"              [format %.3f [expr {$east_x - $west_x - $part_width}]] \
    "north band height (um)"        [format %.3f [expr {$die_height - $top_edge}]] \
    "die width x height (um)"       [format "%.3f x %.3f" $die_width $die_height]] {
  set line [format "%-32s %s" $label $value]
  puts $line
  puts $outline $line
}

# The core starts one row above the die edge, at the lowest row below. The
# placement check numbers rows from the core edge, so with the core at the
# die edge it reads every cell one row too high and refuses the top row of
# each fence (DPL-0008).
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width $die_height] \
  -site      $place_site
source $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Partitions
# ============================================================================

# Partition p sits in row p mod 4 from the north, west for p below 4. The
# east column is mirrored about the y axis, so that the value pins of every
# partition face its own die edge.
foreach inst $partitions {
  if {![regexp {^u_part(\d)$} [$inst getName] -> index]} {
    error "unexpected partition instance [$inst getName]"
  }
  set y [lindex $row_y [expr {$index % 4}]]
  if {$index < 4} {
    set x      $west_x
    set orient R0
  } else {
    set x      $east_x
    set orient MY
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set line [format "%-8s %-3s %9.3f %9.3f" [$inst getName] $orient $x $y]
  puts $line
  puts $outline $line
}
close $outline

# ============================================================================
# Rows
# ============================================================================

# Cells go only into the spine and the north band. The plain channels around
# the partitions carry wiring, so the rows that the floorplan made are
# replaced by rows in those two areas, clear of a 2 um halo at each
# partition.
#
# The edge channels also get rows, 35 sites wide, for the hold delay of the
# channel nets. These run from the die edge straight into the partitions'
# value_ pins and miss hold by up to 29.1 ps at SS without a cell on them
# (run T13). Without rows here a delay cell could only go to the spine.
set halo 2.0
foreach inst $partitions {
  odb::dbBox_create $inst [um $halo] [um $halo] [um $halo] [um $halo]
}

set spine_lx [snap [expr {$west_x + $part_width + $halo}] $site_width]
set spine_ux [expr {$east_x - $halo}]
set band_ly  [expr {ceil(($top_edge + $halo) / $row_height) * $row_height}]
set east_lx  [expr {ceil(($east_x + $part_width + $halo) / $site_width) * $site_width}]
set areas [list \
  spine   [list $spine_lx $row_height $spine_ux $band_ly] \
  band    [list $site_width $band_ly [expr {$die_width - $site_width}] $die_height] \
  west    [list $site_width $row_height [expr {$west_x - $halo}] $band_ly] \
  east    [list $east_lx $row_height [expr {$die_width - $site_width}] $band_ly]]

set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach {name box} $areas {
  lassign $box lx ly ux uy
  set sites [expr {int(floor(($ux - $lx) / $site_width))}]
  set first [expr {int(round($ly / $row_height))}]
  set last  [expr {int(floor($uy / $row_height + 1e-6)) - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    set orient [expr {$index % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block ${name}_row_$index $site [um $lx] [um [expr {$index * $row_height}]] \
      $orient HORIZONTAL $sites [um $site_width]
  }
}

tapcell \
  -distance       25 \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell

# Edge channel rows are held for hold repair after the tree. Global
# placement and the legalizer would otherwise fill them with logic that
# belongs to the band. The blockage leaves the end caps out, which the
# placement check would otherwise count as cells off their rows (DPL-0004).
set cap_width [expr {[[[ord::get_db] findMaster $tap_cell] getWidth] / double($dbu)}]
foreach name {west east} {
  lassign [dict get $areas $name] lx ly ux uy
  set sites [expr {int(floor(($ux - $lx) / $site_width))}]
  set ux [expr {$lx + $sites * $site_width - $cap_width}]
  set lx [expr {$lx + $cap_width}]
  odb::dbBlockage_create $block [um $lx] [um $ly] [um $ux] [um $uy]
  puts [format "%s channel rows held by a placement blockage (%.3f %.3f) (%.3f %.3f)" $name $lx $ly $ux $uy]
}

# ============================================================================
# Spine fences
# ============================================================================

# Each partition's spine unit is fenced into a 10 um strip of the spine
# beside its partition's spine edge. The middle of the spine stays free for
# the clock trunk, the broadcast wiring and its buffers. The fences are
# inclusive, but the legalizer still keeps every other cell out of them.
set fence_width 10.0
foreach inst $partitions {
  regexp {^u_part(\d)$} [$inst getName] -> index
  set box [$inst getBBox]
  set ly  [expr {[$box yMin] / double($dbu)}]
  set uy  [expr {[$box yMax] / double($dbu)}]
  if {$index < 4} {
    set lx $spine_lx
    set ux [expr {$spine_lx + $fence_width}]
  } else {
    set lx [expr {$spine_ux - $fence_width}]
    set ux $spine_ux
  }

  set region [odb::dbRegion_create $block fence_spine$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [um $lx] [um $ly] [um $ux] [um $uy]
  set group [odb::dbGroup_create $region group_spine$index]

  set members 0
  foreach cell [$block getInsts] {
    if {[string match "u_spine$index.*" [$cell getName]]} {
      $group addInst $cell
      incr members
    }
  }
  if {$members == 0} {
    error "no cells found for u_spine$index"
  }
  puts [format "u_spine%d: %d cells fenced at (%.3f %.3f) (%.3f %.3f)" $index $members $lx $ly $ux $uy]
}

# ============================================================================
# Pins
# ============================================================================

set m4_pitch  0.048
set m4_offset 0.012
set m5_pitch  0.048
set m5_offset 0.012

# Channel N's pins lie on the die edge beside partition N's value pins, each
# at the height of the partition pin that it feeds.
set channel_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^ch(\d)_} [$bterm getName] -> index]} {
    continue
  }
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getName] eq "u_part$index"} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "[$bterm getName] does not reach u_part$index"
  }
  set box [$target getBBox]
  set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set y   [expr {$m4_offset + round(($y - $m4_offset) / $m4_pitch) * $m4_pitch}]
  set x   [expr {$index < 4 ? 0 : $die_width}]
  place_pin -pin_name [$bterm getName] -layer M4 -location [list $x $y] \
    -pin_size {0.240 0.024} -force_to_die_boundary
  lappend channel_ports [$bterm getName]
}
if {[llength $channel_ports] != 8 * 147} {
  error "placed [llength $channel_ports] channel pins, expected [expr {8 * 147}]"
}

# The north edge holds the rest. clk lies at the middle of the edge, above
# the spine, and the result stream in two blocks beside it, the west
# partitions' bits to the west and the east partitions' to the east, so that
# the output slice's 512 port registers stay near the merge at the spine's
# north end. Spread along the whole edge, they drew the band's largest
# horizontal demand, which on M2 to M7 only 60 rounds of rip-up and 700 um
# detours cleared (runs T19, T25); beside clk the global route needs three
# rounds (run T25C). The register port, the core reset and
# the scan ports take the outer parts of the edge. res_tready sits next to
# clk, because within the cycle it reaches the enables of the output
# slice's clock gates.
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

# Scan chain 8 is the reg_clk chain and sits with the register port.
set result_bits [ports_like {res_tdata*}]
set scan_inputs  [ports_like {scan_in*}]
set scan_outputs [ports_like {scan_out*}]
#
# Scan chains 0 to 7 enter the partitions at u_part0, the north-west one,
# through its spine edge. Their inputs take the east end of the west outer
# group, next to the result block and above that edge: from the east end of
# the north edge, scan_in[7] missed setup into u_part0 by 75.5 ps at SS
# after the tree on the routed partition's views (run T28).
set west_outer [concat \
  [ports_like {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}] \
  [ports_like {reg_clk reg_rst_n}] [lindex $scan_inputs 8] [lindex $scan_outputs 8] \
  [lrange $scan_inputs 0 7]]
set west_inner [lrange $result_bits 0 255]
set east_inner [concat [ports_like res_tready] [lrange $result_bits 256 end] [ports_like {res_tlast res_tvalid}]]
set east_outer [concat [ports_like {rst_n scan_en}] [lrange $scan_outputs 0 7]]
set north_count [expr {[llength $west_outer] + [llength $west_inner] + [llength $east_inner] + [llength $east_outer] + 1}]
set total_count [expr {$north_count + [llength $channel_ports]}]
if {$total_count != [llength [$block getBTerms]]} {
  error "$total_count of [llength [$block getBTerms]] ports have an edge"
}

set middle [expr {$die_width / 2.0}]

# The band's M5 supply straps (flow/top/pdn.tcl: VSS at 0.3 um from the core
# edge, VDD 0.192 um east of it, a pair every 5.4 um) run to the die's north
# edge, where the band's top rails are. pdngen stops a strap one rail short
# of the top wherever a pin stands within 0.17 um of its centre line, which
# in run T27 cut 26 VSS and 25 VDD straps, most under the result pins, and
# left the top rails to drop 7 to 8% (own IR check). North pins therefore keep
# 0.24 um from every strap's centre line, on the M5 tracks that remain.
set strap_offset 0.3
set strap_pitch  5.4
set strap_pair   0.192
set strap_clear  0.24

proc on_track {x} {
  global m5_offset m5_pitch
  return [expr {$m5_offset + round(($x - $m5_offset) / $m5_pitch) * $m5_pitch}]
}

proc clear_of_straps {x} {
  global strap_offset strap_pitch strap_pair strap_clear
  set base [expr {$strap_offset + floor(($x - $strap_offset) / $strap_pitch) * $strap_pitch}]
  foreach vss [list [expr {$base - $strap_pitch}] $base [expr {$base + $strap_pitch}]] {
    foreach centre [list $vss [expr {$vss + $strap_pair}]] {
      if {abs($x - $centre) < $strap_clear - 1e-6} {
        return 0
      }
    }
  }
  return 1
}

# The first free track at x or beyond it in the direction dir (+1 or -1)
proc free_track {x dir} {
  global m5_pitch
  set x [on_track $x]
  while {![clear_of_straps $x]} {
    set x [expr {$x + $dir * $m5_pitch}]
  }
  return $x
}

# The free track nearest to x
proc nearest_free_track {x} {
  set east [free_track $x 1]
  set west [free_track $x -1]
  return [expr {$east - $x <= $x - $west ? $east : $west}]
}

set north_x [dict create]
proc place_north {name x} {
  global die_height north_x
  place_pin -pin_name $name -layer M5 -location [list $x $die_height] \
    -pin_size {0.024 0.240} -force_to_die_boundary
  dict set north_x $name $x
}

# Result pins stand at least four M5 tracks apart, in two blocks that grow
# outwards from 2 um beside clk.
set result_pitch [expr {4 * $m5_pitch}]
place_north clk [nearest_free_track $middle]
set x [expr {$middle - 2.0}]
foreach name [lreverse $west_inner] {
  set x [free_track $x -1]
  place_north $name $x
  set x [expr {$x - $result_pitch}]
}
set west_edge [dict get $north_x [lindex $west_inner 0]]
set x [expr {$middle + 2.0}]
foreach name $east_inner {
  set x [free_track $x 1]
  place_north $name $x
  set x [expr {$x + $result_pitch}]
}
set east_edge [dict get $north_x [lindex $east_inner end]]

# The outer groups are spread evenly, each pin on the free track nearest to
# its place.
foreach {pins low high} [list \
    $west_outer $channel [expr {$west_edge - 2.0}] \
    $east_outer [expr {$east_edge + 2.0}] [expr {$die_width - $channel}]] {
  set step [expr {($high - $low) / ([llength $pins] - 1)}]
  set x    $low
  foreach name $pins {
    place_north $name [nearest_free_track $x]
    set x [expr {$x + $step}]
  }
}

# Every north pin on its own track, clear of the straps and of its neighbours
set placed [lsort -real [dict values $north_x]]
if {[llength $placed] != $north_count} {
  error "placed [llength $placed] north pins, expected $north_count"
}
for {set i 1} {$i < [llength $placed]} {incr i} {
  if {[lindex $placed $i] - [lindex $placed [expr {$i - 1}]] < $result_pitch - 1e-6} {
    error "north pins at [lindex $placed [expr {$i - 1}]] and [lindex $placed $i] um stand closer than $result_pitch um"
  }
}
foreach x $placed {
  if {![clear_of_straps $x]} {
    error "north pin at $x um lies on a supply strap"
  }
}
puts [format "north pins: %d, result blocks %.3f to %.3f um" $north_count $west_edge $east_edge]

write_db $build_dir/floorplan.odb
