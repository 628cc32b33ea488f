# ----------------------------------------------------------------------------
# b0_report_timing.tcl -- B0 paths at SS and FF on any checkpoint
# ----------------------------------------------------------------------------

source flow/common/openroad.tcl
set checkpoint $::env(CHECKPOINT)
load_checkpoint_corners $checkpoint
set ::clock_tree_built 1
read_flow_constraints
read_sdc constraints/lkf_part_func_config.sdc
set_wire_parasitics
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# The final stage writes its extraction. Before the route of the changed
# nets only placement parasitics cover every net alike.
if {$checkpoint eq "final"} {
  foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/final.spef
  }
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}

# ============================================================================
# Path groups
# ============================================================================

set m5_clocks    [get_pins -of_objects [get_cells u_range_map.m5_*] -filter "name == CLK"]
set pair_data    [get_pins -of_objects [get_cells u_range_map.m5_conflict*] -filter "name == D"]
set request_data [get_pins -of_objects [get_cells u_range_map.m5_requests*] -filter "name == D"]
set loop_cells   [get_cells {u_value_in.* u_decode.* u_fold.* u_range_map.* u_arbiter.*}]
set loop_gates   [get_pins -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" $loop_cells] -filter "name == ENA"]
set loop_flops   [get_pins -of_objects [get_cells -quiet -filter "ref_name !~ ICG*" $loop_cells] -filter "name == D"]
set gather_data  [get_pins -of_objects [get_cells u_gather.*] -filter "name == D"]
set return_data  [get_pins -of_objects [get_cells u_return.a6_grant*] -filter "name == D"]

proc worst {label corner delay from to} {
  if {![llength $to]} {
    puts [format "%-40s %s %s %9s" $label $corner $delay "no pins"]
    return
  }
  set options [list -path_delay $delay -scenes $corner -group_path_count 1]
  if {$from ne ""} {
    lappend options -from $from
  }
  set ends [find_timing_paths {*}$options -to $to]
  if {![llength $ends]} {
    puts [format "%-40s %s %s %9s" $label $corner $delay "no paths"]
    return
  }
  set path_end [lindex $ends 0]
  puts [format "%-40s %s %s %9.1f  %s" $label $corner $delay [expr {[$path_end slack] * 1e12}] \
    [get_full_name [$path_end pin]]]
}

# ============================================================================
# Report
# ============================================================================

puts "B0 paths on $build_dir/$checkpoint.odb, $parasitics parasitics, scan_en held at 0 (ps)"
foreach corner {SS FF} {
  foreach delay {max min} {
    worst "M5 to the stall-loop clock gates"   $corner $delay $m5_clocks $loop_gates
    worst "M5 to the V0 to A6 registers"       $corner $delay $m5_clocks $loop_flops
    worst "M5 to the gather registers"         $corner $delay $m5_clocks $gather_data
    worst "M5 to the A6 grant registers"       $corner $delay $m5_clocks $return_data
    worst "into the M5 pair terms"             $corner $delay "" $pair_data
    worst "into the M5 request registers"      $corner $delay "" $request_data
    worst "whole partition"                    $corner $delay "" [all_registers -data_pins]
  }
}
