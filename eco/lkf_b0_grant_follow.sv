// ----------------------------------------------------------------------------
// lkf_b0_grant_follow.sv -- B0 ECO logic behind the M5 registers in A6
// ----------------------------------------------------------------------------

// The A0 registers have inverted outputs only, so every input and the pair
// terms are handed back at both polarities. A sharing slot's pair terms are
// masked.
// Its request, as the A0 grant logic sees it, is held back unless the slot
// that reads for it is granted. The reader's grant leaves out the word flag,
// which the A0 grant logic applies after this.
module lkf_b0_grant_follow #(
  parameter int SLOTS = 8
) (
  input  logic [SLOTS*SLOTS-1:0] conflict_n,
  input  logic [SLOTS-1:0]       request_n,
  input  logic [SLOTS-1:0]       served_n,
  input  logic [SLOTS-1:1]       share_n,
  output logic [SLOTS*SLOTS-1:0] masked_conflict,
  output logic [SLOTS*SLOTS-1:0] masked_conflict_n,
  output logic [SLOTS-1:1]       grant_request,
  output logic [SLOTS-1:1]       grant_request_n
);

  logic [SLOTS-1:0] request;
  logic [SLOTS-1:0] served;
  logic [SLOTS-1:0] share;
  logic [SLOTS-1:0] bank_grant;
  logic [SLOTS-1:1] reader_grant;

  assign request = ~request_n;
  assign served  = ~served_n;
  assign share   = {~share_n, 1'b0};

  assign masked_conflict = ~masked_conflict_n;

  // Masked pair terms
  for (genvar lower = 0; lower < SLOTS; lower++) begin : g_lower
    for (genvar upper = 0; upper < SLOTS; upper++) begin : g_upper
      if (lower < upper) begin : g_pair
        assign masked_conflict_n[lower*SLOTS+upper] = conflict_n[lower*SLOTS+upper] | share[upper];
      end else begin : g_none
        assign masked_conflict_n[lower*SLOTS+upper] = 1'b1;
      end
    end
  end

  // Bank grants without the word flag
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_bank
    logic [SLOTS-1:0] lower_waiting;

    for (genvar lower = 0; lower < SLOTS; lower++) begin : g_lower
      if (lower < slot) begin : g_pair
        assign lower_waiting[lower] = ~masked_conflict_n[lower*SLOTS+slot] & ~served[lower];
      end else begin : g_none
        assign lower_waiting[lower] = 1'b0;
      end
    end

    assign bank_grant[slot] = request[slot] & ~served[slot] & ~(|lower_waiting);
  end

  // Grant of the nearest lower slot that reads for itself
  assign reader_grant[1] = bank_grant[0];

  for (genvar slot = 2; slot < SLOTS; slot++) begin : g_reader
    assign reader_grant[slot] = (bank_grant[slot-1] & ~share[slot-1])
                                | ((~request[slot-1] | share[slot-1]) & reader_grant[slot-1]);
  end

  // Requests handed to the A0 grant logic
  for (genvar slot = 1; slot < SLOTS; slot++) begin : g_request
    assign grant_request[slot]   = request[slot] & (~share[slot] | reader_grant[slot]);
    assign grant_request_n[slot] = ~grant_request[slot];
  end

endmodule
