// ----------------------------------------------------------------------------
// lkf_scatter.sv -- F9 folded code points back to their lanes
// ----------------------------------------------------------------------------

module lkf_scatter
  import lkf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  beat_t                         r8_beat,
  input  logic [SLOTS-1:0][CP_BITS-1:0] r8_results,

  output beat_t                         f9_beat
);

  logic [CP_BITS-1:0][SLOTS-1:0] result_bits;
  logic [LANES-1:0][SLOTS-1:0]   lane_slot;
  lane_t [LANES-1:0]             folded;

  // Result bits across the slots
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar bit_index = 0; bit_index < CP_BITS; bit_index++) begin : g_bit
      assign result_bits[bit_index][slot] = r8_results[slot][bit_index];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // Slots are given in lane order, so lane j holds slot j at most and the
    // low lanes need fewer inputs.
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      if (slot <= lane) begin : g_reach
        assign lane_slot[lane][slot] = r8_beat.lanes[lane].lookup & (r8_beat.lanes[lane].slot == 3'(slot));
      end else begin : g_beyond
        assign lane_slot[lane][slot] = 1'b0;
      end
    end

    // Table result or the code point as it came
    for (genvar bit_index = 0; bit_index < CP_BITS; bit_index++) begin : g_bit
      assign folded[lane].cp[bit_index] = (~r8_beat.lanes[lane].lookup & r8_beat.lanes[lane].cp[bit_index])
                                        | (|(lane_slot[lane] & result_bits[bit_index]));
    end

    assign folded[lane].present    = r8_beat.lanes[lane].present;
    assign folded[lane].invalid    = r8_beat.lanes[lane].invalid;
    assign folded[lane].string_end = r8_beat.lanes[lane].string_end;
    assign folded[lane].lookup     = r8_beat.lanes[lane].lookup;
    assign folded[lane].slot       = r8_beat.lanes[lane].slot;
  end

  // ==========================================================================
  // F9 register
  // ==========================================================================

  logic              f9_word;
  logic              f9_extra;
  logic              f9_last;
  logic [4:0]        f9_ends;
  lane_t [LANES-1:0] f9_lanes;
  logic              f9_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f9_word  <= 1'b0;
      f9_extra <= 1'b0;
    end else begin
      f9_word  <= r8_beat.word;
      f9_extra <= r8_beat.extra;
    end
  end

  // Bubbles leave the lanes as they were
  lkf_clock_gate u_f9_gate (
    .clk         (clk),
    .enable      (r8_beat.word | r8_beat.extra),
    .test_enable (scan_en),
    .gated_clk   (f9_clk)
  );

  always_ff @(posedge f9_clk) begin
    f9_last  <= r8_beat.last;
    f9_ends  <= r8_beat.ends;
    f9_lanes <= folded;
  end

  always_comb begin
    f9_beat.word  = f9_word;
    f9_beat.extra = f9_extra;
    f9_beat.last  = f9_last;
    f9_beat.ends  = f9_ends;
    f9_beat.lanes = f9_lanes;
  end

endmodule
