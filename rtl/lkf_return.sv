// ----------------------------------------------------------------------------
// lkf_return.sv -- R7, R8 bank words back to request slots
// ----------------------------------------------------------------------------

module lkf_return
  import lkf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  slot_request_t [SLOTS-1:0]     m5_requests,
  input  logic [SLOTS-1:0]              grant,
  input  beat_t                         a6_beat,
  input  logic [BANKS-1:0][63:0]        bank_read_data,

  output beat_t                         r8_beat,
  output logic [SLOTS-1:0][CP_BITS-1:0] r8_results
);

  localparam int ENTRIES = 3;
  localparam int SOURCES = BANKS * ENTRIES;

  // ==========================================================================
  // Slot grants, banks and entries to R8
  // ==========================================================================

  logic [SLOTS-1:0]      a6_grant;
  logic [SLOTS-1:0][2:0] a6_bank;
  logic [SLOTS-1:0][1:0] a6_entry;
  logic [SLOTS-1:0]      r7_grant;
  logic [SLOTS-1:0][2:0] r7_bank;
  logic [SLOTS-1:0][1:0] r7_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a6_grant <= '0;
      r7_grant <= '0;
    end else begin
      a6_grant <= grant;
      r7_grant <= a6_grant;
    end
  end

  // Each grant lines up with its bank word two cycles later
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_request
    always_ff @(posedge clk) begin
      a6_bank[slot]  <= m5_requests[slot].bank;
      a6_entry[slot] <= m5_requests[slot].entry;
    end
  end

  always_ff @(posedge clk) begin
    r7_bank  <= a6_bank;
    r7_entry <= a6_entry;
  end

  // ==========================================================================
  // Beat through R7 and R8
  // ==========================================================================

  logic              r7_word;
  logic              r7_extra;
  logic              r7_last;
  logic [4:0]        r7_ends;
  lane_t [LANES-1:0] r7_lanes;
  logic              r8_word;
  logic              r8_extra;
  logic              r8_last;
  logic [4:0]        r8_ends;
  lane_t [LANES-1:0] r8_lanes;
  logic              r7_clk;
  logic              r8_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r7_word  <= 1'b0;
      r7_extra <= 1'b0;
      r8_word  <= 1'b0;
      r8_extra <= 1'b0;
    end else begin
      r7_word  <= a6_beat.word;
      r7_extra <= a6_beat.extra;
      r8_word  <= r7_word;
      r8_extra <= r7_extra;
    end
  end

  // Bubbles leave the lanes as they were
  lkf_clock_gate u_r7_gate (
    .clk         (clk),
    .enable      (a6_beat.word | a6_beat.extra),
    .test_enable (scan_en),
    .gated_clk   (r7_clk)
  );

  always_ff @(posedge r7_clk) begin
    r7_last  <= a6_beat.last;
    r7_ends  <= a6_beat.ends;
    r7_lanes <= a6_beat.lanes;
  end

  lkf_clock_gate u_r8_gate (
    .clk         (clk),
    .enable      (r7_word | r7_extra),
    .test_enable (scan_en),
    .gated_clk   (r8_clk)
  );

  always_ff @(posedge r8_clk) begin
    r8_last  <= r7_last;
    r8_ends  <= r7_ends;
    r8_lanes <= r7_lanes;
  end

  always_comb begin
    r8_beat.word  = r8_word;
    r8_beat.extra = r8_extra;
    r8_beat.last  = r8_last;
    r8_beat.ends  = r8_ends;
    r8_beat.lanes = r8_lanes;
  end

  // ==========================================================================
  // R8 result collector
  // ==========================================================================

  logic [CP_BITS-1:0][SOURCES-1:0] source_bits;
  logic [SLOTS-1:0][SOURCES-1:0]   pick;
  logic [SLOTS-1:0][CP_BITS-1:0]   returned;

  // Entry bits across every bank and entry
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      for (genvar bit_index = 0; bit_index < CP_BITS; bit_index++) begin : g_bit
        assign source_bits[bit_index][bank * ENTRIES + entry] = bank_read_data[bank][entry * CP_BITS + bit_index];
      end
    end
  end

  // Bank word and entry to slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_pick
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        assign pick[slot][bank * ENTRIES + entry] = (r7_bank[slot] == 3'(bank)) & (r7_entry[slot] == 2'(entry));
      end
    end

    for (genvar bit_index = 0; bit_index < CP_BITS; bit_index++) begin : g_bit
      assign returned[slot][bit_index] = |(pick[slot] & source_bits[bit_index]);
    end
  end

  // A slot's result is written only in the cycle its read returns, so the
  // results of a word held by conflicts collect over several cycles.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_result
    logic               result_clk;
    logic [CP_BITS-1:0] result;

    lkf_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (r7_grant[slot]),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result <= returned[slot];
    end

    assign r8_results[slot] = result;
  end

endmodule
