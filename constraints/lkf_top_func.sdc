# ----------------------------------------------------------------------------
# lkf_top_func.sdc -- top constraints, functional mode
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk     -period 937.5 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk reg_clk}]

# ============================================================================
# Derates
# ============================================================================

# The partitions' Liberty views are written without derates, one corner at a
# time, so these cell derates apply to their arcs exactly once, as to any
# other cell. No partition arc passes through an SRAM, because every
# partition port meets a register, so the SRAMs' 10% has no place here.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Mode
# ============================================================================

# Functional mode: scan_en is held low, so the clock gates' test enables and
# the scan muxes pass functional data only.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# Port budgets on clk
# ============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# Channel streams (west and east edges), straight into the partitions' value
# ports. The ready outputs return to the read buffers beside the inputs.
set channel_inputs  [get_ports {ch*_tdata[*] ch*_tuser[*] ch*_tlast ch*_tvalid}]
set channel_outputs [get_ports {ch*_tready}]
set_input_delay  {*}$core_outside -max 375 $channel_inputs
set_input_delay  {*}$core_outside -min 0   $channel_inputs
set_output_delay {*}$core_outside -max 375 $channel_outputs
set_output_delay {*}$core_outside -min 0   $channel_outputs

# Result stream (north edge)
set result_inputs  [get_ports res_tready]
set result_outputs [get_ports {res_tdata[*] res_tlast res_tvalid}]
set_input_delay  {*}$core_outside -max 420 $result_inputs
set_input_delay  {*}$core_outside -min 0   $result_inputs
set_output_delay {*}$core_outside -max 420 $result_outputs
set_output_delay {*}$core_outside -min 0   $result_outputs

# Scan chains 0 to 7 (north edge). They carry nothing while scan_en is low,
# but they keep the result stream's budget, so that no port of this mode is
# left without one.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max 420 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0   $core_scan_inputs
set_output_delay {*}$core_outside -max 420 $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs

# ============================================================================
# Port budgets on reg_clk
# ============================================================================

set register_outside [at_mean_arrival reg_clk]

# Register port (north edge)
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$register_outside -max 5000 $register_inputs
set_input_delay  {*}$register_outside -min 0    $register_inputs
set_output_delay {*}$register_outside -max 5000 $register_outputs
set_output_delay {*}$register_outside -min 0    $register_outputs

# Scan chain 8 holds the reg_clk flops.
set_input_delay  {*}$register_outside -max 5000 [get_ports {scan_in[8]}]
set_input_delay  {*}$register_outside -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$register_outside -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$register_outside -min 0    [get_ports {scan_out[8]}]

# ============================================================================
# Asynchronous resets
# ============================================================================

# The resets have no budget of their own. A zero input delay on their own
# clock only gives the bounded paths below a start, which check_setup wants.
set_input_delay 0 -clock clk     [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]

# rst_n and reg_rst_n are asynchronous at the pins and each meets only the
# first stage of its own synchronizer. The path is bounded to 937.5 ps (one
# functional core period) to keep the wire short, and has no hold check
# because the synchronizer, not timing, takes care of the arrival.
set_max_delay 937.5 -ignore_clock_latency \
  -from [get_ports rst_n] -to [get_pins {u_reset_ctrl.u_core_reset.stage1/D}]
set_false_path -hold \
  -from [get_ports rst_n] -to [get_pins {u_reset_ctrl.u_core_reset.stage1/D}]

# reg_rst_n into the first stage of its reg_clk synchronizer, as rst_n above.
set_max_delay 937.5 -ignore_clock_latency \
  -from [get_ports reg_rst_n] -to [get_pins {u_reset_ctrl.u_reg_reset.stage1/D}]
set_false_path -hold \
  -from [get_ports reg_rst_n] -to [get_pins {u_reset_ctrl.u_reg_reset.stage1/D}]

# ============================================================================
# Crossings between reg_clk and clk
# ============================================================================

# The two clocks are asynchronous. Each crossing below ends on a synchronizer
# first stage or on a register that the handshake qualifies, and is bounded
# to 937.5 ps without clock latency. Hold is not checked, because the
# launch and capture edges have no fixed relation. Any other path between
# the clocks stays timed as synchronous and fails, which shows a crossing
# that the design does not intend.

# Synchronized reg_clk reset into the core domain's first stage.
set_max_delay 937.5 -ignore_clock_latency \
  -from [get_clocks reg_clk] -to [get_pins {u_reset_ctrl.u_reg_running.stage1/D}]
set_false_path -hold \
  -from [get_clocks reg_clk] -to [get_pins {u_reset_ctrl.u_reg_running.stage1/D}]

# Synchronized core reset into the reg_clk domain's first stage.
set_max_delay 937.5 -ignore_clock_latency \
  -from [get_clocks clk] -to [get_pins {u_reset_ctrl.u_core_running.stage1/D}]
set_false_path -hold \
  -from [get_clocks clk] -to [get_pins {u_reset_ctrl.u_core_running.stage1/D}]

# Register request level into the core's request synchronizer.
set_max_delay 937.5 -ignore_clock_latency \
  -from [get_clocks reg_clk] -to [get_pins {u_reg_file.u_request_sync.stage1/D}]
set_false_path -hold \
  -from [get_clocks reg_clk] -to [get_pins {u_reg_file.u_request_sync.stage1/D}]

# Request address, data and direction, held by the front end from the
# request until the acknowledge. The core takes them only after its
# synchronized request, two core cycles after the request reaches the
# synchronizer at the earliest, so 937.5 ps of wire and logic keeps them
# stable when captured.
set request_capture [get_pins {u_reg_file.we/D u_reg_file.addr[*]/D u_reg_file.wdata[*]/D}]
set_max_delay 937.5 -ignore_clock_latency \
  -from [get_clocks reg_clk] -to $request_capture
set_false_path -hold \
  -from [get_clocks reg_clk] -to $request_capture

# Core acknowledge level into the front end's acknowledge synchronizer.
set_max_delay 937.5 -ignore_clock_latency \
  -from [get_clocks clk] -to [get_pins {u_reg_front.u_ack_sync.stage1/D}]
set_false_path -hold \
  -from [get_clocks clk] -to [get_pins {u_reg_front.u_ack_sync.stage1/D}]

# Read data, held in core registers from before the acknowledge rises until
# the front end has lowered its request. The front end takes it two reg_clk
# cycles after the acknowledge, so the bound keeps it far inside that window.
set read_capture [get_pins {u_reg_front.reg_rdata[*]/D}]
set_max_delay 937.5 -ignore_clock_latency \
  -from [get_clocks clk] -to $read_capture
set_false_path -hold \
  -from [get_clocks clk] -to $read_capture
