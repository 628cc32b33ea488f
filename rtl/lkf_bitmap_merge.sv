// ----------------------------------------------------------------------------
// lkf_bitmap_merge.sv -- eight-way bitmap join in row order
// ----------------------------------------------------------------------------

module lkf_bitmap_merge
  import lkf_pkg::*;
#(
  parameter int PARTS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [PARTS-1:0]        head_valid,
  input  logic [PARTS-1:0][63:0]  head_data,
  input  logic [PARTS-1:0]        head_last,
  output logic [PARTS-1:0]        pop,

  output logic                    word_valid,
  output logic [PARTS*64-1:0]     word_data,
  output logic                    word_last,
  input  logic                    word_ready
);

  // A partition that has closed its segment may already hold the next
  // column's beats, which wait until every partition has closed.
  logic [PARTS-1:0] closed;
  logic [PARTS-1:0] closing;
  logic             fire;

  assign word_valid = &(closed | head_valid);
  assign fire       = word_valid & word_ready;
  assign pop        = {PARTS{fire}} & ~closed;
  assign closing    = closed | head_last;
  assign word_last  = &closing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed <= '0;
    end else if (fire) begin
      closed <= word_last ? '0 : closing;
    end
  end

  // Closed partitions give zeros. A beat marked bitmap_empty carries zero
  // data already.
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    assign word_data[64*p +: 64] = {64{!closed[p]}} & head_data[p];
  end

endmodule
