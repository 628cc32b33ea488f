// ----------------------------------------------------------------------------
// lkf_part_tb.sv -- self-checking partition testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module lkf_part_tb;

  // ==========================================================================
  // Record format, as model/gen_part_vectors.py writes it
  // ==========================================================================

  localparam logic [7:0] TAG_WORD        = 8'h01;
  localparam logic [7:0] TAG_STOP        = 8'h02;
  localparam logic [7:0] TAG_BARRIER     = 8'h03;
  localparam logic [7:0] TAG_CFG         = 8'h04;
  localparam logic [7:0] TAG_TABLE_IMAGE = 8'h05;
  localparam logic [7:0] TAG_RELEASE     = 8'h06;
  localparam logic [7:0] TAG_RESET       = 8'h07;
  localparam logic [7:0] TAG_BEAT        = 8'h08;
  localparam logic [7:0] TAG_MEASURE     = 8'h0A;
  localparam logic [7:0] TAG_MEASURE_END = 8'h0B;
  localparam logic [7:0] TAG_TOTALS      = 8'h0C;
  localparam logic [7:0] TAG_SETTINGS    = 8'h0D;
  localparam logic [7:0] TAG_END         = 8'hFF;

  localparam int RECORDS        = 16384;
  localparam int PHASES         = 8;
  localparam int SECTIONS       = 8;
  localparam int TABLE_WORDS    = 2048;
  localparam int RESET_CYCLES   = 48;
  localparam int COOLDOWN       = 3;
  localparam int STALL_LIMIT    = 20000;
  localparam int CYCLE_LIMIT    = 400000;
  localparam int DRAIN_CYCLES   = 16;
  localparam int STATUS_LAG     = 2;
  localparam int NOISE_STOP_LOW = 4;
  localparam int NOISE_PERCENT  = 10;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic [127:0] value_tdata;
  logic [15:0]  value_tuser;
  logic         value_tlast;
  logic         value_tvalid;
  logic         value_tready;
  logic [63:0]  bitmap_data;
  logic         bitmap_last;
  logic         bitmap_empty;
  logic         bitmap_valid;
  logic         bitmap_ready;
  logic         cfg_valid;
  logic         cfg_table;
  logic [10:0]  cfg_addr;
  logic [63:0]  cfg_data;
  logic         cfg_stop;
  logic         cfg_target_valid;
  logic [7:0]   cfg_target;
  logic         sts_idle;
  logic         sts_held;
  logic         sts_in_column;
  logic [7:0]   sts_column;
  logic         sts_conflict;
  logic         sts_extra_end;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  lkf_part dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .value_tdata      (value_tdata),
    .value_tuser      (value_tuser),
    .value_tlast      (value_tlast),
    .value_tvalid     (value_tvalid),
    .value_tready     (value_tready),
    .bitmap_data      (bitmap_data),
    .bitmap_last      (bitmap_last),
    .bitmap_empty     (bitmap_empty),
    .bitmap_valid     (bitmap_valid),
    .bitmap_ready     (bitmap_ready),
    .cfg_valid        (cfg_valid),
    .cfg_table        (cfg_table),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .cfg_stop         (cfg_stop),
    .cfg_target_valid (cfg_target_valid),
    .cfg_target       (cfg_target),
    .sts_idle         (sts_idle),
    .sts_held         (sts_held),
    .sts_in_column    (sts_in_column),
    .sts_column       (sts_column),
    .sts_conflict     (sts_conflict),
    .sts_extra_end    (sts_extra_end),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================

  real period_ns = 0.9375;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9375;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [159:0] records     [RECORDS];
  logic [63:0]  table_image [TABLE_WORDS];

  logic [144:0] words         [RECORDS];
  logic [159:0] items         [RECORDS];
  int           item_position [RECORDS];
  int           next_block    [RECORDS + 1];
  logic [65:0]  beats         [RECORDS];
  int           phase_first   [PHASES];
  int           phase_count   [PHASES];

  int word_count;
  int item_count;
  int beat_count;
  int phase_total;

  // timed sections
  int          section_count;
  int          section_start  [SECTIONS];
  int          section_end    [SECTIONS];
  logic [63:0] section_extra  [SECTIONS];
  logic        section_figure [SECTIONS];

  // final phase totals
  int          total_conflict_a0;
  int          total_conflict_b0;
  int          total_extra_end;
  int          total_words;
  logic [7:0]  total_column;

  // settings
  int source_gap;
  int sink_stall;
  int long_stop;
  int long_interval;
  int reset_idle;

  string test_name;
  string revision;
  int    seed;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int unsigned random_state;
  int          cycle;
  int          progress_cycle;

  // source
  int   next_word;
  logic presenting;

  // sink
  int          phase;
  int          beat_index;
  logic        stalled_beat;
  logic [65:0] stalled_payload;

  // expected partition state
  logic [7:0] expected_column;
  logic       expected_in_column;
  logic [8:0] status_history [STATUS_LAG + 1];
  int         phase_words;
  int         conflict_pulses;
  int         extra_end_pulses;

  // reset
  logic rst_sampled;
  logic rst_previous;
  logic reset_seen;
  int   reset_left;
  logic first_after_reset;
  logic expect_first_accept;

  // controller
  int   item;
  int   step;
  int   wait_left;
  int   stop_cycles;
  int   target_cycles;
  int   cooldown;
  int   image_addr;
  logic held_at_target;
  logic stop_low_long;
  int   stop_low_cycles;

  // timed sections
  int    section_first [SECTIONS];
  int    section_misses;
  string first_miss;
  int    lowest_rate;
  int   drain_step;
  int   drain_wait;

  // ==========================================================================
  // Utility tasks
  // ==========================================================================

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int percent();
    return int'(next_random() % 100);
  endfunction

  // $fatal ends the run at once, where $finish would let this time step run on
  task automatic fail(input string message);
    $display("BENCH FAIL test=%s cycle=%0d phase=%0d: %s", test_name, cycle, phase, message);
    $fatal(1, "lkf_part_tb stopped on the first failure");
  endtask

  // ==========================================================================
  // Loading
  // ==========================================================================

  task automatic load();
    string path;
    logic  ended;
    int    line;

    for (int i = 0; i < RECORDS; i++)
      records[i] = '0;
    for (int i = 0; i < TABLE_WORDS; i++)
      table_image[i] = '0;
    path = $sformatf("tests/cases/part_%s.hex", test_name);
    $readmemh(path, records);
    $readmemh("tests/cases/part_table.hex", table_image);

    word_count        = 0;
    item_count        = 0;
    beat_count        = 0;
    phase_total       = 1;
    phase_first[0]    = 0;
    phase_count[0]    = 0;
    section_count     = 0;
    total_words       = -1;
    source_gap        = 0;
    sink_stall        = 0;
    long_stop         = 0;
    long_interval     = 0;
    reset_idle        = 0;
    ended             = 1'b0;

    for (line = 0; line < RECORDS && !ended; line++) begin
      case (records[line][159:152])
        TAG_WORD: begin
          words[word_count] = records[line][144:0];
          word_count++;
        end
        TAG_STOP, TAG_BARRIER, TAG_CFG, TAG_TABLE_IMAGE, TAG_RELEASE, TAG_RESET: begin
          items[item_count]         = records[line];
          item_position[item_count] = word_count;
          item_count++;
          if (records[line][159:152] == TAG_RESET) begin
            if (phase_total == PHASES)
              fail("too many resets in the vector file");
            phase_first[phase_total] = beat_count;
            phase_count[phase_total] = 0;
            phase_total++;
          end
        end
        TAG_BEAT: begin
          beats[beat_count] = records[line][65:0];
          beat_count++;
          phase_count[phase_total - 1]++;
        end
        TAG_MEASURE: begin
          if (section_count == SECTIONS)
            fail($sformatf("%s: more than %0d timed sections", path, SECTIONS));
          section_start[section_count] = word_count;
        end
        TAG_MEASURE_END: begin
          section_end[section_count]    = word_count;
          section_extra[section_count]  = records[line][63:0];
          section_figure[section_count] = records[line][64];
          section_count++;
        end
        TAG_TOTALS: begin
          total_conflict_a0 = int'(records[line][31:0]);
          total_conflict_b0 = int'(records[line][63:32]);
          total_extra_end   = int'(records[line][95:64]);
          total_words       = int'(records[line][127:96]);
          total_column      = records[line][135:128];
        end
        TAG_SETTINGS: begin
          source_gap    = int'(records[line][7:0]);
          sink_stall    = int'(records[line][15:8]);
          long_stop     = int'(records[line][31:16]);
          long_interval = int'(records[line][47:32]);
          reset_idle    = int'(records[line][63:48]);
        end
        TAG_END: begin
          ended = 1'b1;
        end
        default: begin
          fail($sformatf("%s: unknown record %h at entry %0d", path, records[line], line));
        end
      endcase
    end
    if (!ended)
      fail($sformatf("%s: no end record (missing or truncated file)", path));
    if (total_words < 0)
      fail($sformatf("%s: no totals record", path));
    if (table_image[0] === '0 && table_image[TABLE_WORDS - 1] === '0)
      fail("tests/cases/part_table.hex is missing or empty");

    // position of the next item that holds the source back
    next_block[item_count] = word_count + 1;
    for (int i = item_count - 1; i >= 0; i--) begin
      if (items[i][159:152] == TAG_STOP || items[i][159:152] == TAG_RESET)
        next_block[i] = item_position[i];
      else
        next_block[i] = next_block[i + 1];
    end
    $display("lkf_part_tb: %s, %0d words, %0d control items, %0d beats, %0d phases, revision %s, seed %0d",
             path, word_count, item_count, beat_count, phase_total, revision, seed);
  endtask

  // ==========================================================================
  // Sampling, just before the rising edge
  // ==========================================================================

  function automatic logic measuring();
    for (int s = 0; s < section_count; s++)
      if (next_word >= section_start[s] && next_word < section_end[s])
        return 1'b1;
    return 1'b0;
  endfunction

  // Every timed section is reported before a miss fails the run, and the
  // figure is the lowest rate of the sections that carry it.
  task automatic close_section(input int s);
    int words;
    int span;
    int bound;
    int rate;

    words = section_end[s] - section_start[s];
    span  = cycle - section_first[s] + 1;
    bound = words + int'((revision == "B0") ? section_extra[s][63:32] : section_extra[s][31:0]);
    rate  = (words * 1000) / span;
    $display("lkf_part_tb: timed section %0d of %0d words took %0d cycles, bound %0d",
             s, words, span, bound);
    if (section_figure[s] && (lowest_rate < 0 || rate < lowest_rate))
      lowest_rate = rate;
    if (span > bound) begin
      if (section_misses == 0)
        first_miss = $sformatf("timed section %0d took %0d cycles for %0d words, the word costs allow %0d",
                               s, span, words, bound);
      section_misses++;
    end
    if (s == section_count - 1) begin
      if (lowest_rate >= 0)
        $display("FIGURE lane_words_per_kcycle %0d", lowest_rate);
      if (section_misses > 0)
        fail($sformatf("%0d of %0d timed sections over their bound, first: %s",
                       section_misses, section_count, first_miss));
    end
  endtask

  task automatic sample();
    logic        accepted;
    logic        taken;
    logic        status_match;
    logic [65:0] payload;
    logic [65:0] expected;

    payload = {bitmap_empty, bitmap_last, bitmap_data};

    // outputs while in reset
    if (!rst_sampled && reset_seen) begin
      if (value_tready !== 1'b0 || bitmap_valid !== 1'b0 || sts_idle !== 1'b0 || sts_held !== 1'b0)
        fail($sformatf("in reset: value_tready=%b bitmap_valid=%b sts_idle=%b sts_held=%b, expected all 0",
                       value_tready, bitmap_valid, sts_idle, sts_held));
    end

    if (rst_sampled && reset_seen) begin
      // no unknown output after reset
      if ($isunknown({value_tready, bitmap_valid, sts_idle, sts_held, sts_in_column, sts_column,
                      sts_conflict, sts_extra_end}))
        fail("unknown control output after reset");
      if (bitmap_valid && $isunknown(payload))
        fail("unknown bitmap payload while bitmap_valid");

      // status against the accepted words
      // sts_column and sts_in_column may trail the accepted words by up to
      // STATUS_LAG cycles, but must be exact whenever sts_held is reported
      status_match = 1'b0;
      for (int lag = 0; lag <= STATUS_LAG; lag++)
        if ({sts_in_column, sts_column} === status_history[lag])
          status_match = 1'b1;
      if (!status_match)
        fail($sformatf("sts_column=%0d sts_in_column=%b, expected %0d and %b tlast words accepted",
                       sts_column, sts_in_column, expected_column, expected_in_column));
      if (sts_held && sts_column !== expected_column)
        fail($sformatf("sts_held at sts_column=%0d while %0d tlast words are accepted", sts_column, expected_column));
      if (sts_idle && !sts_held)
        fail("sts_idle without sts_held");
      if (sts_held && sts_in_column)
        fail("sts_held inside a column");
      if (sts_idle && bitmap_valid)
        fail("sts_idle while a bitmap is waiting");
      if (sts_held && stop_low_long)
        fail("sts_held while cfg_stop has been 0 for several cycles");

      // held bitmap stays valid and steady
      if (stalled_beat && (!bitmap_valid || payload !== stalled_payload))
        fail($sformatf("bitmap changed while not taken: was %h, now valid=%b %h",
                       stalled_payload, bitmap_valid, payload));

      if (sts_conflict)
        conflict_pulses++;
      if (sts_extra_end)
        extra_end_pulses++;
    end

    if (expect_first_accept && !(value_tvalid && value_tready))
      fail("word offered in the first cycle after reset is not accepted in that cycle");
    expect_first_accept = 1'b0;

    if (!rst_n)
      return;

    // bitmap beat taken at this edge
    taken = bitmap_valid && bitmap_ready && rst_sampled && reset_seen;
    stalled_beat    = bitmap_valid && !bitmap_ready && rst_sampled && reset_seen;
    stalled_payload = payload;
    if (taken) begin
      progress_cycle = cycle;
      if (beat_index >= phase_count[phase])
        fail($sformatf("extra bitmap beat %h (data %h last %b empty %b) after %0d expected beats",
                       payload, bitmap_data, bitmap_last, bitmap_empty, phase_count[phase]));
      expected = beats[phase_first[phase] + beat_index];
      if (payload !== expected)
        fail($sformatf("bitmap beat %0d: got data %h last %b empty %b, expected data %h last %b empty %b",
                       beat_index, bitmap_data, bitmap_last, bitmap_empty,
                       expected[63:0], expected[64], expected[65]));
      beat_index++;
    end

    // lane word accepted at this edge
    accepted = value_tvalid && value_tready && rst_sampled && reset_seen;
    if (accepted) begin
      progress_cycle = cycle;
      if (held_at_target)
        fail($sformatf("word %0d accepted while held at target column %0d", next_word, cfg_target));
      if (value_tlast) begin
        expected_column    = expected_column + 8'd1;
        expected_in_column = 1'b0;
      end else begin
        expected_in_column = 1'b1;
      end

      // timed sections
      for (int s = 0; s < section_count; s++) begin
        if (next_word == section_start[s])
          section_first[s] = cycle;
        if (section_end[s] > section_start[s] && next_word == section_end[s] - 1)
          close_section(s);
      end

      next_word++;
      phase_words++;
      presenting = 1'b0;
    end
    push_status();
  endtask

  task automatic push_status();
    for (int lag = STATUS_LAG; lag > 0; lag--)
      status_history[lag] = status_history[lag - 1];
    status_history[0] = {expected_in_column, expected_column};
  endtask

  // ==========================================================================
  // Driving, a fifth of a period after the rising edge
  // ==========================================================================

  task automatic start_reset(input int length);
    rst_n            = 1'b0;
    reset_left       = length - 1;
    cfg_stop         = 1'b0;
    cfg_target_valid = 1'b0;
    held_at_target   = 1'b0;
    presenting       = 1'b0;
    value_tvalid     = 1'b0;
  endtask

  task automatic end_reset();
    phase++;
    if (phase >= phase_total)
      fail("more resets than the vector file has phases");
    beat_index         = 0;
    expected_column    = '0;
    expected_in_column = 1'b0;
    phase_words        = 0;
    conflict_pulses    = 0;
    extra_end_pulses   = 0;
    stalled_beat       = 1'b0;
    for (int lag = 0; lag <= STATUS_LAG; lag++)
      status_history[lag] = '0;
    stop_cycles        = 0;
    target_cycles      = 0;
    cooldown           = 0;
    first_after_reset  = 1'b1;
  endtask

  task automatic cfg_write(input logic table_write, input logic [10:0] addr, input logic [63:0] data);
    if (sts_idle !== 1'b1)
      fail($sformatf("sts_idle fell while held for configuration (write to %0d pending)", addr));
    cfg_valid = 1'b1;
    cfg_table = table_write;
    cfg_addr  = addr;
    cfg_data  = data;
    progress_cycle = cycle;
  endtask

  task automatic drive_controller();
    logic [159:0] record;

    cfg_valid = 1'b0;

    // reset in progress
    if (!rst_n) begin
      if (reset_left == 0) begin
        rst_n = 1'b1;
      end else begin
        reset_left--;
      end
      return;
    end
    if (rst_sampled && !rst_previous) begin
      // first cycle after the reset ends
      end_reset();
      return;
    end

    if (cooldown > 0)
      cooldown--;
    if (cfg_stop)
      stop_cycles++;
    if (cfg_target_valid)
      target_cycles++;

    if (item >= item_count) begin
      drive_drain();
      return;
    end

    record = items[item];
    case (record[159:152])
      TAG_STOP: begin
        if (step == 0) begin
          if (next_word == item_position[item] && !presenting && cooldown == 0) begin
            cfg_stop         = 1'b1;
            cfg_target_valid = 1'b0;
            stop_cycles      = 0;
            step             = 1;
          end
        end else if (sts_held && stop_cycles >= 1) begin
          if (sts_column !== record[7:0])
            fail($sformatf("held at column %0d, expected %0d", sts_column, record[7:0]));
          cfg_target       = record[15:8];
          cfg_target_valid = 1'b1;
          target_cycles    = 0;
          progress_cycle   = cycle;
          item++;
          step             = 0;
        end
      end

      TAG_BARRIER: begin
        if (next_word > item_position[item])
          fail($sformatf("word %0d accepted while held at the barrier before word %0d (cfg_stop=1, target %0d)",
                         next_word - 1, item_position[item], record[7:0]));
        if (sts_idle && target_cycles >= 2 && sts_column == record[7:0] && next_word == item_position[item]) begin
          held_at_target = 1'b1;
          progress_cycle = cycle;
          item++;
        end
      end

      TAG_CFG: begin
        cfg_write(record[75], record[74:64], record[63:0]);
        item++;
      end

      TAG_TABLE_IMAGE: begin
        cfg_write(1'b1, 11'(image_addr), table_image[image_addr]);
        image_addr++;
        if (image_addr == TABLE_WORDS) begin
          image_addr = 0;
          item++;
        end
      end

      TAG_RELEASE: begin
        cfg_stop         = 1'b0;
        cfg_target_valid = 1'b0;
        held_at_target   = 1'b0;
        cooldown         = COOLDOWN;
        progress_cycle   = cycle;
        item++;
      end

      TAG_RESET: begin
        if (step == 0) begin
          if (next_word == item_position[item] && !presenting) begin
            wait_left = int'(record[31:16]);
            if (reset_idle > 0)
              wait_left += int'(next_random() % (reset_idle + 1));
            step = 1;
          end
        end
        if (step == 1) begin
          if (wait_left == 0) begin
            item++;
            step = 0;
            start_reset(int'(record[15:0]));
          end else begin
            wait_left--;
          end
        end
      end

      default: begin
        fail($sformatf("unexpected control record %h", record));
      end
    endcase
  endtask

  // final barrier: every word has left and every bitmap has been taken
  task automatic drive_drain();
    if (next_word < word_count)
      return;
    case (drain_step)
      0: begin
        if (!presenting && cooldown == 0) begin
          cfg_stop         = 1'b1;
          cfg_target_valid = 1'b0;
          stop_cycles      = 0;
          drain_step       = 1;
        end
      end
      1: begin
        if (sts_held && stop_cycles >= 1) begin
          cfg_target       = expected_column;
          cfg_target_valid = 1'b1;
          target_cycles    = 0;
          drain_step       = 2;
        end
      end
      2: begin
        if (sts_idle && target_cycles >= 2) begin
          drain_wait = DRAIN_CYCLES;
          drain_step = 3;
        end
      end
      default: begin
        if (drain_wait == 0)
          finish_run();
        drain_wait--;
      end
    endcase
  endtask

  task automatic finish_run();
    int conflicts;

    conflicts = (revision == "B0") ? total_conflict_b0 : total_conflict_a0;
    if (phase != phase_total - 1)
      fail($sformatf("run ended in phase %0d of %0d", phase, phase_total));
    if (beat_index != phase_count[phase])
      fail($sformatf("%0d bitmap beats taken, expected %0d", beat_index, phase_count[phase]));
    if (phase_words != total_words)
      fail($sformatf("%0d words accepted, expected %0d", phase_words, total_words));
    if (sts_column !== total_column)
      fail($sformatf("final sts_column=%0d, expected %0d", sts_column, total_column));
    if (conflict_pulses != conflicts)
      fail($sformatf("sts_conflict pulsed %0d times, expected %0d (%s)", conflict_pulses, conflicts, revision));
    if (extra_end_pulses != total_extra_end)
      fail($sformatf("sts_extra_end pulsed %0d times, expected %0d", extra_end_pulses, total_extra_end));
    $display("lkf_part_tb: %0d cycles, %0d words, %0d beats, %0d conflict and %0d extra-end cycles",
             cycle, phase_words, beat_index, conflict_pulses, extra_end_pulses);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic drive_source();
    logic [144:0] word;
    int           gate;

    if (!rst_n || presenting)
      return;
    gate = next_block[item];
    if (next_word >= word_count || next_word >= gate)
      return;
    if (!measuring() && !first_after_reset && source_gap > 0 && percent() < source_gap)
      return;
    word         = words[next_word];
    value_tdata  = word[127:0];
    value_tuser  = word[143:128];
    value_tlast  = word[144];
    value_tvalid = 1'b1;
    presenting   = 1'b1;
    if (first_after_reset)
      expect_first_accept = 1'b1;
  endtask

  task automatic drive_sink();
    if (measuring() || (sink_stall == 0 && long_stop == 0))
      bitmap_ready = 1'b1;
    else if (long_stop > 0 && long_interval > 0 && (cycle % long_interval) < long_stop)
      bitmap_ready = 1'b0;
    else
      bitmap_ready = (percent() >= sink_stall);
  endtask

  // Inputs that no valid qualifies carry random values. A write is also
  // offered in reset and while the partition runs, where it must be ignored.
  // It waits until cfg_stop has been low for a few cycles, because the
  // partition can still be idle just after the release.
  task automatic drive_noise();
    if (!presenting) begin
      value_tdata = {next_random(), next_random(), next_random(), next_random()};
      value_tuser = 16'(next_random());
      value_tlast = next_random() % 2 == 0;
    end
    if (!cfg_target_valid)
      cfg_target = 8'(next_random());
    if (!cfg_valid) begin
      cfg_table = next_random() % 2 == 0;
      cfg_addr  = (percent() < 75) ? 11'(next_random() % 32) : 11'(next_random());
      cfg_data  = {next_random(), next_random()};
      if (!rst_n && percent() < NOISE_PERCENT)
        cfg_valid = 1'b1;
      if (rst_n && !cfg_stop && stop_low_cycles >= NOISE_STOP_LOW && percent() < NOISE_PERCENT)
        cfg_valid = 1'b1;
    end
  endtask

  task automatic drive();
    drive_controller();
    drive_source();
    if (!presenting)
      value_tvalid = 1'b0;
    drive_sink();
    drive_noise();
    first_after_reset = 1'b0;

    // cfg_stop low long enough that sts_held must have fallen
    if (cfg_stop)
      stop_low_cycles = 0;
    else if (stop_low_cycles < 8)
      stop_low_cycles++;
  endtask

  // ==========================================================================
  // Main loop
  // ==========================================================================

  initial begin
    rst_n            = 1'b0;
    value_tdata      = '0;
    value_tuser      = '0;
    value_tlast      = 1'b0;
    value_tvalid     = 1'b0;
    bitmap_ready     = 1'b0;
    cfg_valid        = 1'b0;
    cfg_table        = 1'b0;
    cfg_addr         = '0;
    cfg_data         = '0;
    cfg_stop         = 1'b0;
    cfg_target_valid = 1'b0;
    cfg_target       = '0;
    scan_en          = 1'b0;
    scan_in          = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "rows";
    if (!$value$plusargs("rev=%s", revision))
      revision = "A0";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (revision != "A0" && revision != "B0")
      fail($sformatf("unknown revision %s", revision));
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (random_state == 0)
      random_state = 1;

    cycle               = 0;
    progress_cycle      = 0;
    next_word           = 0;
    presenting          = 1'b0;
    phase               = -1;
    beat_index          = 0;
    stalled_beat        = 1'b0;
    stalled_payload     = '0;
    expected_column     = '0;
    expected_in_column  = 1'b0;
    phase_words         = 0;
    conflict_pulses     = 0;
    extra_end_pulses    = 0;
    rst_sampled         = 1'b0;
    rst_previous        = 1'b0;
    reset_seen          = 1'b0;
    first_after_reset   = 1'b0;
    expect_first_accept = 1'b0;
    item                = 0;
    step                = 0;
    wait_left           = 0;
    stop_cycles         = 0;
    target_cycles       = 0;
    cooldown            = 0;
    image_addr          = 0;
    held_at_target      = 1'b0;
    stop_low_long       = 1'b0;
    stop_low_cycles     = 0;
    section_misses      = 0;
    first_miss          = "";
    lowest_rate         = -1;
    drain_step          = 0;
    drain_wait          = 0;

    load();

    // the run's first reset, at the minimum length
    start_reset(RESET_CYCLES);

    forever begin
      @(posedge clk);
      rst_previous = rst_sampled;
      rst_sampled  = rst_n;
      if (!rst_n)
        reset_seen = 1'b1;
      cycle++;
      if (cycle > CYCLE_LIMIT)
        fail("watchdog: cycle limit reached");
      if (cycle - progress_cycle > STALL_LIMIT)
        fail($sformatf("watchdog: no progress for %0d cycles (word %0d of %0d, item %0d of %0d, beat %0d)",
                       STALL_LIMIT, next_word, word_count, item, item_count, beat_index));
      stop_low_long = (stop_low_cycles >= 3);
      #(period_ns * 0.2);
      drive();
      #(period_ns * 0.6);
      sample();
    end
  end

endmodule
