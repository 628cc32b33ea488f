# ----------------------------------------------------------------------------
# part_lef.tcl -- partition LEF abstract for the top
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl

read_db $::env(PART_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lef   $::env(VIEW_DIR)/lkf_part.lef

# Every layer that the partition uses is blocked over its whole outline, so
# that the top crosses the partitions on M7 only.
write_abstract_lef -bloat_occupied_layers $lef

# ============================================================================
# Reserved M6 bands
# ============================================================================

# The partition keeps a third of its M6 tracks, in horizontal bands held by
# routing obstructions, free for the top's buses. The M6 blockage of the
# abstract is cut back to the rest, so that the top can route across the
# partitions in those bands. Without them every horizontal top net ran in
# the 20 um north band, and global route did not converge (run T10).
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
if {![llength $bands]} {
  error "the partition has no reserved M6 bands"
}
set bands [lsort -real -index 0 $bands]

set channel [open $lef]
set text    [read $channel]
close $channel
if {![regexp {\n(    LAYER M6 ;\n     RECT  ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;\n)} $text -> section x1 y1 x2 y2]} {
  error "no single M6 blockage in the abstract"
}
set rects  {}
set bottom $y1
foreach band $bands {
  lassign $band low high
  if {$low > $bottom} {
    lappend rects [format "     RECT  %s %.3f %s %.3f ;" $x1 $bottom $x2 $low]
  }
  set bottom [expr {max($bottom, $high)}]
}
if {$bottom < $y2} {
  lappend rects [format "     RECT  %s %.3f %s %s ;" $x1 $bottom $x2 $y2]
}
set text [string map [list $section "    LAYER M6 ;\n[join $rects \n]\n"] $text]
set channel [open $lef w]
puts -nonewline $channel $text
close $channel
puts [format "M6 blockage cut to %d pieces around %d reserved bands" [llength $rects] [llength $bands]]
