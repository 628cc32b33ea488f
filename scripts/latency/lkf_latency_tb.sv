// ----------------------------------------------------------------------------
// lkf_latency_tb.sv -- lookup latency from V0 to folded text
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module lkf_latency_tb;

  import lkf_pkg::*;

  localparam real PERIOD_NS = 0.9375;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] value_tdata = '0;
  logic [15:0]  value_tuser = '0;
  logic         value_tlast = 1'b0;
  logic         value_tvalid = 1'b0;
  logic         value_tready;
  logic [63:0]  bitmap_data;
  logic         bitmap_last;
  logic         bitmap_empty;
  logic         bitmap_valid;
  logic         cfg_valid = 1'b0;
  logic         cfg_table = 1'b0;
  logic [10:0]  cfg_addr = '0;
  logic [63:0]  cfg_data = '0;
  logic         cfg_stop = 1'b1;
  logic         cfg_target_valid = 1'b0;
  logic [7:0]   cfg_target = '0;
  logic         sts_idle;
  logic         sts_held;
  logic         sts_in_column;
  logic [7:0]   sts_column;
  logic         sts_conflict;
  logic         sts_extra_end;
  logic [7:0]   scan_out;

  int limit = 10;
  int load_cycle = -1;
  int fold_cycle = -1;
  int cycle = 0;
  logic [20:0] folded_first;
  logic [20:0] folded_third;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  lkf_part dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .value_tdata      (value_tdata),
    .value_tuser      (value_tuser),
    .value_tlast      (value_tlast),
    .value_tvalid     (value_tvalid),
    .value_tready     (value_tready),
    .bitmap_data      (bitmap_data),
    .bitmap_last      (bitmap_last),
    .bitmap_empty     (bitmap_empty),
    .bitmap_valid     (bitmap_valid),
    .bitmap_ready     (1'b1),
    .cfg_valid        (cfg_valid),
    .cfg_table        (cfg_table),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .cfg_stop         (cfg_stop),
    .cfg_target_valid (cfg_target_valid),
    .cfg_target       (cfg_target),
    .sts_idle         (sts_idle),
    .sts_held         (sts_held),
    .sts_in_column    (sts_in_column),
    .sts_column       (sts_column),
    .sts_conflict     (sts_conflict),
    .sts_extra_end    (sts_extra_end),
    .scan_en          (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );

  // Cycle count and probes
  always @(posedge clk) begin
    cycle <= cycle + 1;
    // Registers are seen here one edge after they load, the input slice and F9 alike
    if (load_cycle < 0 && dut.u_value_in.entry_valid != '0) begin
      load_cycle <= cycle;
    end
    if (fold_cycle < 0 && dut.f9_beat.word) begin
      fold_cycle   <= cycle;
      folded_first <= dut.f9_beat.lanes[1].cp;
      folded_third <= dut.f9_beat.lanes[3].cp;
    end
  end

  task automatic write_config(input logic is_table, input logic [10:0] address, input logic [63:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_table = is_table;
    cfg_addr  = address;
    cfg_data  = data;
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("limit=%d", limit));

    // Reset and barrier
    repeat (50) @(negedge clk);
    rst_n = 1'b1;
    wait (sts_idle);

    // Range 0 maps U+00C0..U+00DE to table index cp - 0xC0
    write_config(1'b0, 11'd0, {8'h00, 1'b1, 13'h1F40, 21'h0000DE, 21'h0000C0});
    // Index 4 (bank 4, row 0, entry 0) holds U+00E4
    write_config(1'b1, 11'd4, {43'h0, 21'h0000E4});
    @(negedge clk);
    cfg_stop = 1'b0;

    // One word: U+00C4 then 'x', string end on 'x'
    @(negedge clk);
    value_tdata  = {104'h0, 8'h78, 8'h84, 8'hC3};
    value_tuser  = 16'h0004;
    value_tlast  = 1'b1;
    value_tvalid = 1'b1;
    @(posedge clk);
    while (!value_tready) @(posedge clk);
    @(negedge clk);
    value_tvalid = 1'b0;

    repeat (40) @(negedge clk);

    if (load_cycle < 0 || fold_cycle < 0) begin
      $display("LATENCY FAIL: word not seen (load %0d, fold %0d)", load_cycle, fold_cycle);
      $fatal(1);
    end
    $display("LATENCY %0d cycles (limit %0d)", fold_cycle - load_cycle, limit);
    if (folded_first != 21'h0000E4 || folded_third != 21'h000078) begin
      $display("LATENCY FAIL: folded text %h %h", folded_first, folded_third);
      $fatal(1);
    end
    if (fold_cycle - load_cycle > limit) begin
      $display("LATENCY FAIL: over the limit");
      $fatal(1);
    end
    $display("LATENCY PASS");
    $finish;
  end

  initial begin
    #(PERIOD_NS * 2000);
    $display("LATENCY FAIL: watchdog");
    $fatal(1);
  end

endmodule
