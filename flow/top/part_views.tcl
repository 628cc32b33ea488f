# ----------------------------------------------------------------------------
# part_views.tcl -- partition Liberty view for one corner
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl

set corner   $::env(CORNER)
set view_dir $::env(VIEW_DIR)

read_db $::env(PART_DB)
read_corner_libs $corner $place_vts

# ============================================================================
# Constraints
# ============================================================================

# The partition's own SDC, less its port drivers and derates. With a driving
# cell, write_timing_model counts the driver into every arc, which the top
# then counts again with its own buffers. The top derates the view as a cell,
# so derates here would be counted twice. Only this corner's Liberty is
# loaded, because with several corners the view takes the slow corner's
# clock-to-output.
set source  [open $::env(PART_SDC)]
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
  error "no driver or derate found in $::env(PART_SDC)"
}
set view_sdc $view_dir/lkf_part_view_$corner.sdc
set channel  [open $view_sdc w]
puts $channel [join $kept "\n"]
close $channel

# ============================================================================
# Parasitics
# ============================================================================

set_wire_parasitics
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# A partition with its clock tree has a few buffers on the clock port, a
# placed one every clock gate and register. Once the tree exists its
# latency goes into every arc, routed or not, and the port budgets count
# from the registers' mean arrival. A view with ideal arcs from a partition
# with a tree left the top's captures at the partition pins about one
# insertion delay early.
set clock_loads [llength [get_pins -quiet -of_objects [get_nets clk] -filter "direction == input"]]
set has_tree    [expr {$clock_loads < 100}]
if {$has_tree} {
  set ::clock_tree_built 1
}
read_sdc $view_sdc
if {$has_tree} {
  set_propagated_clock [all_clocks]
}

# An unrouted tree is estimated on M5, as in the partition's own tree stage.
#
# extract_parasitics alone leaves the timer without wire parasitics, and the
# views of run P10 had none: their clock pin read 2.3 fF against 17.7 fF,
# and their hold values at cfg_data were 32 to 51 ps short of flat timing
# (run T16). The SPEF is therefore written and read back.
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/lkf_part_$corner.spef
  read_spef $view_dir/lkf_part_$corner.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
puts "clock port loads $clock_loads, clock [expr {$has_tree ? {propagated} : {ideal}}], [expr {$routed ? {extracted} : {estimated}}] parasitics"

# ============================================================================
# View
# ============================================================================

# The top's trunk reaches each partition's clock pin with a slow edge (54 to
# 60 ps at SS and 34 to 39 ps at FF on the routed top of run T15), which
# slows the partition's root buffer. TT takes the SS figure.
set_input_transition [dict get {SS 57 FF 40 TT 57} $corner] [get_ports clk]

write_timing_model -library_name lkf_part_$corner -cell_name lkf_part \
  $view_dir/lkf_part_$corner.lib

# The mean register arrival, which the top balances its spine registers to
# and which the clock check takes as the partition's arrival
set channel [open $view_dir/lkf_part_$corner.arrival w]
puts $channel [format "mean_arrival %.1f" [mean_clock_arrival clk]]
close $channel
