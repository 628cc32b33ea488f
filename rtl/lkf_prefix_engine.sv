// ----------------------------------------------------------------------------
// lkf_prefix_engine.sv -- string positions, length check, prefix compare
// ----------------------------------------------------------------------------

module lkf_prefix_engine
  import lkf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  config_t                             active_config,
  input  beat_t                               f9_beat,

  input  logic                                p10_word,
  input  logic                                p10_last,
  input  logic [4:0]                          p10_count,
  input  logic [LANES-1:0]                    compact_end,

  input  logic [LANES-1:0][CP_BITS-1:0]       p11_cp,
  input  logic [LANES-1:0]                    p11_invalid,

  output logic [LANES-1:0]                    p11_length_ok,
  output logic [LANES-1:0]                    mismatch
);

  localparam int LEVELS = 5;

  // ==========================================================================
  // P10 code points after the last string end
  // ==========================================================================

  logic [LANES-1:0]                lane_end;
  logic [LEVELS:0][LANES-1:0][4:0] tail_sum;
  logic [4:0]                      p10_tail;
  logic                            p10_ended;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_end[lane]    = f9_beat.lanes[lane].string_end;
    assign tail_sum[0][lane] = {4'b0, f9_beat.lanes[lane].present & ~(|(lane_end >> lane))};
  end

  // Count by a tree into entry 0
  for (genvar level = 0; level < LEVELS; level++) begin : g_tail_level
    for (genvar lane = 0; lane < LANES; lane++) begin : g_tail_lane
      if ((lane % (2 << level)) == 0 && lane + (1 << level) < LANES) begin : g_add
        assign tail_sum[level+1][lane] = tail_sum[level][lane] + tail_sum[level][lane+(1 << level)];
      end else begin : g_keep
        assign tail_sum[level+1][lane] = tail_sum[level][lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (f9_beat.word) begin
      p10_tail  <= tail_sum[LEVELS][0];
      p10_ended <= |lane_end;
    end
  end

  // ==========================================================================
  // P11 string position of each compacted code point
  // ==========================================================================

  // Code points of the open string before the P11 word, saturating at 63
  logic [5:0] carry;
  logic [6:0] carry_sum;

  assign carry_sum = (p10_ended ? 7'd0 : {1'b0, carry}) + {2'b0, p10_tail};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry <= '0;
    end else if (p10_word) begin
      if (p10_last) begin
        carry <= '0;
      end else if (carry_sum[6]) begin
        carry <= '1;
      end else begin
        carry <= carry_sum[5:0];
      end
    end
  end

  // run[k][d]: no string end at positions k-d to k-1, a Kogge-Stone tree
  // along each diagonal
  logic [LEVELS:0][LANES-1:0][LANES-1:0] run_level;
  logic [LANES-1:0][LANES-1:0]           run;

  for (genvar position = 0; position < LANES; position++) begin : g_run
    for (genvar distance = 0; distance < LANES; distance++) begin : g_run_distance
      if (distance == 0) begin : g_zero
        assign run_level[0][position][distance] = 1'b1;
      end else if (distance <= position) begin : g_step
        assign run_level[0][position][distance] = ~compact_end[position-1];
      end else begin : g_none
        assign run_level[0][position][distance] = 1'b0;
      end
      for (genvar level = 0; level < LEVELS; level++) begin : g_run_level
        if (distance >= (1 << level) && distance <= position) begin : g_and
          assign run_level[level+1][position][distance] = run_level[level][position][distance] & run_level[level][position-(1 << level)][distance-(1 << level)];
        end else begin : g_keep
          assign run_level[level+1][position][distance] = run_level[level][position][distance];
        end
      end
    end
    assign run[position] = run_level[LEVELS][position];
  end

  // One-hot prefix index, cleared at and beyond the prefix length
  logic [PATTERN_CPS-1:0]             carry_hot;
  logic [PATTERN_CPS-1:0]             in_prefix;
  logic [LANES-1:0][PATTERN_CPS-1:0]  index_hot;

  for (genvar index = 0; index < PATTERN_CPS; index++) begin : g_index
    assign carry_hot[index] = (carry == 6'(index));
    assign in_prefix[index] = (5'(index) < active_config.prefix_length);
  end

  for (genvar position = 0; position < LANES; position++) begin : g_index_hot
    for (genvar index = 0; index < PATTERN_CPS; index++) begin : g_index_hot_index
      if (index < position) begin : g_word
        assign index_hot[position][index] = run[position][index] & compact_end[position-index-1] & in_prefix[index] & (p10_count > 5'(position));
      end else begin : g_carried
        assign index_hot[position][index] = run[position][position] & carry_hot[index-position] & in_prefix[index] & (p10_count > 5'(position));
      end
    end
  end

  // Length check: at least prefix_length + suffix_length code points, so
  // the end's index must reach one less than that
  logic [5:0]       pattern_length;
  logic [5:0]       minimum_index;
  logic [LANES-1:0] minimum_hot;
  logic [LANES-1:0] length_ok;

  assign pattern_length = {1'b0, active_config.prefix_length} + {1'b0, active_config.suffix_length};
  assign minimum_index  = (pattern_length == 6'd0) ? 6'd0 : pattern_length - 6'd1;

  for (genvar distance = 0; distance < LANES; distance++) begin : g_minimum_hot
    assign minimum_hot[distance] = (minimum_index == 6'(distance));
  end

  for (genvar position = 0; position < LANES; position++) begin : g_length
    assign length_ok[position] = (|(minimum_hot & run[position])) |
                                 ((minimum_index > 6'(position)) & run[position][position] & ({1'b0, carry} + 7'(position) >= {1'b0, minimum_index}));
  end

  // P11 registers
  logic [LANES-1:0][PATTERN_CPS-1:0] p11_index_hot;
  logic                              p11_clk;

  lkf_clock_gate u_p11_gate (
    .clk         (clk),
    .enable      (p10_word),
    .test_enable (scan_en),
    .gated_clk   (p11_clk)
  );

  always_ff @(posedge p11_clk) begin
    p11_index_hot <= index_hot;
    p11_length_ok <= length_ok;
  end

  // ==========================================================================
  // Prefix compare into E12
  // ==========================================================================

  logic [PATTERN_CPS-1:0][CP_BITS-1:0] prefix_cp;
  logic [CP_BITS-1:0][PATTERN_CPS-1:0] prefix_column;
  logic [LANES-1:0][CP_BITS-1:0]       expected;

  assign prefix_cp = active_config.prefix;

  for (genvar bit_index = 0; bit_index < CP_BITS; bit_index++) begin : g_prefix_column
    for (genvar index = 0; index < PATTERN_CPS; index++) begin : g_prefix_column_index
      assign prefix_column[bit_index][index] = prefix_cp[index][bit_index];
    end
  end

  for (genvar position = 0; position < LANES; position++) begin : g_mismatch
    for (genvar bit_index = 0; bit_index < CP_BITS; bit_index++) begin : g_expected
      assign expected[position][bit_index] = |(p11_index_hot[position] & prefix_column[bit_index]);
    end
    assign mismatch[position] = (|p11_index_hot[position]) & (p11_invalid[position] | (p11_cp[position] != expected[position]));
  end

endmodule
