# ----------------------------------------------------------------------------
# top_views.tcl -- top Liberty view for one corner
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl

set corner   $::env(CORNER)
set view_dir $::env(TOP_VIEW_DIR)

# Only this corner's Liberty is loaded, partitions included, because with
# several corners the view takes the slow corner's clock-to-output.
read_db $::env(TOP_DB)
read_corner_libs $corner $place_vts
read_liberty $::env(VIEW_DIR)/lkf_part_$corner.lib

# ============================================================================
# Constraints
# ============================================================================

# The top's own SDC, less its port drivers and derates, as for the
# partition's views: write_timing_model would count a driving cell into
# every arc, and the chip derates the view as a cell.
set source  [open $::env(SDC_FILE)]
set text    [string map [list "\\\n" " "] [read $source]]
close $source
set kept    {}
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*(set_driving_cell|set_timing_derate)\s} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  error "no driver or derate found in $::env(SDC_FILE)"
}
set view_sdc $view_dir/lkf_top_view_$corner.sdc
set channel  [open $view_sdc w]
puts $channel [join $kept "\n"]
close $channel

# ============================================================================
# Parasitics
# ============================================================================

set signal_layers M2-M7
set clock_layers  M4-M7
set_wire_parasitics
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Before the tree the clock port drives every register and partition
set has_tree [expr {[llength [get_pins -quiet -of_objects [get_nets clk] -filter "direction == input"]] < 100}]
if {$has_tree} {
  set ::clock_tree_built 1
}
read_sdc $view_sdc
if {$has_tree} {
  set_propagated_clock [all_clocks]
}

# A routed top takes the one extraction of its hand-off, a placed one an
# estimate for a first look.
if {$routed} {
  read_spef $::env(TOP_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
puts "clock [expr {$has_tree ? {propagated} : {ideal}}], [expr {$routed ? {extracted} : {estimated}}] parasitics"

# ============================================================================
# View
# ============================================================================

write_timing_model -library_name lkf_top_$corner -cell_name lkf_top \
  $view_dir/lkf_top_$corner.lib
