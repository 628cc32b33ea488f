# ----------------------------------------------------------------------------
# band_guides.tcl -- global-route guide length along the top's north band
# ----------------------------------------------------------------------------
#
# A report, not a check: for each 25 um of the band's width and each routing
# layer it gives the length of the global router's guides inside the band
# against the layer's track length there (bin area over the track pitch).
# A guide stands for one wire, so this is demand against raw tracks, before
# the supply straps, the rails and pin access take their share.
#
#   DB=build/lkf_top/global_route.odb openroad -no_init -no_splash -exit \
#     scripts/layout/band_guides.tcl
#
# BAND_BOTTOM overrides the band's lower edge (581.9 um).

read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band_bottom [expr {[info exists ::env(BAND_BOTTOM)] ? $::env(BAND_BOTTOM) : 581.9}]
set y0  [expr {round($band_bottom * $dbu)}]
set y1  [[$block getDieArea] yMax]
set bin [expr {25 * $dbu}]
set bins [expr {int(ceil([[$block getDieArea] xMax] / double($bin)))}]

# ASAP7 track pitches (um) and preferred directions
set layers {M2 M3 M4 M5 M6 M7 M8}
set pitch  {M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064 M8 0.080}
set horizontal {M2 1 M3 0 M4 1 M5 0 M6 1 M7 0 M8 1}

array set demand {}
set guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni $layers} {
      continue
    }
    set box [$guide getBox]
    set ly [expr {max([$box yMin], $y0)}]
    set uy [expr {min([$box yMax], $y1)}]
    if {$uy <= $ly} {
      continue
    }
    incr guides
    if {[dict get $horizontal $layer]} {
      set share [expr {double($uy - $ly) / ([$box yMax] - [$box yMin])}]
      set x [$box xMin]
      while {$x < [$box xMax]} {
        set index [expr {$x / $bin}]
        set end   [expr {min([$box xMax], ($index + 1) * $bin)}]
        set key $layer,$index
        if {![info exists demand($key)]} {
          set demand($key) 0.0
        }
        set demand($key) [expr {$demand($key) + $share * ($end - $x) / double($dbu)}]
        set x $end
      }
    } else {
      set key $layer,[expr {([$box xMin] + [$box xMax]) / 2 / $bin}]
      if {![info exists demand($key)]} {
        set demand($key) 0.0
      }
      set demand($key) [expr {$demand($key) + ($uy - $ly) / double($dbu)}]
    }
  }
}
if {$guides == 0} {
  error "no global-route guide lies in the band: is the database routed globally?"
}
set height [expr {($y1 - $y0) / double($dbu)}]
puts [format "guide length against track length in the band (%.3f um high)" $height]
puts [format "%-10s%s" "x (um)" [join [lmap layer $layers {format %7s $layer}] ""]]
for {set index 0} {$index < $bins} {incr index} {
  set line [format "%3d-%3d   " [expr {$index * 25}] [expr {$index * 25 + 25}]]
  foreach layer $layers {
    set tracks [expr {25.0 * $height / [dict get $pitch $layer]}]
    set used   [expr {[info exists demand($layer,$index)] ? $demand($layer,$index) : 0.0}]
    append line [format "%6.0f%%" [expr {100.0 * $used / $tracks}]]
  }
  puts $line
}
