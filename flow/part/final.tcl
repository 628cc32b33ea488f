# ----------------------------------------------------------------------------
# final.tcl -- fill, final checks, database, DEF and picture
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl
# The ECO's database, or for a first look the router's own
load_checkpoint_corners $::env(FINAL_FROM)
set ::clock_tree_built 1
read_flow_constraints
read_sdc constraints/lkf_part_func_config.sdc
set_wire_parasitics
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================

# Plain fillers only: decap cells carry M1 shapes that can break spacing to
# wires that are already routed. Each threshold voltage has its own, because
# the placer fills a gap with the implant of the cells beside it.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# ============================================================================
# Route checks
# ============================================================================

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts "unrouted net [$net getName]"
  }
}
if {$unrouted} {
  error "$unrouted signal nets have no wire"
}
check_antennas
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ============================================================================
# Database and DEF
# ============================================================================

# Both are written ahead of extraction, which drops the router's patches.
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# ============================================================================
# Timing on extracted parasitics
# ============================================================================

# With both corners loaded, extract_parasitics leaves the timing far from
# sign-off's, so the SPEF is written and read back for each corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/final.spef
}
foreach corner {SS FF} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
  report_clock_skew -scenes $corner -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_design_area

# ============================================================================
# Picture
# ============================================================================

set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.2 $build_dir/final.png
