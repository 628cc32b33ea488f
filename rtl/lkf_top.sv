// ----------------------------------------------------------------------------
// lkf_top.sv -- eight partitions, register port, broadcast and result merge
// ----------------------------------------------------------------------------

module lkf_top
  import lkf_pkg::*;
(
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,
  input  logic [127:0] ch0_tdata,
  input  logic [15:0]  ch0_tuser,
  input  logic         ch0_tlast,
  input  logic         ch0_tvalid,
  output logic         ch0_tready,
  input  logic [127:0] ch1_tdata,
  input  logic [15:0]  ch1_tuser,
  input  logic         ch1_tlast,
  input  logic         ch1_tvalid,
  output logic         ch1_tready,
  input  logic [127:0] ch2_tdata,
  input  logic [15:0]  ch2_tuser,
  input  logic         ch2_tlast,
  input  logic         ch2_tvalid,
  output logic         ch2_tready,
  input  logic [127:0] ch3_tdata,
  input  logic [15:0]  ch3_tuser,
  input  logic         ch3_tlast,
  input  logic         ch3_tvalid,
  output logic         ch3_tready,
  input  logic [127:0] ch4_tdata,
  input  logic [15:0]  ch4_tuser,
  input  logic         ch4_tlast,
  input  logic         ch4_tvalid,
  output logic         ch4_tready,
  input  logic [127:0] ch5_tdata,
  input  logic [15:0]  ch5_tuser,
  input  logic         ch5_tlast,
  input  logic         ch5_tvalid,
  output logic         ch5_tready,
  input  logic [127:0] ch6_tdata,
  input  logic [15:0]  ch6_tuser,
  input  logic         ch6_tlast,
  input  logic         ch6_tvalid,
  output logic         ch6_tready,
  input  logic [127:0] ch7_tdata,
  input  logic [15:0]  ch7_tuser,
  input  logic         ch7_tlast,
  input  logic         ch7_tvalid,
  output logic         ch7_tready,
  output logic [511:0] res_tdata,
  output logic         res_tlast,
  output logic         res_tvalid,
  input  logic         res_tready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int PARTS       = 8;
  localparam int MERGE_DEPTH = 4;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic core_reg_running;
  logic reg_domain_rst_n;
  logic reg_core_running;

  lkf_reset_ctrl u_reset_ctrl (
    .clk              (clk),
    .reg_clk          (reg_clk),
    .rst_n            (rst_n),
    .reg_rst_n        (reg_rst_n),
    .core_rst_n       (core_rst_n),
    .core_reg_running (core_reg_running),
    .reg_domain_rst_n (reg_domain_rst_n),
    .reg_core_running (reg_core_running)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic        request;
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  lkf_reg_front u_reg_front (
    .reg_clk      (reg_clk),
    .rst_n        (reg_domain_rst_n),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .core_running (reg_core_running),
    .request      (request),
    .hold_we      (hold_we),
    .hold_addr    (hold_addr),
    .hold_wdata   (hold_wdata),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata)
  );

  config_t          shadow;
  logic [10:0]      table_addr;
  logic [63:0]      table_word;
  logic             command_commit;
  logic             command_pause;
  logic             command_resume;
  logic             command_table;
  logic             command_done;
  logic             paused;
  logic             configured;
  logic [PARTS-1:0] conflict;
  logic [PARTS-1:0] extra_end;
  logic             result_sent;
  logic             column_sent;

  lkf_reg_file #(
    .PARTS (PARTS)
  ) u_reg_file (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .reg_running    (core_reg_running),
    .request        (request),
    .hold_we        (hold_we),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .shadow         (shadow),
    .table_addr     (table_addr),
    .table_word     (table_word),
    .command_commit (command_commit),
    .command_pause  (command_pause),
    .command_resume (command_resume),
    .command_table  (command_table),
    .command_done   (command_done),
    .paused         (paused),
    .configured     (configured),
    .conflict       (conflict),
    .extra_end      (extra_end),
    .result_sent    (result_sent),
    .column_sent    (column_sent)
  );

  // ==========================================================================
  // Barrier and broadcast
  // ==========================================================================

  logic                              cfg_valid;
  logic                              cfg_table;
  logic [10:0]                       cfg_addr;
  logic [63:0]                       cfg_data;
  logic                              cfg_stop;
  logic                              cfg_target_valid;
  logic [COLUMN_BITS-1:0]            cfg_target;
  logic [PARTS-1:0]                  idle;
  logic [PARTS-1:0]                  in_column;
  logic [PARTS-1:0][COLUMN_BITS-1:0] column;

  lkf_load_broadcast #(
    .PARTS (PARTS)
  ) u_load_broadcast (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .command_commit   (command_commit),
    .command_pause    (command_pause),
    .command_resume   (command_resume),
    .command_table    (command_table),
    .command_done     (command_done),
    .paused           (paused),
    .configured       (configured),
    .shadow           (shadow),
    .table_addr       (table_addr),
    .table_word       (table_word),
    .idle             (idle),
    .in_column        (in_column),
    .column           (column),
    .cfg_valid        (cfg_valid),
    .cfg_table        (cfg_table),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .cfg_stop         (cfg_stop),
    .cfg_target_valid (cfg_target_valid),
    .cfg_target       (cfg_target)
  );

  // ==========================================================================
  // Result merge and output
  // ==========================================================================

  logic [PARTS-1:0]       send_valid;
  logic [PARTS-1:0][63:0] send_data;
  logic [PARTS-1:0]       send_last;
  logic [PARTS-1:0]       credit;
  logic                   word_valid;
  logic [PARTS*64-1:0]    word_data;
  logic                   word_last;
  logic                   word_ready;

  lkf_bitmap_merge #(
    .PARTS (PARTS),
    .DEPTH (MERGE_DEPTH)
  ) u_bitmap_merge (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .send_valid (send_valid),
    .send_data  (send_data),
    .send_last  (send_last),
    .credit     (credit),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_last  (word_last),
    .word_ready (word_ready)
  );

  lkf_result_out #(
    .WIDTH (PARTS * 64)
  ) u_result_out (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_last   (word_last),
    .word_ready  (word_ready),
    .res_tdata   (res_tdata),
    .res_tlast   (res_tlast),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .result_sent (result_sent),
    .column_sent (column_sent)
  );

  // ==========================================================================
  // Spine units
  // ==========================================================================

  logic [PARTS-1:0]                  part_rst_n;
  logic [PARTS-1:0]                  part_cfg_valid;
  logic [PARTS-1:0]                  part_cfg_table;
  logic [PARTS-1:0][10:0]            part_cfg_addr;
  logic [PARTS-1:0][63:0]            part_cfg_data;
  logic [PARTS-1:0]                  part_cfg_stop;
  logic [PARTS-1:0]                  part_cfg_target_valid;
  logic [PARTS-1:0][COLUMN_BITS-1:0] part_cfg_target;
  logic [PARTS-1:0]                  sts_idle;
  logic [PARTS-1:0]                  sts_in_column;
  logic [PARTS-1:0][COLUMN_BITS-1:0] sts_column;
  logic [PARTS-1:0]                  sts_conflict;
  logic [PARTS-1:0]                  sts_extra_end;
  logic [PARTS-1:0][63:0]            bitmap_data;
  logic [PARTS-1:0]                  bitmap_last;
  logic [PARTS-1:0]                  bitmap_valid;
  logic [PARTS-1:0]                  bitmap_ready;

  // The configuration runs down each column of spine units, one register
  // stage for each partition, so that no broadcast net spans more than two
  // partitions' height. Partitions 3 and 7 see it four cycles after the
  // north band.
  lkf_spine #(
    .CREDITS (MERGE_DEPTH)
  ) u_spine0 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .cfg_valid             (cfg_valid),
    .cfg_table             (cfg_table),
    .cfg_addr              (cfg_addr),
    .cfg_data              (cfg_data),
    .cfg_stop              (cfg_stop),
    .cfg_target_valid      (cfg_target_valid),
    .cfg_target            (cfg_target),
    .idle                  (idle[0]),
    .in_column             (in_column[0]),
    .column                (column[0]),
    .conflict              (conflict[0]),
    .extra_end             (extra_end[0]),
    .send_valid            (send_valid[0]),
    .send_data             (send_data[0]),
    .send_last             (send_last[0]),
    .credit                (credit[0]),
    .part_rst_n            (part_rst_n[0]),
    .part_cfg_valid        (part_cfg_valid[0]),
    .part_cfg_table        (part_cfg_table[0]),
    .part_cfg_addr         (part_cfg_addr[0]),
    .part_cfg_data         (part_cfg_data[0]),
    .part_cfg_stop         (part_cfg_stop[0]),
    .part_cfg_target_valid (part_cfg_target_valid[0]),
    .part_cfg_target       (part_cfg_target[0]),
    .sts_idle              (sts_idle[0]),
    .sts_in_column         (sts_in_column[0]),
    .sts_column            (sts_column[0]),
    .sts_conflict          (sts_conflict[0]),
    .sts_extra_end         (sts_extra_end[0]),
    .bitmap_data           (bitmap_data[0]),
    .bitmap_last           (bitmap_last[0]),
    .bitmap_valid          (bitmap_valid[0]),
    .bitmap_ready          (bitmap_ready[0])
  );

  lkf_spine #(
    .CREDITS (MERGE_DEPTH)
  ) u_spine1 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .cfg_valid             (part_cfg_valid[0]),
    .cfg_table             (part_cfg_table[0]),
    .cfg_addr              (part_cfg_addr[0]),
    .cfg_data              (part_cfg_data[0]),
    .cfg_stop              (part_cfg_stop[0]),
    .cfg_target_valid      (part_cfg_target_valid[0]),
    .cfg_target            (part_cfg_target[0]),
    .idle                  (idle[1]),
    .in_column             (in_column[1]),
    .column                (column[1]),
    .conflict              (conflict[1]),
    .extra_end             (extra_end[1]),
    .send_valid            (send_valid[1]),
    .send_data             (send_data[1]),
    .send_last             (send_last[1]),
    .credit                (credit[1]),
    .part_rst_n            (part_rst_n[1]),
    .part_cfg_valid        (part_cfg_valid[1]),
    .part_cfg_table        (part_cfg_table[1]),
    .part_cfg_addr         (part_cfg_addr[1]),
    .part_cfg_data         (part_cfg_data[1]),
    .part_cfg_stop         (part_cfg_stop[1]),
    .part_cfg_target_valid (part_cfg_target_valid[1]),
    .part_cfg_target       (part_cfg_target[1]),
    .sts_idle              (sts_idle[1]),
    .sts_in_column         (sts_in_column[1]),
    .sts_column            (sts_column[1]),
    .sts_conflict          (sts_conflict[1]),
    .sts_extra_end         (sts_extra_end[1]),
    .bitmap_data           (bitmap_data[1]),
    .bitmap_last           (bitmap_last[1]),
    .bitmap_valid          (bitmap_valid[1]),
    .bitmap_ready          (bitmap_ready[1])
  );

  lkf_spine #(
    .CREDITS (MERGE_DEPTH)
  ) u_spine2 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .cfg_valid             (part_cfg_valid[1]),
    .cfg_table             (part_cfg_table[1]),
    .cfg_addr              (part_cfg_addr[1]),
    .cfg_data              (part_cfg_data[1]),
    .cfg_stop              (part_cfg_stop[1]),
    .cfg_target_valid      (part_cfg_target_valid[1]),
    .cfg_target            (part_cfg_target[1]),
    .idle                  (idle[2]),
    .in_column             (in_column[2]),
    .column                (column[2]),
    .conflict              (conflict[2]),
    .extra_end             (extra_end[2]),
    .send_valid            (send_valid[2]),
    .send_data             (send_data[2]),
    .send_last             (send_last[2]),
    .credit                (credit[2]),
    .part_rst_n            (part_rst_n[2]),
    .part_cfg_valid        (part_cfg_valid[2]),
    .part_cfg_table        (part_cfg_table[2]),
    .part_cfg_addr         (part_cfg_addr[2]),
    .part_cfg_data         (part_cfg_data[2]),
    .part_cfg_stop         (part_cfg_stop[2]),
    .part_cfg_target_valid (part_cfg_target_valid[2]),
    .part_cfg_target       (part_cfg_target[2]),
    .sts_idle              (sts_idle[2]),
    .sts_in_column         (sts_in_column[2]),
    .sts_column            (sts_column[2]),
    .sts_conflict          (sts_conflict[2]),
    .sts_extra_end         (sts_extra_end[2]),
    .bitmap_data           (bitmap_data[2]),
    .bitmap_last           (bitmap_last[2]),
    .bitmap_valid          (bitmap_valid[2]),
    .bitmap_ready          (bitmap_ready[2])
  );

  lkf_spine #(
    .CREDITS (MERGE_DEPTH)
  ) u_spine3 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .cfg_valid             (part_cfg_valid[2]),
    .cfg_table             (part_cfg_table[2]),
    .cfg_addr              (part_cfg_addr[2]),
    .cfg_data              (part_cfg_data[2]),
    .cfg_stop              (part_cfg_stop[2]),
    .cfg_target_valid      (part_cfg_target_valid[2]),
    .cfg_target            (part_cfg_target[2]),
    .idle                  (idle[3]),
    .in_column             (in_column[3]),
    .column                (column[3]),
    .conflict              (conflict[3]),
    .extra_end             (extra_end[3]),
    .send_valid            (send_valid[3]),
    .send_data             (send_data[3]),
    .send_last             (send_last[3]),
    .credit                (credit[3]),
    .part_rst_n            (part_rst_n[3]),
    .part_cfg_valid        (part_cfg_valid[3]),
    .part_cfg_table        (part_cfg_table[3]),
    .part_cfg_addr         (part_cfg_addr[3]),
    .part_cfg_data         (part_cfg_data[3]),
    .part_cfg_stop         (part_cfg_stop[3]),
    .part_cfg_target_valid (part_cfg_target_valid[3]),
    .part_cfg_target       (part_cfg_target[3]),
    .sts_idle              (sts_idle[3]),
    .sts_in_column         (sts_in_column[3]),
    .sts_column            (sts_column[3]),
    .sts_conflict          (sts_conflict[3]),
    .sts_extra_end         (sts_extra_end[3]),
    .bitmap_data           (bitmap_data[3]),
    .bitmap_last           (bitmap_last[3]),
    .bitmap_valid          (bitmap_valid[3]),
    .bitmap_ready          (bitmap_ready[3])
  );

  lkf_spine #(
    .CREDITS (MERGE_DEPTH)
  ) u_spine4 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .cfg_valid             (cfg_valid),
    .cfg_table             (cfg_table),
    .cfg_addr              (cfg_addr),
    .cfg_data              (cfg_data),
    .cfg_stop              (cfg_stop),
    .cfg_target_valid      (cfg_target_valid),
    .cfg_target            (cfg_target),
    .idle                  (idle[4]),
    .in_column             (in_column[4]),
    .column                (column[4]),
    .conflict              (conflict[4]),
    .extra_end             (extra_end[4]),
    .send_valid            (send_valid[4]),
    .send_data             (send_data[4]),
    .send_last             (send_last[4]),
    .credit                (credit[4]),
    .part_rst_n            (part_rst_n[4]),
    .part_cfg_valid        (part_cfg_valid[4]),
    .part_cfg_table        (part_cfg_table[4]),
    .part_cfg_addr         (part_cfg_addr[4]),
    .part_cfg_data         (part_cfg_data[4]),
    .part_cfg_stop         (part_cfg_stop[4]),
    .part_cfg_target_valid (part_cfg_target_valid[4]),
    .part_cfg_target       (part_cfg_target[4]),
    .sts_idle              (sts_idle[4]),
    .sts_in_column         (sts_in_column[4]),
    .sts_column            (sts_column[4]),
    .sts_conflict          (sts_conflict[4]),
    .sts_extra_end         (sts_extra_end[4]),
    .bitmap_data           (bitmap_data[4]),
    .bitmap_last           (bitmap_last[4]),
    .bitmap_valid          (bitmap_valid[4]),
    .bitmap_ready          (bitmap_ready[4])
  );

  lkf_spine #(
    .CREDITS (MERGE_DEPTH)
  ) u_spine5 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .cfg_valid             (part_cfg_valid[4]),
    .cfg_table             (part_cfg_table[4]),
    .cfg_addr              (part_cfg_addr[4]),
    .cfg_data              (part_cfg_data[4]),
    .cfg_stop              (part_cfg_stop[4]),
    .cfg_target_valid      (part_cfg_target_valid[4]),
    .cfg_target            (part_cfg_target[4]),
    .idle                  (idle[5]),
    .in_column             (in_column[5]),
    .column                (column[5]),
    .conflict              (conflict[5]),
    .extra_end             (extra_end[5]),
    .send_valid            (send_valid[5]),
    .send_data             (send_data[5]),
    .send_last             (send_last[5]),
    .credit                (credit[5]),
    .part_rst_n            (part_rst_n[5]),
    .part_cfg_valid        (part_cfg_valid[5]),
    .part_cfg_table        (part_cfg_table[5]),
    .part_cfg_addr         (part_cfg_addr[5]),
    .part_cfg_data         (part_cfg_data[5]),
    .part_cfg_stop         (part_cfg_stop[5]),
    .part_cfg_target_valid (part_cfg_target_valid[5]),
    .part_cfg_target       (part_cfg_target[5]),
    .sts_idle              (sts_idle[5]),
    .sts_in_column         (sts_in_column[5]),
    .sts_column            (sts_column[5]),
    .sts_conflict          (sts_conflict[5]),
    .sts_extra_end         (sts_extra_end[5]),
    .bitmap_data           (bitmap_data[5]),
    .bitmap_last           (bitmap_last[5]),
    .bitmap_valid          (bitmap_valid[5]),
    .bitmap_ready          (bitmap_ready[5])
  );

  lkf_spine #(
    .CREDITS (MERGE_DEPTH)
  ) u_spine6 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .cfg_valid             (part_cfg_valid[5]),
    .cfg_table             (part_cfg_table[5]),
    .cfg_addr              (part_cfg_addr[5]),
    .cfg_data              (part_cfg_data[5]),
    .cfg_stop              (part_cfg_stop[5]),
    .cfg_target_valid      (part_cfg_target_valid[5]),
    .cfg_target            (part_cfg_target[5]),
    .idle                  (idle[6]),
    .in_column             (in_column[6]),
    .column                (column[6]),
    .conflict              (conflict[6]),
    .extra_end             (extra_end[6]),
    .send_valid            (send_valid[6]),
    .send_data             (send_data[6]),
    .send_last             (send_last[6]),
    .credit                (credit[6]),
    .part_rst_n            (part_rst_n[6]),
    .part_cfg_valid        (part_cfg_valid[6]),
    .part_cfg_table        (part_cfg_table[6]),
    .part_cfg_addr         (part_cfg_addr[6]),
    .part_cfg_data         (part_cfg_data[6]),
    .part_cfg_stop         (part_cfg_stop[6]),
    .part_cfg_target_valid (part_cfg_target_valid[6]),
    .part_cfg_target       (part_cfg_target[6]),
    .sts_idle              (sts_idle[6]),
    .sts_in_column         (sts_in_column[6]),
    .sts_column            (sts_column[6]),
    .sts_conflict          (sts_conflict[6]),
    .sts_extra_end         (sts_extra_end[6]),
    .bitmap_data           (bitmap_data[6]),
    .bitmap_last           (bitmap_last[6]),
    .bitmap_valid          (bitmap_valid[6]),
    .bitmap_ready          (bitmap_ready[6])
  );

  lkf_spine #(
    .CREDITS (MERGE_DEPTH)
  ) u_spine7 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .cfg_valid             (part_cfg_valid[6]),
    .cfg_table             (part_cfg_table[6]),
    .cfg_addr              (part_cfg_addr[6]),
    .cfg_data              (part_cfg_data[6]),
    .cfg_stop              (part_cfg_stop[6]),
    .cfg_target_valid      (part_cfg_target_valid[6]),
    .cfg_target            (part_cfg_target[6]),
    .idle                  (idle[7]),
    .in_column             (in_column[7]),
    .column                (column[7]),
    .conflict              (conflict[7]),
    .extra_end             (extra_end[7]),
    .send_valid            (send_valid[7]),
    .send_data             (send_data[7]),
    .send_last             (send_last[7]),
    .credit                (credit[7]),
    .part_rst_n            (part_rst_n[7]),
    .part_cfg_valid        (part_cfg_valid[7]),
    .part_cfg_table        (part_cfg_table[7]),
    .part_cfg_addr         (part_cfg_addr[7]),
    .part_cfg_data         (part_cfg_data[7]),
    .part_cfg_stop         (part_cfg_stop[7]),
    .part_cfg_target_valid (part_cfg_target_valid[7]),
    .part_cfg_target       (part_cfg_target[7]),
    .sts_idle              (sts_idle[7]),
    .sts_in_column         (sts_in_column[7]),
    .sts_column            (sts_column[7]),
    .sts_conflict          (sts_conflict[7]),
    .sts_extra_end         (sts_extra_end[7]),
    .bitmap_data           (bitmap_data[7]),
    .bitmap_last           (bitmap_last[7]),
    .bitmap_valid          (bitmap_valid[7]),
    .bitmap_ready          (bitmap_ready[7])
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  // Chains 0 to 7 run through the partitions in order. The top's own flops
  // join them, and chain 8 on reg_clk, when scan is inserted.
  logic [PARTS:0][7:0] scan_link;

  assign scan_link[0] = scan_in[7:0];
  assign scan_out     = {1'b0, scan_link[PARTS]};

  lkf_part u_part0 (
    .clk              (clk),
    .rst_n            (part_rst_n[0]),
    .value_tdata      (ch0_tdata),
    .value_tuser      (ch0_tuser),
    .value_tlast      (ch0_tlast),
    .value_tvalid     (ch0_tvalid),
    .value_tready     (ch0_tready),
    .bitmap_data      (bitmap_data[0]),
    .bitmap_last      (bitmap_last[0]),
    .bitmap_empty     (),
    .bitmap_valid     (bitmap_valid[0]),
    .bitmap_ready     (bitmap_ready[0]),
    .cfg_valid        (part_cfg_valid[0]),
    .cfg_table        (part_cfg_table[0]),
    .cfg_addr         (part_cfg_addr[0]),
    .cfg_data         (part_cfg_data[0]),
    .cfg_stop         (part_cfg_stop[0]),
    .cfg_target_valid (part_cfg_target_valid[0]),
    .cfg_target       (part_cfg_target[0]),
    .sts_idle         (sts_idle[0]),
    .sts_held         (),
    .sts_in_column    (sts_in_column[0]),
    .sts_column       (sts_column[0]),
    .sts_conflict     (sts_conflict[0]),
    .sts_extra_end    (sts_extra_end[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[0]),
    .scan_out         (scan_link[1])
  );

  lkf_part u_part1 (
    .clk              (clk),
    .rst_n            (part_rst_n[1]),
    .value_tdata      (ch1_tdata),
    .value_tuser      (ch1_tuser),
    .value_tlast      (ch1_tlast),
    .value_tvalid     (ch1_tvalid),
    .value_tready     (ch1_tready),
    .bitmap_data      (bitmap_data[1]),
    .bitmap_last      (bitmap_last[1]),
    .bitmap_empty     (),
    .bitmap_valid     (bitmap_valid[1]),
    .bitmap_ready     (bitmap_ready[1]),
    .cfg_valid        (part_cfg_valid[1]),
    .cfg_table        (part_cfg_table[1]),
    .cfg_addr         (part_cfg_addr[1]),
    .cfg_data         (part_cfg_data[1]),
    .cfg_stop         (part_cfg_stop[1]),
    .cfg_target_valid (part_cfg_target_valid[1]),
    .cfg_target       (part_cfg_target[1]),
    .sts_idle         (sts_idle[1]),
    .sts_held         (),
    .sts_in_column    (sts_in_column[1]),
    .sts_column       (sts_column[1]),
    .sts_conflict     (sts_conflict[1]),
    .sts_extra_end    (sts_extra_end[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[1]),
    .scan_out         (scan_link[2])
  );

  lkf_part u_part2 (
    .clk              (clk),
    .rst_n            (part_rst_n[2]),
    .value_tdata      (ch2_tdata),
    .value_tuser      (ch2_tuser),
    .value_tlast      (ch2_tlast),
    .value_tvalid     (ch2_tvalid),
    .value_tready     (ch2_tready),
    .bitmap_data      (bitmap_data[2]),
    .bitmap_last      (bitmap_last[2]),
    .bitmap_empty     (),
    .bitmap_valid     (bitmap_valid[2]),
    .bitmap_ready     (bitmap_ready[2]),
    .cfg_valid        (part_cfg_valid[2]),
    .cfg_table        (part_cfg_table[2]),
    .cfg_addr         (part_cfg_addr[2]),
    .cfg_data         (part_cfg_data[2]),
    .cfg_stop         (part_cfg_stop[2]),
    .cfg_target_valid (part_cfg_target_valid[2]),
    .cfg_target       (part_cfg_target[2]),
    .sts_idle         (sts_idle[2]),
    .sts_held         (),
    .sts_in_column    (sts_in_column[2]),
    .sts_column       (sts_column[2]),
    .sts_conflict     (sts_conflict[2]),
    .sts_extra_end    (sts_extra_end[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[2]),
    .scan_out         (scan_link[3])
  );

  lkf_part u_part3 (
    .clk              (clk),
    .rst_n            (part_rst_n[3]),
    .value_tdata      (ch3_tdata),
    .value_tuser      (ch3_tuser),
    .value_tlast      (ch3_tlast),
    .value_tvalid     (ch3_tvalid),
    .value_tready     (ch3_tready),
    .bitmap_data      (bitmap_data[3]),
    .bitmap_last      (bitmap_last[3]),
    .bitmap_empty     (),
    .bitmap_valid     (bitmap_valid[3]),
    .bitmap_ready     (bitmap_ready[3]),
    .cfg_valid        (part_cfg_valid[3]),
    .cfg_table        (part_cfg_table[3]),
    .cfg_addr         (part_cfg_addr[3]),
    .cfg_data         (part_cfg_data[3]),
    .cfg_stop         (part_cfg_stop[3]),
    .cfg_target_valid (part_cfg_target_valid[3]),
    .cfg_target       (part_cfg_target[3]),
    .sts_idle         (sts_idle[3]),
    .sts_held         (),
    .sts_in_column    (sts_in_column[3]),
    .sts_column       (sts_column[3]),
    .sts_conflict     (sts_conflict[3]),
    .sts_extra_end    (sts_extra_end[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[3]),
    .scan_out         (scan_link[4])
  );

  lkf_part u_part4 (
    .clk              (clk),
    .rst_n            (part_rst_n[4]),
    .value_tdata      (ch4_tdata),
    .value_tuser      (ch4_tuser),
    .value_tlast      (ch4_tlast),
    .value_tvalid     (ch4_tvalid),
    .value_tready     (ch4_tready),
    .bitmap_data      (bitmap_data[4]),
    .bitmap_last      (bitmap_last[4]),
    .bitmap_empty     (),
    .bitmap_valid     (bitmap_valid[4]),
    .bitmap_ready     (bitmap_ready[4]),
    .cfg_valid        (part_cfg_valid[4]),
    .cfg_table        (part_cfg_table[4]),
    .cfg_addr         (part_cfg_addr[4]),
    .cfg_data         (part_cfg_data[4]),
    .cfg_stop         (part_cfg_stop[4]),
    .cfg_target_valid (part_cfg_target_valid[4]),
    .cfg_target       (part_cfg_target[4]),
    .sts_idle         (sts_idle[4]),
    .sts_held         (),
    .sts_in_column    (sts_in_column[4]),
    .sts_column       (sts_column[4]),
    .sts_conflict     (sts_conflict[4]),
    .sts_extra_end    (sts_extra_end[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[4]),
    .scan_out         (scan_link[5])
  );

  lkf_part u_part5 (
    .clk              (clk),
    .rst_n            (part_rst_n[5]),
    .value_tdata      (ch5_tdata),
    .value_tuser      (ch5_tuser),
    .value_tlast      (ch5_tlast),
    .value_tvalid     (ch5_tvalid),
    .value_tready     (ch5_tready),
    .bitmap_data      (bitmap_data[5]),
    .bitmap_last      (bitmap_last[5]),
    .bitmap_empty     (),
    .bitmap_valid     (bitmap_valid[5]),
    .bitmap_ready     (bitmap_ready[5]),
    .cfg_valid        (part_cfg_valid[5]),
    .cfg_table        (part_cfg_table[5]),
    .cfg_addr         (part_cfg_addr[5]),
    .cfg_data         (part_cfg_data[5]),
    .cfg_stop         (part_cfg_stop[5]),
    .cfg_target_valid (part_cfg_target_valid[5]),
    .cfg_target       (part_cfg_target[5]),
    .sts_idle         (sts_idle[5]),
    .sts_held         (),
    .sts_in_column    (sts_in_column[5]),
    .sts_column       (sts_column[5]),
    .sts_conflict     (sts_conflict[5]),
    .sts_extra_end    (sts_extra_end[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[5]),
    .scan_out         (scan_link[6])
  );

  lkf_part u_part6 (
    .clk              (clk),
    .rst_n            (part_rst_n[6]),
    .value_tdata      (ch6_tdata),
    .value_tuser      (ch6_tuser),
    .value_tlast      (ch6_tlast),
    .value_tvalid     (ch6_tvalid),
    .value_tready     (ch6_tready),
    .bitmap_data      (bitmap_data[6]),
    .bitmap_last      (bitmap_last[6]),
    .bitmap_empty     (),
    .bitmap_valid     (bitmap_valid[6]),
    .bitmap_ready     (bitmap_ready[6]),
    .cfg_valid        (part_cfg_valid[6]),
    .cfg_table        (part_cfg_table[6]),
    .cfg_addr         (part_cfg_addr[6]),
    .cfg_data         (part_cfg_data[6]),
    .cfg_stop         (part_cfg_stop[6]),
    .cfg_target_valid (part_cfg_target_valid[6]),
    .cfg_target       (part_cfg_target[6]),
    .sts_idle         (sts_idle[6]),
    .sts_held         (),
    .sts_in_column    (sts_in_column[6]),
    .sts_column       (sts_column[6]),
    .sts_conflict     (sts_conflict[6]),
    .sts_extra_end    (sts_extra_end[6]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[6]),
    .scan_out         (scan_link[7])
  );

  lkf_part u_part7 (
    .clk              (clk),
    .rst_n            (part_rst_n[7]),
    .value_tdata      (ch7_tdata),
    .value_tuser      (ch7_tuser),
    .value_tlast      (ch7_tlast),
    .value_tvalid     (ch7_tvalid),
    .value_tready     (ch7_tready),
    .bitmap_data      (bitmap_data[7]),
    .bitmap_last      (bitmap_last[7]),
    .bitmap_empty     (),
    .bitmap_valid     (bitmap_valid[7]),
    .bitmap_ready     (bitmap_ready[7]),
    .cfg_valid        (part_cfg_valid[7]),
    .cfg_table        (part_cfg_table[7]),
    .cfg_addr         (part_cfg_addr[7]),
    .cfg_data         (part_cfg_data[7]),
    .cfg_stop         (part_cfg_stop[7]),
    .cfg_target_valid (part_cfg_target_valid[7]),
    .cfg_target       (part_cfg_target[7]),
    .sts_idle         (sts_idle[7]),
    .sts_held         (),
    .sts_in_column    (sts_in_column[7]),
    .sts_column       (sts_column[7]),
    .sts_conflict     (sts_conflict[7]),
    .sts_extra_end    (sts_extra_end[7]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[7]),
    .scan_out         (scan_link[8])
  );

endmodule
