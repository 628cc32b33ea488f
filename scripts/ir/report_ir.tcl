# ----------------------------------------------------------------------------
# report_ir.tcl -- static IR drop of one level's own grid
# ----------------------------------------------------------------------------

source flow/common/platform.tcl

set work     $::env(WORK_DIR)
set sram_mw  3.0
set supply   0.70

# ============================================================================
# Database
# ============================================================================

# analyze_power_grid puts a macro's whole current on the centre of each of its
# pin shapes, so each partition M6 strap would carry its share sideways to the
# nearest M7 strap (14.9 mV over 4 um at 95 mA a partition). The partition
# draws its current down through its M5 straps, every 5.4 um along each M6
# strap, so a copy of the top gets current sinks there. New masters reach the
# timer only from a database read afresh, hence the session of its own.
set database $::env(DATABASE)
set sinks    [expr {$::env(PART_POWER_MW) ne ""}]
if {$sinks} {
  set database $work/partition_sinks.odb
  exec env SINK_DB=$database SINK_LIST=$work/partition_sinks.txt \
    openroad -no_init -no_splash -exit scripts/ir/partition_sinks.tcl >@ stdout 2>@ stderr
}
read_db $database
set block [ord::get_db_block]

# ============================================================================
# Power
# ============================================================================

# Power is OpenSTA's vectorless estimate at TT, the corner of the supply
# figure: inputs toggle at its default rate and the clocks run at the SDC's
# periods. scan_en is held low by the SDC.
suppress_message STA 1212
foreach lib [concat [corner_libs TT {R L SL}] $macro_libs] {
  read_liberty $lib
}
if {$::env(PART_VIEW) ne ""} {
  read_liberty $::env(PART_VIEW)
}
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# Each SRAM counts with 3 mW on top of its Liberty power. A partition counts
# at the top with the power of its own analysis, since its view has none.
set report [open $::env(REPORT) w]
puts $report "design [$block getName]"
puts $report "corner TT"
puts $report "supply_v $supply"
set srams [get_cells -quiet -filter "ref_name == fakeram_256x64" *]
foreach cell $srams {
  set liberty [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
  set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $cell] getName] -power [expr {$liberty + $sram_mw * 1e-3}]
}
puts $report "srams [llength $srams] $sram_mw"

# ============================================================================
# Partition sinks
# ============================================================================

# Each partition's power goes to the sinks that partition_sinks.tcl placed on
# its pin straps, in equal shares, and the partition cell itself draws none.
if {$sinks} {
  set sink_count [dict create VDD 0 VSS 0]
  set sink_power [dict create VDD 0.0 VSS 0.0]
  set channel [open $work/partition_sinks.txt]
  while {[gets $channel line] >= 0} {
    lassign $line kind name net count
    if {$kind eq "partition"} {
      set_pdnsim_inst_power -inst $name -power 0.0
      puts $report "partition $name $::env(PART_POWER_MW)"
      continue
    }
    set share [expr {$::env(PART_POWER_MW) * 1e-3 / $count}]
    set_pdnsim_inst_power -inst $name -power $share
    dict incr sink_count $net
    dict set sink_power $net [expr {[dict get $sink_power $net] + $share * 1e3}]
  }
  close $channel
  foreach net {VDD VSS} {
    puts $report [format "sinks %s %d %.3f" $net [dict get $sink_count $net] [dict get $sink_power $net]]
  }
}

# ============================================================================
# Drop
# ============================================================================

# The grid is fed over the level's own supply pins, on its top layer: M6 in
# the partition and M7 in the top, where the partitions' M6 pins are loads.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  set voltages $work/[$block getName]_$net.csv
  tee -variable analysis [list analyze_power_grid -net $net -source_type FULL -voltage_file $voltages]
  if {![regexp {Total power\s*:\s*(\S+) W} $analysis -> power] ||
      ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $analysis -> drop]} {
    error "analyze_power_grid printed no drop for $net"
  }
  puts $report [format "drop %s %.3f %.3f" $net [expr {$drop * 1e3}] [expr {$power * 1e3}]]

  # Worst terminal
  set channel [open $voltages]
  gets $channel
  set worst ""
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set loss [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$worst eq "" || $loss > [lindex $worst 0]} {
      set worst [list $loss $inst $layer $x $y]
    }
  }
  close $channel
  if {$worst eq ""} {
    error "$voltages lists no terminal"
  }
  lassign $worst loss inst layer x y
  puts $report [format "worst %s %.3f %s %s %s %s" $net [expr {$loss * 1e3}] $layer $x $y $inst]
}
close $report
