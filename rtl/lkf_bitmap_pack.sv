// ----------------------------------------------------------------------------
// lkf_bitmap_pack.sv -- B14 row packing and bitmap FIFO
// ----------------------------------------------------------------------------

module lkf_bitmap_pack
  import lkf_pkg::*;
#(
  parameter int END_SLOTS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [END_SLOTS-1:0] e13_rows,
  input  logic [2:0]           e13_count,
  input  logic                 e13_final,
  input  logic                 e13_retire,

  output logic [63:0]          bitmap_data,
  output logic                 bitmap_last,
  output logic                 bitmap_empty,
  output logic                 bitmap_valid,
  input  logic                 bitmap_ready,

  output logic                 credit_return,
  output logic                 beat_retired
);

  localparam int BLOCK = 64;
  localparam int DEPTH = 17;

  // Bitmap beat, last and empty above the data
  typedef logic [BLOCK+1:0] bitmap_t;

  // ==========================================================================
  // B14 block packing
  // ==========================================================================

  // A full block stays in place (count 64) until a further row or the final
  // beat of the segment releases it. The final beat of a tlast word is
  // pushed one cycle later from the block register, while the next
  // segment's rows already start from an empty block.
  logic [BLOCK-1:0]       block;
  logic [6:0]             count;
  logic                   final_pending;
  logic [BLOCK-1:0]       base_block;
  logic [6:0]             base_count;
  logic [BLOCK+3:0]       packed_rows;
  logic [7:0]             total;
  logic                   overflow;
  logic                   push;
  bitmap_t                push_beat;

  assign base_block = final_pending ? '0 : block;
  assign base_count = final_pending ? '0 : count;
  assign total      = {1'b0, base_count} + {5'b0, e13_count};
  assign overflow   = (total > 8'(BLOCK));

  // Row r lands on bit base_count + r
  for (genvar bit_index = 0; bit_index < BLOCK + 4; bit_index++) begin : g_place
    logic [END_SLOTS-1:0] place;
    for (genvar slot = 0; slot < END_SLOTS; slot++) begin : g_place_slot
      assign place[slot] = ({1'b0, base_count} + 8'(slot) == 8'(bit_index));
    end
    if (bit_index < BLOCK) begin : g_block
      assign packed_rows[bit_index] = base_block[bit_index] | (|(place & e13_rows));
    end else begin : g_spill
      assign packed_rows[bit_index] = |(place & e13_rows);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block         <= '0;
      count         <= '0;
      final_pending <= 1'b0;
    end else begin
      final_pending <= e13_final;
      if (overflow) begin
        block <= {60'b0, packed_rows[BLOCK+3:BLOCK]};
        count <= 7'(total - 8'(BLOCK));
      end else begin
        block <= packed_rows[BLOCK-1:0];
        count <= total[6:0];
      end
    end
  end

  // A pending final beat clears the base count, so it never meets an
  // overflow and one push a cycle is enough.
  assign push      = final_pending | overflow;
  assign push_beat = final_pending ? {1'b1, (count == 7'd0), block} : {2'b00, packed_rows[BLOCK-1:0]};

  // ==========================================================================
  // B14 output FIFO
  // ==========================================================================

  // The output register is the head entry and a ring of DEPTH entries queues
  // behind it, 18 beats in all, one for each credit of the input slice. A
  // pop moves no queued beat, so bitmap_ready does not reach the select of
  // every entry's data.
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int FILL_BITS  = $clog2(DEPTH + 1);

  bitmap_t [DEPTH-1:0]    queue;
  logic [INDEX_BITS-1:0]  write_index;
  logic [INDEX_BITS-1:0]  read_index;
  logic [FILL_BITS-1:0]   queued;
  logic                   pop;
  logic                   head_free;
  logic                   direct;
  logic                   refill;
  logic                   enqueue;
  logic                   head_load;
  bitmap_t                head_beat;
  logic                   head_clk;

  assign pop       = bitmap_valid & bitmap_ready;
  assign head_free = ~bitmap_valid | pop;
  assign direct    = push & head_free & (queued == '0);
  assign refill    = head_free & (queued != '0);
  assign enqueue   = push & ~direct;
  assign head_load = direct | refill;
  assign head_beat = refill ? queue[read_index] : push_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap_valid  <= 1'b0;
      bitmap_last   <= 1'b0;
      bitmap_empty  <= 1'b0;
      write_index   <= '0;
      read_index    <= '0;
      queued        <= '0;
      credit_return <= 1'b0;
    end else begin
      bitmap_valid  <= ~head_free | head_load;
      queued        <= queued + FILL_BITS'(enqueue) - FILL_BITS'(refill);
      credit_return <= pop;
      if (enqueue) begin
        write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (refill) begin
        read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      if (head_load) begin
        bitmap_last  <= head_beat[BLOCK+1];
        bitmap_empty <= head_beat[BLOCK];
      end
    end
  end

  lkf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    bitmap_data <= head_beat[BLOCK-1:0];
  end

  // Queue entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue
    logic    entry_clk;
    bitmap_t beat;

    lkf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (enqueue & (write_index == INDEX_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= push_beat;
    end

    assign queue[entry] = beat;
  end

  // ==========================================================================
  // Retirement
  // ==========================================================================

  // A beat retires one cycle after packing, once a final push it caused is
  // also in the FIFO.
  logic packed_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packed_beat  <= 1'b0;
      beat_retired <= 1'b0;
    end else begin
      packed_beat  <= e13_retire;
      beat_retired <= packed_beat;
    end
  end

endmodule
