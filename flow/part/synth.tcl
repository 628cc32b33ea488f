# ----------------------------------------------------------------------------
# synth.tcl -- lkf_part synthesis to ASAP7 RVT and LVT
# ----------------------------------------------------------------------------

yosys -import
source flow/common/platform.tcl

set build_dir $::env(BUILD_DIR)
set top       lkf_part

# ============================================================================
# Cell views
# ============================================================================

set libs [corner_libs $synth_corner $synth_vts]
foreach lib [concat $libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# ============================================================================
# RTL
# ============================================================================

read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# The SRAMs and clock gates are instantiated by hand and must survive as they are.
setattr -set keep 1 t:fakeram_256x64 t:ICGx*_ASAP7_75t_R

# ============================================================================
# Generic synthesis
# ============================================================================

# No adder map: the kit's full and half adders (FAx1, HAxp5) give slow carry
# chains at this size, so adders go to plain gates through ABC.
synth -top $top -noabc

# Flops are named inside their unit before flattening. Named after flattening,
# a register takes the shortest alias of its output, often a net of the top,
# and loses its unit.
splitnets
yosys rename -wire -move-to-cell {t:$_*FF*}
flatten
opt -purge

# ============================================================================
# Mapping
# ============================================================================

# Flops map to DFFHQN from the RVT library only, so that each one has the
# scan twin SDFHx1_ASAP7_75t_R that the scan swap puts in its place.
dfflibmap -liberty [lindex [corner_libs $synth_corner R] 3] {*}$dont_use_args
opt
setundef -zero

set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_R"
puts $channel "set_load 3.898"
close $channel

# Delay-oriented mapping with sizing and buffering
set abc_script "+&get -n;&st;&dch;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c"
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_R A Y

# ============================================================================
# Checks and reports
# ============================================================================

check -assert -mapped
select -assert-count 8 t:fakeram_256x64
select -assert-min 1 t:ICGx*_ASAP7_75t_R
select -assert-none t:DFFHQx4_ASAP7_75t_*

tee -o $build_dir/synth_stat.rpt stat {*}$liberty_args -liberty [lindex $macro_libs 0]
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
