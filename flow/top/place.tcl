# ----------------------------------------------------------------------------
# place.tcl -- timing-driven global placement of the top
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl

set view_dir $::env(VIEW_DIR)

read_db $build_dir/pdn.odb
read_corner_libs SS $place_vts
read_liberty $view_dir/lkf_part_SS.lib

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Constraints
# ============================================================================

# A name in the SDC that matches nothing is only a warning in OpenSTA, so the
# messages of read_sdc are read back and any warning stops the stage.
tee -variable sdc_messages -quiet [list read_sdc $::env(SDC_FILE)]
set warnings [regexp -all -inline {[^\n]*(?:WARNING|not found)[^\n]*} $sdc_messages]
if {[llength $warnings]} {
  error "the SDC does not read cleanly:\n[join $warnings \n]"
}

# The common settings hold the partition's layers. The top routes up to M7.
set signal_layers M2-M7
set_wire_parasitics

# SLVT is kept for timing repair after the clock tree.
set_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]

# ============================================================================
# Global placement
# ============================================================================

# Routability mode is left off. The partitions block M1 to M6 over most of
# the die, and its estimate counted two thirds of all tiles as overflowed, so
# it only inflated the cells round after round. Congestion is judged by the
# global router instead.
#
# Placement stops at an overflow of 0.30. The spine fences hold little area,
# so their overflow falls below 0.2 within a few rounds, and the placer then
# reads a small rise as divergence (GPL-0307) before it has saved a
# snapshot. The legalizer places the rest.
#
# The target density is 0.50. At 0.60 the placer packed the north band's
# logic into its middle 220 um at 52 to 68% of the rows, about 23 pins per
# um2 against 7 in the routed partition, and global route could not clear
# the overflow there (run T10). At 0.35 it left 433 cells more than 100 um
# from any row, whose legalization had not ended after 25 minutes, and
# setup repair stopped at -271 ps (run T11).
#
# The placer counts the edge channels' placement blockages as fixed area
# inside every spine fence, whose utilization then reads -8.2% and the
# placement diverges (GPL-0305). The blockages are lifted for global
# placement and set again for the legalizer. The resize stage moves any cell
# left in an edge channel onto the spine's or the band's rows.
set held_channels {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend held_channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

# Each cell is placed with two free sites on either side, because most of
# the top's first detailed-route violations were end-of-line keep-outs
# between neighbouring cells' pins (run T15), and the route of run T21 still
# failed where the north band held 36 to 55% of cell area. With one site
# the placer put up to 11,240 pins in a 25 um stretch of the band, with two
# 9,952, and spread the band further east (placement trial of the T20
# record). The legalizer takes no padding here: with the spine fences it
# crashed in its padding check (signal 11 in
# dpl::PlacementDRC::checkPadding, run T16).
global_placement \
  -timing_driven \
  -density  0.50 \
  -overflow 0.30 \
  -pad_left 2 \
  -pad_right 2

foreach box $held_channels {
  odb::dbBlockage_create $block {*}$box
}

write_db $build_dir/place.odb
