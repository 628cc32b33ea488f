// ----------------------------------------------------------------------------
// lkf_spine.sv -- spine registers and bitmap sender of one partition
// ----------------------------------------------------------------------------

module lkf_spine
  import lkf_pkg::*;
#(
  parameter int CREDITS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Broadcast side
  input  logic                   cfg_valid,
  input  logic                   cfg_table,
  input  logic [10:0]            cfg_addr,
  input  logic [63:0]            cfg_data,
  input  logic                   cfg_stop,
  input  logic                   cfg_target_valid,
  input  logic [COLUMN_BITS-1:0] cfg_target,
  output logic                   idle,
  output logic                   in_column,
  output logic [COLUMN_BITS-1:0] column,
  output logic                   conflict,
  output logic                   extra_end,

  // Merge side
  output logic                   send_valid,
  output logic [63:0]            send_data,
  output logic                   send_last,
  input  logic                   credit,

  // Partition side
  output logic                   part_rst_n,
  output logic                   part_cfg_valid,
  output logic                   part_cfg_table,
  output logic [10:0]            part_cfg_addr,
  output logic [63:0]            part_cfg_data,
  output logic                   part_cfg_stop,
  output logic                   part_cfg_target_valid,
  output logic [COLUMN_BITS-1:0] part_cfg_target,
  input  logic                   sts_idle,
  input  logic                   sts_in_column,
  input  logic [COLUMN_BITS-1:0] sts_column,
  input  logic                   sts_conflict,
  input  logic                   sts_extra_end,
  input  logic [63:0]            bitmap_data,
  input  logic                   bitmap_last,
  input  logic                   bitmap_valid,
  output logic                   bitmap_ready
);

  localparam int COUNT_BITS = $clog2(CREDITS + 1);

  // ==========================================================================
  // Reset and control stage
  // ==========================================================================

  // The part_cfg_ registers also feed the next spine unit down the column,
  // so every cfg_ field keeps the same depth and the writes never pass the
  // release.
  always_ff @(posedge clk) begin
    part_rst_n            <= rst_n;
    part_cfg_valid        <= cfg_valid;
    part_cfg_stop         <= cfg_stop;
    part_cfg_target_valid <= cfg_target_valid;
    part_cfg_target       <= cfg_target;
  end

  // Write stage
  logic write_clk;

  lkf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    part_cfg_table <= cfg_table;
    part_cfg_addr  <= cfg_addr;
    part_cfg_data  <= cfg_data;
  end

  // Status stage
  always_ff @(posedge clk) begin
    idle      <= sts_idle;
    in_column <= sts_in_column;
    column    <= sts_column;
    conflict  <= sts_conflict;
    extra_end <= sts_extra_end;
  end

  // ==========================================================================
  // Bitmap sender
  // ==========================================================================

  // Each beat taken from the partition goes up the spine in the next cycle
  // and needs a free entry of the merge's buffer, counted here by credits.
  // Ready looks ahead to the next cycle's count, so that the partition's
  // bitmap port sees only local flops.
  logic [COUNT_BITS-1:0] credits;
  logic [COUNT_BITS-1:0] credits_next;
  logic                  push;
  logic                  send_clk;

  assign push         = bitmap_valid & bitmap_ready;
  assign credits_next = credits - COUNT_BITS'(push) + COUNT_BITS'(credit);

  always_ff @(posedge clk) begin
    if (!part_rst_n) begin
      credits      <= COUNT_BITS'(CREDITS);
      bitmap_ready <= 1'b0;
      send_valid   <= 1'b0;
    end else begin
      credits      <= credits_next;
      bitmap_ready <= credits_next != '0;
      send_valid   <= push;
    end
  end

  lkf_clock_gate u_send_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_data <= bitmap_data;
    send_last <= bitmap_last;
  end

endmodule
