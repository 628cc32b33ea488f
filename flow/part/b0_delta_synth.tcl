# ----------------------------------------------------------------------------
# b0_delta_synth.tcl -- B0 ECO logic mapped to ASAP7 cells
# ----------------------------------------------------------------------------

yosys -import
source flow/common/platform.tcl

set build_dir $::env(BUILD_DIR)

# ============================================================================
# Cell views
# ============================================================================

set libs [corner_libs $synth_corner $synth_vts]
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

set constraints $build_dir/b0_delta_abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_R"
puts $channel "set_load 3.898"
close $channel

# ============================================================================
# Module
# ============================================================================

# The module is mapped alone with the partition's delay script, so that its
# netlist holds only its own cells. Its OR gates on the adder's operands are
# instantiated in the source and pass through as they are.
set module lkf_b0_share_compare
set abc_script "+&get -n;&st;&dch;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c"

foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_slang --top $module eco/$module.sv
hierarchy -check -top $module
synth -top $module -noabc
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints
opt_clean -purge

# The ECO reads one name for each net, so the buses are split and the
# names inside generate blocks are dropped.
splitnets
yosys rename -hide w:*.*
opt_clean -purge
check -assert -mapped
select -assert-none t:* t:*_ASAP7_75t_* %d
tee -o $build_dir/$module.stat stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/$module.v
