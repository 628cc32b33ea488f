// ----------------------------------------------------------------------------
// lkf_reg_front.sv -- register port front end on reg_clk
// ----------------------------------------------------------------------------

module lkf_reg_front
  import lkf_pkg::*;
(
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        core_running,
  output logic        request,
  output logic        hold_we,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  localparam logic [15:0] STATUS_ADDR = 16'h0003;
  localparam int          CORE_RESET_BIT = 3;

  logic ack_sync;
  logic cut;
  logic core_reset_flag;
  logic accept;
  logic complete;
  logic cut_start;
  logic cut_end;
  logic status_access;
  logic hold_clk;
  logic rdata_clk;

  lkf_sync u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .async_in (core_ack),
    .sync_out (ack_sync)
  );

  // Handshake
  // A new request waits for the core to be out of reset and for the previous
  // acknowledge to fall, which after a reg_rst_n may still come from an access
  // that the core took before the reset.
  assign accept    = reg_req & !reg_ack & !request & !cut & !ack_sync & core_running;
  assign complete  = request & ack_sync;
  assign cut_start = request & !ack_sync & !core_running;
  assign cut_end   = cut & core_running;

  assign status_access = hold_addr == STATUS_ADDR;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      request         <= 1'b0;
      cut             <= 1'b0;
      reg_ack         <= 1'b0;
      core_reset_flag <= 1'b0;
    end else begin
      request         <= accept | (request & !ack_sync & core_running);
      cut             <= cut_start | (cut & !core_running);
      reg_ack         <= complete | cut_end | (reg_ack & reg_req);
      core_reset_flag <= cut_start | (core_reset_flag & !(complete & hold_we & status_access & hold_wdata[CORE_RESET_BIT]));
    end
  end

  // Request hold
  lkf_clock_gate u_hold_gate (
    .clk         (reg_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_we    <= reg_we;
    hold_addr  <= reg_addr;
    hold_wdata <= reg_wdata;
  end

  // Read data
  // A cut access returns 0. STATUS.CORE_RESET lives here and joins the core's
  // STATUS bits on the way out.
  lkf_clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (complete | cut_end),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= {32{!cut}} & (core_rdata | (32'(status_access & core_reset_flag) << CORE_RESET_BIT));
  end

endmodule
