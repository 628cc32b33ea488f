# ----------------------------------------------------------------------------
# stall_reserve.tcl -- stall-loop reserve as a repair target
# ----------------------------------------------------------------------------

# B0 needs 160 ps left on the stall loop, from the M5 registers to the clock
# gates of V0 to A6. The repair stages see it as a path delay 160 ps under
# the cycle, which still counts the clock latency at both ends, and take it
# off again before they report. It is a flow target only, and sign-off's SDC
# does not carry it.
proc set_stall_reserve {} {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" {u_value_in.* u_decode.* u_fold.* u_range_map.* u_arbiter.*}]
  set m5    [get_cells -quiet u_range_map.m5_*]
  if {![llength $gates] || ![llength $m5]} {
    error "stall loop: no clock gates or M5 registers found"
  }
  set ::stall_from $m5
  set ::stall_to   [get_pins -of_objects $gates -filter "name == ENA"]
  set_max_delay [expr {[get_property [get_clocks clk] period] - 160}] -from $::stall_from -to $::stall_to
}

proc unset_stall_reserve {} {
  unset_path_exceptions -from $::stall_from -to $::stall_to
}
