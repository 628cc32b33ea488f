// ----------------------------------------------------------------------------
// lkf_reset_ctrl.sv -- reset synchronizers for both clock domains
// ----------------------------------------------------------------------------

module lkf_reset_ctrl (
  input  logic clk,
  input  logic reg_clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  output logic core_rst_n,
  output logic core_reg_running,
  output logic reg_domain_rst_n,
  output logic reg_core_running
);

  // Own domains
  lkf_sync u_core_reset (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (core_rst_n)
  );

  lkf_sync u_reg_reset (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .async_in (reg_rst_n),
    .sync_out (reg_domain_rst_n)
  );

  // Other domains
  // Each side sees the other's synchronized reset, so it never acts before the
  // other side's logic has left reset.
  lkf_sync u_reg_running (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (reg_domain_rst_n),
    .sync_out (core_reg_running)
  );

  lkf_sync u_core_running (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .async_in (core_rst_n),
    .sync_out (reg_core_running)
  );

endmodule
