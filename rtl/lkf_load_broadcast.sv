// ----------------------------------------------------------------------------
// lkf_load_broadcast.sv -- column barrier and configuration broadcast
// ----------------------------------------------------------------------------

module lkf_load_broadcast
  import lkf_pkg::*;
#(
  parameter int PARTS = 8
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               command_commit,
  input  logic                               command_pause,
  input  logic                               command_resume,
  input  logic                               command_table,
  output logic                               command_done,
  output logic                               paused,
  output logic                               configured,

  input  config_t                            shadow,
  input  logic [10:0]                        table_addr,
  input  logic [63:0]                        table_word,

  input  logic [PARTS-1:0]                   idle,
  input  logic [PARTS-1:0]                   in_column,
  input  logic [PARTS-1:0][COLUMN_BITS-1:0]  column,

  output logic                               cfg_valid,
  output logic                               cfg_table,
  output logic [10:0]                        cfg_addr,
  output logic [63:0]                        cfg_data,
  output logic                               cfg_stop,
  output logic                               cfg_target_valid,
  output logic [COLUMN_BITS-1:0]             cfg_target
);

  localparam logic [4:0] LENGTHS_ADDR = 5'(CFG_LENGTHS);
  localparam logic [4:0] LAST_PREFIX  = 5'(CFG_PREFIX_BASE + 5);
  localparam logic [4:0] LAST_SUFFIX  = 5'(CFG_SUFFIX_BASE + 5);

  typedef enum logic [2:0] {
    IDLE,
    STOP,
    MAXIMUM,
    DRAIN,
    BROADCAST,
    TABLE
  } state_t;

  state_t                            state;
  logic [4:0]                        step;
  logic [2:0]                        index;
  logic                              commit_pending;
  logic                              settled;
  logic                              stop;
  logic                              target_valid;
  logic [COLUMN_BITS-1:0]            target;
  logic [COLUMN_BITS-1:0]            candidate;
  logic [COLUMN_BITS-1:0]            distance;
  logic [PARTS-1:0]                  idle_copy;
  logic [PARTS-1:0]                  in_column_copy;
  logic [PARTS-1:0][COLUMN_BITS-1:0] column_copy;

  // ==========================================================================
  // Status copies
  // ==========================================================================

  always_ff @(posedge clk) begin
    idle_copy      <= idle;
    in_column_copy <= in_column;
    column_copy    <= column;
  end

  // A change of stop reaches the farthest partition through the output stage
  // and four spine units. The partition's status follows two cycles later and
  // returns through its spine unit and the copies above, nine cycles in all.
  // Each barrier step waits 15 cycles before it trusts the copies.
  assign settled = step[3:0] == 4'hF;

  // Newest begun column of each partition, its column count plus the flag of
  // an open column, maximum modulo 256. Once stop has settled no partition
  // begins a column, so the counts are final although partitions in a column
  // still run. The select has its own counter, so that the compare does not
  // wait on the fanout of step.
  assign candidate = column_copy[index] + COLUMN_BITS'(in_column_copy[index]);
  assign distance  = candidate - target;

  // ==========================================================================
  // Barrier sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      step           <= '0;
      commit_pending <= 1'b0;
      command_done   <= 1'b0;
      paused         <= 1'b0;
      configured     <= 1'b0;
      stop           <= 1'b1;
      target_valid   <= 1'b0;
    end else begin
      command_done <= 1'b0;
      case (state)
        IDLE: begin
          step <= '0;
          if (command_commit) begin
            commit_pending <= 1'b1;
            stop           <= 1'b1;
            if (paused) begin
              state <= BROADCAST;
            end else begin
              state <= STOP;
            end
          end
          if (command_pause) begin
            commit_pending <= 1'b0;
            stop           <= 1'b1;
            command_done   <= paused;
            if (!paused) begin
              state <= STOP;
            end
          end
          // Partitions stay stopped until the first COMMIT
          if (command_resume) begin
            paused       <= 1'b0;
            stop         <= !configured;
            target_valid <= 1'b0;
            command_done <= 1'b1;
          end
          if (command_table) begin
            state <= TABLE;
          end
        end

        STOP: begin
          step  <= step + {4'd0, !settled};
          index <= 3'd1;
          if (settled) begin
            step  <= '0;
            state <= MAXIMUM;
          end
        end

        MAXIMUM: begin
          index <= index + 3'd1;
          if (index == 3'd7) begin
            target_valid <= 1'b1;
            state        <= DRAIN;
          end
        end

        DRAIN: begin
          step <= step + {4'd0, !settled};
          if (settled & (&idle_copy)) begin
            step         <= '0;
            paused       <= !commit_pending;
            command_done <= !commit_pending;
            if (commit_pending) begin
              state <= BROADCAST;
            end else begin
              state <= IDLE;
            end
          end
        end

        BROADCAST: begin
          step <= step + 5'd1;
          if (step == LENGTHS_ADDR) begin
            step <= 5'(CFG_PREFIX_BASE);
          end
          if (step == LAST_PREFIX) begin
            step <= 5'(CFG_SUFFIX_BASE);
          end
          if (step == LAST_SUFFIX) begin
            configured   <= 1'b1;
            stop         <= paused;
            target_valid <= paused;
            command_done <= 1'b1;
            state        <= IDLE;
          end
        end

        default: begin
          command_done <= 1'b1;
          state        <= IDLE;
        end
      endcase
    end
  end

  // Running maximum, seeded from partition 0
  always_ff @(posedge clk) begin
    if (state == STOP) begin
      target <= column_copy[0] + COLUMN_BITS'(in_column_copy[0]);
    end else if ((state == MAXIMUM) & !distance[COLUMN_BITS-1]) begin
      target <= candidate;
    end
  end

  // ==========================================================================
  // Configuration words
  // ==========================================================================

  logic [3*6-1:0][CP_BITS-1:0] prefix_padded;
  logic [3*6-1:0][CP_BITS-1:0] suffix_padded;
  logic [7:0][63:0]            range_word;
  logic [7:0][63:0]            prefix_word;
  logic [7:0][63:0]            suffix_word;
  logic [63:0]                 length_word;
  logic [63:0]                 config_word;

  // Entries 16 and 17 of the last pattern word are sent as 0
  assign prefix_padded = {{2*CP_BITS{1'b0}}, shadow.prefix};
  assign suffix_padded = {{2*CP_BITS{1'b0}}, shadow.suffix};

  for (genvar k = 0; k < 8; k++) begin : g_word
    assign range_word[k] = {8'd0, shadow.ranges[k].enable, shadow.ranges[k].delta, shadow.ranges[k].high, shadow.ranges[k].low};
    if (k < 6) begin : g_pattern
      assign prefix_word[k] = {1'b0, prefix_padded[3*k+2], prefix_padded[3*k+1], prefix_padded[3*k]};
      assign suffix_word[k] = {1'b0, suffix_padded[3*k+2], suffix_padded[3*k+1], suffix_padded[3*k]};
    end else begin : g_unused
      assign prefix_word[k] = '0;
      assign suffix_word[k] = '0;
    end
  end

  assign length_word = {51'd0, shadow.suffix_length, 3'd0, shadow.prefix_length};

  // Addresses 0 to 8, 16 to 21 and 24 to 29, in the order that step takes
  // them in BROADCAST. A one-hot copy of that position selects the word, so
  // that the select of 64 bits does not wait on the decode and fanout of
  // step: decoded from step, the select missed setup by 198.4 ps at SS in
  // the first routed top's sign-off (step[1] to cfg_data[17]). The copy
  // holds position 0 outside BROADCAST, where step is 0 too, and moves one
  // place a cycle inside it, as step moves one address.
  localparam int POSITIONS = 21;

  logic [POSITIONS-1:0]       position;
  logic [POSITIONS-1:0][63:0] position_word;

  always_ff @(posedge clk) begin
    if (state == BROADCAST) begin
      position <= {position[POSITIONS-2:0], 1'b0};
    end else begin
      position <= POSITIONS'(1);
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_range_position
    assign position_word[k] = range_word[k];
  end
  assign position_word[8] = length_word;
  for (genvar k = 0; k < 6; k++) begin : g_pattern_position
    assign position_word[9 + k]  = prefix_word[k];
    assign position_word[15 + k] = suffix_word[k];
  end

  always_comb begin
    config_word = '0;
    for (int k = 0; k < POSITIONS; k++) begin
      config_word |= {64{position[k]}} & position_word[k];
    end
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================

  // Every cfg_ field leaves from a register in the north band, stop and
  // target included, so that a write still reaches each partition one cycle
  // ahead of the release that follows it.
  logic write;
  logic write_clk;

  assign write = (state == BROADCAST) | (state == TABLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid        <= 1'b0;
      cfg_stop         <= 1'b1;
      cfg_target_valid <= 1'b0;
    end else begin
      cfg_valid        <= write;
      cfg_stop         <= stop;
      cfg_target_valid <= target_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_target <= target;
  end

  lkf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    cfg_table <= state == TABLE;
    cfg_addr  <= (state == TABLE) ? table_addr : {6'd0, step};
    cfg_data  <= (state == TABLE) ? table_word : config_word;
  end

endmodule
