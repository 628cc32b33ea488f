# ----------------------------------------------------------------------------
# lkf_part_func.sdc -- partition constraints, functional mode
# ----------------------------------------------------------------------------

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has only a typical view, which stands in for every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ============================================================================
# Mode
# ============================================================================

# Functional mode: the scan enable is held low by the top, so the scan muxes
# and the clock gates' test enables pass functional data only.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Value stream (west edge). The top's 375 ps channel budget, plus the top's
# input buffer and about 10 um of channel wire, rounds up to 400 ps.
set value_inputs  [get_ports {value_tdata[*] value_tuser[*] value_tlast value_tvalid}]
set value_outputs [get_ports value_tready]
set_input_delay  {*}$outside -max 400 $value_inputs
set_input_delay  {*}$outside -min 0   $value_inputs
set_output_delay {*}$outside -max 400 $value_outputs
set_output_delay {*}$outside -min 0   $value_outputs

# Spine edge (east). These ports talk to spine registers beside the partition,
# balanced to its insertion delay. At SS an SDFHx1 clock-to-output (68 ps), a
# BUFx4 port driver (50 ps) and a few um of channel wire take about 125 ps,
# and a spine register's setup (42 ps) with its input buffer about 100 ps.
# 300 ps each way leaves about 175 ps for the residual skew and the top's
# wiring. The minimum of 0 assumes no outside delay for hold.
set spine_inputs  [get_ports {cfg_* bitmap_ready rst_n scan_in[*]}]
set spine_outputs [get_ports {bitmap_data[*] bitmap_last bitmap_empty bitmap_valid sts_* scan_out[*]}]
set_input_delay  {*}$outside -max 300 $spine_inputs
set_input_delay  {*}$outside -min 0   $spine_inputs
set_output_delay {*}$outside -max 300 $spine_outputs
set_output_delay {*}$outside -min 0   $spine_outputs
