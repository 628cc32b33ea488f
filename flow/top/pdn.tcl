# ----------------------------------------------------------------------------
# pdn.tcl -- top power grid joined to the partitions' M6 pins
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl

read_db $build_dir/scan_swap.odb

# ============================================================================
# Supply connections
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Top grid
# ============================================================================

# Follow-pins exist only where the spine and the north band have rows. M5
# and M6 straps join them to the M7 straps, which run north to south over
# the whole die, partitions included, and are the block's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4   -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 6.144 -offset 1.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8  -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default cut array between M6 and M7 puts the cuts closer than the
# V6 spacing rule allows, so the cut pitch is given.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# ============================================================================
# Partitions
# ============================================================================

# The partitions' supply pins are M6 straps. The top's M7 straps cross them
# and are joined to them here. The halo keeps the top's M5 and M6 straps
# 1 um from the partitions. At 2 um (run T27) it reached past the band's
# bottom rail, 2.03 um above the north partitions, whose M5 vias then fell
# away, and that rail drew its supply from the spine alone (VDD drop 8.4%
# in the own IR check).
define_pdn_grid -name partition -voltage_domains CORE -macro -cells lkf_part \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

# ============================================================================
# Checks
# ============================================================================

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# The band's M5 straps by their ends: each should run from the band's
# bottom rail to its top rail.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band_low 1e9
set band_high 0
foreach row [$block getRows] {
  if {[string match band_row_* [$row getName]]} {
    set box [$row getBBox]
    set band_low  [expr {min($band_low, [$box yMin])}]
    set band_high [expr {max($band_high, [$box yMax])}]
  }
}
foreach net {VDD VSS} {
  set ends [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box yMax] < $band_low} {
        continue
      }
      dict incr ends [format "%.3f to %.3f um" [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  dict for {span count} $ends {
    puts [format "band M5 %s straps from %s: %d" $net $span $count]
  }
}

write_db $build_dir/pdn.odb
