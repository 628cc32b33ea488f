// ----------------------------------------------------------------------------
// lkf_spine.sv -- spine registers and bitmap FIFO of one partition
// ----------------------------------------------------------------------------

module lkf_spine
  import lkf_pkg::*;
(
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
  output logic                   held,
  output logic                   idle,
  output logic [COLUMN_BITS-1:0] column,
  output logic                   conflict,
  output logic                   extra_end,

  // Merge side
  output logic                   head_valid,
  output logic [63:0]            head_data,
  output logic                   head_last,
  input  logic                   pop,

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
  input  logic                   sts_held,
  input  logic [COLUMN_BITS-1:0] sts_column,
  input  logic                   sts_conflict,
  input  logic                   sts_extra_end,
  input  logic [63:0]            bitmap_data,
  input  logic                   bitmap_last,
  input  logic                   bitmap_valid,
  output logic                   bitmap_ready
);

  localparam int DEPTH = 4;

  // ==========================================================================
  // Reset and control stage
  // ==========================================================================

  // The FIFO control takes the same registered reset as the partition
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
    held      <= sts_held;
    idle      <= sts_idle;
    column    <= sts_column;
    conflict  <= sts_conflict;
    extra_end <= sts_extra_end;
  end

  // ==========================================================================
  // Bitmap FIFO
  // ==========================================================================

  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [2:0]  fill;
  logic        push;
  logic [DEPTH-1:0] write_hit;
  logic [63:0] entry_data  [DEPTH];
  logic        entry_last  [DEPTH];

  assign push = bitmap_valid & bitmap_ready;
  assign fill = write_ptr - read_ptr;
  assign write_hit = {DEPTH{push}} & (DEPTH'(1) << write_ptr[1:0]);

  // Ready counts this cycle's push but not the merge's pop, so that the
  // partition's bitmap port sees only local flops. One beat a cycle then needs
  // three entries.
  always_ff @(posedge clk) begin
    if (!part_rst_n) begin
      write_ptr    <= '0;
      read_ptr     <= '0;
      bitmap_ready <= 1'b0;
    end else begin
      write_ptr    <= write_ptr + {2'd0, push};
      read_ptr     <= read_ptr + {2'd0, pop};
      bitmap_ready <= (fill + {2'd0, push}) < 3'(DEPTH);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data;
    logic        last;

    lkf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_hit[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data  <= bitmap_data;
      last  <= bitmap_last;
    end

    assign entry_data[e]  = data;
    assign entry_last[e]  = last;
  end

  assign head_valid = write_ptr != read_ptr;
  assign head_data  = entry_data[read_ptr[1:0]];
  assign head_last  = entry_last[read_ptr[1:0]];

endmodule
