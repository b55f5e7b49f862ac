// ============================================================================
// rpo_lane_tb.sv : testbench of the detector lane
// ============================================================================

module rpo_lane_tb;

  import rpo_model_pkg::*;

  // ==========================================================================
  // Constants and types
  // ==========================================================================

  localparam logic [1:0] REPLAY = 2'd0;
  localparam logic [1:0] WRITE  = 2'd1;
  localparam logic [1:0] READ   = 2'd2;
  localparam logic [1:0] TSET   = 2'd3;

  localparam int TIMING_RANDOM = 0;
  localparam int TIMING_EARLY  = 1;
  localparam int TIMING_LATE   = 2;

  localparam int GROUP_JUNK        = 1;
  localparam int GROUP_FALSE_START = 2;
  localparam int GROUP_TRAIL       = 4;

  localparam int WORD_SLOT      = 21;
  localparam int LAST_SAMPLE    = 4097;
  localparam int NEXT_LOAD      = 4110;
  localparam int LOAD_TO_START  = 4;
  localparam int SCORE_WAIT     = 8192;
  localparam int ERROR_LIMIT    = 20;
  localparam int RESET_EDGES    = 8;

  typedef struct packed {
    logic [1:0]   kind;
    logic [7:0]   addr;
    logic         select;
    logic [127:0] word;
  } beat_t;

  typedef struct packed {
    logic [25:0] centre;
    logic [25:0] step;
    logic        first;
  } load_t;

  typedef struct packed {
    logic       search;
    logic [7:0] threshold;
    logic [2:0] index;
  } setting_t;

  typedef struct {
    longint      start;
    logic [31:0] sqerr;
    logic [12:0] lowrel;
    int          tag;
  } expect_t;

  typedef struct {
    logic [10:0] window;
    logic [25:0] centre;
    logic [25:0] step;
    bit          first;
    int          timing;
    int          gap;
    int          tag;
  } pass_t;

  // ==========================================================================
  // Lane ports
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic [127:0] bus_word;
  logic [1:0]   bus_kind;
  logic [7:0]   bus_addr;
  logic         bus_valid;
  logic         bank_select;
  logic [127:0] bank_rdata;
  logic         bank_rvalid;
  logic [25:0]  pt_centre;
  logic [25:0]  pt_step;
  logic         pt_first;
  logic         pt_load;
  logic [2:0]   pt_index;
  logic         pass_start;
  logic         pass_search;
  logic [7:0]   pass_threshold;
  logic [31:0]  score_sqerr;
  logic [12:0]  score_lowrel;
  logic         score_valid;
  logic         scan_en;
  logic         test_mode;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  rpo_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .bus_word       (bus_word),
    .bus_kind       (bus_kind),
    .bus_addr       (bus_addr),
    .bus_valid      (bus_valid),
    .bank_select    (bank_select),
    .bank_rdata     (bank_rdata),
    .bank_rvalid    (bank_rvalid),
    .pt_centre      (pt_centre),
    .pt_step        (pt_step),
    .pt_first       (pt_first),
    .pt_load        (pt_load),
    .pt_index       (pt_index),
    .pass_start     (pass_start),
    .pass_search    (pass_search),
    .pass_threshold (pass_threshold),
    .score_sqerr    (score_sqerr),
    .score_lowrel   (score_lowrel),
    .score_valid    (score_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string       test_name;
  int unsigned seed;
  int          errors;
  longint      watchdog_edges;

  longint edge_count;
  longint monitor_from;
  longint last_pass_start;
  int     score_latency;
  int     scores_checked;
  int     reads_checked;

  beat_t        bus_plan[longint];
  load_t        load_plan[longint];
  bit           start_plan[longint];
  setting_t     setting_plan[longint];
  bit           reset_plan[longint];
  bit           quiet_plan[longint];
  bit           abort_plan[longint];
  logic [127:0] read_plan[longint];
  expect_t      score_queue[$];

  logic [31:0] tag_sqerr[int];
  logic [12:0] tag_lowrel[int];

  logic [127:0] sector[2048];
  logic [255:0] tsets[64];
  logic [2:0]   own_bank;

  int target[4][4] = '{'{3, 5, 2, 1}, '{2, 4, 3, 1}, '{4, 3, 1, 0}, '{1, 3, 3, 1}};

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR edge %0d: %s", edge_count, message);
    end
  endtask

  task automatic wait_edges(longint count);
    longint target_edge;

    target_edge = edge_count + count;
    while (edge_count < target_edge) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_until(longint target_edge);
    while (edge_count < target_edge) begin
      @(negedge clk);
    end
  endtask

  function automatic longint free_edge(longint from);
    longint candidate;

    candidate = from;
    while (bus_plan.exists(candidate)) begin
      candidate--;
    end
    return candidate;
  endfunction

  // ==========================================================================
  // Clock, edge count and watchdog
  // ==========================================================================

  initial begin
    real period_ns;

    period_ns = 1.17647;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    edge_count = 0;
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  always @(posedge clk) begin
    if (edge_count > watchdog_edges) begin
      $display("ERROR edge %0d: watchdog expired", edge_count);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // Outputs are judged at the falling edge, after the rising edge edge_count
  always @(negedge clk) begin
    expect_t expected;
    longint  latency;

    if (abort_plan.exists(edge_count)) begin
      score_queue.delete();
      abort_plan.delete(edge_count);
    end

    if (edge_count >= monitor_from && !quiet_plan.exists(edge_count)) begin

      // Bank reads
      if (read_plan.exists(edge_count)) begin
        if (bank_rvalid !== 1'b1) begin
          fail("bank_rvalid low where a read returns");
        end else if (bank_rdata !== read_plan[edge_count]) begin
          fail($sformatf("bank_rdata %h, expected %h", bank_rdata, read_plan[edge_count]));
        end
        reads_checked++;
      end else if (bank_rvalid !== 1'b0 || bank_rdata !== '0) begin
        fail($sformatf("bank_rvalid %b bank_rdata %h with no read due", bank_rvalid, bank_rdata));
      end

      // Scores
      if (score_valid === 1'b1) begin
        if (score_queue.size() == 0) begin
          fail($sformatf("score_valid with no pass due (sqerr %0d lowrel %0d)", score_sqerr,
                         score_lowrel));
        end else begin
          expected = score_queue.pop_front();
          latency  = edge_count - expected.start;
          $display("pass at edge %0d: sqerr %0d lowrel %0d", expected.start, score_sqerr,
                   score_lowrel);
          if (score_latency < 0) begin
            score_latency = int'(latency);
          end else if (latency != longint'(score_latency)) begin
            fail($sformatf("score latency %0d, earlier passes %0d", latency, score_latency));
          end
          if (score_sqerr !== expected.sqerr || score_lowrel !== expected.lowrel) begin
            fail($sformatf("pass at edge %0d: sqerr %0d lowrel %0d, model %0d %0d",
                           expected.start, score_sqerr, score_lowrel, expected.sqerr,
                           expected.lowrel));
          end
          if (expected.tag >= 0) begin
            if (tag_sqerr.exists(expected.tag)) begin
              if (score_sqerr !== tag_sqerr[expected.tag]
                  || score_lowrel !== tag_lowrel[expected.tag]) begin
                fail($sformatf("repeat %0d differs: sqerr %0d lowrel %0d, first %0d %0d",
                               expected.tag, score_sqerr, score_lowrel,
                               tag_sqerr[expected.tag], tag_lowrel[expected.tag]));
              end
            end else begin
              tag_sqerr[expected.tag]  = score_sqerr;
              tag_lowrel[expected.tag] = score_lowrel;
            end
          end
          scores_checked++;
        end
      end else if (score_valid !== 1'b0 || score_sqerr !== '0 || score_lowrel !== '0) begin
        fail($sformatf("score_valid %b with sqerr %h lowrel %h", score_valid, score_sqerr,
                       score_lowrel));
      end
    end

    read_plan.delete(edge_count);
    quiet_plan.delete(edge_count);
  end

  // ==========================================================================
  // Input drive
  // ==========================================================================

  // Every input is driven at the falling edge for the next rising edge
  always @(negedge clk) begin
    longint next_edge;
    beat_t  beat;
    load_t  load;

    next_edge = edge_count + 1;

    rst_n = !reset_plan.exists(next_edge);
    reset_plan.delete(next_edge);

    if (bus_plan.exists(next_edge)) begin
      beat        = bus_plan[next_edge];
      bus_valid   = 1'b1;
      bus_kind    = beat.kind;
      bus_addr    = beat.addr;
      bank_select = beat.select;
      bus_word    = beat.word;
      bus_plan.delete(next_edge);
    end else begin
      bus_valid   = 1'b0;
      bus_kind    = 2'($urandom);
      bus_addr    = 8'($urandom);
      bank_select = 1'($urandom);
      bus_word    = random_word();
    end

    if (load_plan.exists(next_edge)) begin
      load      = load_plan[next_edge];
      pt_load   = 1'b1;
      pt_centre = load.centre;
      pt_step   = load.step;
      pt_first  = load.first;
      load_plan.delete(next_edge);
    end else begin
      pt_load   = 1'b0;
      pt_centre = 26'($urandom);
      pt_step   = 26'($urandom);
      pt_first  = 1'($urandom);
    end

    pass_start = start_plan.exists(next_edge);
    start_plan.delete(next_edge);

    if (setting_plan.exists(next_edge)) begin
      pass_search    = setting_plan[next_edge].search;
      pass_threshold = setting_plan[next_edge].threshold;
      pt_index       = setting_plan[next_edge].index;
      setting_plan.delete(next_edge);
    end
  end

  // ==========================================================================
  // Stimulus generation
  // ==========================================================================

  function automatic int target_level(int shape, int branch);
    int level;

    level = 0;
    for (int k = 0; k < 4; k++) begin
      level += branch[3 - k] ? target[shape][k] : -target[shape][k];
    end
    return level;
  endfunction

  task automatic make_sector();
    logic signed [5:0] stream[$];
    logic [127:0]      words[$];
    bit                history[4];
    int                shape;
    int                amplitude;
    int                noise;
    int                level;

    for (int segment = 0; segment < 21; segment++) begin
      shape     = pick(0, 4);
      amplitude = pick(1, 2);
      noise     = pick(0, 6);
      history   = '{default: 1'b0};
      for (int n = 0; n < 2048; n++) begin
        if (shape == 4) begin
          stream.push_back(6'(pick(-32, 31)));
        end else begin
          for (int k = 3; k > 0; k--) begin
            history[k] = history[k - 1];
          end
          history[0] = 1'($urandom);
          level      = 0;
          for (int k = 0; k < 4; k++) begin
            level += history[k] ? target[shape][k] : -target[shape][k];
          end
          level = level * amplitude + pick(-noise, noise);
          stream.push_back(6'(clamp(level, -32, 31)));
        end
      end
    end
    pack_load(stream, words);

    // Words of other lanes carry junk in the two unused bits
    for (int w = 0; w < 2048; w++) begin
      sector[w] = words[w];
      if (w[10:8] != own_bank) begin
        sector[w][127:126] = 2'($urandom);
      end
    end
  endtask

  function automatic logic [255:0] make_tset(bit matched);
    logic [255:0] tset;
    int           shape;
    int           amplitude;
    int           coefficient;
    int           level;

    tset = {random_word(), random_word()};
    if (!matched) begin
      return tset;
    end

    shape     = pick(0, 3);
    amplitude = pick(1, 5);
    for (int k = 0; k < FIR_TAPS; k++) begin
      if (k == 0) begin
        coefficient = 256 + pick(-48, 48);
      end else if (pick(0, 2) == 0) begin
        coefficient = pick(-40, 40);
      end else begin
        coefficient = 0;
      end
      tset[10 * k +: 10] = 10'(coefficient);
    end
    for (int j = 0; j < 16; j++) begin
      level = clamp(amplitude * target_level(shape, j) + pick(-2, 2), -128, 127);
      tset[120 + 8 * j +: 8] = 8'(level);
    end
    return tset;
  endfunction

  function automatic logic [25:0] random_centre();
    int gain;
    int bias;
    int scale;

    gain  = pick(0, 9) < 7 ? pick(8, 40) : pick(0, 255);
    bias  = pick(0, 9) < 7 ? pick(-4, 4) : pick(-32, 31);
    scale = pick(0, 9) < 7 ? pick(16, 56) : pick(0, 63);
    return make_point(gain, bias, pick(0, 63), scale);
  endfunction

  function automatic logic [25:0] random_step();
    int gain;
    int bias;
    int scale;

    gain  = pick(0, 9) < 8 ? pick(0, 16) : pick(0, 255);
    bias  = pick(0, 9) < 8 ? pick(0, 8) : pick(0, 63);
    scale = pick(0, 9) < 8 ? pick(0, 16) : pick(0, 63);
    return make_point(gain, bias, pick(0, 63), scale);
  endfunction

  function automatic logic [7:0] random_threshold();
    return pick(0, 3) == 0 ? 8'(pick(0, 255)) : 8'(pick(1, 48));
  endfunction

  // Half of the windows overlap the bank held by this lane
  function automatic logic [10:0] random_window();
    if (pick(0, 1) == 0) begin
      return 11'(int'(own_bank) * 256 - 195 + pick(0, 450));
    end
    return 11'(pick(0, 2047));
  endfunction

  function automatic pass_t random_pass(int timing, int tag);
    pass_t pass;

    pass.window = random_window();
    pass.centre = random_centre();
    pass.step   = random_step();
    pass.first  = 1'($urandom);
    pass.timing = timing;
    pass.gap    = pick(0, 3) == 0 ? pick(0, 400) : pick(0, 40);
    pass.tag    = tag;
    return pass;
  endfunction

  // ==========================================================================
  // Bus sequences
  // ==========================================================================

  function automatic beat_t tset_beat(int index, bit upper, logic [255:0] tset);
    beat_t beat;

    beat.kind   = TSET;
    beat.addr   = {upper, 1'b0, 6'(index)};
    beat.select = 1'($urandom);
    beat.word   = upper ? tset[255:128] : tset[127:0];
    return beat;
  endfunction

  function automatic beat_t write_beat(int address, logic [127:0] word, bit select);
    beat_t beat;

    beat.kind   = WRITE;
    beat.addr   = 8'(address);
    beat.select = select;
    beat.word   = word;
    return beat;
  endfunction

  task automatic plan_read(longint at_edge, int address, bit select);
    beat_t beat;

    beat.kind   = READ;
    beat.addr   = 8'(address);
    beat.select = select;
    beat.word   = random_word();
    bus_plan[at_edge] = beat;
    if (select) begin
      read_plan[at_edge + 2] = sector[{own_bank, 8'(address)}];
    end
  endtask

  // Bank writes, foreign writes and target sets are merged in random order
  task automatic load_contents(int own_words, int foreign_words, int tset_count);
    beat_t  own_beats[$];
    beat_t  foreign_beats[$];
    beat_t  tset_beats[$];
    beat_t  beat;
    longint at_edge;
    int     address;
    int     index;
    int     choice;

    for (int a = 0; a < own_words; a++) begin
      address = a;
      if (own_words != 256) begin
        address = pick(0, 255);
        sector[{own_bank, 8'(address)}] = {2'b00, 126'(random_word())};
      end
      own_beats.push_back(write_beat(address, sector[{own_bank, 8'(address)}], 1'b1));
    end
    for (int a = 0; a < foreign_words; a++) begin
      beat = write_beat(pick(0, 255), random_word(), 1'b0);
      beat.word[127:126] = 2'b00;
      foreign_beats.push_back(beat);
    end
    for (int t = 0; t < tset_count; t++) begin
      index = t;
      if (tset_count != 64) begin
        index        = pick(0, 63);
        tsets[index] = make_tset(pick(0, 3) != 0);
      end
      tset_beats.push_back(tset_beat(index, 1'b0, tsets[index]));
      tset_beats.push_back(tset_beat(index, 1'b1, tsets[index]));
    end

    at_edge = edge_count + 4;
    while (own_beats.size() + foreign_beats.size() + tset_beats.size() > 0) begin
      choice = pick(0, 2);
      if (choice == 0 && own_beats.size() > 0) begin
        bus_plan[at_edge] = own_beats.pop_front();
      end else if (choice == 1 && foreign_beats.size() > 0) begin
        bus_plan[at_edge] = foreign_beats.pop_front();
      end else if (choice == 2 && tset_beats.size() > 0) begin
        bus_plan[at_edge] = tset_beats.pop_front();
      end else begin
        continue;
      end
      at_edge += 1 + (pick(0, 3) == 0 ? 1 : 0);
    end
    wait_until(at_edge + 2);
  endtask

  task automatic read_back_bank();
    longint at_edge;

    at_edge = edge_count + 4;
    for (int a = 0; a < 256; a++) begin
      plan_read(at_edge, a, 1'b1);
      at_edge++;
    end
    wait_until(at_edge + 4);
  endtask

  // ==========================================================================
  // Pass groups
  // ==========================================================================

  task automatic plan_reset(longint at_edge, int length, logic [7:0] threshold,
                            logic [2:0] index);
    longint keys[$];

    // Reads just ahead of the reset are dropped too, so none is in flight
    foreach (bus_plan[e]) begin
      if (e >= at_edge || (e >= at_edge - 3 && bus_plan[e].kind == READ)) begin
        keys.push_back(e);
      end
    end
    foreach (keys[k]) begin
      bus_plan.delete(keys[k]);
    end
    keys = {};
    foreach (read_plan[e]) begin
      if (e >= at_edge - 1) begin
        keys.push_back(e);
      end
    end
    foreach (keys[k]) begin
      read_plan.delete(keys[k]);
    end
    keys = {};
    foreach (load_plan[e]) begin
      if (e >= at_edge) begin
        keys.push_back(e);
      end
    end
    foreach (keys[k]) begin
      load_plan.delete(keys[k]);
    end
    keys = {};
    foreach (start_plan[e]) begin
      if (e >= at_edge) begin
        keys.push_back(e);
      end
    end
    foreach (keys[k]) begin
      start_plan.delete(keys[k]);
    end
    keys = {};
    foreach (setting_plan[e]) begin
      if (e >= at_edge) begin
        keys.push_back(e);
      end
    end
    foreach (keys[k]) begin
      setting_plan.delete(keys[k]);
    end

    for (int e = 0; e < length; e++) begin
      reset_plan[at_edge + e] = 1'b1;
    end
    setting_plan[at_edge] = '{1'b0, threshold, index};

    // Outputs may still move in the first two reset cycles
    abort_plan[at_edge]     = 1'b1;
    quiet_plan[at_edge]     = 1'b1;
    quiet_plan[at_edge + 1] = 1'b1;
  endtask

  task automatic run_group(pass_t passes[$], logic [7:0] threshold, logic [2:0] index,
                           int options, int reset_pass = -1, int reset_offset = 0,
                           int reset_length = 0);
    logic signed [5:0] samples[4096];
    longint            slot[WINDOW_WORDS];
    longint            base;
    longint            search_edge;
    longint            start;
    longint            previous;
    longint            word_low;
    longint            word_high;
    longint            load_low;
    longint            load_high;
    longint            load_edge;
    longint            read_edge;
    longint            reset_edge;
    longint            starts[$];
    logic [25:0]       point;
    logic [31:0]       sqerr;
    logic [12:0]       lowrel;
    logic [10:0]       address;
    beat_t             beat;

    base = edge_count + 24;
    if (base < last_pass_start + NEXT_LOAD + 4) begin
      base = last_pass_start + NEXT_LOAD + 4;
    end
    setting_plan[base] = '{1'b0, threshold, index};
    search_edge = base + 8;

    // Beats that the lane must drop
    beat.kind = REPLAY;
    if ((options & GROUP_JUNK) != 0) begin
      for (int e = 1; e <= 6; e++) begin
        beat.addr   = 8'($urandom);
        beat.select = 1'($urandom);
        beat.word   = random_word();
        bus_plan[base + e] = beat;
      end
    end
    if ((options & GROUP_FALSE_START) != 0) begin
      setting_plan[base + 8] = '{1'b1, threshold, index};
      for (int e = 8; e <= 9; e++) begin
        beat.addr   = 8'($urandom);
        beat.select = 1'($urandom);
        beat.word   = random_word();
        bus_plan[base + e] = beat;
      end
      setting_plan[base + 10] = '{1'b0, threshold, index};
      search_edge = base + 14;
    end
    setting_plan[search_edge] = '{1'b1, threshold, index};

    previous = -1;
    foreach (passes[k]) begin

      // Pass start and point load
      if (k == 0) begin
        word_low  = search_edge;
        load_low  = search_edge;
        start     = search_edge + pick(LOAD_TO_START, 24);
      end else begin
        word_low  = previous + LAST_SAMPLE;
        load_low  = previous + NEXT_LOAD;
        start     = previous + NEXT_LOAD + LOAD_TO_START + passes[k].gap;
      end
      word_high = start - 1;
      load_high = start - LOAD_TO_START;

      case (passes[k].timing)
        TIMING_EARLY: begin
          slot[0]   = word_low;
          slot[1]   = word_low + 1;
          load_edge = load_low;
        end
        TIMING_LATE: begin
          slot[0]   = word_high - 1;
          slot[1]   = word_high;
          load_edge = load_high;
        end
        default: begin
          slot[0]   = word_low + pick(0, int'(word_high - word_low) - 1);
          slot[1]   = slot[0] + pick(1, int'(word_high - slot[0]));
          load_edge = load_low + pick(0, int'(load_high - load_low));
        end
      endcase

      // Replay words inside their windows
      for (int i = 2; i < WINDOW_WORDS; i++) begin
        slot[i] = start + WORD_SLOT * (i - 1) + 3;
        if (passes[k].timing == TIMING_LATE) begin
          slot[i] += 15;
        end else if (passes[k].timing == TIMING_RANDOM) begin
          slot[i] += pick(0, 15);
        end
      end
      for (int i = 0; i < WINDOW_WORDS; i++) begin
        address     = passes[k].window + 11'(i);
        beat.kind   = REPLAY;
        beat.addr   = 8'($urandom);
        beat.select = 1'($urandom);
        beat.word   = sector[address];
        bus_plan[slot[i]] = beat;
      end

      // Bank reads ahead of each replay word, as the top fetches them
      for (int i = 0; i < WINDOW_WORDS; i++) begin
        address   = passes[k].window + 11'(i);
        read_edge = free_edge(slot[i] - 4 - pick(0, 2));
        if (read_edge < edge_count + 2) begin
          fail("bench could not place a bank read");
        end
        plan_read(read_edge, int'(address[7:0]), address[10:8] == own_bank);
      end

      load_plan[load_edge] = '{passes[k].centre, passes[k].step, passes[k].first};
      start_plan[start]    = 1'b1;
      starts.push_back(start);

      point = lane_point(passes[k].centre, passes[k].step, passes[k].first, int'(index));
      window_samples(sector, passes[k].window, samples);
      score_point(samples, tsets[point_tset(point)], point, threshold, sqerr, lowrel);
      score_queue.push_back('{start, sqerr, lowrel, passes[k].tag});

      previous = start;
    end
    last_pass_start = previous;

    // Words of a pass that never starts
    if ((options & GROUP_TRAIL) != 0) begin
      for (int i = 0; i < 2; i++) begin
        address = passes[0].window + 11'(i);
        slot[i] = i == 0 ? previous + LAST_SAMPLE + pick(0, 3) : slot[0] + 1 + pick(0, 3);
        beat.kind   = REPLAY;
        beat.addr   = 8'($urandom);
        beat.select = 1'($urandom);
        beat.word   = sector[address];
        bus_plan[slot[i]] = beat;
        plan_read(free_edge(slot[i] - 4), int'(address[7:0]), address[10:8] == own_bank);
      end
    end

    if (reset_pass >= 0) begin
      reset_edge = starts[reset_pass] + reset_offset;
      plan_reset(reset_edge, reset_length, threshold, index);
      wait_until(reset_edge + reset_length);
      if (score_queue.size() != 0) begin
        fail("score expectations left after reset");
        score_queue.delete();
      end
      last_pass_start = -NEXT_LOAD;
      return;
    end

    // Collect the scores and end the search
    while (score_queue.size() > 0 && edge_count < previous + SCORE_WAIT) begin
      @(negedge clk);
    end
    if (score_queue.size() > 0) begin
      fail($sformatf("%0d scores missing, first for the pass at edge %0d", score_queue.size(),
                     score_queue[0].start));
      score_queue.delete();
    end
    setting_plan[edge_count + 2] = '{1'b0, threshold, index};
    wait_edges(4);
  endtask

  // ==========================================================================
  // Reference model checks
  // ==========================================================================

  task automatic expect_value(string what, longint got, longint wanted);
    if (got != wanted) begin
      fail($sformatf("model %s: %0d, expected %0d", what, got, wanted));
    end
  endtask

  // A clean window of a known target, ending in state 0
  task automatic clean_window(output logic [127:0] words[$], output bit bits[4099]);
    logic signed [5:0] stream[$];
    int                level;

    for (int n = 0; n < 4099; n++) begin
      bits[n] = n >= 4096 ? 1'b0 : 1'($urandom);
    end
    for (int n = 0; n < 4096; n++) begin
      level = 0;
      for (int k = 0; k < 4; k++) begin
        level += bits[n + 3 - k] ? target[0][k] : -target[0][k];
      end
      stream.push_back(6'(2 * level));
    end
    pack_load(stream, words);
  endtask

  function automatic logic [255:0] clean_tset();
    logic [255:0] tset;

    tset        = {random_word(), random_word()};
    tset[119:0] = '0;
    tset[9:0]   = 10'd256;
    for (int k = FIR_TAPS; k < 12; k++) begin
      tset[10 * k +: 10] = k % 2 ? 10'h200 : 10'h1ff;
    end
    for (int j = 0; j < 16; j++) begin
      tset[120 + 8 * j +: 8] = 8'(2 * target_level(0, j));
    end
    return tset;
  endfunction

  task automatic check_model();
    logic [127:0]      words[$];
    logic signed [5:0] stream[$];
    logic signed [5:0] samples[4096];
    logic [127:0]      saved[2048];
    logic [255:0]      saved_tsets[64];
    logic [255:0]      tset;
    logic [127:0]      result;
    logic [31:0]       sqerr;
    logic [12:0]       lowrel;
    int                scaled[4096];
    bit                decided[4096];
    int                reliability[4096];
    bit                bits[4099];
    int                passes_run;

    saved       = sector;
    saved_tsets = tsets;

    // Stage arithmetic
    expect_value("gain 7-3", gain_bias(7, -3, 20), 5);
    expect_value("gain -7", gain_bias(-7, 0, 20), -9);
    expect_value("gain low", gain_bias(-32, -32, 255), -128);
    expect_value("gain high", gain_bias(31, 31, 255), 127);
    expect_value("round -129", equalizer_round(-129), -1);
    expect_value("round 127", equalizer_round(127), 0);
    expect_value("round 128", equalizer_round(128), 1);
    expect_value("round high", equalizer_round(200000), 511);
    expect_value("round low", equalizer_round(-200000), -512);
    expect_value("scale -1", detector_scale(-1, 32), -1);
    expect_value("scale high", detector_scale(100, 63), 127);
    expect_value("metric max", branch_metric(127, -128), 255);
    expect_value("metric 3", branch_metric(3, 0), 0);
    expect_value("metric 4", branch_metric(5, 1), 1);

    // Lane points and clamping
    expect_value("lane 0", lane_point(make_point(250, -30, 5, 60), make_point(10, 5, 7, 9), 0, 0),
                 make_point(255, -30, 5, 60));
    expect_value("lane 1", lane_point(make_point(250, -30, 5, 60), make_point(10, 5, 7, 9), 0, 1),
                 make_point(240, -30, 5, 60));
    expect_value("lane 3", lane_point(make_point(250, -30, 5, 60), make_point(10, 5, 7, 9), 0, 3),
                 make_point(250, -32, 5, 60));
    expect_value("lane 2", lane_point(make_point(250, 30, 5, 60), make_point(10, 5, 7, 9), 0, 2),
                 make_point(250, 31, 5, 60));
    expect_value("lane 5", lane_point(make_point(250, -30, 5, 60), make_point(10, 5, 7, 9), 0, 5),
                 make_point(250, -30, 0, 60));
    expect_value("lane 6", lane_point(make_point(250, -30, 5, 60), make_point(10, 5, 7, 9), 0, 6),
                 make_point(250, -30, 5, 63));
    expect_value("lane 7", lane_point(make_point(250, -30, 5, 60), make_point(10, 5, 7, 9), 0, 7),
                 make_point(250, -30, 5, 51));
    expect_value("first 7", lane_point(make_point(250, -30, 5, 60), make_point(10, 5, 7, 9), 1, 7),
                 make_point(250, -30, 5, 60));
    expect_value("first 4", lane_point(make_point(250, -30, 5, 60), make_point(10, 5, 7, 9), 1, 4),
                 make_point(250, -30, 12, 60));

    // Packing and window wrap
    for (int s = 0; s < 22; s++) begin
      stream.push_back(6'(s - 11));
    end
    pack_load(stream, words);
    expect_value("pack words", words.size(), 2);
    expect_value("pack top bits", words[0][127:126], 0);
    expect_value("pack sample 20", $signed(words[0][125:120]), 9);
    expect_value("pack padding", words[1], 128'h0a);
    for (int w = 0; w < 2048; w++) begin
      sector[w] = 128'(w);
    end
    window_samples(sector, 11'd2047, samples);
    expect_value("wrap 0", samples[0], $signed(6'h3f));
    expect_value("wrap 21", samples[21], 0);
    expect_value("wrap 42", samples[42], 1);

    // Zero window and constant window
    for (int w = 0; w < 2048; w++) begin
      sector[w] = '0;
    end
    tset      = '0;
    tset[9:0] = 10'd256;
    window_samples(sector, 11'd100, samples);
    score_point(samples, tset, make_point(16, 0, 0, 32), 8'd1, sqerr, lowrel);
    expect_value("zero sqerr", sqerr, 0);
    expect_value("zero lowrel", lowrel, 4096);
    score_point(samples, tset, make_point(16, 0, 0, 32), 8'd0, sqerr, lowrel);
    expect_value("zero lowrel at 0", lowrel, 0);
    for (int w = 0; w < 2048; w++) begin
      for (int k = 0; k < 21; k++) begin
        sector[w][6 * k +: 6] = 6'd3;
      end
    end
    window_samples(sector, 11'd100, samples);
    score_point(samples, tset, make_point(16, 0, 0, 32), 8'd1, sqerr, lowrel);
    expect_value("three sqerr", sqerr, 4093 * 9);
    expect_value("three lowrel", lowrel, 4096);

    // Clean partial-response window decodes exactly
    clean_window(words, bits);
    for (int w = 0; w < WINDOW_WORDS; w++) begin
      sector[w] = words[w];
    end
    window_samples(sector, 11'd0, samples);
    tset = clean_tset();
    equalize(samples, tset, make_point(16, 0, 0, 32), scaled);
    detect(scaled, tset, decided, reliability);
    for (int i = 0; i < 4096; i++) begin
      if (decided[i] != bits[i]) begin
        fail($sformatf("model clean window: bit %0d decided %0d", i, decided[i]));
        break;
      end
    end
    score_point(samples, tset, make_point(16, 0, 0, 32), 8'd20, sqerr, lowrel);
    expect_value("clean sqerr", sqerr, 0);

    // Search over target sets whose level is t - 20
    for (int w = 0; w < 2048; w++) begin
      sector[w] = '0;
    end
    for (int t = 0; t < 64; t++) begin
      tsets[t] = '0;
      for (int j = 0; j < 16; j++) begin
        tsets[t][120 + 8 * j +: 8] = 8'(t - 20);
      end
    end
    result = run_search_count(sector, tsets, 11'd0, make_point(16, 0, 40, 32),
                              make_point(0, 0, 16, 0), 8'd20, 4'd3, 1'b0, 8'd0, passes_run);
    expect_value("tset search passes", result[119:112], 7);
    expect_value("tset search count", passes_run, 7);
    expect_value("tset search converged", result[120], 1);
    expect_value("tset search winner", result[105:80], make_point(16, 0, 20, 32));
    expect_value("tset search score", result[31:0], 0);
    result = run_search(sector, tsets, 11'd0, make_point(16, 0, 40, 32), make_point(0, 0, 16, 0),
                        8'd3, 4'd3, 1'b0, 8'd0);
    expect_value("limited passes", result[119:112], 3);
    expect_value("limited converged", result[120], 0);
    expect_value("limited winner", result[105:80], make_point(16, 0, 24, 32));
    expect_value("limited score", result[31:0], 16 * 4093);
    expect_value("limited sqerr", result[63:32], 16 * 4093);
    expect_value("limited zero bits", {result[127:121], result[111:106], result[79:77]}, 0);
    result = run_search(sector, tsets, 11'd0, make_point(16, 0, 40, 32), make_point(0, 0, 16, 0),
                        8'd0, 4'd3, 1'b0, 8'd0);
    expect_value("single passes", result[119:112], 1);
    expect_value("single winner", result[105:80], make_point(16, 0, 24, 32));

    // Flat scores halve every step and then converge
    for (int t = 0; t < 64; t++) begin
      tsets[t] = '0;
    end
    result = run_search(sector, tsets, 11'd0, make_point(16, 0, 40, 32), make_point(4, 4, 4, 4),
                        8'd9, 4'd2, 1'b0, 8'd5);
    expect_value("flat passes", result[119:112], 4);
    expect_value("flat converged", result[120], 1);
    expect_value("flat score", result[31:0], 4096 << 2);
    expect_value("flat lowrel", result[76:64], 4096);
    result = run_search(sector, tsets, 11'd0, make_point(16, 0, 40, 32), make_point(4, 4, 4, 4),
                        8'd6, 4'd2, 1'b1, 8'd5);
    expect_value("nostop passes", result[119:112], 6);
    expect_value("nostop converged", result[120], 0);

    sector = saved;
    tsets  = saved_tsets;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic start_bench();
    own_bank = 3'($urandom);
    make_sector();
    for (int t = 0; t < 64; t++) begin
      tsets[t] = make_tset(pick(0, 3) != 0);
    end

    for (int e = 2; e < RESET_EDGES + 2; e++) begin
      reset_plan[edge_count + e] = 1'b1;
    end
    monitor_from = edge_count + RESET_EDGES + 2;
    wait_until(monitor_from + 1);

    load_contents(256, 64, 64);
  endtask

  task automatic test_scores();
    pass_t passes[$];
    int    count;

    for (int group = 0; group < 12; group++) begin
      passes = {};
      count  = pick(1, 4);
      for (int k = 0; k < count; k++) begin
        passes.push_back(random_pass(TIMING_RANDOM, -1));
      end
      run_group(passes, random_threshold(), 3'($urandom), 0);
      if (group % 3 == 2) begin
        load_contents(24, 8, 8);
      end
    end
  endtask

  task automatic test_timing();
    pass_t      passes[$];
    pass_t      pass;
    logic [7:0] threshold;
    logic [2:0] index;

    for (int tag = 1; tag <= 3; tag++) begin
      threshold = random_threshold();
      index     = 3'($urandom);

      // One pass at the earliest, the latest and random edges, back to back
      pass        = random_pass(tag == 2 ? TIMING_LATE : TIMING_EARLY, tag);
      pass.window = 11'(int'(own_bank) * 256 + pick(0, 60));
      pass.gap    = 0;
      passes      = {pass};
      pass.timing = tag == 2 ? TIMING_EARLY : TIMING_LATE;
      passes.push_back(pass);
      pass.timing = TIMING_EARLY;
      passes.push_back(pass);
      pass.timing = TIMING_RANDOM;
      pass.gap    = tag == 3 ? 400 : 30;
      passes.push_back(pass);
      run_group(passes, threshold, index, 0);

      // Same pass alone, words taken at the edge where pass_search rises
      pass.timing = TIMING_EARLY;
      passes      = {pass};
      run_group(passes, threshold, index, 0);
    end
  endtask

  task automatic test_clean();
    pass_t passes[$];
    pass_t repeated;
    pass_t other;

    repeated = random_pass(TIMING_RANDOM, 2);

    // Different passes ahead of the same point, some far off the centre
    for (int k = 0; k < 4; k++) begin
      other = random_pass(TIMING_RANDOM, -1);
      if (k == 1) begin
        other.centre = make_point(255, 31, pick(0, 63), 63);
        other.step   = '0;
      end
      passes.push_back(other);
      passes.push_back(repeated);
    end
    run_group(passes, 8'd24, 3'd5, GROUP_TRAIL);

    // Words while pass_search is low, and after it fell, are dropped
    passes = {repeated};
    run_group(passes, 8'd24, 3'd5, GROUP_JUNK);
    passes = {repeated};
    run_group(passes, 8'd24, 3'd5, GROUP_JUNK | GROUP_FALSE_START);
  endtask

  task automatic test_bank();
    int     address;
    int     recent[$];
    longint at_edge;
    bit     busy;
    bit     reading;
    pass_t  passes[$];

    read_back_bank();

    // Writes and reads to a few addresses in random order
    at_edge = edge_count + 4;
    for (int n = 0; n < 600; n++) begin
      address = pick(0, 7) * 37 % 256;
      reading = 1'b0;
      busy    = 1'b0;
      foreach (recent[r]) begin
        if (recent[r] == address) begin
          busy = 1'b1;
        end
      end
      case (pick(0, 5))
        0, 1: begin
          if (!busy) begin
            sector[{own_bank, 8'(address)}] = {2'b00, 126'(random_word())};
            bus_plan[at_edge] = write_beat(address, sector[{own_bank, 8'(address)}], 1'b1);
          end
        end
        2: begin
          bus_plan[at_edge] = write_beat(address, random_word(), 1'b0);
        end
        3: begin
          plan_read(at_edge, address, 1'b0);
          reading = 1'b1;
        end
        5: begin
        end
        default: begin
          plan_read(at_edge, address, 1'b1);
          reading = 1'b1;
        end
      endcase

      // No write to an address whose read is still in flight
      recent.push_back(reading ? address : -1);
      if (recent.size() > 3) begin
        void'(recent.pop_front());
      end
      at_edge++;
    end
    wait_until(at_edge + 4);

    // Read after write at the next edge
    at_edge = edge_count + 4;
    for (int n = 0; n < 32; n++) begin
      address = pick(0, 255);
      sector[{own_bank, 8'(address)}] = {2'b00, 126'(random_word())};
      bus_plan[at_edge] = write_beat(address, sector[{own_bank, 8'(address)}], 1'b1);
      plan_read(at_edge + 1, address, 1'b1);
      at_edge += 2 + pick(0, 1);
    end
    wait_until(at_edge + 4);
    read_back_bank();

    // Replay uses the rewritten bank
    passes = {};
    for (int k = 0; k < 2; k++) begin
      passes.push_back(random_pass(TIMING_RANDOM, -1));
      passes[k].window = 11'(int'(own_bank) * 256 + pick(0, 60));
    end
    run_group(passes, random_threshold(), 3'($urandom), 0);
  endtask

  task automatic test_reset();
    pass_t      passes[$];
    logic [7:0] threshold;
    logic [2:0] index;
    int         offsets[5] = '{600, LAST_SAMPLE + 6, -2, 4125, 4130};

    foreach (offsets[n]) begin
      threshold = random_threshold();
      index     = 3'($urandom);
      passes    = {random_pass(TIMING_RANDOM, -1), random_pass(TIMING_RANDOM, -1)};
      run_group(passes, threshold, index, 0, n % 2, offsets[n], pick(4, 10));
      wait_edges(pick(0, 2));

      // Contents kept, lane usable straight after
      passes = {random_pass(TIMING_RANDOM, -1)};
      run_group(passes, threshold, index, 0);
      if (n == 1) begin
        read_back_bank();
      end
    end

    // Reset with two words waiting and no pass
    passes = {random_pass(TIMING_LATE, -1)};
    passes[0].gap = 0;
    run_group(passes, random_threshold(), 3'($urandom), 0, 0, 0, 4);
    passes = {random_pass(TIMING_EARLY, -1)};
    run_group(passes, random_threshold(), 3'($urandom), 0);
  endtask

  task automatic test_known();
    logic [127:0] words[$];
    bit           bits[4099];
    logic [255:0] twin;
    pass_t        passes[$];
    pass_t        pass;
    int           zero_base;
    int           clean_base;

    check_model();

    // Zero window away from this lane, clean window in its bank
    zero_base  = int'(own_bank + 3'd4) * 256 + 10;
    clean_base = int'(own_bank) * 256 + 30;
    for (int w = 0; w < WINDOW_WORDS; w++) begin
      sector[zero_base + w] = '0;
    end
    clean_window(words, bits);
    for (int w = 0; w < WINDOW_WORDS; w++) begin
      sector[clean_base + w] = words[w];
    end

    tsets[5]        = {random_word(), random_word()};
    tsets[5][119:0] = {20'hfffff, 90'd0, 10'd256};
    tsets[5][255:120] = {8'($urandom), 128'd0};
    tsets[6]        = clean_tset();
    tsets[7]        = clean_tset();
    twin            = make_tset(1'b1);
    tsets[8]        = twin;
    for (int k = FIR_TAPS; k < 12; k++) begin
      twin[10*k +: 10] = ~twin[10*k +: 10];
    end
    twin[255:248]   = ~twin[255:248];
    tsets[9]        = twin;
    load_contents(256, 0, 0);
    for (int t = 5; t <= 9; t++) begin
      bus_plan[edge_count + 4] = tset_beat(t, 1'b0, tsets[t]);
      bus_plan[edge_count + 5] = tset_beat(t, 1'b1, tsets[t]);
      wait_edges(3);
    end
    wait_edges(4);

    // Hand results ahead of the model
    pass.window = 11'(zero_base);
    pass.centre = make_point(16, 0, 5, 32);
    pass.step   = '0;
    pass.first  = 1'b1;
    pass.timing = TIMING_RANDOM;
    pass.gap    = 10;
    pass.tag    = 10;
    passes.push_back(pass);
    pass.window = 11'(clean_base);
    pass.centre = make_point(16, 0, 6, 32);
    pass.tag    = 11;
    passes.push_back(pass);
    pass.centre = make_point(16, 0, 7, 32);
    passes.push_back(pass);
    pass        = random_pass(TIMING_RANDOM, 12);
    pass.centre[11:6] = 6'd8;
    pass.step   = '0;
    passes.push_back(pass);
    pass.centre[11:6] = 6'd9;
    passes.push_back(pass);
    run_group(passes, 8'd9, 3'($urandom), 0);

    // Reading a missing key would add it, so test for it first
    if (!tag_sqerr.exists(10) || !tag_sqerr.exists(11)) begin
      fail("known windows were not scored");
    end else begin
      if (tag_sqerr[10] !== 0 || tag_lowrel[10] !== 4096) begin
        fail("zero window did not give sqerr 0 and lowrel 4096");
      end
      if (tag_sqerr[11] !== 0) begin
        fail("clean window did not give sqerr 0");
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic finish_bench();
    wait_edges(16);
    if (score_queue.size() != 0) begin
      fail("scores still expected at the end");
    end
    if (read_plan.size() != 0) begin
      fail("bank reads still expected at the end");
    end
    $display("test %s seed %0d: %0d scores and %0d reads checked, score latency %0d, %0d errors",
             test_name, seed, scores_checked, reads_checked, score_latency, errors);
    if (errors == 0 && scores_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    rst_n          = 1'b0;
    bus_valid      = 1'b0;
    bus_kind       = '0;
    bus_addr       = '0;
    bus_word       = '0;
    bank_select    = 1'b0;
    pt_load        = 1'b0;
    pt_centre      = '0;
    pt_step        = '0;
    pt_first       = 1'b0;
    pt_index       = '0;
    pass_start     = 1'b0;
    pass_search    = 1'b0;
    pass_threshold = '0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;

    errors          = 0;
    monitor_from    = 1 << 30;
    last_pass_start = -NEXT_LOAD;
    score_latency   = -1;
    scores_checked  = 0;
    reads_checked   = 0;
    watchdog_edges  = 1000000;
  end

  // Run the sequence from an always block, because Verilator builds code that
  // only an initial block reaches without optimization and the model then
  // runs about thirty times slower
  logic go = 1'b0;

  initial begin
    #1 go = 1'b1;
  end

  always @(posedge go) begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "scores";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    start_bench();
    case (test_name)
      "scores": test_scores();
      "timing": test_timing();
      "clean":  test_clean();
      "bank":   test_bank();
      "reset":  test_reset();
      "known":  test_known();
      default:  fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
