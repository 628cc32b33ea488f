// ----------------------------------------------------------------------------
// lkf_suffix_engine.sv -- compacted word and suffix match state
// ----------------------------------------------------------------------------

module lkf_suffix_engine
  import lkf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  config_t                             active_config,
  input  beat_t                               f9_beat,

  output logic                                p10_word,
  output logic                                p10_last,
  output logic [4:0]                          p10_count,
  output logic [LANES-1:0]                    compact_end,

  output logic                                p11_word,
  output logic                                p11_extra,
  output logic                                p11_last,
  output logic [4:0]                          p11_ends,
  output logic [LANES-1:0][CP_BITS-1:0]       p11_cp,
  output logic [LANES-1:0]                    p11_invalid,
  output logic [LANES-1:0]                    p11_end,
  output logic [PATTERN_CPS-1:0][4:0]         p11_list,
  output logic [LANES-1:0]                    suffix_ok
);

  localparam int LEVELS = 5;

  // ==========================================================================
  // P10 ranks and end ordinals
  // ==========================================================================

  logic [LANES-1:0][CP_BITS-1:0]      lane_cp;
  logic [LANES-1:0]                   lane_invalid;
  logic [LANES-1:0]                   lane_present;
  logic [LANES-1:0]                   lane_end;
  logic [LEVELS:0][LANES-1:0][4:0]    present_sum;
  logic [LEVELS:0][LANES-1:0][4:0]    end_sum;
  logic [LANES-1:0][4:0]              rank;
  logic [LANES-1:0][3:0]              ordinal;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_cp[lane]        = f9_beat.lanes[lane].cp;
    assign lane_invalid[lane]   = f9_beat.lanes[lane].invalid;
    assign lane_present[lane]   = f9_beat.lanes[lane].present;
    assign lane_end[lane]       = f9_beat.lanes[lane].string_end;
    assign present_sum[0][lane] = {4'b0, lane_present[lane]};
    assign end_sum[0][lane]     = {4'b0, lane_end[lane]};
  end

  // Inclusive prefix counts, Sklansky tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_sum_level
    for (genvar lane = 0; lane < LANES; lane++) begin : g_sum_lane
      if (((lane >> level) & 1) == 1) begin : g_add
        assign present_sum[level+1][lane] = present_sum[level][lane] + present_sum[level][((lane >> level) << level) - 1];
        assign end_sum[level+1][lane]     = end_sum[level][lane] + end_sum[level][((lane >> level) << level) - 1];
      end else begin : g_keep
        assign present_sum[level+1][lane] = present_sum[level][lane];
        assign end_sum[level+1][lane]     = end_sum[level][lane];
      end
    end
  end

  // Rank and ordinal count the present lanes and string ends before a lane
  assign rank[0]    = '0;
  assign ordinal[0] = '0;

  for (genvar lane = 1; lane < LANES; lane++) begin : g_rank
    assign rank[lane]    = present_sum[LEVELS][lane-1];
    assign ordinal[lane] = end_sum[LEVELS][lane-1][3:0];
  end

  // P10 registers
  logic                          p10_extra;
  logic [4:0]                    p10_ends;
  logic [LANES-1:0][CP_BITS-1:0] p10_cp;
  logic [LANES-1:0]              p10_invalid;
  logic [LANES-1:0]              p10_present;
  logic [LANES-1:0]              p10_end;
  logic [LANES-1:0][4:0]         p10_rank;
  logic [LANES-1:0][3:0]         p10_ordinal;
  logic                          p10_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p10_word  <= 1'b0;
      p10_extra <= 1'b0;
    end else begin
      p10_word  <= f9_beat.word;
      p10_extra <= f9_beat.extra;
    end
  end

  lkf_clock_gate u_p10_gate (
    .clk         (clk),
    .enable      (f9_beat.word),
    .test_enable (scan_en),
    .gated_clk   (p10_clk)
  );

  always_ff @(posedge p10_clk) begin
    p10_last    <= f9_beat.last;
    p10_ends    <= f9_beat.ends;
    p10_count   <= present_sum[LEVELS][LANES-1];
    p10_cp      <= lane_cp;
    p10_invalid <= lane_invalid;
    p10_present <= lane_present;
    p10_end     <= lane_end;
    p10_rank    <= rank;
    p10_ordinal <= ordinal;
  end

  // ==========================================================================
  // P11 compaction and end list
  // ==========================================================================

  // Lane i moves to position p10_rank[i], so position k reads only lanes k
  // and above. Selects are AND-OR terms over bit columns.
  logic [LANES-1:0][LANES-1:0]        take;
  logic [CP_BITS-1:0][LANES-1:0]      cp_column;
  logic [LANES-1:0][CP_BITS-1:0]      compact_cp;
  logic [LANES-1:0]                   compact_invalid;

  for (genvar position = 0; position < LANES; position++) begin : g_take
    for (genvar lane = 0; lane < LANES; lane++) begin : g_take_lane
      if (lane >= position) begin : g_reach
        assign take[position][lane] = p10_present[lane] & (p10_rank[lane] == 5'(position));
      end else begin : g_short
        assign take[position][lane] = 1'b0;
      end
    end
  end

  for (genvar bit_index = 0; bit_index < CP_BITS; bit_index++) begin : g_cp_column
    for (genvar lane = 0; lane < LANES; lane++) begin : g_cp_column_lane
      assign cp_column[bit_index][lane] = p10_cp[lane][bit_index];
    end
  end

  for (genvar position = 0; position < LANES; position++) begin : g_compact
    for (genvar bit_index = 0; bit_index < CP_BITS; bit_index++) begin : g_compact_bit
      assign compact_cp[position][bit_index] = |(take[position] & cp_column[bit_index]);
    end
    assign compact_invalid[position] = |(take[position] & p10_invalid);
    assign compact_end[position]     = |(take[position] & p10_end);
  end

  // Suffix compare per lane, compacted with the code points
  logic [PATTERN_CPS-1:0][CP_BITS-1:0]     suffix_cp;
  logic [LANES-1:0][PATTERN_CPS-1:0]       lane_equal;
  logic [PATTERN_CPS-1:0][LANES-1:0]       equal_column;
  logic [LANES-1:0][PATTERN_CPS-1:0]       compact_equal;

  assign suffix_cp = active_config.suffix;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_equal
    for (genvar index = 0; index < PATTERN_CPS; index++) begin : g_equal_index
      assign lane_equal[lane][index]   = ~p10_invalid[lane] & (p10_cp[lane] == suffix_cp[index]);
      assign equal_column[index][lane] = lane_equal[lane][index];
    end
  end

  for (genvar position = 0; position < LANES; position++) begin : g_compact_equal
    for (genvar index = 0; index < PATTERN_CPS; index++) begin : g_compact_equal_index
      assign compact_equal[position][index] = |(take[position] & equal_column[index]);
    end
  end

  // Position of the string end with each ordinal
  logic [PATTERN_CPS-1:0][LANES-1:0]  hit;
  logic [4:0][LANES-1:0]              rank_column;
  logic [PATTERN_CPS-1:0][4:0]        list;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_rank_column
    for (genvar lane = 0; lane < LANES; lane++) begin : g_rank_column_lane
      assign rank_column[bit_index][lane] = p10_rank[lane][bit_index];
    end
  end

  for (genvar index = 0; index < PATTERN_CPS; index++) begin : g_list
    for (genvar lane = 0; lane < LANES; lane++) begin : g_hit
      if (lane >= index) begin : g_reach
        assign hit[index][lane] = p10_end[lane] & (p10_ordinal[lane] == 4'(index));
      end else begin : g_short
        assign hit[index][lane] = 1'b0;
      end
    end
    for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_list_bit
      assign list[index][bit_index] = |(hit[index] & rank_column[bit_index]);
    end
  end

  // P11 registers
  logic [4:0]                        p11_count;
  logic [LANES-1:0][PATTERN_CPS-1:0] p11_equal;
  logic                              p11_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p11_word  <= 1'b0;
      p11_extra <= 1'b0;
    end else begin
      p11_word  <= p10_word;
      p11_extra <= p10_extra;
    end
  end

  lkf_clock_gate u_p11_gate (
    .clk         (clk),
    .enable      (p10_word),
    .test_enable (scan_en),
    .gated_clk   (p11_clk)
  );

  always_ff @(posedge p11_clk) begin
    p11_last    <= p10_last;
    p11_ends    <= p10_ends;
    p11_count   <= p10_count;
    p11_cp      <= compact_cp;
    p11_invalid <= compact_invalid;
    p11_end     <= compact_end;
    p11_list    <= list;
    p11_equal   <= compact_equal;
  end

  // ==========================================================================
  // Suffix match into E12
  // ==========================================================================

  // match[p][k]: the code points from k positions before p up to p equal
  // suffix code points 0 to k. Row 0 of the chain holds the state left by the
  // previous word, so the stream needs no history of code points. The
  // diagonals are ANDed by a Kogge-Stone tree.
  logic [LEVELS:0][LANES:0][PATTERN_CPS-1:0]  chain;
  logic [LANES-1:0][PATTERN_CPS-1:0]          match;
  logic [PATTERN_CPS-1:0][LANES-1:0]          match_column;
  logic [PATTERN_CPS-1:0]                     open_match;
  logic [PATTERN_CPS-1:0]                     word_match;
  logic [PATTERN_CPS-1:0]                     suffix_hot;
  logic [LANES-1:0]                           count_hot;

  assign chain[0][0] = open_match;

  for (genvar position = 0; position < LANES; position++) begin : g_chain_start
    assign chain[0][position+1] = p11_equal[position];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_chain_level
    for (genvar row = 0; row <= LANES; row++) begin : g_chain_row
      for (genvar index = 0; index < PATTERN_CPS; index++) begin : g_chain_index
        if (row >= (1 << level) && index >= (1 << level)) begin : g_and
          assign chain[level+1][row][index] = chain[level][row][index] & chain[level][row-(1 << level)][index-(1 << level)];
        end else begin : g_keep
          assign chain[level+1][row][index] = chain[level][row][index];
        end
      end
    end
  end

  for (genvar position = 0; position < LANES; position++) begin : g_match
    assign match[position] = chain[LEVELS][position+1];
    for (genvar index = 0; index < PATTERN_CPS; index++) begin : g_match_column
      assign match_column[index][position] = match[position][index];
    end
  end

  // A string ending at p matches when its last suffix_length code points do
  for (genvar index = 0; index < PATTERN_CPS; index++) begin : g_suffix_hot
    assign suffix_hot[index] = (active_config.suffix_length == 5'(index + 1));
  end

  for (genvar position = 0; position < LANES; position++) begin : g_suffix_ok
    assign suffix_ok[position] = (active_config.suffix_length == 5'd0) | (|(suffix_hot & match[position]));
  end

  // Match state after the last code point of the word
  for (genvar position = 0; position < LANES; position++) begin : g_count_hot
    assign count_hot[position] = (p11_count == 5'(position + 1));
  end

  for (genvar index = 0; index < PATTERN_CPS; index++) begin : g_word_match
    assign word_match[index] = ((p11_count == 5'd0) & open_match[index]) | (|(count_hot & match_column[index]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_match <= '0;
    end else if (p11_word) begin
      open_match <= word_match;
    end
  end

endmodule
