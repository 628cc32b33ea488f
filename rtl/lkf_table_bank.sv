// ----------------------------------------------------------------------------
// lkf_table_bank.sv -- one 256x64 fold table bank
// ----------------------------------------------------------------------------

module lkf_table_bank (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  row,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
