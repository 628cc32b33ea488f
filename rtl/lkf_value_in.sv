// ----------------------------------------------------------------------------
// lkf_value_in.sv -- V0 input slice, extra-end beats, credit, barrier
// ----------------------------------------------------------------------------

module lkf_value_in
  import lkf_pkg::*;
#(
  parameter int END_SLOTS = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [127:0] value_tdata,
  input  logic [15:0]  value_tuser,
  input  logic         value_tlast,
  input  logic         value_tvalid,
  output logic         value_tready,

  input  logic         cfg_stop,
  input  logic         cfg_target_valid,
  input  logic [7:0]   cfg_target,

  input  logic         stall,
  input  logic         credit_return,
  input  logic         beat_retired,

  output logic         v0_word,
  output logic         v0_extra,
  output logic         v0_last,
  output logic [127:0] v0_data,
  output logic [15:0]  v0_end,
  output logic [4:0]   v0_ends,

  output logic         idle,
  output logic         sts_idle,
  output logic         sts_held,
  output logic         sts_in_column,
  output logic [7:0]   sts_column,
  output logic         sts_extra_end
);

  localparam int          BLOCK_ROWS   = 64;

  // One credit for each cycle from an issue to the return of its beat's
  // credit with the sink ready (18), so that one push a word never waits.
  // The bitmap FIFO holds as many beats.
  localparam logic [4:0]  FIFO_CREDITS = 5'd18;

  // Column barrier state, used by the skid buffer's ready
  logic       in_column;
  logic [7:0] column;
  logic       in_column_next;
  logic [7:0] column_next;
  logic       held;
  logic       held_after;
  logic [1:0] occupied;
  logic       ready_accepted;
  logic       ready_idle;
  logic       ready_next;

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  // Two entries written straight from the port, so that value_tdata meets
  // only flops and value_tready is a register independent of stall
  logic [127:0]      entry_data [2];
  logic [15:0]       entry_end [2];
  logic [1:0]        entry_last;
  logic [1:0]        entry_valid;
  logic [1:0]        entry_valid_next;
  logic              write_pointer;
  logic              read_pointer;
  logic              accept;
  logic              issue_word;

  assign accept = value_tvalid && value_tready;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic         write;
    logic         gated_clk;
    logic [127:0] data;
    logic [15:0]  end_flags;
    logic         last;

    assign write = accept && write_pointer == entry;

    lkf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data      <= value_tdata;
      end_flags <= value_tuser;
      last      <= value_tlast;
    end

    assign entry_data[entry]       = data;
    assign entry_end[entry]        = end_flags;
    assign entry_last[entry]       = last;
    assign entry_valid_next[entry] = (entry_valid[entry] && !(issue_word && read_pointer == entry))
                                     || write;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      value_tready  <= 1'b0;
    end else begin
      entry_valid   <= entry_valid_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer  <= read_pointer ^ issue_word;
      value_tready  <= ready_next;
    end
  end

  // ==========================================================================
  // Head word
  // ==========================================================================

  logic         head_valid;
  logic [127:0] head_data;
  logic [15:0]  head_end;
  logic         head_last;
  logic [4:0]   head_ends;

  assign head_valid = entry_valid[read_pointer];
  assign head_data  = entry_data[read_pointer];
  assign head_end   = entry_end[read_pointer];
  assign head_last  = entry_last[read_pointer];

  always_comb begin
    head_ends = '0;
    for (int position = 0; position < 16; position++) begin
      head_ends = head_ends + 5'(head_end[position]);
    end
  end

  // ==========================================================================
  // Bitmap pushes and credit
  // ==========================================================================

  // Copy of the packer's row count, kept as rows left in the block: a full
  // block waits for the next string end, and a tlast word adds the final beat
  logic [6:0] rows_left;
  logic       block_full;
  logic       release_block;
  logic       overflow;
  logic       fill;
  logic [1:0] pushes;
  logic       near_full;
  logic [1:0] push_bound;
  logic [4:0] credits;
  logic       credit_ok;

  assign release_block = block_full && head_ends != '0;
  assign overflow      = 7'(head_ends) > rows_left;
  assign fill          = 7'(head_ends) == rows_left;
  assign pushes        = 2'(release_block) + 2'(overflow) + 2'(head_last);

  // Credit is checked against the most pushes that the word can cause, which
  // needs no end count and keeps the popcount off the issue path. The exact
  // count is what the word takes.
  assign near_full  = block_full || rows_left < 7'(BYTES);
  assign push_bound = 2'(near_full) + 2'(head_last);
  assign credit_ok  = credits >= 5'(push_bound);

  // ==========================================================================
  // Column barrier
  // ==========================================================================

  // Counted at the port, so that a held partition takes no first word of a
  // new segment. The cfg_ inputs act one cycle late, which keeps them off the
  // path to value_tready.

  assign in_column_next = accept ? !value_tlast : in_column;
  assign column_next    = column + 8'(accept && value_tlast);
  assign held           = cfg_stop && !in_column && (!cfg_target_valid || column == cfg_target);
  assign held_after     = cfg_stop && (!cfg_target_valid || column + 8'd1 == cfg_target);

  // value_tvalid arrives late, so the next ready is prepared for both
  // outcomes of this cycle's handshake and selected by it
  assign occupied       = 2'(entry_valid[0]) + 2'(entry_valid[1]) - 2'(issue_word);
  assign ready_accepted = occupied == 2'd0 && !(value_tlast && held_after);
  assign ready_idle     = occupied != 2'd2 && !held;
  assign ready_next     = accept ? ready_accepted : ready_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_column <= 1'b0;
      column    <= '0;
    end else begin
      in_column <= in_column_next;
      column    <= column_next;
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  // stall arrives late from the arbiter. The issue counters and flags sit
  // behind one clock gate, so that the stall only opens or closes it, and the
  // skid control takes it only through issue_word. The credit and beat
  // counts also move while the pipeline is held, so each is split into a
  // count taken behind the gate and a count returned outside it.
  logic [3:0] extra_left;
  logic       word_ready;
  logic       extra_ready;
  logic       issue_extra;
  logic       issue_load;
  logic       issue_clk;

  assign word_ready  = extra_left == '0 && head_valid && credit_ok;
  assign extra_ready = extra_left != '0;
  assign issue_word  = !stall && word_ready;
  assign issue_extra = !stall && extra_ready;
  assign issue_load  = !stall || !rst_n;

  lkf_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  // Next state of an issue
  logic [3:0] extra_left_next;
  logic [6:0] rows_left_next;

  always_comb begin
    if (word_ready) begin
      extra_left_next = (head_ends > 5'(END_SLOTS)) ? 4'(head_ends - 5'(END_SLOTS)) : '0;
    end else if (extra_ready) begin
      extra_left_next = extra_left - 4'd1;
    end else begin
      extra_left_next = extra_left;
    end
  end

  always_comb begin
    if (head_last || fill) begin
      rows_left_next = 7'(BLOCK_ROWS);
    end else if (overflow) begin
      rows_left_next = 7'(BLOCK_ROWS) + rows_left - 7'(head_ends);
    end else begin
      rows_left_next = rows_left - 7'(head_ends);
    end
  end

  // Registers held by the stall
  logic [4:0] issued_beats;
  logic [4:0] taken_credits;

  always_ff @(posedge issue_clk) begin
    if (!rst_n) begin
      extra_left    <= '0;
      rows_left     <= 7'(BLOCK_ROWS);
      block_full    <= 1'b0;
      taken_credits <= '0;
      issued_beats  <= '0;
      v0_word       <= 1'b0;
      v0_extra      <= 1'b0;
    end else begin
      extra_left   <= extra_left_next;
      issued_beats <= issued_beats + 5'(word_ready || extra_ready);
      v0_word      <= word_ready;
      v0_extra     <= extra_ready;
      if (word_ready) begin
        rows_left     <= rows_left_next;
        block_full    <= !head_last && (fill || (block_full && !release_block));
        taken_credits <= taken_credits + 5'(pushes);
      end
    end
  end

  // ==========================================================================
  // Credit and beats in flight
  // ==========================================================================

  logic [4:0] retired_beats;
  logic [4:0] returned_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_credits <= '0;
      retired_beats    <= '0;
    end else begin
      returned_credits <= returned_credits + 5'(credit_return);
      retired_beats    <= retired_beats + 5'(beat_retired);
    end
  end

  // The counts wrap, and each difference stays within its register's range
  assign credits = FIFO_CREDITS + returned_credits - taken_credits;

  assign idle = held && entry_valid == '0 && issued_beats == retired_beats
                && returned_credits == taken_credits;

  // ==========================================================================
  // V0 register
  // ==========================================================================

  // Extra-end beats keep the word's fields
  logic v0_clk;

  lkf_clock_gate u_v0_gate (
    .clk         (clk),
    .enable      (issue_word),
    .test_enable (scan_en),
    .gated_clk   (v0_clk)
  );

  always_ff @(posedge v0_clk) begin
    v0_data <= head_data;
    v0_end  <= head_end;
    v0_last <= head_last;
    v0_ends <= head_ends;
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_idle      <= 1'b0;
      sts_held      <= 1'b0;
      sts_extra_end <= 1'b0;
    end else begin
      sts_idle      <= idle;
      sts_held      <= held;
      sts_extra_end <= issue_extra;
    end
  end

  assign sts_in_column = in_column;
  assign sts_column    = column;

endmodule
