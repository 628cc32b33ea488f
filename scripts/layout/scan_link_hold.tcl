# ----------------------------------------------------------------------------
# scan_link_hold.tcl -- hold buffers on the top's scan links in the north band
# ----------------------------------------------------------------------------
#
# A report, not a check: for each scan flop in the north band it follows the
# scan input back through buffers to the previous flop of its chain, and
# counts the links by whether both flops hang below the same clock gate and
# whether a buffer stands on the link.
#
#   DB=build/lkf_top/global_route.odb openroad -no_init -no_splash -exit \
#     scripts/layout/scan_link_hold.tcl
#
# BAND_BOTTOM overrides the band's lower edge (581.9 um).

read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band_bottom [expr {[info exists ::env(BAND_BOTTOM)] ? $::env(BAND_BOTTOM) : 581.9}]

# The first clock gate above a flop, through the tree's buffers
proc gate_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 80} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      error "clock of [$inst getName] passes [[$driver getMaster] getName]"
    }
  }
  error "clock of [$inst getName] is more than 80 cells deep"
}

set counts [dict create same_plain 0 same_buffered 0 other_plain 0 other_buffered 0]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst getBBox] yMin] / double($dbu) < $band_bottom} {
    continue
  }
  set iterm   [$inst findITerm SI]
  set buffers 0
  set previous ""
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      break
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      set previous $driver
      break
    }
    incr buffers
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      break
    }
  }
  if {$previous eq ""} {
    continue
  }
  set kind [expr {[gate_of $inst] eq [gate_of $previous] ? "same" : "other"}]
  dict incr counts ${kind}_[expr {$buffers ? "buffered" : "plain"}]
}
if {[dict get $counts same_plain] + [dict get $counts other_plain] == 0} {
  error "no scan link found in the band above y = $band_bottom um"
}
puts [format "band scan links, same clock gate:      %5d plain, %5d buffered" \
  [dict get $counts same_plain] [dict get $counts same_buffered]]
puts [format "band scan links, different clock gate: %5d plain, %5d buffered" \
  [dict get $counts other_plain] [dict get $counts other_buffered]]
