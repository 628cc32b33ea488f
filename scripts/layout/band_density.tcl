# ----------------------------------------------------------------------------
# band_density.tcl -- standard-cell area and pins along the top's north band
# ----------------------------------------------------------------------------
#
# A report, not a check: for each 25 um of the band's width it gives the
# area and pin count of the standard cells whose centre lies in the band.
#
#   DB=build/lkf_top/global_route.odb openroad -no_init -no_splash -exit \
#     scripts/layout/band_density.tcl
#
# The band starts at the partitions' north edge (581.928 um in the
# floorplan of run T16); BAND_BOTTOM overrides it.

read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band_bottom [expr {[info exists ::env(BAND_BOTTOM)] ? $::env(BAND_BOTTOM) : 581.928}]
set die_top     [expr {[[$block getDieArea] yMax] / double($dbu)}]
set bin         25.0

array set area {}
array set pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *FILLER* [$master getName]] || [string match *TAP* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$y < $band_bottom} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set b [expr {int($x / $bin) * int($bin)}]
  if {![info exists area($b)]} {
    set area($b) 0.0
    set pins($b) 0
  }
  set area($b) [expr {$area($b) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr pins($b) [llength [$inst getITerms]]
}
if {![array size area]} {
  error "no standard cell lies above y = $band_bottom um"
}
set height [expr {$die_top - $band_bottom}]
foreach b [lsort -integer [array names area]] {
  puts [format "x %3d-%3d um  cell area %7.1f um2 (%4.1f%%)  pins %6d" $b [expr {$b + int($bin)}] \
    $area($b) [expr {100.0 * $area($b) / ($bin * $height)}] $pins($b)]
}
