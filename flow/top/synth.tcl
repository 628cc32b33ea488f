# ----------------------------------------------------------------------------
# synth.tcl -- lkf_top synthesis around the partition macros
# ----------------------------------------------------------------------------

yosys -import
source flow/common/platform.tcl

set build_dir $::env(BUILD_DIR)
set top       lkf_top
set partition lkf_part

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

# The partition is a hardened macro here. Its RTL gives the ports only.
read_slang -D SYNTHESIS --ignore-assertions --top $top \
  --keep-hierarchy --blackboxed-module $partition {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

select -assert-count 8 t:$partition
setattr -set keep 1 t:$partition t:ICGx*_ASAP7_75t_R

# Every partition instance carries the black box's parameters, and a genvar
# of its body, as overrides. The partition is hardened with its defaults, so
# they are taken off.
set cell_dump $build_dir/partition_cells.il
tee -q -o $cell_dump dump t:$partition
set channel [open $cell_dump]
set parameters {}
foreach {match name} [regexp -all -inline {parameter \\(\S+)} [read $channel]] {
  lappend parameters $name
}
close $channel
foreach name [lsort -unique $parameters] {
  setparam -unset $name t:$partition
}

# ============================================================================
# Generic synthesis
# ============================================================================

# Units are mapped one by one and flattened afterwards, so that every cell
# keeps its unit's instance path in its name. The floorplan finds the spine
# units by that path.
synth -top $top -noabc

splitnets
yosys rename -wire -move-to-cell {t:$_*FF*}
opt -purge

# ============================================================================
# Mapping
# ============================================================================

dfflibmap -liberty [lindex [corner_libs $synth_corner R] 3] {*}$dont_use_args
opt
setundef -zero

set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_R"
puts $channel "set_load 3.898"
close $channel

set abc_script "+&get -n;&st;&dch;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c"
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints

# Mapped cells have private names, which flattening would not prefix with
# their instance path. They are made public first.
yosys rename -enumerate
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_R A Y

# ============================================================================
# Checks and reports
# ============================================================================

check -assert -mapped
select -assert-count 8 t:$partition
select -assert-none t:DFFHQx4_ASAP7_75t_*
select -assert-min 1 t:ICGx*_ASAP7_75t_R

tee -o $build_dir/synth_stat.rpt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
