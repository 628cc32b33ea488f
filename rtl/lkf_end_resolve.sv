// ----------------------------------------------------------------------------
// lkf_end_resolve.sv -- E12 end slots and row bits
// ----------------------------------------------------------------------------

module lkf_end_resolve
  import lkf_pkg::*;
#(
  parameter int END_SLOTS = 1
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                p11_word,
  input  logic                                p11_extra,
  input  logic                                p11_last,
  input  logic [4:0]                          p11_ends,
  input  logic [LANES-1:0]                    p11_end,
  input  logic [PATTERN_CPS-1:0][4:0]         p11_list,
  input  logic [LANES-1:0]                    p11_length_ok,
  input  logic [LANES-1:0]                    mismatch,
  input  logic [LANES-1:0]                    suffix_ok,

  output logic [END_SLOTS-1:0]                e13_rows,
  output logic [2:0]                          e13_count,
  output logic                                e13_final,
  output logic                                e13_retire
);

  localparam int LEVELS = 5;

  // ==========================================================================
  // E12 word store
  // ==========================================================================

  // The store loads on word beats only. Extra beats of the word and bubbles
  // that follow it leave it in place until the next word arrives.
  logic                              e12_word;
  logic                              e12_extra;
  logic                              word_last;
  logic [LANES-1:0]                  word_end;
  logic [LANES-1:0]                  word_length_ok;
  logic [LANES-1:0]                  word_suffix_ok;
  logic [LANES-1:0]                  word_mismatch;
  logic                              open_mismatch;
  logic [PATTERN_CPS-1:0][4:0]       list;
  logic [4:0]                        remaining;
  logic [LANES-1:0]                  string_bad;
  logic                              store_clk;
  logic                              list_clk;
  logic                              list_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e12_word  <= 1'b0;
      e12_extra <= 1'b0;
    end else begin
      e12_word  <= p11_word;
      e12_extra <= p11_extra;
    end
  end

  lkf_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (p11_word),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    word_last      <= p11_last;
    word_end       <= p11_end;
    word_length_ok <= p11_length_ok;
    word_suffix_ok <= suffix_ok;
  end

  // Mismatch flags and the open string's flag are reset, so that the first
  // word after reset does not inherit a mismatch from unknown store contents.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_mismatch <= '0;
      open_mismatch <= 1'b0;
    end else if (p11_word) begin
      word_mismatch <= mismatch;
      open_mismatch <= ~word_last & ~word_end[LANES-1] & string_bad[LANES-1];
    end
  end

  // End list, shifted as ends are resolved
  assign list_advance = p11_word | e12_word | e12_extra;

  lkf_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (list_advance),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (p11_word) begin
      list <= p11_list;
    end else if (e12_word) begin
      list <= list >> (5 * END_SLOTS);
    end else begin
      list <= list >> 5;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (p11_word) begin
      remaining <= p11_ends;
    end else if (e12_word) begin
      remaining <= remaining - 5'(END_SLOTS);
    end else if (e12_extra) begin
      remaining <= remaining - 5'd1;
    end
  end

  // ==========================================================================
  // E12 prefix state per string
  // ==========================================================================

  // Segmented OR of mismatches by a Sklansky tree. A string starts after
  // each end, and position 0 continues the open string.
  logic [LEVELS-1:0][LANES-1:0] start_level;
  logic [LEVELS:0][LANES-1:0]   bad_level;

  assign start_level[0] = {word_end[LANES-2:0], 1'b0};
  assign bad_level[0]   = word_mismatch | {{(LANES-1){1'b0}}, open_mismatch};

  for (genvar level = 0; level < LEVELS; level++) begin : g_bad_level
    for (genvar position = 0; position < LANES; position++) begin : g_bad_position
      if (((position >> level) & 1) == 1) begin : g_join
        assign bad_level[level+1][position] = bad_level[level][position] | (~start_level[level][position] & bad_level[level][((position >> level) << level) - 1]);
        if (level + 1 < LEVELS) begin : g_start
          assign start_level[level+1][position] = start_level[level][position] | start_level[level][((position >> level) << level) - 1];
        end
      end else begin : g_keep
        assign bad_level[level+1][position] = bad_level[level][position];
        if (level + 1 < LEVELS) begin : g_start
          assign start_level[level+1][position] = start_level[level][position];
        end
      end
    end
  end

  assign string_bad = bad_level[LEVELS];

  // ==========================================================================
  // E12 end slots
  // ==========================================================================

  // Slot s resolves end s of a word beat. An extra beat resolves the next
  // end in slot 0, after the list has moved up.
  logic [LANES-1:0]      row_ok;
  logic [END_SLOTS-1:0]  row;
  logic [2:0]            word_rows;
  logic [2:0]            row_count;
  logic                  row_final;

  assign row_ok = ~string_bad & word_length_ok & word_suffix_ok;

  for (genvar slot = 0; slot < END_SLOTS; slot++) begin : g_slot
    logic slot_valid;
    if (slot == 0) begin : g_first
      assign slot_valid = (e12_word & (remaining != 5'd0)) | e12_extra;
    end else begin : g_other
      assign slot_valid = e12_word & (remaining > 5'(slot));
    end
    assign row[slot] = slot_valid & row_ok[list[slot]];
  end

  // Row count and the segment's final beat
  assign word_rows = (remaining > 5'(END_SLOTS)) ? 3'(END_SLOTS) : remaining[2:0];
  assign row_count = e12_word ? word_rows : {2'b0, e12_extra};
  assign row_final = word_last & ((e12_word & (remaining <= 5'(END_SLOTS))) | (e12_extra & (remaining == 5'd1)));

  // ==========================================================================
  // E13 row register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e13_count  <= '0;
      e13_final  <= 1'b0;
      e13_retire <= 1'b0;
    end else begin
      e13_count  <= row_count;
      e13_final  <= row_final;
      e13_retire <= e12_word | e12_extra;
    end
  end

  always_ff @(posedge clk) begin
    e13_rows <= row;
  end

endmodule
