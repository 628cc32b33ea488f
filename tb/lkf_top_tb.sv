// ----------------------------------------------------------------------------
// lkf_top_tb.sv -- self-checking testbench of the top
// ----------------------------------------------------------------------------

module lkf_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes, records and register map
  // ==========================================================================

  localparam int CHANNELS      = 8;
  localparam int MAX_SETS      = 48;
  localparam int MAX_ALTS      = 4;
  localparam int MAX_CONFIGS   = 48;
  localparam int MAX_RESULTS   = 4096;
  localparam int MAX_WORDS     = 16384;
  localparam int MAX_ITEMS     = 4096;
  localparam int MAX_TABLES    = 4;
  localparam int MAX_TABLE     = 128;
  localparam int MAX_SWITCHES  = 256;
  localparam int SHADOW_FIRST  = 'h10;
  localparam int SHADOW_LAST   = 'h5F;

  localparam int KIND_SPAN     = 'h01;
  localparam int KIND_RESULT   = 'h02;
  localparam int KIND_CONFIG   = 'h03;
  localparam int KIND_TABLE    = 'h04;
  localparam int KIND_COUNT    = 'h05;
  localparam int KIND_END      = 'hFF;

  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CONTROL      = 16'h0001;
  localparam logic [15:0] REG_COMMIT       = 16'h0002;
  localparam logic [15:0] REG_STATUS       = 16'h0003;
  localparam logic [15:0] REG_TABLE_ADDR   = 16'h0004;
  localparam logic [15:0] REG_TABLE_LO     = 16'h0005;
  localparam logic [15:0] REG_TABLE_HI     = 16'h0006;
  localparam logic [15:0] REG_RANGE_LO     = 16'h0010;
  localparam logic [15:0] REG_PREFIX_LEN   = 16'h0030;
  localparam logic [15:0] REG_SUFFIX_LEN   = 16'h0031;
  localparam logic [15:0] REG_PREFIX_CP    = 16'h0040;
  localparam logic [15:0] REG_CONFLICT     = 16'h0060;
  localparam logic [15:0] REG_EXTRA_END    = 16'h0068;
  localparam logic [15:0] REG_RESULT_COUNT = 16'h0070;
  localparam logic [15:0] REG_COLUMN_COUNT = 16'h0071;

  localparam logic [31:0] ID_VALUE         = 32'h4C4B_4601;
  localparam int          STATUS_CONFIGURED = 1;
  localparam int          STATUS_CORE_RESET = 3;

  // Outputs are judged only once the synchronized reset has acted: two
  // synchronizer flops, the spine register stage and the output flop.
  localparam int CORE_GRACE    = 6;
  localparam int REG_GRACE     = 4;

  localparam int SWEEP_REGISTER = 'h49;
  localparam string ACCESS_NAMES [3] = '{"write", "read", "COMMIT"};

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real   clk_period   = 0.9375;
  real   reg_period   = 10.0;
  real   reset_length;
  int    seed         = 1;
  string test_name    = "registers";
  string revision     = "A0";

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b1;
  logic reg_rst_n = 1'b1;

  logic [127:0] ch_tdata  [CHANNELS];
  logic [15:0]  ch_tuser  [CHANNELS];
  logic         ch_tlast  [CHANNELS];
  logic         ch_tvalid [CHANNELS];
  logic         ch_tready [CHANNELS];

  logic [511:0] res_tdata;
  logic         res_tlast;
  logic         res_tvalid;
  logic         res_tready = 1'b0;

  logic         reg_req   = 1'b0;
  logic         reg_we    = 1'b0;
  logic [15:0]  reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         scan_en   = 1'b0;
  logic [8:0]   scan_in   = '0;
  logic [8:0]   scan_out;

  lkf_top dut (
    .clk         (clk),
    .reg_clk     (reg_clk),
    .rst_n       (rst_n),
    .reg_rst_n   (reg_rst_n),
    .ch0_tdata   (ch_tdata[0]),
    .ch0_tuser   (ch_tuser[0]),
    .ch0_tlast   (ch_tlast[0]),
    .ch0_tvalid  (ch_tvalid[0]),
    .ch0_tready  (ch_tready[0]),
    .ch1_tdata   (ch_tdata[1]),
    .ch1_tuser   (ch_tuser[1]),
    .ch1_tlast   (ch_tlast[1]),
    .ch1_tvalid  (ch_tvalid[1]),
    .ch1_tready  (ch_tready[1]),
    .ch2_tdata   (ch_tdata[2]),
    .ch2_tuser   (ch_tuser[2]),
    .ch2_tlast   (ch_tlast[2]),
    .ch2_tvalid  (ch_tvalid[2]),
    .ch2_tready  (ch_tready[2]),
    .ch3_tdata   (ch_tdata[3]),
    .ch3_tuser   (ch_tuser[3]),
    .ch3_tlast   (ch_tlast[3]),
    .ch3_tvalid  (ch_tvalid[3]),
    .ch3_tready  (ch_tready[3]),
    .ch4_tdata   (ch_tdata[4]),
    .ch4_tuser   (ch_tuser[4]),
    .ch4_tlast   (ch_tlast[4]),
    .ch4_tvalid  (ch_tvalid[4]),
    .ch4_tready  (ch_tready[4]),
    .ch5_tdata   (ch_tdata[5]),
    .ch5_tuser   (ch_tuser[5]),
    .ch5_tlast   (ch_tlast[5]),
    .ch5_tvalid  (ch_tvalid[5]),
    .ch5_tready  (ch_tready[5]),
    .ch6_tdata   (ch_tdata[6]),
    .ch6_tuser   (ch_tuser[6]),
    .ch6_tlast   (ch_tlast[6]),
    .ch6_tvalid  (ch_tvalid[6]),
    .ch6_tready  (ch_tready[6]),
    .ch7_tdata   (ch_tdata[7]),
    .ch7_tuser   (ch_tuser[7]),
    .ch7_tlast   (ch_tlast[7]),
    .ch7_tvalid  (ch_tvalid[7]),
    .ch7_tready  (ch_tready[7]),
    .res_tdata   (res_tdata),
    .res_tlast   (res_tlast),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Failure and vectors
  // ==========================================================================

  bit failed = 1'b0;

  task automatic fail(input string message);
    if (!failed)
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    failed = 1'b1;
    $finish;
  endtask

  // Each clocked process draws from its own generator, so that the stimulus
  // does not depend on the order in which the simulator runs processes. The
  // state is assigned by the caller: Verilator 5.046 turned a state passed as
  // an inout argument into a local of each process, which froze the sources.
  function automatic int unsigned next_state(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  logic [144:0] word_memory [MAX_WORDS];
  logic [575:0] item_memory [MAX_ITEMS];

  int           set_count;
  int           span_first     [MAX_SETS][CHANNELS];
  int           span_count     [MAX_SETS][CHANNELS];
  int           set_columns    [MAX_SETS];
  logic [511:0] result_data    [MAX_RESULTS];
  logic         result_last    [MAX_RESULTS];
  int           result_total;
  int           result_first   [MAX_SETS][MAX_ALTS];
  int           result_count   [MAX_SETS][MAX_ALTS];
  longint       model_conflict [MAX_SETS][MAX_ALTS][CHANNELS];
  longint       model_extra    [MAX_SETS][MAX_ALTS][CHANNELS];
  logic [31:0]  config_image   [MAX_CONFIGS][128];
  int           table_count    [MAX_TABLES];
  logic [10:0]  table_addr     [MAX_TABLES][MAX_TABLE];
  logic [63:0]  table_data     [MAX_TABLES][MAX_TABLE];

  task automatic load_vectors(input string name);
    string        path;
    logic [575:0] record;
    int           kind;
    int           number;
    int           alt;
    int           channel;
    logic [31:0]  value;
    bit           found_end;

    foreach (item_memory[i])
      item_memory[i] = '0;
    foreach (config_image[a, r])
      config_image[a][r] = '0;
    foreach (result_count[s, a])
      result_count[s][a] = 0;
    result_total = 0;
    foreach (table_count[a])
      table_count[a] = 0;
    set_count = 0;

    path = $sformatf("tests/cases/top_%s_words.hex", name);
    $readmemh(path, word_memory);
    path = $sformatf("tests/cases/top_%s_items.hex", name);
    $readmemh(path, item_memory);

    found_end = 1'b0;
    for (int i = 0; i < MAX_ITEMS && !found_end; i++) begin
      record  = item_memory[i];
      kind    = int'(record[575:568]);
      number  = int'(record[567:560]);
      alt     = int'(record[559:552]);
      channel = int'(record[551:544]);
      value   = record[543:512];
      case (kind)
        KIND_SPAN: begin
          span_first[number][channel] = int'(value);
          span_count[number][channel] = int'(record[31:0]);
          set_columns[number]         = int'(record[63:32]);
          if (number + 1 > set_count)
            set_count = number + 1;
        end
        KIND_RESULT: begin
          if (result_count[number][alt] == 0)
            result_first[number][alt] = result_total;
          result_data[result_total] = record[511:0];
          result_last[result_total] = value[0];
          result_count[number][alt]++;
          result_total++;
        end
        KIND_CONFIG:
          config_image[alt][value[6:0]] = record[31:0];
        KIND_TABLE: begin
          table_addr[number][table_count[number]] = value[10:0];
          table_data[number][table_count[number]] = record[63:0];
          table_count[number]++;
        end
        KIND_COUNT: begin
          model_conflict[number][alt][channel] = longint'((revision == "B0") ? record[95:64] : record[31:0]);
          model_extra[number][alt][channel]    = longint'(record[63:32]);
        end
        KIND_END:
          found_end = 1'b1;
        default:
          fail($sformatf("vector record %0d of %s has kind %0h", i, path, kind));
      endcase
    end
    if (!found_end || set_count == 0)
      fail($sformatf("vector file %s is missing or truncated", path));
  endtask

  // ==========================================================================
  // Channel sources
  // ==========================================================================

  int  traffic_set;
  int  traffic_passes;
  bit  traffic_running = 1'b0;
  int  valid_percent    [CHANNELS];
  bit  traffic_fresh    [CHANNELS];
  int  word_position    [CHANNELS];
  int  word_pass        [CHANNELS];
  int  accepted_words   [CHANNELS];
  int  accepted_columns [CHANNELS];
  bit  in_column        [CHANNELS];
  bit  source_held      [CHANNELS];
  longint first_accept  [CHANNELS];
  longint last_accept   [CHANNELS];
  bit  hold_after_reset = 1'b0;
  bit  hold_paused      = 1'b0;
  int  hold_column      = -1;
  int unsigned source_state [CHANNELS];
  longint clk_cycles = 0;

  initial begin
    foreach (ch_tvalid[c]) begin
      ch_tvalid[c]   = 1'b0;
      ch_tdata[c]    = '0;
      ch_tuser[c]    = '0;
      ch_tlast[c]    = 1'b0;
      source_held[c] = 1'b0;
    end
  end

  always @(posedge clk) begin
    bit           taken;
    bit           keep;
    bit           present;
    logic [127:0] noise;
    int           finished;

    clk_cycles++;
    finished = completed_columns_min();
    for (int c = 0; c < CHANNELS; c++) begin
      taken = ch_tvalid[c] && ch_tready[c] && !traffic_fresh[c];
      if (taken) begin
        if (hold_after_reset || hold_paused)
          fail($sformatf("channel %0d accepted a word while the partitions must be held", c));
        if (!in_column[c] && accepted_columns[c] == hold_column && finished < hold_column)
          fail($sformatf("channel %0d began column %0d before every channel had finished column %0d",
                         c, hold_column, hold_column - 1));
        accepted_words[c]++;
        if (accepted_words[c] == 1)
          first_accept[c] = clk_cycles;
        last_accept[c] = clk_cycles;
        in_column[c] = !ch_tlast[c];
        if (ch_tlast[c])
          accepted_columns[c]++;
        word_position[c]++;
        if (word_position[c] == span_count[traffic_set][c]) begin
          word_position[c] = 0;
          word_pass[c]++;
        end
      end

      keep    = ch_tvalid[c] && !taken && !traffic_fresh[c];
      present = 1'b0;
      if (traffic_running && word_pass[c] < traffic_passes && !source_held[c]) begin
        if (traffic_fresh[c]) begin
          present = 1'b1;
        end else begin
          source_state[c] = next_state(source_state[c]);
          present         = source_state[c] % 100 < valid_percent[c];
        end
      end
      traffic_fresh[c] = 1'b0;

      // idle cycles carry random data
      if (present && !keep) begin
        ch_tvalid[c] <= 1'b1;
        {ch_tlast[c], ch_tuser[c], ch_tdata[c]} <= word_memory[span_first[traffic_set][c] + word_position[c]];
      end else if (!keep) begin
        for (int k = 0; k < 4; k++) begin
          source_state[c] = next_state(source_state[c]);
          noise           = {noise[95:0], source_state[c]};
        end
        ch_tvalid[c] <= 1'b0;
        ch_tdata[c]  <= noise;
        source_state[c] = next_state(source_state[c]);
        ch_tuser[c]  <= 16'(source_state[c]);
        source_state[c] = next_state(source_state[c]);
        ch_tlast[c]  <= 1'(source_state[c]);
      end
    end
  end

  // Every source presents its first word in the next cycle.
  task automatic start_traffic(input int set, input int passes, input int percent);
    traffic_set     = set;
    traffic_passes  = passes;
    traffic_running = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      valid_percent[c]    = percent;
      traffic_fresh[c]    = 1'b1;
      word_position[c]    = 0;
      word_pass[c]        = 0;
      accepted_words[c]   = 0;
      accepted_columns[c] = 0;
      in_column[c]        = 1'b0;
    end
  endtask

  // All channels end after the same pass, one that no channel has begun to
  // leave, so that no valid word is withdrawn.
  task automatic finish_traffic();
    int limit;

    limit = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (word_pass[c] + ((word_position[c] > 0 || ch_tvalid[c]) ? 1 : 0) > limit)
        limit = word_pass[c] + ((word_position[c] > 0 || ch_tvalid[c]) ? 1 : 0);
    end
    if (limit < traffic_passes)
      traffic_passes = limit;
    if (limit < check_passes)
      check_passes = limit;
  endtask

  function automatic int newest_column();
    int newest;

    newest = 0;
    foreach (accepted_columns[c])
      if (accepted_columns[c] + int'(in_column[c]) > newest)
        newest = accepted_columns[c] + int'(in_column[c]);
    return newest;
  endfunction

  function automatic int completed_columns_max();
    int most;

    most = 0;
    foreach (accepted_columns[c])
      if (accepted_columns[c] > most)
        most = accepted_columns[c];
    return most;
  endfunction

  function automatic int completed_columns_min();
    int least;

    least = accepted_columns[0];
    foreach (accepted_columns[c])
      if (accepted_columns[c] < least)
        least = accepted_columns[c];
    return least;
  endfunction

  // ==========================================================================
  // Result sink and checker
  // ==========================================================================

  int           ready_percent  = 100;
  int           stop_per_mille = 0;
  int           stop_left      = 0;
  int           stop_shortest  = 100;
  int           stop_longest   = 400;
  int unsigned  sink_state;

  bit           checking       = 1'b0;
  int           check_set;
  int           check_passes;
  int           check_index;
  int           check_pass;
  int           check_column;
  int           alt_current;
  bit           column_current_ok;
  bit           column_pending_ok;
  int           first_bad_word;
  logic [511:0] first_bad_data;
  longint       results_seen   = 0;
  longint       columns_seen   = 0;

  int           switch_alt   [MAX_SWITCHES];
  int           switch_lower [MAX_SWITCHES];
  int           switch_upper [MAX_SWITCHES];
  int           switch_head    = 0;
  int           switch_tail    = 0;
  int           switch_last_alt;
  int           switch_columns [$];

  logic         last_valid     = 1'b0;
  logic         last_ready;
  logic         last_rst_n     = 1'b0;
  logic [511:0] last_data;
  logic         last_tlast;

  localparam int NO_BOUND = 32'h7FFF_FFFF;

  task automatic expect_results(input int set, input int alt, input int passes);
    checking        = 1'b1;
    check_set       = set;
    check_passes    = passes;
    check_index     = 0;
    check_pass      = 0;
    check_column    = 0;
    alt_current     = alt;
    column_current_ok = 1'b1;
    column_pending_ok = 1'b1;
    first_bad_word  = -1;
    switch_head     = 0;
    switch_tail     = 0;
    switch_last_alt = alt;
    switch_columns.delete();
  endtask

  function automatic bit results_complete();
    return check_pass >= check_passes;
  endfunction

  // A configuration switch that the results must show at a column between
  // lower and upper; upper is set when the commit is acknowledged.
  function automatic void expect_switch(input int alt, input int lower);
    if (alt == switch_last_alt)
      return;
    switch_alt[switch_tail % MAX_SWITCHES]   = alt;
    switch_lower[switch_tail % MAX_SWITCHES] = lower;
    switch_upper[switch_tail % MAX_SWITCHES] = NO_BOUND;
    switch_last_alt = alt;
    switch_tail++;
  endfunction

  function automatic void bound_switch(input int alt, input int upper);
    int newest;

    if (switch_tail == switch_head)
      return;
    newest = (switch_tail - 1) % MAX_SWITCHES;
    if (switch_alt[newest] == alt && switch_upper[newest] == NO_BOUND)
      switch_upper[newest] = upper;
  endfunction

  // Result word index of alternative alt of the set being checked
  function automatic int model_word(input int alt, input int index);
    return result_first[check_set][alt] + index;
  endfunction

  task automatic check_result_word();
    int           pending;
    logic [511:0] expected;
    logic         expected_last;

    results_seen++;
    if (res_tlast)
      columns_seen++;
    if (!checking || results_complete())
      fail($sformatf("extra result word %0d: %0h", results_seen, res_tdata));

    pending       = (switch_head != switch_tail) ? switch_alt[switch_head % MAX_SWITCHES] : -1;
    expected      = result_data[model_word(alt_current, check_index)];
    expected_last = result_last[model_word(0, check_index)];
    if (res_tlast !== expected_last)
      fail($sformatf("result word %0d of column %0d: res_tlast %0b, model %0b",
                     check_index, check_column, res_tlast, expected_last));
    if (res_tdata !== expected && column_current_ok) begin
      column_current_ok = 1'b0;
      first_bad_word    = check_index;
      first_bad_data    = res_tdata;
    end
    if (pending < 0 || res_tdata !== result_data[model_word(pending, check_index)])
      column_pending_ok = 1'b0;

    if (res_tlast)
      close_column(pending);

    check_index++;
    if (check_index == result_count[check_set][0]) begin
      check_index = 0;
      check_pass++;
    end
  endtask

  // Which configurations each channel's bitmap of the bad word agrees with
  task automatic report_mismatch();
    string agrees;

    $display("configuration %0d expected since column %0d", alt_current,
             switch_columns.size() > 0 ? switch_columns[$] : 0);
    for (int k = switch_head; k < switch_tail; k++)
      $display("  configuration %0d pending, due from column %0d to %0d", switch_alt[k % MAX_SWITCHES],
               switch_lower[k % MAX_SWITCHES], switch_upper[k % MAX_SWITCHES]);
    for (int c = 0; c < CHANNELS; c++) begin
      agrees = "";
      for (int a = 0; a < MAX_ALTS; a++)
        if (result_count[check_set][a] > 0
            && first_bad_data[64 * c +: 64] === result_data[model_word(a, first_bad_word)][64 * c +: 64])
          agrees = {agrees, $sformatf(" %0d", a)};
      $display("  channel %0d: %016h agrees with configurations%s", c, first_bad_data[64 * c +: 64], agrees);
    end
  endtask

  task automatic close_column(input int pending);
    int  slot;
    bit  allowed;
    bit  due;

    slot    = switch_head % MAX_SWITCHES;
    allowed = pending >= 0 && check_column >= switch_lower[slot];
    due     = pending >= 0 && check_column >= switch_upper[slot];
    if (allowed && column_pending_ok && (!column_current_ok || due)) begin
      alt_current = pending;
      switch_columns.push_back(check_column);
      switch_head++;
    end else if (!column_current_ok) begin
      report_mismatch();
      fail($sformatf("column %0d (pass %0d): result word %0d is %0h, model (configuration %0d) %0h",
                     check_column, check_pass, first_bad_word, first_bad_data, alt_current,
                     result_data[model_word(alt_current, first_bad_word)]));
    end else if (due && pending >= 0) begin
      fail($sformatf("column %0d still runs configuration %0d; configuration %0d was due from column %0d",
                     check_column, alt_current, pending, switch_upper[slot]));
    end
    check_column++;
    column_current_ok = 1'b1;
    column_pending_ok = 1'b1;
  endtask

  always @(posedge clk) begin
    if (core_armed && last_rst_n && rst_n && last_valid && !last_ready
        && (!res_tvalid || res_tdata !== last_data || res_tlast !== last_tlast))
      fail("result word withdrawn or changed before it was taken");
    if (core_armed && res_tvalid && res_tready)
      check_result_word();
    last_valid = res_tvalid;
    last_ready = res_tready;
    last_data  = res_tdata;
    last_tlast = res_tlast;
    last_rst_n = rst_n;

    if (stop_left > 0) begin
      stop_left--;
      res_tready <= 1'b0;
    end else begin
      sink_state = next_state(sink_state);
      if (sink_state % 1000 < stop_per_mille) begin
        sink_state = next_state(sink_state);
        stop_left  = stop_shortest + int'(sink_state % (stop_longest - stop_shortest + 1));
        res_tready <= 1'b0;
      end else begin
        sink_state = next_state(sink_state);
        res_tready <= sink_state % 100 < ready_percent;
      end
    end
  end

  // ==========================================================================
  // Reset monitors
  // ==========================================================================

  // Outputs count only once a reset has acted in their domain
  bit core_armed       = 1'b0;
  bit port_armed       = 1'b0;
  int core_reset_edges = 0;
  int reg_reset_edges  = 0;
  logic ack_before     = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;
    if (core_reset_edges > CORE_GRACE) begin
      core_armed       = 1'b1;
      hold_after_reset = 1'b1;
      hold_paused      = 1'b0;
      if (res_tvalid)
        fail("res_tvalid is 1 during rst_n");
      foreach (ch_tready[c])
        if (ch_tready[c])
          fail($sformatf("ch%0d_tready is 1 during rst_n", c));
    end
    if (core_armed && hold_after_reset)
      foreach (ch_tready[c])
        if (ch_tready[c])
          fail($sformatf("ch%0d_tready is 1 after rst_n before the first COMMIT", c));
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n)
      reg_reset_edges++;
    else
      reg_reset_edges = 0;
    if (reg_reset_edges >= REG_GRACE) begin
      port_armed = 1'b1;
      if (reg_ack)
        fail("reg_ack is 1 during reg_rst_n");
    end
    if (port_armed && reg_reset_edges == 0 && reg_ack && !ack_before && !reg_req)
      fail("reg_ack rose without a request");
    ack_before = reg_ack;
  end

  task automatic pulse_reset(input bit core, input bit port);
    if (core)
      rst_n = 1'b0;
    if (port)
      reg_rst_n = 1'b0;
    #(reset_length);
    if (core)
      rst_n = 1'b1;
    if (port)
      reg_rst_n = 1'b1;
    if (core)
      clear_core_state();
  endtask

  // The bench's copy of what a core reset clears
  logic [31:0] shadow_copy [128];

  task automatic clear_core_state();
    foreach (shadow_copy[r])
      shadow_copy[r] = '0;
    hold_paused  = 1'b0;
    results_seen = 0;
    columns_seen = 0;
  endtask

  // ==========================================================================
  // Register port host
  // ==========================================================================

  real  host_ready_time = -1.0;
  real  host_delay      = 1.0;
  int   host_timeout    = 20000;
  int   last_access_cycles;
  real  last_ack_time;
  int   cut_points = 0;

  // The host is reset by reg_rst_n with the port: it lowers reg_req at the
  // first edge that sees the reset and drops the access. It drives 1 ns after
  // the edge, because Verilator applies a task's nonblocking assignment made at
  // an edge before the design samples that edge.
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked);
    int cycles;

    acked = 1'b0;
    rdata = '0;
    if ($realtime != host_ready_time)
      @(posedge reg_clk);
    #(host_delay);
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    cycles    = 0;
    forever begin
      @(posedge reg_clk);
      cycles++;
      if (!reg_rst_n) begin
        #(host_delay);
        reg_req         = 1'b0;
        host_ready_time = -1.0;
        last_access_cycles = cycles;
        return;
      end
      if (reg_ack)
        break;
      if (cycles > host_timeout)
        fail($sformatf("no reg_ack for the %s of register %04h", write ? "write" : "read", addr));
    end
    rdata = reg_rdata;
    acked = 1'b1;
    last_ack_time = $realtime;
    #(host_delay);
    reg_req = 1'b0;
    do begin
      @(posedge reg_clk);
      cycles++;
      if (cycles > host_timeout)
        fail($sformatf("reg_ack stays 1 after the access to register %04h", addr));
    end while (reg_ack);
    last_access_cycles = cycles;
    host_ready_time    = $realtime;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          acked;

    reg_access(1'b1, addr, data, unused, acked);
    if (!acked)
      fail($sformatf("write of register %04h was not acknowledged", addr));
    if (addr >= SHADOW_FIRST && addr <= SHADOW_LAST)
      shadow_copy[addr[6:0]] = readback_value(addr, data);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    bit acked;

    reg_access(1'b0, addr, '0, data, acked);
    if (!acked)
      fail($sformatf("read of register %04h was not acknowledged", addr));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;

    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %04h reads %08h, expected %08h (mask %08h)", addr, data, expected, mask));
  endtask

  function automatic logic [31:0] readback_value(input logic [15:0] addr, input logic [31:0] data);
    if (addr == REG_PREFIX_LEN || addr == REG_SUFFIX_LEN)
      return (data[4:0] > 16) ? 32'd16 : {27'd0, data[4:0]};
    if (addr >= 16'h0010 && addr <= 16'h002F) begin
      case (addr[1:0])
        2'd0:    return data & 32'h801F_FFFF;
        2'd1:    return data & 32'h001F_FFFF;
        2'd2:    return data & 32'h0000_1FFF;
        default: return 32'h0;
      endcase
    end
    if (addr >= REG_PREFIX_CP && addr <= 16'h005F)
      return data & 32'h001F_FFFF;
    return 32'h0;
  endfunction

  // ==========================================================================
  // Configuration, pause and commit
  // ==========================================================================

  task automatic write_shadow(input int alt);
    for (int r = SHADOW_FIRST; r <= SHADOW_LAST; r++)
      if (shadow_copy[r] !== config_image[alt][r])
        reg_write(16'(r), config_image[alt][r]);
  endtask

  task automatic write_table(input int number);
    for (int k = 0; k < table_count[number]; k++) begin
      reg_write(REG_TABLE_ADDR, 32'(table_addr[number][k]));
      reg_write(REG_TABLE_LO, table_data[number][k][31:0]);
      reg_write(REG_TABLE_HI, table_data[number][k][63:32]);
    end
  endtask

  task automatic set_pause(input bit pause);
    if (!pause)
      hold_paused = 1'b0;
    reg_write(REG_CONTROL, {31'd0, pause});
    if (pause)
      hold_paused = 1'b1;
  endtask

  // COMMIT of the shadow registers holding configuration alt
  task automatic commit(input int alt, output bit acked);
    logic [31:0] unused;

    expect_switch(alt, completed_columns_max());
    hold_after_reset = 1'b0;
    reg_access(1'b1, REG_COMMIT, 32'h1, unused, acked);
    if (acked)
      bound_switch(alt, newest_column());
  endtask

  task automatic commit_checked(input int alt);
    bit acked;

    commit(alt, acked);
    if (!acked)
      fail("COMMIT was not acknowledged");
  endtask

  task automatic configure(input int alt, input int table_number);
    set_pause(1'b1);
    if (table_number >= 0)
      write_table(table_number);
    write_shadow(alt);
    commit_checked(alt);
    set_pause(1'b0);
    reg_expect(REG_STATUS, 32'h2, 32'h3);
  endtask

  // ==========================================================================
  // Waits and end checks
  // ==========================================================================

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_results(input int timeout);
    int cycles;

    cycles = 0;
    while (!results_complete()) begin
      @(posedge clk);
      cycles++;
      if (cycles > timeout)
        fail($sformatf("missing result words: column %0d, word %0d of pass %0d of %0d after %0d cycles",
                       check_column, check_index, check_pass, check_passes, cycles));
    end
    wait_clk(20);
    if (switch_head != switch_tail)
      fail($sformatf("configuration %0d was committed but never seen in the results",
                     switch_alt[switch_head % MAX_SWITCHES]));
  endtask

  task automatic wait_columns(input int columns, input int timeout);
    int cycles;

    cycles = 0;
    while (completed_columns_max() < columns) begin
      @(posedge clk);
      cycles++;
      if (cycles > timeout)
        fail($sformatf("traffic stopped before column %0d", columns));
    end
  endtask

  // The counters must hold exactly the model's extra cycles for the traffic
  // since the last clear.
  task automatic check_counters(input int set, input int alt, input int passes);
    for (int c = 0; c < CHANNELS; c++) begin
      reg_expect(REG_CONFLICT + 16'(c), 32'(model_conflict[set][alt][c] * passes));
      reg_expect(REG_EXTRA_END + 16'(c), 32'(model_extra[set][alt][c] * passes));
    end
    reg_expect(REG_RESULT_COUNT, 32'(results_seen));
    reg_expect(REG_COLUMN_COUNT, 32'(columns_seen));
  endtask

  task automatic clear_counters();
    for (int c = 0; c < CHANNELS; c++) begin
      reg_write(REG_CONFLICT + 16'(c), 32'h0);
      reg_write(REG_EXTRA_END + 16'(c), 32'hFFFF_FFFF);
    end
    reg_write(REG_RESULT_COUNT, 32'h1);
    reg_write(REG_COLUMN_COUNT, 32'h0);
    results_seen = 0;
    columns_seen = 0;
  endtask

  task automatic power_on();
    #(real'($urandom_range(4000, 500)) / 100.0);
    pulse_reset(1'b1, 1'b1);
    hold_after_reset = 1'b1;
  endtask

  // ==========================================================================
  // Test: registers
  // ==========================================================================

  task automatic test_registers();
    logic [15:0] unmapped [12] = '{16'h0007, 16'h000F, 16'h0013, 16'h002F, 16'h0032, 16'h003F,
                                   16'h0072, 16'h007F, 16'h0080, 16'h1234, 16'h8010, 16'hFFFF};
    logic [31:0] values [128];

    // first access right after reset
    power_on();
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h0);
    reg_expect(REG_CONTROL, 32'h0);

    // ID and unmapped addresses
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE);
    reg_write(REG_RANGE_LO, 32'h8000_0123);
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0);
    end
    reg_expect(REG_RANGE_LO, 32'h8000_0123);
    reg_expect(REG_COMMIT, 32'h0);

    // shadow registers, all written before any is read back, then with
    // every bit inverted
    for (int pass = 0; pass < 2; pass++) begin
      for (int r = SHADOW_FIRST; r <= SHADOW_LAST; r++) begin
        values[r] = pass == 0 ? $urandom : ~values[r];
        if (r[1:0] == 2'd3 && r < 'h30)
          continue;
        if (r >= 'h32 && r < 'h40)
          continue;
        reg_write(16'(r), values[r]);
      end
      for (int r = SHADOW_FIRST; r <= SHADOW_LAST; r++) begin
        if ((r[1:0] == 2'd3 && r < 'h30) || (r >= 'h32 && r < 'h40))
          continue;
        reg_expect(16'(r), readback_value(16'(r), values[r]));
      end
    end

    // pattern lengths saturate at 16
    foreach (values[i])
      values[i] = 0;
    reg_write(REG_PREFIX_LEN, 32'd17);
    reg_write(REG_SUFFIX_LEN, 32'hFFFF_FFFF);
    reg_expect(REG_PREFIX_LEN, 32'd16);
    reg_expect(REG_SUFFIX_LEN, 32'd16);
    reg_write(REG_PREFIX_LEN, 32'd16);
    reg_write(REG_SUFFIX_LEN, 32'h0000_0020);
    reg_expect(REG_PREFIX_LEN, 32'd16);
    reg_expect(REG_SUFFIX_LEN, 32'd0);
    reg_write(REG_PREFIX_LEN, 32'd15);
    reg_expect(REG_PREFIX_LEN, 32'd15);

    // table registers, the write dropped while not paused
    reg_write(REG_TABLE_ADDR, 32'hFFFF_FFFF);
    reg_expect(REG_TABLE_ADDR, 32'h0000_07FF);
    reg_write(REG_TABLE_LO, 32'hA5C3_0F69);
    reg_expect(REG_STATUS, 32'h0);
    reg_write(REG_TABLE_HI, 32'h5A3C_F096);
    reg_expect(REG_TABLE_LO, 32'hA5C3_0F69);
    reg_expect(REG_TABLE_HI, 32'h5A3C_F096);
    reg_expect(REG_STATUS, 32'h4);
    reg_write(REG_STATUS, 32'hFFFF_FFF3);
    reg_expect(REG_STATUS, 32'h4);
    reg_write(REG_STATUS, 32'h0000_0004);
    reg_expect(REG_STATUS, 32'h0);

    // pause without a configuration, and PAUSE written again while paused
    set_pause(1'b1);
    reg_expect(REG_CONTROL, 32'h1);
    reg_expect(REG_STATUS, 32'h1);
    set_pause(1'b1);
    reg_expect(REG_STATUS, 32'h1);
    reg_write(REG_CONTROL, 32'hFFFF_FFFE);
    hold_paused  = 1'b0;
    reg_expect(REG_CONTROL, 32'h0);
    reg_expect(REG_STATUS, 32'h0);

    // traffic for the counters
    configure(0, 0);
    start_traffic(0, 1, 70);
    expect_results(0, 0, 1);
    ready_percent  = 60;
    stop_per_mille = 3;
    wait_results(200000);
    check_counters(0, 0, 1);

    // counters keep their value when read and clear on any write
    check_counters(0, 0, 1);
    clear_counters();
    for (int c = 0; c < CHANNELS; c++) begin
      reg_expect(REG_CONFLICT + 16'(c), 32'h0);
      reg_expect(REG_EXTRA_END + 16'(c), 32'h0);
    end
    reg_expect(REG_RESULT_COUNT, 32'h0);
    reg_expect(REG_COLUMN_COUNT, 32'h0);
    reg_expect(REG_STATUS, 32'h2);

    // traffic again after the clear
    start_traffic(0, 1, 100);
    expect_results(0, 0, 1);
    ready_percent  = 100;
    stop_per_mille = 0;
    wait_results(200000);
    check_counters(0, 0, 1);
  endtask

  // ==========================================================================
  // Test: commit
  // ==========================================================================

  task automatic test_commit();
    int  commit_column;
    int  held_column;
    int  spread;
    bit  acked;

    power_on();
    configure(0, 0);
    start_traffic(0, 1, 8);
    expect_results(0, 0, 1);
    ready_percent  = 90;
    stop_per_mille = 2;

    // shadow writes during a column are not applied before COMMIT
    write_shadow(1);
    reg_expect(REG_PREFIX_CP, config_image[1][7'(REG_PREFIX_CP)]);

    // COMMIT while the channels are in different columns
    spread = 0;
    for (int tries = 0; tries < 20000 && spread == 0; tries++) begin
      spread = completed_columns_max() - completed_columns_min();
      if (spread == 0)
        @(posedge clk);
    end
    if (spread == 0)
      fail("the channels never reached different columns");
    $display("COMMIT with the channels up to %0d columns apart, newest column %0d", spread, newest_column());
    commit_checked(1);
    commit_column = newest_column();

    // a table write while not paused is dropped
    reg_write(REG_TABLE_ADDR, 32'(table_addr[0][1]));
    reg_write(REG_TABLE_LO, 32'hFFFF_FFFF);
    reg_write(REG_TABLE_HI, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h6);
    reg_write(REG_STATUS, 32'h4);
    reg_expect(REG_STATUS, 32'h2);

    // pause at the barrier: every channel ends the same column
    wait_columns(commit_column + 2, 100000);
    set_pause(1'b1);
    held_column = accepted_columns[0];
    foreach (accepted_columns[c])
      if (accepted_columns[c] != held_column || in_column[c])
        fail($sformatf("paused with channel %0d at column %0d (in column %0b), channel 0 at %0d",
                       c, accepted_columns[c], in_column[c], held_column));
    reg_expect(REG_STATUS, 32'h3);
    $display("paused at column %0d", held_column);
    if (held_column >= set_columns[0])
      fail("traffic ended before the pause; no column is left for the new configuration");

    // results of every held column drain while paused
    for (int cycles = 0; check_column < held_column; cycles++) begin
      @(posedge clk);
      if (cycles > 20000)
        fail($sformatf("results stopped at column %0d while paused at column %0d", check_column, held_column));
    end

    // tables and ranges together, COMMIT while paused
    write_table(1);
    write_shadow(2);
    commit(2, acked);
    if (!acked)
      fail("COMMIT while paused was not acknowledged");
    wait_clk(300);
    reg_expect(REG_STATUS, 32'h3);
    reg_expect(REG_CONTROL, 32'h1);
    set_pause(1'b0);
    reg_expect(REG_STATUS, 32'h2);

    wait_results(400000);
    if (switch_columns.size() != 2 || switch_columns[1] != held_column)
      fail($sformatf("configuration 2 began at column %0d, the barrier was at column %0d",
                     switch_columns.size() > 1 ? switch_columns[1] : -1, held_column));
    $display("configuration 1 from column %0d, configuration 2 from column %0d",
             switch_columns[0], switch_columns[1]);
  endtask

  // ==========================================================================
  // Test: merge
  // ==========================================================================

  task automatic test_merge();
    power_on();
    configure(0, 0);

    // random gaps and long stops of the sink
    start_traffic(0, 1, 60);
    for (int c = 0; c < CHANNELS; c++)
      valid_percent[c] = 20 + 10 * c;
    expect_results(0, 0, 1);
    ready_percent  = 50;
    stop_per_mille = 4;
    wait_results(400000);
    check_counters(0, 0, 1);

    // full rate on both sides
    clear_counters();
    start_traffic(0, 1, 100);
    expect_results(0, 0, 1);
    ready_percent  = 100;
    stop_per_mille = 0;
    wait_results(400000);
    check_counters(0, 0, 1);
  endtask

  // ==========================================================================
  // Tests: patterns and tables
  // ==========================================================================

  // Each set runs alone under its own configuration. The table is loaded
  // once, while paused before the first COMMIT.
  task automatic test_sweep();
    longint conflict_total [CHANNELS];
    longint extra_total    [CHANNELS];

    power_on();
    set_pause(1'b1);
    write_table(0);
    foreach (conflict_total[c]) begin
      conflict_total[c] = 0;
      extra_total[c]    = 0;
    end
    ready_percent  = 80;
    stop_per_mille = 1;

    for (int set = 0; set < set_count; set++) begin
      write_shadow(set);
      expect_results(set, 0, 1);
      commit_checked(0);
      if (set == 0)
        set_pause(1'b0);
      start_traffic(set, 1, 80);
      wait_results(100000);
      foreach (conflict_total[c]) begin
        conflict_total[c] += model_conflict[set][0][c];
        extra_total[c]    += model_extra[set][0][c];
      end
    end

    // counters over all sets
    for (int c = 0; c < CHANNELS; c++) begin
      reg_expect(REG_CONFLICT + 16'(c), 32'(conflict_total[c]));
      reg_expect(REG_EXTRA_END + 16'(c), 32'(extra_total[c]));
    end
    reg_expect(REG_RESULT_COUNT, 32'(results_seen));
    reg_expect(REG_COLUMN_COUNT, 32'(columns_seen));
    $display("%0d sets, each under its own configuration", set_count);
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    int passes;
    int window_start;
    int window_end;
    int start_words [CHANNELS];
    int end_words   [CHANNELS];
    int    rate;
    int    lowest;
    string miss;

    power_on();
    configure(0, 0);
    ready_percent  = 100;
    stop_per_mille = 0;

    // conflict-free section, every source always valid
    passes = 12;
    set_pause(1'b1);
    start_traffic(0, passes, 100);
    expect_results(0, 0, passes);
    set_pause(1'b0);
    while (1) begin
      @(posedge clk);
      if (accepted_words[0] >= 32)
        break;
    end
    window_start = int'(clk_cycles);
    foreach (start_words[c])
      start_words[c] = accepted_words[c];
    while (1) begin
      @(posedge clk);
      if (accepted_words[0] >= passes * span_count[0][0] - 32)
        break;
    end
    window_end = int'(clk_cycles);
    lowest = 1 << 30;
    foreach (end_words[c]) begin
      end_words[c] = accepted_words[c];
      rate = (end_words[c] - start_words[c]) * 1000 / (window_end - window_start);
      $display("channel %0d: %0d words in %0d cycles", c, end_words[c] - start_words[c],
               window_end - window_start);
      if (rate < lowest)
        lowest = rate;
    end
    wait_results(100000);
    check_counters(0, 0, passes);

    // one-word columns
    timed_columns(2, rate, miss);
    if (rate < lowest)
      lowest = rate;
    $display("FIGURE lane_words_per_kcycle %0d", lowest);
    if (miss != "")
      fail(miss);

    // mixed text for activity
    clear_counters();
    start_traffic(1, 1, 100);
    expect_results(1, 0, 1);
    wait_results(100000);
    check_counters(1, 0, 1);
  endtask

  // Every source always valid and the sink always ready. Each channel is
  // timed from its first word to its last, against one word a cycle.
  task automatic timed_columns(input int set, output int lowest, output string miss);
    int span;
    int rate;

    ready_percent  = 100;
    stop_per_mille = 0;
    start_traffic(set, 1, 100);
    expect_results(set, 0, 1);
    wait_results(20000);
    lowest = 1 << 30;
    miss   = "";
    for (int c = 0; c < CHANNELS; c++) begin
      span = int'(last_accept[c] - first_accept[c]) + 1;
      rate = accepted_words[c] * 1000 / span;
      $display("channel %0d: %0d columns of %0d words in %0d cycles", c, set_columns[set],
               accepted_words[c] / set_columns[set], span);
      if (rate < lowest)
        lowest = rate;
      if (span > accepted_words[c] && miss == "")
        miss = $sformatf("channel %0d took %0d cycles for %0d columns of %0d words, one word a cycle allows %0d",
                         c, span, set_columns[set], accepted_words[c] / set_columns[set], accepted_words[c]);
    end
  endtask

  // ==========================================================================
  // Test: short columns
  // ==========================================================================

  task automatic test_short();
    int    rate;
    string miss;
    int    misses;
    string first_miss;

    power_on();
    configure(0, 0);
    misses = 0;
    for (int set = 0; set < set_count; set++) begin
      timed_columns(set, rate, miss);
      if (miss != "") begin
        if (misses == 0)
          first_miss = miss;
        misses++;
      end
    end
    if (misses > 0)
      fail($sformatf("%0d of %0d sets slower than one word a cycle, first: %s", misses, set_count, first_miss));
  endtask

  // ==========================================================================
  // Test: column barrier with a late channel
  // ==========================================================================

  localparam int LATE_CYCLES   = 500;
  localparam int BARRIER_LIMIT = 20000;
  localparam int STALL_CYCLES  = 100;
  localparam int STALL_LIMIT   = 2500;

  function automatic int accepted_total();
    int total;

    total = 0;
    foreach (accepted_words[c])
      total += accepted_words[c];
    return total;
  endfunction

  function automatic string channel_words();
    string text;

    text = "";
    foreach (accepted_words[c])
      text = {text, $sformatf(" %0d", accepted_words[c])};
    return text;
  endfunction

  // Channel 0 holds tvalid at 0 while the others run into column 0, and
  // raises it LATE_CYCLES after the COMMIT or PAUSE write is raised. Every
  // channel must finish column 0 and be held there before the release.
  task automatic test_late(input bit pause);
    string name;
    bit    done;
    int    cycles;
    int    stalled;
    int    words;

    name = pause ? "PAUSE" : "COMMIT";
    power_on();
    configure(0, 0);
    write_shadow(1);
    ready_percent  = 100;
    stop_per_mille = 0;

    source_held[0] = 1'b1;
    hold_column    = 1;
    start_traffic(0, 1, 100);
    expect_results(0, 0, 1);

    // channels 1 to 7 back up behind channel 0's first block
    stalled = 0;
    for (cycles = 0; cycles < STALL_LIMIT && stalled < STALL_CYCLES; cycles++) begin
      words = accepted_total();
      @(posedge clk);
      stalled = accepted_total() == words ? stalled + 1 : 0;
    end
    if (accepted_words[0] != 0 || completed_columns_max() != 0)
      fail($sformatf("channel 0 is not behind the others in column 0; words accepted:%s", channel_words()));
    $display("%s with channel 0 late, after %0d cycles, %0d of them without a word; words accepted:%s",
             name, cycles, stalled, channel_words());

    done = 1'b0;
    fork
      begin
        if (pause)
          set_pause(1'b1);
        else
          commit_checked(1);
        done = 1'b1;
      end
      begin
        @(posedge reg_req);
        wait_clk(LATE_CYCLES);
        source_held[0] = 1'b0;
        for (cycles = 0; !done; cycles++) begin
          if (cycles == BARRIER_LIMIT)
            fail($sformatf("%s with channel 0 late: no reg_ack %0d cycles after channel 0 raised tvalid; words accepted:%s",
                           name, BARRIER_LIMIT, channel_words()));
          @(posedge clk);
        end
      end
    join
    $display("%s acknowledged, words accepted:%s", name, channel_words());

    if (completed_columns_min() < 1)
      fail($sformatf("%s acknowledged before every channel had finished column 0; words accepted:%s",
                     name, channel_words()));
    if (pause) begin
      foreach (accepted_columns[c])
        if (accepted_columns[c] != 1 || in_column[c])
          fail($sformatf("paused with channel %0d at column %0d (in column %0b)", c, accepted_columns[c], in_column[c]));
      reg_expect(REG_STATUS, 32'h3, 32'h3);
      for (cycles = 0; check_column < 1; cycles++) begin
        if (cycles == BARRIER_LIMIT)
          fail("results of column 0 stopped while paused");
        @(posedge clk);
      end
      wait_clk(200);
      commit_checked(1);
      set_pause(1'b0);
    end
    reg_expect(REG_STATUS, 32'h2, 32'h3);

    wait_results(BARRIER_LIMIT);
    check_counters(0, 0, 1);
    if (switch_columns.size() != 1 || switch_columns[0] != 1)
      fail($sformatf("configuration 1 began at column %0d, expected column 1",
                     switch_columns.size() > 0 ? switch_columns[0] : -1));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Reset asserted in reg_clk cycle `cycle` of the next access, `offset` ns
  // after that cycle's edge
  task automatic reset_in_access(input int cycle, input real offset, input bit core, input bit port);
    @(posedge reg_req);
    repeat (cycle) @(posedge reg_clk);
    #(offset);
    pulse_reset(core, port);
  endtask

  // The first access after a reset comes in the first reg_clk cycle after it
  task automatic after_reset_read(input logic [15:0] addr, output logic [31:0] data);
    host_ready_time = -1.0;
    reg_read(addr, data);
  endtask

  task automatic check_held(input int cycles);
    wait_clk(cycles);
    foreach (accepted_words[c])
      if (accepted_words[c] != 0)
        fail($sformatf("channel %0d accepted a word before the first COMMIT after rst_n", c));
  endtask

  // Core reset from a random state in mid-traffic, then a restart with
  // configuration alt
  task automatic core_reset_midstream(input bit port, input int alt);
    logic [31:0] status;

    start_traffic(0, 2, $urandom_range(100, 30));
    expect_results(0, alt_current, 2);
    ready_percent  = $urandom_range(100, 40);
    stop_per_mille = $urandom_range(3, 0);
    wait_clk($urandom_range(1500, 100));
    #(real'($urandom_range(999, 0)) / 1000.0 * clk_period);

    fork
      begin
        pulse_reset(1'b1, port);
        start_traffic(0, 1, 100);
        expect_results(0, alt, 1);
      end
      begin
        // a request raised during rst_n alone waits for its end
        wait_clk(20);
        if (!port) begin
          reg_write(REG_PREFIX_CP + 16'd15, 32'h0001_2345);
          if (rst_n !== 1'b1)
            fail("an access raised during rst_n was acknowledged before the reset ended");
        end
      end
    join
    if (port) begin
      after_reset_read(REG_STATUS, status);
      if (status !== 32'h0)
        fail($sformatf("STATUS %08h after both resets", status));
    end else begin
      reg_read(REG_STATUS, status);
      if (status[1:0] !== 2'b00)
        fail($sformatf("STATUS %08h after rst_n: PAUSED and CONFIGURED must be 0", status));
      reg_expect(REG_PREFIX_CP + 16'd15, 32'h0001_2345);
    end
    reg_expect(REG_RESULT_COUNT, 32'h0);
    reg_expect(REG_CONFLICT + 16'd1, 32'h0);
    reg_expect(REG_EXTRA_END + 16'd6, 32'h0);
    check_held(200);

    // tables survive the reset; only the shadow registers are loaded again
    write_shadow(alt);
    commit_checked(alt);
    wait_results(200000);
    if (alt == 0)
      check_counters(0, alt, 1);
  endtask

  // reg_rst_n alone in mid-traffic: the core keeps running and its state
  task automatic port_reset_midstream();
    logic [31:0] data;

    wait_clk($urandom_range(800, 50));
    #(real'($urandom_range(999, 0)) / 1000.0 * reg_period);
    pulse_reset(1'b0, 1'b1);
    after_reset_read(REG_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("first read after reg_rst_n returned %08h", data));
    reg_expect(REG_RANGE_LO, shadow_copy[7'(REG_RANGE_LO)]);
    reg_expect(REG_PREFIX_LEN, shadow_copy[7'(REG_PREFIX_LEN)]);
    reg_expect(REG_PREFIX_CP + 16'd1, shadow_copy[7'(REG_PREFIX_CP + 16'd1)]);
    reg_expect(REG_STATUS, 32'h2, 32'h3);
  endtask

  // One access of kind (0 write, 1 read, 2 COMMIT)
  task automatic sweep_access(input int kind, input int alt, input logic [31:0] value,
                              output logic [31:0] data, output bit acked);
    case (kind)
      0:       reg_access(1'b1, 16'(SWEEP_REGISTER), value, data, acked);
      1:       reg_access(1'b0, REG_ID, '0, data, acked);
      default: commit(alt, acked);
    endcase
  endtask

  // One sweep point: an access with a reset asserted in its reg_clk cycle
  // `cycle`. After a core reset a short stream restarts in the first cycle
  // and must wait for the COMMIT that follows the checks.
  task automatic sweep_point(input int kind, input int cycle, input bit core, input bit port,
                             input int alt, input logic [31:0] value, output bit performed);
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] old_value;
    bit          acked;
    real         offset;
    real         release_time;
    int          moved;

    old_value = shadow_copy[SWEEP_REGISTER];
    offset    = 0.3 + real'($urandom_range(920, 0)) / 100.0;
    performed = 1'b0;
    if (kind == 2 && !core)
      write_shadow(alt);

    fork
      begin
        reset_in_access(cycle, offset, core, port);
        release_time = $realtime;
        if (core) begin
          start_traffic(1, 1, 100);
          expect_results(1, 2, 1);
        end
      end
      sweep_access(kind, alt, value, data, acked);
    join

    // no stale acknowledge may complete the next access
    if (port) begin
      after_reset_read(REG_ID, data);
      if (data !== ID_VALUE)
        fail($sformatf("cycle %0d: first read after reg_rst_n returned %08h", cycle, data));
    end

    // a cut access is acknowledged after the reset and not performed
    if (core && !port) begin
      if (!acked)
        fail($sformatf("cycle %0d: access not acknowledged after rst_n", cycle));
      reg_read(REG_STATUS, status);
      if (status[STATUS_CONFIGURED])
        fail($sformatf("cycle %0d: STATUS %08h, CONFIGURED after rst_n", cycle, status));
      if (status[STATUS_CORE_RESET]) begin
        if (last_ack_time < release_time)
          fail($sformatf("cycle %0d: a cut access was acknowledged during rst_n", cycle));
        if (kind == 1 && data !== 32'h0)
          fail($sformatf("cycle %0d: a cut read returned %08h", cycle, data));
        reg_write(REG_STATUS, 32'h0000_0007);
        reg_expect(REG_STATUS, 32'h8, 32'h8);
        reg_write(REG_STATUS, 32'h0000_0008);
        reg_expect(REG_STATUS, 32'h0, 32'h8);
        cut_points++;
      end else if (kind == 1 && data !== ID_VALUE) begin
        fail($sformatf("cycle %0d: read returned %08h without STATUS.CORE_RESET", cycle, data));
      end
      if (kind == 0)
        reg_expect(16'(SWEEP_REGISTER), 32'h0);
    end

    // an access taken by the core is completed, its acknowledge discarded
    if (port && !core) begin
      if (kind == 0) begin
        reg_read(16'(SWEEP_REGISTER), data);
        if (data === value)
          performed = 1'b1;
        else if (data !== old_value)
          fail($sformatf("cycle %0d: register reads %08h, neither %08h nor %08h",
                         cycle, data, old_value, value));
        shadow_copy[SWEEP_REGISTER] = data;
        if (acked && !performed)
          fail($sformatf("cycle %0d: an acknowledged write was lost", cycle));
      end
      if (kind == 2) begin
        moved = 0;
        foreach (accepted_words[c])
          moved -= accepted_words[c];
        wait_clk(150);
        foreach (accepted_words[c])
          moved += accepted_words[c];
        if (moved == 0)
          fail($sformatf("cycle %0d: no channel moves after reg_rst_n during COMMIT", cycle));
        reg_expect(REG_STATUS, 32'h2, 32'h3);
        commit_checked(alt);
      end
    end

    // both: the reset state
    if (port && core) begin
      reg_expect(REG_STATUS, 32'h0);
      reg_expect(REG_CONTROL, 32'h0);
      if (kind == 0)
        reg_expect(16'(SWEEP_REGISTER), 32'h0);
    end

    if (core) begin
      check_held(20);
      commit_checked(2);
      wait_results(20000);
    end
  endtask

  // Sweeps the reset across every reg_clk cycle of one access. With a core
  // reset the design starts idle in configuration 2, with reg_rst_n alone it
  // streams the short columns.
  task automatic sweep(input int kind, input bit core, input bit port);
    int          cycles;
    bit          performed;
    bit          performed_before;
    logic [31:0] data;
    logic [31:0] value;
    bit          acked;
    int          alt;

    alt = core ? 2 : 1;
    if (kind == 2 && !core)
      write_shadow(alt);
    sweep_access(kind, alt, shadow_copy[SWEEP_REGISTER], data, acked);
    cycles = last_access_cycles + 1;
    $display("sweep over the %0d reg_clk cycles of a %s", cycles + 1, ACCESS_NAMES[kind]);

    performed_before = 1'b0;
    cut_points       = 0;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      value = 32'h0010_0000 | 32'(cycle) << 8 | 32'(kind);
      alt   = core ? 2 : cycle % 2;
      sweep_point(kind, cycle, core, port, alt, value, performed);
      if (kind == 0 && port && !core) begin
        if (performed_before && !performed)
          fail($sformatf("cycle %0d: write not performed, but it was with an earlier reset", cycle));
        performed_before = performed;
      end
    end
    if (core && !port)
      $display("  %0d of %0d accesses cut by rst_n", cut_points, cycles + 1);
  endtask

  task automatic test_reset_core();
    power_on();
    configure(0, 0);
    core_reset_midstream(1'b0, 0);
    core_reset_midstream(1'b0, 2);
    sweep(0, 1'b1, 1'b0);
    sweep(1, 1'b1, 1'b0);
    sweep(2, 1'b1, 1'b0);
  endtask

  task automatic test_reset_reg();
    power_on();
    configure(0, 0);
    start_traffic(1, 10000, 30);
    expect_results(1, 0, 10000);
    ready_percent  = 80;
    stop_per_mille = 0;
    for (int round = 0; round < 3; round++)
      port_reset_midstream();
    sweep(0, 1'b0, 1'b1);
    sweep(1, 1'b0, 1'b1);
    sweep(2, 1'b0, 1'b1);
    finish_traffic();
    wait_results(100000);
    $display("%0d configuration switches seen in %0d columns", switch_columns.size(), check_column);
  endtask

  task automatic test_reset_both();
    power_on();
    configure(0, 0);
    core_reset_midstream(1'b1, 0);
    core_reset_midstream(1'b1, 2);
    sweep(0, 1'b1, 1'b1);
    sweep(1, 1'b1, 1'b1);
    sweep(2, 1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string vectors;
    real   phase;
    real   watchdog_us;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("rev=%s", revision));
    void'($urandom(seed));
    foreach (source_state[c])
      source_state[c] = 32'h9E37_79B9 * (seed + 1) + 32'(c) * 32'h85EB_CA6B + 1;
    sink_state = 32'hC2B2_AE35 * (seed + 1) + 7;
    reset_length = 48.0 * clk_period > 4.0 * reg_period ? 48.0 * clk_period : 4.0 * reg_period;
    watchdog_us  = 2000.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));

    vectors = test_name;
    if (test_name.substr(0, 4) == "reset")
      vectors = "reset";
    if (test_name.substr(0, 3) == "late")
      vectors = "late";
    if (revision != "A0" && revision != "B0")
      fail($sformatf("unknown revision %s", revision));
    load_vectors(vectors);
    $display("test %s, revision %s, seed %0d, clk %0.4f ns, reg_clk %0.1f ns, reset %0.3f ns",
             test_name, revision, seed, clk_period, reg_period, reset_length);

    fork
      forever begin
        #(clk_period / 2.0) clk = 1'b1;
        #(clk_period / 2.0) clk = 1'b0;
      end
      begin
        phase = real'($urandom_range(999, 0)) / 100.0;
        #(phase);
        forever begin
          #(reg_period / 2.0) reg_clk = 1'b1;
          #(reg_period / 2.0) reg_clk = 1'b0;
        end
      end
      begin
        #(watchdog_us * 1000.0);
        fail("watchdog");
      end
    join_none

    case (test_name)
      "registers":   test_registers();
      "commit":      test_commit();
      "merge":       test_merge();
      "workload":    test_workload();
      "patterns":    test_sweep();
      "tables":      test_sweep();
      "short":       test_short();
      "late_commit": test_late(1'b0);
      "late_pause":  test_late(1'b1);
      "reset_core":  test_reset_core();
      "reset_reg":   test_reset_reg();
      "reset_both":  test_reset_both();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    // a failure in this thread lets the thread run on to its end
    if (!failed) begin
      $display("test %s: %0d result words, %0d clk cycles", test_name, results_seen, clk_cycles);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
