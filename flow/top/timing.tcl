# ----------------------------------------------------------------------------
# timing.tcl -- extracted timing of the final top at one corner
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl

set corner   $::env(CORNER)
set view_dir $::env(VIEW_DIR)

# One corner a session, as sign-off times it. The partition's view is the
# newest one, so a new view re-times the routed top without rebuilding it.
read_db $build_dir/final.odb
read_corner_libs $corner $place_vts
read_liberty $view_dir/lkf_part_$corner.lib

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# extract_parasitics alone leaves the timer without wire parasitics, so the
# SPEF is written and read back.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final_$corner.spef
read_spef $build_dir/final_$corner.spef

# ============================================================================
# Reports
# ============================================================================

set report $build_dir/final_timing_$corner.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format summary -digits 1 >> $report
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format summary -digits 1 >> $report
report_clock_skew -digits 1 >> $report
puts [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps, setup TNS %.1f ps" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
