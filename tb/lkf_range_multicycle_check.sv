// ----------------------------------------------------------------------------
// lkf_range_multicycle_check.sv -- range register changes against M4, M5 loads
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module lkf_range_multicycle_check
  import lkf_pkg::*;
(
  input logic                clk,
  input logic                rst_n,
  input range_t [RANGES-1:0] ranges,
  input logic                register_write,
  input logic [10:0]         cfg_addr,
  input logic                stage_load,
  input beat_t               f3_beat,
  input logic                m4_word,
  input logic                m4_extra
);

  localparam string FIELDS [4] = '{"enable", "low", "high", "delta"};

  int          cycle;
  logic        started;
  range_t      previous [RANGES];
  int          writes;
  int          changes;
  int          change_cycle;
  int          closest;
  string       change_name;
  string       path;
  logic        m4_valid;
  logic        m5_valid;
  logic [3:0]  differs;

  task automatic fail(input string stage);
    $display("BENCH FAIL %s: %s changed in cycle %0d, and u_range_map %s loads a valid word at the end of cycle %0d",
             path, change_name, change_cycle, stage, cycle);
    $fatal(1, "lkf_range_multicycle_check stopped the run");
  endtask

  initial begin
    cycle        = 0;
    started      = 1'b0;
    writes       = 0;
    changes      = 0;
    change_cycle = -2;
    closest      = 0;
    change_name  = "";
    path         = $sformatf("%m");
  end

  // Same count as the benches' cycle
  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  // ==========================================================================
  // Mid-cycle sample
  // ==========================================================================

  // Values are taken at the falling edge, where registers hold this cycle's
  // state and the stage gate enable is settled for the next rising edge.
  always @(negedge clk) begin
    if (register_write && cfg_addr - 11'(CFG_RANGE_BASE) < 11'(RANGES))
      writes = writes + 1;

    // Changed registers
    for (int index = 0; index < RANGES; index++) begin
      differs[0] = ranges[index].enable != previous[index].enable;
      differs[1] = ranges[index].low != previous[index].low;
      differs[2] = ranges[index].high != previous[index].high;
      differs[3] = ranges[index].delta != previous[index].delta;
      for (int field = 0; field < 4; field++) begin
        if (started && differs[field]) begin
          changes      = changes + 1;
          change_cycle = cycle;
          change_name  = $sformatf("u_config.g_range[%0d].%s", index, FIELDS[field]);
        end
      end
      previous[index] = ranges[index];
    end
    started = 1'b1;

    // Valid words loaded at the next rising edge
    m4_valid = stage_load && rst_n && (f3_beat.word || f3_beat.extra);
    m5_valid = stage_load && rst_n && (m4_word || m4_extra);

    // The paths from the range registers are timed over two cycles, so no
    // range-map stage may load a valid word within a cycle of a change.
    if (cycle - change_cycle <= 1) begin
      assert (!m4_valid)
        else fail("M4");
      assert (!m5_valid)
        else fail("M5");
    end

    // Margin in rising edges from a change to the next M4 load
    if (m4_valid && change_cycle >= 0 && (closest == 0 || cycle + 1 - change_cycle < closest))
      closest = cycle + 1 - change_cycle;
  end

  // ==========================================================================
  // Run summary
  // ==========================================================================

  final begin
    $display("RANGE CHECK %m: %0d range writes, %0d range register changes, closest M4 load %0d edges after one",
             writes, changes, closest);
    if (writes > 0 && changes == 0)
      $display("BENCH FAIL %m: range writes were applied but no range register changed");
  end

endmodule

// ============================================================================
// Every partition instance
// ============================================================================

bind lkf_part lkf_range_multicycle_check u_range_multicycle_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .ranges         (u_config.ranges),
  .register_write (u_config.register_write),
  .cfg_addr       (cfg_addr),
  .stage_load     (u_range_map.load),
  .f3_beat        (f3_beat),
  .m4_word        (u_range_map.m4_word),
  .m4_extra       (u_range_map.m4_extra)
);
