// ----------------------------------------------------------------------------
// lkf_b0_share_compare.sv -- B0 ECO pair terms from the M4 registers
// ----------------------------------------------------------------------------

// The operands of A0's index adder arrive as the inverted outputs of the M4
// registers (m4_cp and m4_delta, flattened), and the propagate term of each
// bit comes from A0's adder. The outputs drive the D pins of A0's
// m5_conflict registers, indexed as their flattened bits.
module lkf_b0_share_compare #(
  parameter int SLOTS       = 8,
  parameter int INDEX_BITS  = 13,
  parameter int TABLE_LIMIT = 6144
) (
  input  logic [SLOTS*INDEX_BITS-1:0] cp_n,
  input  logic [SLOTS*INDEX_BITS-1:0] delta_n,
  input  logic [SLOTS*INDEX_BITS-1:0] propagate,
  input  logic [SLOTS-1:0]            hit_n,
  output logic [SLOTS*SLOTS-1:0]      conflict
);

  localparam int ADDRESS_BITS  = 11;
  localparam int PREFIX_LEVELS = $clog2(INDEX_BITS);

  logic [SLOTS-1:0][INDEX_BITS-1:0] index;
  logic [SLOTS-1:0]                 request;
  logic [SLOTS-1:0][SLOTS-1:0]      same_address;
  logic [SLOTS-1:0][SLOTS-1:0]      run_agrees;

  // ==========================================================================
  // Table index
  // ==========================================================================

  // A0's netlist carries the index by a ripple of majority cells, which
  // leaves too little of the cycle for the pair terms, so the carries are
  // formed again here by a parallel prefix. The M4 registers are weak and
  // already drive A0's adder, so each operand meets one gate here.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_index
    logic [INDEX_BITS-1:0] slot_propagate;
    logic [INDEX_BITS-1:0] generate_n;
    logic [INDEX_BITS-1:0] group_generate;
    logic [INDEX_BITS-1:0] group_propagate;

    assign slot_propagate = propagate[slot*INDEX_BITS +: INDEX_BITS];

    // The top bit's carry out is not used
    for (genvar position = 0; position < INDEX_BITS - 1; position++) begin : g_generate
      OR2x2_ASAP7_75t_R u_generate (
        .A (cp_n[slot*INDEX_BITS+position]),
        .B (delta_n[slot*INDEX_BITS+position]),
        .Y (generate_n[position])
      );
    end

    assign generate_n[INDEX_BITS-1] = 1'b1;

    always_comb begin
      group_generate  = ~generate_n;
      group_propagate = slot_propagate;
      for (int level = 0; level < PREFIX_LEVELS; level++) begin
        for (int position = INDEX_BITS - 1; position >= 0; position--) begin
          if (position[level]) begin
            group_generate[position]  = group_generate[position]
                                        | (group_propagate[position]
                                           & group_generate[((position >> level) << level) - 1]);
            group_propagate[position] = group_propagate[position]
                                        & group_propagate[((position >> level) << level) - 1];
          end
        end
      end
    end

    assign index[slot]   = slot_propagate ^ {group_generate[INDEX_BITS-2:0], 1'b0};
    assign request[slot] = ~hit_n[slot] && index[slot] < INDEX_BITS'(TABLE_LIMIT);
  end

  // ==========================================================================
  // Pair terms
  // ==========================================================================

  for (genvar lower = 0; lower < SLOTS; lower++) begin : g_address
    for (genvar upper = 0; upper < SLOTS; upper++) begin : g_upper
      if (lower < upper) begin : g_pair
        assign same_address[lower][upper] = index[lower][ADDRESS_BITS-1:0] == index[upper][ADDRESS_BITS-1:0];
      end else begin : g_none
        assign same_address[lower][upper] = 1'b0;
      end
    end
  end

  // Every slot with a request from lower up to upper has lower's address
  for (genvar lower = 0; lower < SLOTS; lower++) begin : g_run
    for (genvar upper = 0; upper < SLOTS; upper++) begin : g_upper
      if (upper == lower) begin : g_first
        assign run_agrees[lower][upper] = 1'b1;
      end else if (upper > lower) begin : g_next
        assign run_agrees[lower][upper] = run_agrees[lower][upper-1]
                                          && (!request[upper] || same_address[lower][upper]);
      end else begin : g_none
        assign run_agrees[lower][upper] = 1'b0;
      end
    end
  end

  for (genvar lower = 0; lower < SLOTS; lower++) begin : g_conflict
    for (genvar upper = 0; upper < SLOTS; upper++) begin : g_upper
      if (lower < upper) begin : g_pair
        assign conflict[lower*SLOTS+upper] = request[lower]
                                             && request[upper]
                                             && index[lower][2:0] == index[upper][2:0]
                                             && !(same_address[lower][upper] && run_agrees[lower][upper-1]);
      end else begin : g_none
        assign conflict[lower*SLOTS+upper] = 1'b0;
      end
    end
  end

endmodule
