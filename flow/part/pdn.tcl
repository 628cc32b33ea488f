# ----------------------------------------------------------------------------
# pdn.tcl -- partition power grid with M6 block pins
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl
load_checkpoint scan_swap $synth_corner

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Supply connections
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard-cell grid
# ============================================================================

# M6 straps sit between the reserved M6 bands of the floorplan: the bands
# repeat every 96 tracks (6.144 um) from track 32, so each 64-track gap holds
# one VDD strap 1 um below its middle and one VSS strap 1 um above it.
# pdngen measures the offset from the core edge to the strap's centre line.
set m6_period   6.144
set m6_width    0.288
set gap_middle  6.128
set core_ly     [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set m6_offset   [expr {$gap_middle - 1.0 - $core_ly}]
set m6_spacing  [expr {2.0 - $m6_width}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_period -offset $m6_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# SRAMs
# ============================================================================

# The core grid's M5 straps cross the SRAMs' M4 rails and are joined to them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo {1.0 2.0 1.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ============================================================================
# Checks
# ============================================================================

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/pdn.odb
