// ----------------------------------------------------------------------------
// lkf_config.sv -- range map and pattern registers
// ----------------------------------------------------------------------------

module lkf_config
  import lkf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        idle,
  input  logic        cfg_valid,
  input  logic        cfg_table,
  input  logic [10:0] cfg_addr,
  input  logic [63:0] cfg_data,
  output logic        table_write,
  output config_t     active_config
);

  localparam int GROUPS = (PATTERN_CPS + 2) / 3;

  // ==========================================================================
  // Write decode
  // ==========================================================================

  // idle can rise while rst_n is still low, so writes also wait for reset
  logic register_write;

  assign register_write = cfg_valid && !cfg_table && idle && rst_n;
  assign table_write    = cfg_valid && cfg_table && idle && rst_n;

  range_t [RANGES-1:0]                 ranges;
  logic [PATTERN_CPS-1:0][CP_BITS-1:0] prefix;
  logic [PATTERN_CPS-1:0][CP_BITS-1:0] suffix;
  logic [4:0]                          prefix_length;
  logic [4:0]                          suffix_length;

  assign active_config = {ranges, prefix_length, suffix_length, prefix, suffix};

  function automatic logic [4:0] clamp_length(input logic [4:0] value);
    return (value > 5'(PATTERN_CPS)) ? 5'(PATTERN_CPS) : value;
  endfunction

  // ==========================================================================
  // Ranges
  // ==========================================================================

  for (genvar index = 0; index < RANGES; index++) begin : g_range
    logic                  load;
    logic                  range_clk;
    logic                  enable;
    logic [CP_BITS-1:0]    low;
    logic [CP_BITS-1:0]    high;
    logic [INDEX_BITS-1:0] delta;

    assign load = register_write && cfg_addr == 11'(CFG_RANGE_BASE + index);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable <= 1'b0;
      end else if (load) begin
        enable <= cfg_data[55];
      end
    end

    lkf_clock_gate u_range_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (range_clk)
    );

    always_ff @(posedge range_clk) begin
      low   <= cfg_data[20:0];
      high  <= cfg_data[41:21];
      delta <= cfg_data[54:42];
    end

    assign ranges[index] = {enable, low, high, delta};
  end

  // ==========================================================================
  // Pattern lengths
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefix_length <= '0;
      suffix_length <= '0;
    end else if (register_write && cfg_addr == 11'(CFG_LENGTHS)) begin
      prefix_length <= clamp_length(cfg_data[4:0]);
      suffix_length <= clamp_length(cfg_data[12:8]);
    end
  end

  // ==========================================================================
  // Pattern code points
  // ==========================================================================

  // Three code points per address; entries past the pattern end are dropped
  for (genvar group = 0; group < GROUPS; group++) begin : g_pattern
    logic prefix_load;
    logic suffix_load;
    logic prefix_clk;
    logic suffix_clk;

    assign prefix_load = register_write && cfg_addr == 11'(CFG_PREFIX_BASE + group);
    assign suffix_load = register_write && cfg_addr == 11'(CFG_SUFFIX_BASE + group);

    lkf_clock_gate u_prefix_gate (
      .clk         (clk),
      .enable      (prefix_load),
      .test_enable (scan_en),
      .gated_clk   (prefix_clk)
    );

    lkf_clock_gate u_suffix_gate (
      .clk         (clk),
      .enable      (suffix_load),
      .test_enable (scan_en),
      .gated_clk   (suffix_clk)
    );

    for (genvar entry = 0; entry < 3; entry++) begin : g_entry
      if (3 * group + entry < PATTERN_CPS) begin : g_kept
        logic [CP_BITS-1:0] prefix_cp;
        logic [CP_BITS-1:0] suffix_cp;

        always_ff @(posedge prefix_clk) begin
          prefix_cp <= cfg_data[CP_BITS*entry +: CP_BITS];
        end

        always_ff @(posedge suffix_clk) begin
          suffix_cp <= cfg_data[CP_BITS*entry +: CP_BITS];
        end

        assign prefix[3*group+entry] = prefix_cp;
        assign suffix[3*group+entry] = suffix_cp;
      end
    end
  end

endmodule
