// ----------------------------------------------------------------------------
// lkf_scan_tb.sv -- shift through every scan chain of one level
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module lkf_scan_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 8;
`endif

  localparam real PERIOD_NS = 5.0;

  logic              shift_clock = 1'b0;
  logic              clk;
  logic              reg_clk;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2.0) shift_clock = ~shift_clock;

  // Each run clocks one domain and holds the other low, so a chain that
  // picked up a flop of the other domain stops at that flop.
  string clocks = "clk";
  logic  clk_on = 1'b0;
  logic  reg_clk_on = 1'b0;

  initial begin
    void'($value$plusargs("clocks=%s", clocks));
    if (clocks == "clk") begin
      clk_on = 1'b1;
    end else if (clocks == "reg_clk") begin
      reg_clk_on = 1'b1;
    end else begin
      $fatal(1, "SCAN ERROR: +clocks=%s is neither clk nor reg_clk", clocks);
    end
  end

  assign clk     = shift_clock & clk_on;
  assign reg_clk = shift_clock & reg_clk_on;

`ifdef TOP_LEVEL
  lkf_top dut (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (1'b1),
    .reg_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  lkf_part dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Stimulus in, response out
  string             stimulus_name;
  string             response_name;
  int                stimulus;
  int                response;
  int                cycles = 0;
  logic [CHAINS-1:0] bits;

  // Each response line is sampled at the falling edge, before the next bit
  // is applied, so line k holds the chains' outputs after k rising edges.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("response=%s", response_name)) begin
      $fatal(1, "SCAN ERROR: +stimulus= and +response= are required");
    end
    stimulus = $fopen(stimulus_name, "r");
    response = $fopen(response_name, "w");
    if (stimulus == 0 || response == 0) begin
      $fatal(1, "SCAN ERROR: cannot open %s or %s", stimulus_name, response_name);
    end

    while ($fscanf(stimulus, "%b\n", bits) == 1) begin
      @(negedge shift_clock);
      $fwrite(response, "%b\n", scan_out);
      scan_in = bits;
      cycles++;
    end
    @(negedge shift_clock);
    $fwrite(response, "%b\n", scan_out);

    $fclose(stimulus);
    $fclose(response);
    $display("SCAN SHIFTED %0d cycles of %s on %0d chains", cycles, clocks, CHAINS);
    $finish;
  end

endmodule
