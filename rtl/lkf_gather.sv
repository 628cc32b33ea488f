// ----------------------------------------------------------------------------
// lkf_gather.sv -- A6 address and enable registers of the banks
// ----------------------------------------------------------------------------

module lkf_gather
  import lkf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  slot_request_t [SLOTS-1:0]      m5_requests,
  input  logic [SLOTS-1:0]               grant,

  input  logic                           table_write,
  input  logic [10:0]                    cfg_addr,
  input  logic [63:0]                    cfg_data,

  output logic [BANKS-1:0]               bank_enable,
  output logic [BANKS-1:0]               bank_write,
  output logic [BANKS-1:0][ROW_BITS-1:0] bank_row,
  output logic [63:0]                    bank_write_data
);

  logic [ROW_BITS-1:0][SLOTS-1:0] row_bits;
  logic [BANKS-1:0][SLOTS-1:0]    bank_slots;
  logic [BANKS-1:0]               lookup;
  logic [BANKS-1:0][ROW_BITS-1:0] lookup_row;
  logic [BANKS-1:0]               table_hit;
  logic [BANKS-1:0][ROW_BITS-1:0] next_row;
  logic                           write_clk;

  // Row bits across the slots
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar bit_index = 0; bit_index < ROW_BITS; bit_index++) begin : g_bit
      assign row_bits[bit_index][slot] = m5_requests[slot].row[bit_index];
    end
  end

  // A table write needs the partition idle, so it never meets a lookup and
  // the two row sources are simply ORed.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    // Granted slot of the bank
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign bank_slots[bank][slot] = grant[slot] & (m5_requests[slot].bank == 3'(bank));
    end

    assign lookup[bank] = |bank_slots[bank];

    for (genvar bit_index = 0; bit_index < ROW_BITS; bit_index++) begin : g_bit
      assign lookup_row[bank][bit_index] = |(bank_slots[bank] & row_bits[bit_index]);
    end

    // Table write target
    assign table_hit[bank] = table_write & (cfg_addr[2:0] == 3'(bank));
    assign next_row[bank]  = lookup_row[bank] | ({ROW_BITS{table_hit[bank]}} & cfg_addr[10:3]);
  end

  // ==========================================================================
  // A6 registers beside the macros
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write  <= '0;
    end else begin
      bank_enable <= lookup | table_hit;
      bank_write  <= table_hit;
    end
  end

  always_ff @(posedge clk) begin
    bank_row <= next_row;
  end

  // Write data
  lkf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (table_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    bank_write_data <= cfg_data;
  end

endmodule
