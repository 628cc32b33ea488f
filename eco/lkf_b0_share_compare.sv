// ----------------------------------------------------------------------------
// lkf_b0_share_compare.sv -- B0 ECO logic ahead of the M5 share flags
// ----------------------------------------------------------------------------

// The inputs are the D nets of the A0 M5 registers. Pair terms and rows are
// indexed as the flattened m5_conflict and m5_requests row bits.
module lkf_b0_share_compare #(
  parameter int SLOTS    = 8,
  parameter int ROW_BITS = 8
) (
  input  logic [SLOTS*SLOTS-1:0]    conflict,
  input  logic [SLOTS*ROW_BITS-1:0] row,
  input  logic [SLOTS-1:0]          request,
  output logic [SLOTS-1:1]          share
);

  logic [SLOTS-1:1][SLOTS-1:0] nearest_equal;

  for (genvar upper = 1; upper < SLOTS; upper++) begin : g_share
    for (genvar lower = 0; lower < SLOTS; lower++) begin : g_lower
      if (lower + 1 == upper) begin : g_next
        assign nearest_equal[upper][lower] = conflict[lower*SLOTS+upper]
                                             && row[lower*ROW_BITS +: ROW_BITS] == row[upper*ROW_BITS +: ROW_BITS];
      end else if (lower < upper) begin : g_gap
        assign nearest_equal[upper][lower] = conflict[lower*SLOTS+upper]
                                             && row[lower*ROW_BITS +: ROW_BITS] == row[upper*ROW_BITS +: ROW_BITS]
                                             && request[upper-1:lower+1] == '0;
      end else begin : g_none
        assign nearest_equal[upper][lower] = 1'b0;
      end
    end

    assign share[upper] = nearest_equal[upper] != '0;
  end

endmodule
