`timescale 1ns/1ps

module rast_tb;

  localparam int SLOTS = 2;
  localparam int FILL_SLOT = 8192;
  localparam int TILE_SLOT = 16384;
  localparam int CONFIG_SLOT = 1024;
  localparam int TILES_MAX = TILE_SLOT / 256;
  localparam int SHADOW_REGS = 18;
  localparam int WINDOW = 12;
  localparam int SATURATE = 1000000;
  localparam int TILE_TIMEOUT = 60000;
  localparam int RING_TIMEOUT = 600;
  localparam int FORMAT_START = 16;
  localparam int FORMAT_GAP = 3;

  localparam logic [5:0] REG_RADIUS = 6'h10;
  localparam logic [5:0] REG_CONTROL = 6'h11;
  localparam logic [5:0] REG_COMMIT = 6'h12;
  localparam logic [5:0] REG_STATUS = 6'h13;
  localparam logic [5:0] REG_COUNT = 6'h14;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic fill_sel = 1'b0;
  logic fill_last = 1'b0;
  logic [63:0] fill_data = '0;
  logic tile_start = 1'b0;
  logic tile_done;
  logic fmt_valid;
  logic fmt_ready = 1'b0;
  logic fmt_last;
  logic [63:0] fmt_data;
  logic [255:0] pass_in = '0;
  logic [255:0] pass_out;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  rast dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_sel       (fill_sel),
    .fill_last      (fill_last),
    .fill_data      (fill_data),
    .tile_start     (tile_start),
    .tile_done      (tile_done),
    .fmt_valid      (fmt_valid),
    .fmt_ready      (fmt_ready),
    .fmt_last       (fmt_last),
    .fmt_data       (fmt_data),
    .pass_in        (pass_in),
    .pass_out       (pass_out),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run control
  string test_name = "workload";
  real period_ns = 0.941;
  real ring_period_ns = 10.0;
  longint unsigned seed = 0;
  int failures = 0;
  longint checks = 0;
  int cycle = 0;
  int ring_edge = 0;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL %s at %0.3f ns, cycle %0d: %s", test_name, $realtime, cycle, message);
    if (failures >= 40) begin
      $display("BENCH FAIL %s stopped after %0d failures and %0d checks", test_name, failures, checks);
      $finish;
    end
  endfunction

  // random numbers, one generator per agent
  longint unsigned random_fill = 0;
  longint unsigned random_format = 0;
  longint unsigned random_pass = 0;
  longint unsigned random_test = 0;

  function automatic longint unsigned step(input longint unsigned state);
    longint unsigned value;
    value = state ^ (state << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  function automatic bit below_percent(input longint unsigned value, input int percent);
    return (value % 100) < longint'(percent);
  endfunction

  function automatic int pick(input int low, input int high);
    random_test = step(random_test);
    return low + int'(random_test % longint'(high - low + 1));
  endfunction

  function automatic logic [31:0] random_word();
    random_test = step(random_test);
    return random_test[43:12];
  endfunction

  function automatic real phase_ns(input real period);
    return period * (0.05 + 0.9 * real'(pick(0, 999)) / 1000.0);
  endfunction

  // clocks, with the halves rounded to the time precision so that the period is exact
  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'(longint'(period_ns * 500.0)) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    #(2.37);
    forever begin
      ring_clk = ~ring_clk;
      #(ring_period_ns / 2.0);
    end
  end

  // case storage, where bits 67, 131, 35 and 11 mark entries that no file line wrote
  logic [67:0] fill_mem [0:SLOTS*FILL_SLOT-1];
  logic [131:0] tile_mem [0:SLOTS*TILE_SLOT-1];
  logic [35:0] config_mem [0:SLOTS*CONFIG_SLOT-1];
  logic [11:0] status_mem [0:SLOTS*TILES_MAX-1];
  int set_begin [0:SLOTS*TILES_MAX-1];
  string case_name [SLOTS];
  int case_sets [SLOTS];
  int case_configs [SLOTS];
  bit case_status [SLOTS];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(input int slot, input string name, output bit ok);
    string folder;
    int words;
    int lines;
    int sets;
    int configs;
    int statuses;
    folder = {"tests/cases/", name, "/"};
    ok = 0;
    case_name[slot] = name;
    case_sets[slot] = 0;
    case_configs[slot] = 0;
    case_status[slot] = 0;
    if (!file_exists({folder, "fill.hex"}) || !file_exists({folder, "tiles.hex"})) begin
      fail($sformatf("case %s has no fill.hex or tiles.hex", name));
      return;
    end
    for (int i = 0; i < FILL_SLOT; i++)
      fill_mem[slot*FILL_SLOT + i] = {4'h8, 64'h0};
    for (int i = 0; i < TILE_SLOT; i++)
      tile_mem[slot*TILE_SLOT + i] = {4'h8, 128'h0};
    for (int i = 0; i < CONFIG_SLOT; i++)
      config_mem[slot*CONFIG_SLOT + i] = {4'h8, 32'h0};
    for (int i = 0; i < TILES_MAX; i++)
      status_mem[slot*TILES_MAX + i] = 12'h800;
    $readmemh({folder, "fill.hex"}, fill_mem, slot*FILL_SLOT);
    $readmemh({folder, "tiles.hex"}, tile_mem, slot*TILE_SLOT);
    if (file_exists({folder, "config.hex"}))
      $readmemh({folder, "config.hex"}, config_mem, slot*CONFIG_SLOT);
    if (file_exists({folder, "status.hex"})) begin
      $readmemh({folder, "status.hex"}, status_mem, slot*TILES_MAX);
      case_status[slot] = 1;
    end

    words = 0;
    while (words < FILL_SLOT && !fill_mem[slot*FILL_SLOT + words][67])
      words++;
    lines = 0;
    while (lines < TILE_SLOT && !tile_mem[slot*TILE_SLOT + lines][131])
      lines++;
    configs = 0;
    while (configs < CONFIG_SLOT && !config_mem[slot*CONFIG_SLOT + configs][35])
      configs++;
    statuses = 0;
    while (statuses < TILES_MAX && !status_mem[slot*TILES_MAX + statuses][11])
      statuses++;
    if (words == FILL_SLOT || lines == TILE_SLOT || configs == CONFIG_SLOT) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      return;
    end

    // fill words into bin sets
    sets = 0;
    for (int i = 0; i < words; i++) begin
      if (i == 0 || fill_mem[slot*FILL_SLOT + i - 1][64]) begin
        if (sets == TILES_MAX) begin
          fail($sformatf("case %s has more than %0d bin sets", name, TILES_MAX));
          return;
        end
        set_begin[slot*TILES_MAX + sets] = slot*FILL_SLOT + i;
        sets++;
      end
    end
    if (words == 0 || !fill_mem[slot*FILL_SLOT + words - 1][64]) begin
      fail($sformatf("case %s: fill.hex does not end with fill_last", name));
      return;
    end
    if (lines != 256 * sets) begin
      fail($sformatf("case %s: %0d bin sets but %0d lines in tiles.hex", name, sets, lines));
      return;
    end
    if (case_status[slot] && statuses != sets) begin
      fail($sformatf("case %s: %0d bin sets but %0d lines in status.hex", name, sets, statuses));
      return;
    end
    case_sets[slot] = sets;
    case_configs[slot] = configs;
    ok = 1;
    $display("INFO case %s: %0d fill words, %0d tiles, %0d configuration writes", name, words, sets, configs);
  endtask

  // bench bin sets
  // edge 0 gives d far below -4 blur widths at every pixel, so a group that a feature on it
  // touches reads 255 in every lane and any other group reads 0, as the walker rules alone
  // decide. edge 1 lies far above 4 blur widths, and a feature on it adds no coverage
  localparam logic [63:0] FULL_EDGE = {18'h0, 1'b1, 1'b0, 20'h80000, 12'h0, 12'h0};
  localparam logic [63:0] CLEAR_EDGE = {18'h0, 1'b1, 1'b0, 20'h7FFFF, 12'h0, 12'h0};
  localparam int BOX_EDGES = 2;
  localparam int FEATURES_MAX = 128;

  int box_words [SLOTS];

  function automatic logic [63:0] box_feature(input int x0, input int y0, input int x1, input int y1,
                                              input int first = 0);
    return {3'b000, 9'd1, 8'(first), 11'(y1), 11'(x1), 11'(y0), 11'(x0)};
  endfunction

  function automatic int group_low(input int low, input int radius);
    return (low - radius + 256) >>> 5;
  endfunction

  function automatic int group_high(input int high, input int radius);
    return (high + radius + 256) >>> 5;
  endfunction

  function automatic void box_clear(input int slot, input string name);
    for (int i = 0; i < FILL_SLOT; i++)
      fill_mem[slot*FILL_SLOT + i] = {4'h8, 64'h0};
    for (int i = 0; i < TILE_SLOT; i++)
      tile_mem[slot*TILE_SLOT + i] = {4'h8, 128'h0};
    case_name[slot] = name;
    case_sets[slot] = 0;
    case_configs[slot] = 0;
    case_status[slot] = 0;
    box_words[slot] = 0;
  endfunction

  function automatic void box_set(input int slot, input logic [63:0] features [$], input int radius);
    int base;
    int tile;
    int x0;
    int y0;
    int x1;
    int y1;
    int column_first;
    int column_last;
    int row_first;
    int row_last;
    int edges;
    bit touched [0:255];
    edges = BOX_EDGES;
    base = slot*FILL_SLOT + box_words[slot];
    tile = case_sets[slot];
    set_begin[slot*TILES_MAX + tile] = base;
    fill_mem[base] = {2'b00, 1'b0, 1'b0, FULL_EDGE};
    fill_mem[base + 1] = {2'b00, 1'b0, features.size() == 0, CLEAR_EDGE};
    foreach (features[i])
      fill_mem[base + BOX_EDGES + i] = {2'b00, 1'b1, i == features.size() - 1, features[i]};
    box_words[slot] += BOX_EDGES + features.size();
    case_sets[slot]++;

    for (int g = 0; g < 256; g++)
      touched[g] = 1'b0;
    foreach (features[i]) begin
      x0 = int'(signed'(features[i][10:0]));
      y0 = int'(signed'(features[i][21:11]));
      x1 = int'(signed'(features[i][32:22]));
      y1 = int'(signed'(features[i][43:33]));
      column_first = group_low(x0, radius);
      column_last = group_high(x1, radius);
      row_first = group_low(y0, radius);
      row_last = group_high(y1, radius);
      if (i >= FEATURES_MAX || features[i][51:44] != 8'd0)
        continue;
      if (features[i][60:52] == 9'd0 || x0 > x1 || y0 > y1 || int'(features[i][51:44]) + int'(features[i][60:52]) > edges)
        continue;
      if (column_last < 0 || column_first > 15 || row_last < 0 || row_first > 15)
        continue;
      for (int r = (row_first < 0 ? 0 : row_first); r <= (row_last > 15 ? 15 : row_last); r++)
        for (int c = (column_first < 0 ? 0 : column_first); c <= (column_last > 15 ? 15 : column_last); c++)
          touched[16*r + c] = 1'b1;
    end
    for (int g = 0; g < 256; g++)
      tile_mem[slot*TILE_SLOT + tile*256 + g] = {4'h0, touched[g] ? {128{1'b1}} : 128'h0};
  endfunction

  // boxes one step either side of the walker limits in x, then in y (a box inverted by one
  // eighth, a widened box that ends on the last eighth of a group, and one that ends just
  // before the tile with an odd radius)
  function automatic void box_limits(input int slot, input int radius);
    logic [63:0] features [$];
    features.push_back(box_feature(-99, 0, -100, 0));
    features.push_back(box_feature(64, -200, 64, -200));
    features.push_back(box_feature(-400, 200, -320, 200));
    features.push_back(box_feature(0, -99, 0, -100));
    features.push_back(box_feature(200, 64, 200, 64));
    features.push_back(box_feature(200, -400, 200, -320));
    box_set(slot, features, radius);
  endfunction

  // every feature covers the whole tile with one edge, so a feature ends in every walk cycle
  function automatic void box_flood(input int slot, input int count);
    logic [63:0] features [$];
    for (int i = 0; i < count; i++)
      features.push_back(box_feature(-1024, -1024, 1023, 1023));
    box_set(slot, features, 64);
  endfunction

  // feature i alone touches one group of a checkerboard, with its widened box on the edges of
  // that group, and flip mirrors the rows and columns so that every bound bit of every range
  // table entry takes both values. the two full-tile words after the 128th feature are dropped
  function automatic void box_checkerboard(input int slot, input bit flip, input int radius);
    logic [63:0] features [$];
    int row;
    int column;
    for (int i = 0; i < FEATURES_MAX; i++) begin
      row = i / 8;
      column = 2 * (i % 8) + row % 2;
      if (flip) begin
        row = 15 - row;
        column = 15 - column;
      end
      features.push_back(box_feature(32*column - 256 + radius, 32*row - 256 + radius,
                                     32*column - 225 - radius, 32*row - 225 - radius));
    end
    features.push_back(box_feature(-1024, -1024, 1023, 1023));
    features.push_back(box_feature(-1024, -1024, 1023, 1023));
    box_set(slot, features, radius);
  endfunction

  // group 0 stays open until the range table is built, so its one-edge feature waits for the
  // end of the group before it issues, right after a feature that adds nothing
  function automatic void box_first_wait(input int slot, input int radius);
    logic [63:0] features [$];
    features.push_back(box_feature(-250, -250, -250, -250, 1));
    features.push_back(box_feature(-250, -250, -250, -250));
    for (int i = 0; i < 96; i++)
      features.push_back(box_feature(32 * (i % 8) - 16, 32 * (i / 8) - 112, 32 * (i % 8) - 16, 32 * (i / 8) - 112));
    box_set(slot, features, radius);
  endfunction

  function automatic int set_id(input int slot, input int tile);
    return slot * TILES_MAX + tile;
  endfunction

  function automatic string set_label(input int id);
    return $sformatf("case %s tile %0d", case_name[id / TILES_MAX], id % TILES_MAX);
  endfunction

  function automatic logic [127:0] expected_word(input int id, input int group);
    logic [131:0] line;
    line = tile_mem[(id / TILES_MAX) * TILE_SLOT + (id % TILES_MAX) * 256 + group];
    return line[127:0];
  endfunction

  // reset phases, counted in edges of each domain after its pin changes
  int core_low = 0;
  int core_high = 0;
  int core_epoch = 0;
  bit core_seen_reset = 1'b0;
  bit core_long_reset = 1'b0;
  bit core_up = 1'b0;
  int ring_low = 0;
  int ring_high = 0;
  int ring_epoch = 0;
  bit ring_seen_reset = 1'b0;
  bit ring_up = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      core_low <= core_low + 1;
      core_high <= 0;
      if (core_low + 1 == 5) begin
        core_epoch <= core_epoch + 1;
        core_seen_reset <= 1'b1;
        core_long_reset <= 1'b1;
      end
    end else begin
      core_low <= 0;
      if (core_high == 0 && core_low > 0 && core_low < 5)
        core_long_reset <= 1'b0;
      if (core_high < SATURATE)
        core_high <= core_high + 1;
      if (core_seen_reset && core_high + 1 >= 7)
        core_up <= 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low <= ring_low + 1;
      ring_high <= 0;
      if (ring_low + 1 == 5) begin
        ring_epoch <= ring_epoch + 1;
        ring_seen_reset <= 1'b1;
      end
    end else begin
      ring_low <= 0;
      if (ring_high < SATURATE)
        ring_high <= ring_high + 1;
      if (ring_seen_reset && ring_high + 1 >= 7)
        ring_up <= 1'b1;
    end
  end

  // edges since the pin fell (n) or rose (m), as seen at the current edge
  function automatic int core_n();
    return rst_n ? 0 : core_low + 1;
  endfunction

  function automatic int core_m();
    return rst_n ? core_high + 1 : 0;
  endfunction

  function automatic int ring_n();
    return ring_rst_n ? 0 : ring_low + 1;
  endfunction

  function automatic int ring_m();
    return ring_rst_n ? ring_high + 1 : 0;
  endfunction

  // a pulse shorter than five edges, seen at the first edge after its release
  function automatic bit core_short_release();
    return rst_n && core_high == 0 && core_low > 0 && core_low < 5;
  endfunction

  // the bench forgets the core's state at the fifth edge of a reset, or at the end of a short one
  function automatic bit core_cleared();
    return core_n() == 5 || core_short_release();
  endfunction

  // ports must be quiet from the fifth edge after assertion to the fourth after release
  function automatic bit core_quiet();
    int n;
    int m;
    n = core_n();
    m = core_m();
    if (n >= 5)
      return 1'b1;
    if (n != 0 || m > 4 || !core_seen_reset)
      return 1'b0;
    return (m == 1) ? (core_low >= 5) : core_long_reset;
  endfunction

  // the three edges after assertion still see registers loaded before the reset acted
  function automatic bit core_normal();
    int n;
    int m;
    n = core_n();
    m = core_m();
    return core_up && ((n == 0 && m >= 7) || (n >= 1 && n <= 3));
  endfunction

  function automatic string core_phase();
    if (rst_n)
      return $sformatf("edge %0d after rst_n rose", core_m());
    return $sformatf("edge %0d after rst_n fell", core_n());
  endfunction

  // passthrough
  logic [255:0] pass_history [0:7];
  int pass_edges = 0;
  int pass_errors = 0;
  int pass_latency_seen [0:6];

  always @(posedge clk) begin : pass_agent
    int latency;
    logic [255:0] pass_word;
    pass_history[pass_edges % 8] = pass_in;
    if (pass_edges >= 6 && !scan_en) begin
      checks++;
      latency = 6;
      for (int d = 5; d >= 0; d--)
        if (pass_out === pass_history[(pass_edges - d) % 8])
          latency = d;
      pass_latency_seen[latency]++;
      if (latency != 2) begin
        pass_errors++;
        if (pass_errors <= 4 && latency == 6)
          fail($sformatf("pass_out %h is not pass_in of two edges earlier %h, nor of any of the last five edges",
                         pass_out[63:0], pass_history[(pass_edges - 2) % 8][63:0]));
        else if (pass_errors <= 4)
          fail($sformatf("pass_out %h is pass_in of %0d edges earlier, not of two", pass_out[63:0], latency));
      end
    end
    pass_edges++;
    for (int i = 0; i < 4; i++) begin
      random_pass = step(random_pass);
      pass_word[64*i +: 64] = random_pass;
    end
    pass_in <= pass_word;
  end

  // fill port
  int fill_queue [$];
  int filled_queue [$];
  int fill_set = -1;
  int fill_word = 0;
  int fill_gap_percent = 0;
  int fill_words_taken = 0;
  int fill_sets_taken = 0;
  int fill_skid_words = 0;
  int fill_state = 0;
  bit fill_previous_transfer = 1'b0;
  int begins = 0;
  int begin_cycle = 0;

  // start requests
  int start_budget = 0;
  int start_outstanding = 2;
  int start_pulses = 0;
  int starts_effective = 0;
  int starts_dropped = 0;
  int start_reset_pulses = 0;
  bit start_at_release = 1'b0;

  // tiles and formatter
  int done_queue [$];
  int dones = 0;
  int done_cycles [$];
  int sent_cycles [$];
  bit done_previous = 1'b0;
  int beat = 0;
  int beat_errors = 0;
  int tiles_sent = 0;
  int tiles_sent_total = 0;
  int format_tile_limit = SATURATE;
  int tiles_checked = 0;
  int format_ready_percent = 100;
  bit format_hold = 1'b0;
  logic [64:0] format_held = '0;
  int format_ready_run = 0;
  bit format_follows = 1'b0;
  int format_wait = 0;
  int format_gap = 0;
  int count_at_reset = 0;
  bit expect_overrun = 1'b0;

  always @(posedge clk) begin : fill_agent
    bit transfer;
    bit skid_edge;
    logic [67:0] word;
    transfer = fill_valid && fill_ready;
    skid_edge = (fill_state == 1);

    if (core_m() == 6) begin
      checks++;
      if (fill_ready !== 1'b1)
        fail("fill_ready did not rise by the fifth edge after rst_n was released");
    end

    if (core_normal()) begin
      case (fill_state)
        1: begin
          checks++;
          if (fill_ready !== 1'b1)
            fail("fill_ready fell at the edge after the word with fill_last, where one more word may be taken");
          fill_state = 2;
        end
        2: begin
          checks++;
          if (fill_ready !== 1'b0)
            fail("fill_ready is still high two edges after the word with fill_last was taken");
          fill_state = 3;
        end
        3: begin
          if (fill_ready === 1'b1) begin
            begins++;
            begin_cycle = cycle;
            checks++;
            if (begins > starts_effective)
              fail($sformatf("fill_ready rose (tile begin %0d) with only %0d tile_start requests taken",
                             begins, starts_effective));
            fill_state = 0;
          end
        end
        default: begin
          checks++;
          if (fill_previous_transfer && fill_ready !== 1'b1)
            fail("fill_ready fell while fill_valid was high and no fill_last had been taken");
        end
      endcase

    end

    // a word taken around a reset still moves the bench on, and the reset then drops it
    if (transfer && core_seen_reset && !core_quiet()) begin
      if (fill_set < 0) begin
        fail("bench: a fill word was taken that the bench did not offer");
      end else begin
        word = fill_mem[fill_word];
        fill_words_taken++;
        if (skid_edge)
          fill_skid_words++;
        if (word[64]) begin
          filled_queue.push_back(fill_set);
          fill_sets_taken++;
          fill_set = -1;
          if (fill_state == 0 && core_normal())
            fill_state = 1;
        end else begin
          fill_word++;
        end
      end
    end

    if (core_cleared()) begin
      fill_queue.delete();
      filled_queue.delete();
      fill_set = -1;
      fill_state = 0;
      fill_sets_taken = 0;
      begins = 0;
    end

    if (core_quiet()) begin
      checks++;
      if (fill_ready !== 1'b0)
        fail({"fill_ready is high while the core is in reset, ", core_phase()});
    end
    fill_previous_transfer = transfer && core_normal();

    if (fill_set < 0 && fill_queue.size() > 0) begin
      fill_set = fill_queue.pop_front();
      fill_word = set_begin[fill_set];
    end
    if (fill_set >= 0) begin
      word = fill_mem[fill_word];
      random_fill = step(random_fill);
      fill_valid <= !below_percent(random_fill, fill_gap_percent);
      fill_sel <= word[65];
      fill_last <= word[64];
      fill_data <= word[63:0];
    end else begin
      fill_valid <= 1'b0;
      fill_sel <= 1'b0;
      fill_last <= 1'b0;
    end
  end

  always @(posedge clk) begin : start_agent
    int n;
    int m;
    n = core_n();
    m = core_m();
    if (tile_start && n == 0 && m >= 5)
      starts_effective++;
    if (core_cleared()) begin
      start_pulses = 0;
      starts_effective = 0;
      starts_dropped = 0;
      start_budget = 0;
      expect_overrun = 1'b0;
    end

    if (tile_start) begin
      tile_start <= 1'b0;
    end else if (start_reset_pulses > 0 && n >= 5) begin
      tile_start <= 1'b1;
      start_reset_pulses--;
    end else if (start_at_release && n == 0 && m == 4) begin
      tile_start <= 1'b1;
      start_at_release = 1'b0;
      start_pulses++;
      start_budget++;
    end else if (core_up && n == 0 && m >= 4 && !start_at_release && start_pulses < start_budget &&
                 start_pulses - starts_dropped - dones < start_outstanding) begin
      tile_start <= 1'b1;
      start_pulses++;
    end
  end

  always @(posedge clk) begin : tile_agent
    int id;
    logic [127:0] word;
    logic [63:0] expected;
    bit expected_last;
    bit taken;
    taken = 1'b0;
    format_ready_run = (fmt_ready === 1'b1) ? format_ready_run + 1 : 0;

    if (core_quiet()) begin
      checks++;
      if (tile_done !== 1'b0 || fmt_valid !== 1'b0)
        fail($sformatf("tile_done %b fmt_valid %b while the core is in reset, %s", tile_done, fmt_valid, core_phase()));
    end

    if (core_normal()) begin
      checks++;
      if ($isunknown({tile_done, fmt_valid, fmt_last, fill_ready, ring_out_valid}))
        fail("a control output is unknown");
      if (tile_done === 1'b1) begin
        checks++;
        if (done_previous)
          fail("tile_done is high for more than one cycle");
        dones++;
        done_cycles.push_back(cycle);
        if (filled_queue.size() == 0)
          fail("tile_done without a complete bin set");
        else
          done_queue.push_back(filled_queue.pop_front());
      end

      if (format_hold) begin
        checks++;
        if (fmt_valid !== 1'b1 || {fmt_last, fmt_data} !== format_held)
          fail($sformatf("formatter beat changed before it was taken: held last %0d data %h, now valid %b last %b data %h",
                         format_held[64], format_held[63:0], fmt_valid, fmt_last, fmt_data));
      end

      // the reads run ahead of the port, so once fmt_ready has been high for a few cycles the
      // beats of a tile leave back to back
      if (format_follows && format_ready_run >= 8) begin
        checks++;
        if (fmt_valid !== 1'b1)
          fail($sformatf("no formatter beat %0d in the cycle after beat %0d was taken, with fmt_ready high for %0d cycles",
                         beat, beat - 1, format_ready_run));
      end

      // resuming after fmt_ready was low
      if (done_queue.size() > 0 && format_wait >= FORMAT_START && fmt_ready === 1'b1 && fmt_valid !== 1'b1) begin
        format_gap++;
        checks++;
        if (format_gap == FORMAT_GAP + 1)
          fail($sformatf("fmt_valid low for %0d cycles with fmt_ready high while beat %0d of a completed tile waits",
                         format_gap, beat));
      end else begin
        format_gap = 0;
      end

      if (fmt_valid === 1'b1 && done_queue.size() == 0) begin
        fail("fmt_valid is high with no completed tile to send");
      end else if (fmt_valid === 1'b1 && fmt_ready) begin
        taken = 1'b1;
        id = done_queue[0];
        word = expected_word(id, beat / 2);
        expected = beat[0] ? word[127:64] : word[63:0];
        expected_last = (beat == 511);
        checks++;
        if (fmt_data !== expected || fmt_last !== expected_last) begin
          beat_errors++;
          if (beat_errors <= 4)
            fail($sformatf("%s beat %0d (group %0d, lanes %0d to %0d): expected data %h last %0d, got data %h last %b",
                           set_label(id), beat, beat / 2, beat[0] ? 8 : 0, beat[0] ? 15 : 7,
                           expected, expected_last, fmt_data, fmt_last));
        end
        beat++;
        if (beat == 512) begin
          if (beat_errors > 4)
            fail($sformatf("%s: %0d of 512 beats differ", set_label(id), beat_errors));
          else if (beat_errors == 0)
            tiles_checked++;
          void'(done_queue.pop_front());
          sent_cycles.push_back(cycle);
          tiles_sent++;
          tiles_sent_total++;
          beat = 0;
          beat_errors = 0;
        end
      end
      format_hold = (fmt_valid === 1'b1) && !fmt_ready;
      format_held = {fmt_last, fmt_data};
      format_follows = taken && beat != 0;
      done_previous = (tile_done === 1'b1);
      if (done_queue.size() == 0 || (taken && beat == 0))
        format_wait = 0;
      else if (format_wait < SATURATE)
        format_wait++;
    end else begin
      format_hold = 1'b0;
      format_follows = 1'b0;
      done_previous = 1'b0;
      format_wait = 0;
      format_gap = 0;
    end

    if (core_n() >= 1 && core_n() <= 4)
      count_at_reset = dones % 65536;
    if (core_cleared()) begin
      done_queue.delete();
      dones = 0;
      tiles_sent = 0;
      beat = 0;
      beat_errors = 0;
    end

    random_format = step(random_format);
    fmt_ready <= below_percent(random_format, format_ready_percent) && tiles_sent_total < format_tile_limit;
  end

  // ring
  logic [31:0] ring_send_data [$];
  int ring_send_seq [$];
  int ring_seq = 0;
  int ring_in_seq = -1;
  logic [31:0] ring_reply [int];
  bit ring_reply_left [int];
  bit ring_keep [int];
  bit ring_history_valid [0:7];
  logic [31:0] ring_history_data [0:7];
  int ring_history_seq [0:7];
  int ring_history_class [0:7];
  logic [15:0] shadow_value [0:SHADOW_REGS-1];
  bit shadow_known [0:SHADOW_REGS-1];
  bit idle_known = 1'b0;
  int commit_edge = -10;
  int ring_packets = 0;
  bit ring_fall_packet = 1'b0;
  logic [31:0] ring_fall_data = '0;
  bit ring_reset_packet = 1'b0;
  logic [31:0] ring_reset_data = '0;
  bit ring_mark_commit = 1'b0;
  real ring_commit_time = 0.0;
  bit ring_direct_low = 1'b0;

  // expected tile count and status
  int count_history [0:63];
  int core_ring_low = 0;
  int core_ring_high = 0;
  bit core_reset_period = 1'b0;
  int old_count_low = 0;
  int old_count_high = 0;
  bit count_zero_seen = 1'b0;
  int ring_release_edge = -100;

  function automatic logic [31:0] ring_packet(input bit write, input int hop, input logic [5:0] address,
                                              input bit response, input bit refused, input logic [3:0] zero,
                                              input logic [15:0] data);
    return {write, 3'(hop), address, response, refused, zero, data};
  endfunction

  function automatic logic [15:0] register_mask(input logic [5:0] address);
    if (address < 6'h10)
      return 16'h003F;
    if (address == REG_RADIUS)
      return 16'h01FF;
    if (address == REG_CONTROL)
      return 16'h0003;
    if (address == REG_COMMIT)
      return 16'h0001;
    if (address == REG_STATUS)
      return 16'h000F;
    if (address == REG_COUNT)
      return 16'hFFFF;
    return 16'h0000;
  endfunction

  function automatic bit count_in_window(input int value, input int low, input int high);
    return value >= (low % 65536) && value <= (high % 65536);
  endfunction

  function automatic void check_taken(input logic [31:0] packet, input logic [31:0] reply, input int sample_edge);
    logic [5:0] address;
    logic [15:0] value;
    bit after_commit;
    int low;
    int high;
    address = packet[27:22];
    value = reply[15:0];
    after_commit = (sample_edge == commit_edge + 1);
    checks++;
    if (reply[31:22] !== packet[31:22] || reply[21] !== 1'b1 || reply[19:16] !== packet[19:16]) begin
      fail($sformatf("ring packet %h taken by the node left as %h (write, hop, address and bits 19:16 kept, response set)",
                     packet, reply));
      return;
    end

    if (!packet[31]) begin
      if (reply[20] !== 1'b0)
        fail($sformatf("ring read %h was refused: %h", packet, reply));
      if ((value & ~register_mask(address)) !== 16'h0)
        fail($sformatf("ring read of address %h returned %h with unnamed bits set", address, value));
      if (address < 6'(SHADOW_REGS)) begin
        if (shadow_known[int'(address)] && value !== shadow_value[int'(address)])
          fail($sformatf("ring read of shadow register %h: expected %h, got %h", address, shadow_value[int'(address)], value));
      end else if (address == REG_COMMIT) begin
        if (after_commit && value[0] !== 1'b1)
          fail("commit read right after an accepted commit returned busy 0");
        else if (idle_known && value[0] !== 1'b0)
          fail("commit read returned busy 1 with no commit in progress");
        if (value[0] === 1'b0)
          idle_known = 1'b1;
      end else if (address == REG_STATUS) begin
        if (core_ring_low > WINDOW && value[3:0] !== 4'b1000)
          fail($sformatf("status read during a core reset returned %h, expected core_in_reset alone (8)", value));
        if (core_ring_high > WINDOW && core_up && value[3] !== 1'b0)
          fail($sformatf("status read long after the core reset ended returned %h with core_in_reset set", value));
      end else if (address == REG_COUNT) begin
        low = count_history[(sample_edge - WINDOW) & 63];
        high = count_history[(sample_edge + 2) & 63];
        if (core_reset_period) begin
          if (count_at_reset > old_count_high)
            old_count_high = count_at_reset;
          // the ring holds its copy over the reset, so only the count from before it is read
          if (core_ring_low > WINDOW && !count_in_window(int'(value), old_count_low, old_count_high)) begin
            fail($sformatf("tile_count read during a core reset returned %0d, expected the count before the reset (%0d to %0d)",
                           value, old_count_low, old_count_high));
          end else if (value == 0) begin
            count_zero_seen = 1'b1;
          end else if (count_zero_seen) begin
            fail($sformatf("tile_count read during or after a core reset returned %0d after it had returned 0", value));
          end else if (!count_in_window(int'(value), old_count_low, old_count_high)) begin
            fail($sformatf("tile_count read during or after a core reset returned %0d, expected 0 or the count before the reset (%0d to %0d)",
                           value, old_count_low, old_count_high));
          end
        end else if (!count_in_window(int'(value), low, high) &&
                     !(value == 0 && ring_edge - ring_release_edge <= WINDOW)) begin
          fail($sformatf("tile_count read returned %0d, expected %0d to %0d", value, low, high));
        end
      end
      return;
    end

    if (reply[15:0] !== packet[15:0])
      fail($sformatf("ring write %h left with its data changed: %h", packet, reply));
    if (address <= REG_COMMIT) begin
      if (after_commit && reply[20] !== 1'b1)
        fail($sformatf("ring write %h right after an accepted commit was not refused", packet));
      else if (idle_known && reply[20] !== 1'b0)
        fail($sformatf("ring write %h was refused with no commit in progress", packet));
      if (reply[20] === 1'b0) begin
        if (address < 6'(SHADOW_REGS)) begin
          shadow_value[int'(address)] = packet[15:0] & register_mask(address);
          shadow_known[int'(address)] = 1'b1;
        end else if (packet[0]) begin
          idle_known = 1'b0;
          commit_edge = sample_edge;
        end
      end
    end else begin
      if (reply[20] !== 1'b1)
        fail($sformatf("ring write %h to a read-only or unmapped address was not refused", packet));
    end
  endfunction

  always @(posedge ring_clk) begin : ring_agent
    int slot;
    int old_slot;
    int n;
    int m;
    int kind;
    logic [31:0] packet;
    logic [31:0] expected;
    n = ring_n();
    m = ring_m();

    // core reset seen by the ring
    if (!rst_n) begin
      if (core_ring_low == 0) begin
        old_count_low = count_history[(ring_edge - WINDOW) & 63];
        old_count_high = count_history[(ring_edge - 1) & 63];
        count_zero_seen = 1'b0;
      end
      core_ring_low++;
      core_ring_high = 0;
      core_reset_period = core_up;
    end else begin
      core_ring_low = 0;
      if (core_ring_high < SATURATE)
        core_ring_high++;
      if (core_ring_high > WINDOW)
        core_reset_period = 1'b0;
    end
    count_history[ring_edge & 63] = dones % 65536;
    if (n == 5) begin
      idle_known = 1'b1;
      commit_edge = -10;
    end
    if (m == 5)
      ring_release_edge = ring_edge;

    // class of what the node samples now (0 must leave, 1 may leave, 2 must be dropped)
    slot = ring_edge & 7;
    ring_history_valid[slot] = ring_in_valid;
    ring_history_data[slot] = ring_in_data;
    ring_history_seq[slot] = ring_in_seq;
    if (n >= 1)
      kind = (n <= 2) ? 0 : (n == 3) ? 1 : 2;
    else
      kind = (m <= 3) ? 2 : (m == 4) ? 1 : 0;

    // in test mode the pin resets the node at this edge, and the packet sampled one edge
    // earlier is lost with the output register
    if (test_mode) begin
      kind = ring_rst_n ? 0 : 2;
      if (!ring_rst_n && ring_history_class[(ring_edge - 1) & 7] == 0)
        ring_history_class[(ring_edge - 1) & 7] = 1;
      if (ring_direct_low) begin
        checks++;
        if (ring_out_valid !== 1'b0)
          fail("ring_out_valid is high in the cycle after a ring edge with ring_rst_n low in test mode");
      end
    end
    ring_direct_low = test_mode && !ring_rst_n;
    ring_history_class[slot] = kind;

    // what leaves now was sampled two edges ago
    old_slot = (ring_edge - 2) & 7;
    if (ring_up || (ring_seen_reset && (n >= 6 || (n == 0 && m <= 4)))) begin
      if (ring_edge >= 2 && ring_history_valid[old_slot]) begin
        packet = ring_history_data[old_slot];
        kind = ring_history_class[old_slot];
        checks++;
        if (ring_out_valid !== 1'b1) begin
          if (kind == 0)
            fail($sformatf("ring packet %h sampled at ring edge %0d did not leave one ring cycle later",
                           packet, ring_edge - 2));
          if (ring_keep.exists(ring_history_seq[old_slot])) begin
            ring_reply_left[ring_history_seq[old_slot]] = 1'b0;
            ring_reply[ring_history_seq[old_slot]] = '0;
          end
        end else begin
          if (kind == 2)
            fail($sformatf("ring packet %h sampled inside the ring reset window left as %h", packet, ring_out_data));
          ring_packets++;
          if (packet[21]) begin
            checks++;
            if (ring_out_data !== packet)
              fail($sformatf("ring response %h left changed as %h", packet, ring_out_data));
          end else if (packet[30:28] != 3'd0) begin
            expected = packet;
            expected[30:28] = packet[30:28] - 3'd1;
            checks++;
            if (ring_out_data !== expected)
              fail($sformatf("ring packet %h for another node left as %h, expected %h", packet, ring_out_data, expected));
          end else begin
            check_taken(packet, ring_out_data, ring_edge - 2);
          end
          if (ring_keep.exists(ring_history_seq[old_slot])) begin
            ring_reply_left[ring_history_seq[old_slot]] = 1'b1;
            ring_reply[ring_history_seq[old_slot]] = ring_out_data;
          end
        end
      end else if (ring_out_valid !== 1'b0) begin
        checks++;
        fail($sformatf("ring_out_valid is %b with no packet sampled one ring cycle earlier (data %h)",
                       ring_out_valid, ring_out_data));
      end
    end

    // next packet
    if (ring_fall_packet && n == 1) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_fall_data;
      ring_in_seq <= -1;
      ring_fall_packet = 1'b0;
    end else if (ring_reset_packet && n == 5) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_reset_data;
      ring_in_seq <= -1;
      ring_reset_packet = 1'b0;
    end else if (ring_send_data.size() > 0 && (n == 0 || n >= 2)) begin
      packet = ring_send_data.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_data <= packet;
      ring_in_seq <= ring_send_seq.pop_front();
      if (ring_mark_commit && packet[31] && packet[27:22] == REG_COMMIT && packet[30:28] == 3'd0 && !packet[21]) begin
        ring_commit_time = $realtime;
        ring_mark_commit = 1'b0;
      end
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
      ring_in_seq <= -1;
    end
    ring_edge++;
  end

  // ring transactions
  task automatic ring_issue(input logic [31:0] packet, input bit keep, output int seq);
    seq = ring_seq;
    ring_seq++;
    if (keep)
      ring_keep[seq] = 1'b1;
    ring_send_data.push_back(packet);
    ring_send_seq.push_back(seq);
  endtask

  task automatic ring_collect(input int seq, output logic [31:0] reply, output bit left);
    int waited;
    waited = 0;
    while (!ring_reply_left.exists(seq) && waited < RING_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    if (!ring_reply_left.exists(seq)) begin
      fail($sformatf("no ring reply for packet %0d after %0d ring cycles", seq, RING_TIMEOUT));
      reply = '0;
      left = 1'b0;
      return;
    end
    reply = ring_reply[seq];
    left = ring_reply_left[seq];
    ring_reply.delete(seq);
    ring_reply_left.delete(seq);
    ring_keep.delete(seq);
  endtask

  function automatic logic [3:0] random_zero_bits();
    random_test = step(random_test);
    return random_test[35:32];
  endfunction

  task automatic ring_read(input logic [5:0] address, output logic [15:0] value);
    int seq;
    logic [31:0] reply;
    bit left;
    ring_issue(ring_packet(1'b0, 0, address, 1'b0, 1'b0, random_zero_bits(), 16'h0), 1'b1, seq);
    ring_collect(seq, reply, left);
    if (!left)
      fail($sformatf("ring read of address %h did not come back", address));
    value = reply[15:0];
  endtask

  task automatic ring_write(input logic [5:0] address, input logic [15:0] value, output bit refused);
    int seq;
    logic [31:0] reply;
    bit left;
    ring_issue(ring_packet(1'b1, 0, address, 1'b0, 1'b0, random_zero_bits(), value), 1'b1, seq);
    ring_collect(seq, reply, left);
    if (!left)
      fail($sformatf("ring write to address %h did not come back", address));
    refused = reply[20];
  endtask

  task automatic ring_write_accepted(input logic [5:0] address, input logic [15:0] value);
    bit refused;
    ring_write(address, value, refused);
    if (refused)
      fail($sformatf("ring write of %h to address %h was refused", value, address));
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  `define WAIT_UNTIL(condition, limit, message) \
    begin \
      int waited_cycles; \
      waited_cycles = 0; \
      while (!(condition) && waited_cycles < (limit)) begin \
        @(posedge clk); \
        waited_cycles++; \
      end \
      if (!(condition)) \
        fail(message); \
    end

  task automatic wait_busy_clear();
    logic [15:0] value;
    int polls;
    polls = 0;
    value = 16'h1;
    while (polls < RING_TIMEOUT / 4) begin
      ring_read(REG_COMMIT, value);
      if (value[0] === 1'b0)
        break;
      polls++;
      wait_ring(2);
    end
    if (value[0] !== 1'b0)
      fail("commit busy did not fall");
  endtask

  task automatic commit_issue();
    ring_write_accepted(REG_COMMIT, 16'h1);
  endtask

  task automatic commit_and_wait();
    commit_issue();
    wait_busy_clear();
  endtask

  task automatic write_defaults();
    int seqs [$];
    int seq;
    logic [31:0] reply;
    bit left;
    for (int address = 0; address < SHADOW_REGS; address++) begin
      ring_issue(ring_packet(1'b1, 0, 6'(address), 1'b0, 1'b0, random_zero_bits(),
                             address == int'(REG_RADIUS) ? 16'd64 : address == int'(REG_CONTROL) ? 16'd1 : 16'd0), 1'b1, seq);
      seqs.push_back(seq);
    end
    foreach (seqs[i]) begin
      ring_collect(seqs[i], reply, left);
      if (!left || reply[20])
        fail($sformatf("default write %h was refused or lost", reply));
    end
  endtask

  // case configuration burst
  task automatic write_config(input int slot, input int first_tile, input int last_tile);
    int seqs [$];
    int seq;
    logic [35:0] line;
    logic [31:0] reply;
    bit left;
    for (int i = 0; i < case_configs[slot]; i++) begin
      line = config_mem[slot*CONFIG_SLOT + i];
      if (int'(line[31:24]) >= first_tile && int'(line[31:24]) <= last_tile) begin
        ring_issue(ring_packet(1'b1, 0, line[21:16], 1'b0, 1'b0, random_zero_bits(), line[15:0]), 1'b1, seq);
        seqs.push_back(seq);
      end
    end
    foreach (seqs[i]) begin
      ring_collect(seqs[i], reply, left);
      if (!left || reply[20])
        fail($sformatf("configuration write %h was refused or lost", reply));
    end
  endtask

  function automatic int config_lines(input int slot, input int tile);
    int count;
    count = 0;
    for (int i = 0; i < case_configs[slot]; i++)
      if (int'(config_mem[slot*CONFIG_SLOT + i][31:24]) == tile)
        count++;
    return count;
  endfunction

  function automatic bit config_clears(input int slot, input int tile);
    logic [35:0] line;
    for (int i = 0; i < case_configs[slot]; i++) begin
      line = config_mem[slot*CONFIG_SLOT + i];
      if (int'(line[31:24]) <= tile && line[21:16] == REG_CONTROL && line[1])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // status flags {format_error, start_overrun, fill_overflow} after the synchronizers settle
  task automatic check_status(input logic [2:0] flags, input string where);
    logic [15:0] value;
    wait_ring(WINDOW + 2);
    ring_read(REG_STATUS, value);
    checks++;
    if (value[3:0] !== {1'b0, flags})
      fail($sformatf("status after %s: expected %h, got %h", where, {1'b0, flags}, value[3:0]));
  endtask

  task automatic check_count(input string where);
    logic [15:0] value;
    wait_ring(WINDOW + 2);
    ring_read(REG_COUNT, value);
    checks++;
    if (int'(value) != dones % 65536)
      fail($sformatf("tile_count after %s: expected %0d, got %0d", where, dones % 65536, value));
  endtask

  function automatic logic [2:0] case_flags(input int slot, input int tile);
    logic [11:0] line;
    if (!case_status[slot])
      return {1'b0, expect_overrun, 1'b0};
    line = status_mem[slot*TILES_MAX + tile];
    return {line[2], expect_overrun, line[0]};
  endfunction

  // resets
  task automatic core_reset_pulse(input int low_cycles);
    int epoch;
    real phase;
    epoch = core_epoch;
    @(posedge clk);
    phase = phase_ns(period_ns);
    #(phase);
    rst_n = 1'b0;
    $display("INFO rst_n asserted %0.3f ns after a clk edge: fill %0s, formatter beat %0d of %0d tiles waiting, %0d ring packets queued",
             phase, fill_set >= 0 ? "inside a bin set" : "idle", beat, done_queue.size(), ring_send_data.size());
    `WAIT_UNTIL(core_epoch != epoch, 10, "bench: core reset was not seen")
    wait_clk(low_cycles);
    #(phase_ns(period_ns));
    rst_n = 1'b1;
  endtask

  task automatic wait_core_up();
    `WAIT_UNTIL(rst_n && core_m() >= 8, 40, "bench: core did not leave reset")
  endtask

  task automatic quiet_core_reset();
    core_reset_pulse(pick(10, 30));
    wait_core_up();
  endtask

  task automatic ring_reset_pulse(input int low_cycles);
    real phase;
    @(posedge ring_clk);
    phase = phase_ns(ring_period_ns);
    #(phase);
    ring_rst_n = 1'b0;
    $display("INFO ring_rst_n asserted %0.3f ns after a ring_clk edge: fill %0s, formatter beat %0d of %0d tiles waiting",
             phase, fill_set >= 0 ? "inside a bin set" : "idle", beat, done_queue.size());
    wait_ring(low_cycles);
    #(phase_ns(ring_period_ns));
    ring_rst_n = 1'b1;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring(6);
    fork
      begin
        @(posedge clk);
        #(phase_ns(period_ns));
        rst_n = 1'b1;
      end
      begin
        @(posedge ring_clk);
        #(phase_ns(ring_period_ns));
        ring_rst_n = 1'b1;
      end
    join
    wait (core_up && ring_up);
    wait_ring(2);
  endtask

  // case as a tile stream or tile by tile
  task automatic stream_case(input int slot, input int outstanding, input bit serial, input bit swap_first);
    int tiles;
    int begins_base;
    int dones_base;
    int sent_base;
    bit defaults_written;
    bit cleared;
    tiles = case_sets[slot];
    begins_base = begins;
    dones_base = dones;
    sent_base = tiles_sent;
    defaults_written = 1'b0;
    cleared = 1'b0;
    start_outstanding = outstanding;
    start_budget = start_pulses;

    if (serial) begin
      for (int k = 0; k < tiles; k++) begin
        if (config_lines(slot, k) > 0) begin
          if (!defaults_written)
            write_defaults();
          defaults_written = 1'b1;
          write_config(slot, k, k);
          commit_and_wait();
          if (config_clears(slot, k) && k > 0 && case_status[slot] && status_mem[slot*TILES_MAX + k - 1][2:0] != 3'b0)
            cleared = 1'b1;
        end
        fill_queue.push_back(set_id(slot, k));
        start_budget++;
        `WAIT_UNTIL(tiles_sent >= sent_base + k + 1, TILE_TIMEOUT,
                    $sformatf("case %s tile %0d was not sent", case_name[slot], k))
        if (case_status[slot] && !cleared)
          check_status(case_flags(slot, k), $sformatf("case %s tile %0d", case_name[slot], k));
      end
    end else begin
      // with no configuration lines, swapping the first two sets puts each into the other bin bank
      for (int k = 0; k < tiles; k++)
        if (swap_first && case_configs[slot] == 0 && tiles > 1 && k < 2)
          fill_queue.push_back(set_id(slot, 1 - k));
        else
          fill_queue.push_back(set_id(slot, k));
      for (int k = 0; k < tiles; k++) begin
        if (config_lines(slot, k) > 0) begin
          if (k > 0)
            `WAIT_UNTIL(begins >= begins_base + k || dones >= dones_base + k, TILE_TIMEOUT,
                        $sformatf("case %s tile %0d did not begin", case_name[slot], k - 1))
          wait_busy_clear();
          if (!defaults_written)
            write_defaults();
          defaults_written = 1'b1;
          write_config(slot, k, k);
          commit_issue();
          wait_clk(8);
          if (config_clears(slot, k) && k > 0)
            cleared = 1'b1;
        end
        start_budget++;
      end
      `WAIT_UNTIL(tiles_sent >= sent_base + tiles, TILE_TIMEOUT * tiles,
                  $sformatf("case %s: %0d of %0d tiles sent", case_name[slot], tiles_sent - sent_base, tiles))
      wait_busy_clear();
      if (!cleared)
        check_status(case_flags(slot, tiles - 1), $sformatf("case %s", case_name[slot]));
    end
    check_count($sformatf("case %s", case_name[slot]));
  endtask

  task automatic run_cases(input string names [$], input int outstanding, input bit serial,
                           input bit swap_first, input int gap, input int ready);
    bit ok;
    string name;
    if ($value$plusargs("case=%s", name))
      names = '{name};
    foreach (names[i]) begin
      if (i > 0)
        quiet_core_reset();
      load_case(0, names[i], ok);
      if (!ok)
        continue;
      fill_gap_percent = gap;
      format_ready_percent = ready;
      stream_case(0, outstanding, serial, swap_first);
    end
  endtask

  // runs
  task automatic run_workload();
    bit ok;
    int intervals;
    int best;
    power_up();
    load_case(0, "workload", ok);
    if (!ok)
      return;
    fill_gap_percent = 0;
    format_ready_percent = 100;
    done_cycles.delete();
    stream_case(0, 2, 1'b0, 1'b0);
    intervals = done_cycles.size() - 1;
    if (intervals < 1) begin
      fail("workload: fewer than two tiles completed");
      return;
    end
    $display("FIGURE tile_cycles %0d", (done_cycles[intervals] - done_cycles[0] + intervals / 2) / intervals);
    best = 0;
    for (int d = 1; d <= 6; d++)
      if (pass_latency_seen[d] > pass_latency_seen[best])
        best = d;
    $display("FIGURE pass_cycles %0d", best);
  endtask

  task automatic run_stalls();
    string names [$];
    power_up();
    names = '{"edges", "format"};
    run_cases(names, 2, 1'b0, 1'b1, 35, 55);
  endtask

  task automatic run_flags();
    string names [$];
    power_up();
    names = '{"overflow", "format", "format_last", "gray_clamp"};
    run_cases(names, 1, 1'b1, 1'b0, 20, 70);
  endtask

  task automatic run_config();
    string names [$];
    int base;
    power_up();
    names = '{"config"};
    run_cases(names, 2, 1'b0, 1'b0, 0, 100);

    // walker limits with an odd radius, the same set twice so that each bin bank holds it once
    box_clear(1, "limits");
    box_limits(1, 63);
    write_defaults();
    ring_write_accepted(REG_RADIUS, 16'd63);
    commit_and_wait();
    base = tiles_sent;
    fill_queue.push_back(set_id(1, 0));
    fill_queue.push_back(set_id(1, 0));
    start_budget = start_pulses + 2;
    `WAIT_UNTIL(tiles_sent >= base + 2, 2 * TILE_TIMEOUT, "the two tiles at the walker limits were not sent")
    check_count("tiles at the walker limits");

    // range table entries and a waiting first edge
    box_clear(1, "range table");
    box_checkerboard(1, 1'b0, 12);
    box_checkerboard(1, 1'b1, 12);
    box_first_wait(1, 12);
    ring_write_accepted(REG_RADIUS, 16'd12);
    commit_and_wait();
    base = tiles_sent;
    for (int k = 0; k < 3; k++)
      fill_queue.push_back(set_id(1, k));
    start_budget = start_pulses + 3;
    `WAIT_UNTIL(tiles_sent >= base + 3, TILE_TIMEOUT, "the range table tiles were not sent")
    check_status(3'b001, "two bin sets of 130 features");
    check_count("range table tiles");
  endtask

  task automatic run_ring();
    bit ok;
    bit refused;
    logic [15:0] value;
    logic [31:0] packet;
    int seq;
    int seqs [$];
    logic [31:0] reply;
    bit left;
    power_up();
    load_case(0, "edges", ok);
    if (!ok)
      return;

    // after reset
    ring_read(REG_COMMIT, value);
    check_status(3'b000, "reset");
    check_count("reset");

    // shadow register read-back
    for (int address = 0; address < SHADOW_REGS; address++)
      ring_write_accepted(6'(address), random_word()[15:0]);
    for (int address = 0; address < SHADOW_REGS; address++)
      ring_read(6'(address), value);

    // read-only and unmapped addresses
    ring_read(REG_STATUS, value);
    ring_read(REG_COUNT, value);
    for (int address = 'h15; address < 64; address += pick(1, 5))
      ring_read(6'(address), value);
    ring_read(6'h3F, value);
    ring_write(REG_STATUS, 16'hFFFF, refused);
    ring_write(REG_COUNT, 16'h1234, refused);
    ring_write(6'h15, 16'h5555, refused);
    ring_write(6'h3F, 16'hAAAA, refused);
    check_status(3'b000, "writes to read-only registers");
    check_count("writes to read-only registers");

    // packets for other nodes and responses, back to back
    for (int i = 0; i < 96; i++) begin
      packet = random_word();
      case (pick(0, 3))
        0: begin
          packet[21] = 1'b0;
          packet[20] = 1'b0;
          if (packet[30:28] == 3'd0)
            packet[30:28] = 3'd1;
        end
        1: packet[21] = 1'b1;
        2: begin
          packet[21] = 1'b1;
          packet[30:28] = 3'd0;
        end
        default: begin
          packet[31] = 1'b0;
          packet[30:28] = 3'd0;
          packet[21:20] = 2'b00;
          packet[15:0] = 16'h0;
        end
      endcase
      ring_issue(packet, 1'b0, seq);
    end
    wait (ring_send_data.size() == 0);
    wait_ring(4);
    for (int address = 0; address < SHADOW_REGS; address++)
      ring_read(6'(address), value);

    // a commit of 0 is taken and does nothing
    ring_write_accepted(REG_COMMIT, 16'h0);
    ring_read(REG_COMMIT, value);

    // writes are refused while busy
    write_defaults();
    seqs.delete();
    ring_issue(ring_packet(1'b1, 0, REG_COMMIT, 1'b0, 1'b0, 4'h0, 16'h1), 1'b1, seq);
    seqs.push_back(seq);
    ring_issue(ring_packet(1'b1, 0, 6'h00, 1'b0, 1'b0, 4'h3, 16'h0005), 1'b1, seq);
    seqs.push_back(seq);
    ring_issue(ring_packet(1'b1, 0, REG_COMMIT, 1'b0, 1'b0, 4'h0, 16'h1), 1'b0, seq);
    ring_issue(ring_packet(1'b0, 0, REG_COMMIT, 1'b0, 1'b0, 4'h0, 16'h0), 1'b0, seq);
    ring_issue(ring_packet(1'b1, 0, REG_RADIUS, 1'b0, 1'b0, 4'h0, 16'd7), 1'b0, seq);
    ring_issue(ring_packet(1'b0, 0, 6'h00, 1'b0, 1'b0, 4'h0, 16'h0), 1'b0, seq);
    foreach (seqs[i]) begin
      ring_collect(seqs[i], reply, left);
      checks++;
      if (!left || reply[20] !== (i == 0 ? 1'b0 : 1'b1))
        fail($sformatf("busy test: packet %0d left %0d as %h", i, left, reply));
    end
    wait_busy_clear();
    for (int address = 0; address < SHADOW_REGS; address++)
      ring_read(6'(address), value);
    write_defaults();

    // tiles wait while enable is 0
    ring_write_accepted(REG_CONTROL, 16'h0);
    commit_and_wait();
    format_ready_percent = 100;
    fill_queue.push_back(set_id(0, 0));
    start_outstanding = 2;
    start_budget = start_pulses + 1;
    wait_clk(4000);
    checks++;
    if (dones != 0)
      fail("a tile began while enable was 0");
    ring_write_accepted(REG_CONTROL, 16'h1);
    commit_and_wait();
    `WAIT_UNTIL(tiles_sent >= 1, TILE_TIMEOUT, "the tile held by enable 0 was not sent after enable was set")
    check_status(case_flags(0, 0), "enable test");
    check_count("enable test");

    // enable back at its default after a core reset
    ring_write_accepted(REG_CONTROL, 16'h0);
    commit_and_wait();
    quiet_core_reset();
    ring_read(REG_CONTROL, value);
    fill_queue.push_back(set_id(0, 1));
    start_budget = start_pulses + 1;
    `WAIT_UNTIL(tiles_sent >= 1, TILE_TIMEOUT, "no tile began after a core reset with the shadow enable at 0")
    check_status(case_flags(0, 1), "a core reset with the shadow enable at 0");
    check_count("a core reset with the shadow enable at 0");
  endtask

  task automatic run_starts();
    bit ok;
    int sets;
    power_up();
    load_case(0, "edges", ok);
    if (!ok)
      return;
    sets = 2;
    fill_gap_percent = 0;
    format_ready_percent = 100;

    // a third request while two are pending is dropped
    start_outstanding = 3;
    start_budget = 3;
    `WAIT_UNTIL(start_pulses == 3, 40, "bench: starts were not sent")
    wait_clk(4);
    starts_dropped = 1;
    expect_overrun = 1'b1;
    check_status(3'b010, "three tile_start requests");
    start_outstanding = 2;

    // two sets back to back, the second one's first word in the cycle after fill_last
    fill_queue.push_back(set_id(0, 0));
    fill_queue.push_back(set_id(0, 1 % sets));
    `WAIT_UNTIL(tiles_sent >= 2, 2 * TILE_TIMEOUT, "the two pending starts did not give two tiles")
    checks++;
    if (fill_skid_words < 1)
      fail("no fill word was taken in the cycle after fill_last");

    // the dropped request never begins a tile
    fill_queue.push_back(set_id(0, 2 % sets));
    `WAIT_UNTIL(fill_sets_taken >= 3, TILE_TIMEOUT, "third bin set was not taken")
    wait_clk(4000);
    checks++;
    if (dones != 2)
      fail("a tile began for the dropped third tile_start");

    // each tile waits for its own tile buffer, and the buffers alternate
    format_ready_percent = 0;
    start_budget = start_pulses + 1;
    `WAIT_UNTIL(dones >= 3, TILE_TIMEOUT, "tile 3 did not complete")
    fill_queue.push_back(set_id(0, 1));
    start_budget++;
    `WAIT_UNTIL(dones >= 4, TILE_TIMEOUT, "tile 4 did not complete")
    fill_queue.push_back(set_id(0, 0));
    start_budget++;
    `WAIT_UNTIL(fill_sets_taken >= 5, TILE_TIMEOUT, "fifth bin set was not taken")
    wait_clk(4000);
    checks++;
    if (dones != 4)
      fail("a tile completed while both tile buffers held tiles not yet sent");
    format_tile_limit = tiles_sent_total + 1;
    format_ready_percent = 100;
    `WAIT_UNTIL(dones >= 5, 2 * TILE_TIMEOUT, "the fifth tile did not complete once the buffer of the third was sent")
    checks++;
    if (tiles_sent != 3)
      fail($sformatf("the fifth tile completed with %0d tiles sent, expected it in the buffer of the third while the fourth is held",
                     tiles_sent));
    if (done_cycles.size() >= 5 && sent_cycles.size() >= 3) begin
      if (begin_cycle < sent_cycles[2] + 2)
        fail($sformatf("the fifth tile began (fill_ready rose at cycle %0d) before its tile buffer was free (beat 511 taken at cycle %0d)",
                       begin_cycle, sent_cycles[2]));
      if (done_cycles[4] < sent_cycles[2] + 266)
        fail($sformatf("the fifth tile completed at cycle %0d, too soon after its tile buffer was freed at cycle %0d",
                       done_cycles[4], sent_cycles[2]));
    end
    format_tile_limit = SATURATE;
    `WAIT_UNTIL(tiles_sent >= 5, 3 * TILE_TIMEOUT, "tiles held by the formatter were not sent")

    // clear_status with a commit
    check_status(case_flags(0, 1), "five tiles");
    write_defaults();
    ring_write_accepted(REG_CONTROL, 16'h3);
    commit_and_wait();
    expect_overrun = 1'b0;
    check_status(3'b000, "a commit with clear_status");
    ring_write_accepted(REG_CONTROL, 16'h1);
    commit_and_wait();
    fill_queue.push_back(set_id(0, 0));
    start_budget++;
    `WAIT_UNTIL(tiles_sent >= 6, TILE_TIMEOUT, "tile after clear_status was not sent")
    check_count("six tiles");

    // with no request left pending, a complete set waits
    fill_queue.push_back(set_id(0, 1));
    `WAIT_UNTIL(fill_sets_taken >= 7, TILE_TIMEOUT, "seventh bin set was not taken")
    wait_clk(3000);
    checks++;
    if (dones != 6)
      fail("a tile began with no tile_start pending");
    start_budget++;
    `WAIT_UNTIL(tiles_sent >= 7, TILE_TIMEOUT, "last tile was not sent")
    check_status(3'b000, "seven tiles");
  endtask

  // tile_count and status are read back to back while the core is reset
  bit count_stream = 1'b0;

  task automatic count_reader();
    int seq;
    int turn;
    turn = 0;
    while (count_stream) begin
      if (ring_send_data.size() < 2) begin
        ring_issue(ring_packet(1'b0, 0, turn % 3 == 2 ? REG_STATUS : REG_COUNT, 1'b0, 1'b0,
                               random_zero_bits(), 16'h0), 1'b0, seq);
        turn++;
      end
      @(posedge ring_clk);
    end
  endtask

  task automatic run_core_reset();
    bit ok;
    int sets;
    int epoch;
    int base;
    power_up();
    load_case(0, "edges", ok);
    if (!ok)
      return;
    sets = 2;
    fill_gap_percent = 0;
    format_ready_percent = 100;

    // five tiles, so the gray count has several bits set
    start_outstanding = 2;
    for (int k = 0; k < 5; k++)
      fill_queue.push_back(set_id(0, k % sets));
    start_budget = 5;
    `WAIT_UNTIL(tiles_sent >= 5, 5 * TILE_TIMEOUT, "five tiles were not sent")
    check_count("five tiles");
    start_outstanding = 3;
    start_budget += 3;
    `WAIT_UNTIL(start_pulses == start_budget, 40, "bench: starts were not sent")
    wait_clk(4);
    starts_dropped = 1;
    expect_overrun = 1'b1;
    check_status(case_flags(0, 1), "five tiles and an overrun");
    start_outstanding = 2;

    fork
      begin
        count_stream = 1'b1;
        count_reader();
      end
      begin
        for (int pass = 0; pass < 3; pass++) begin
          // traffic on every port, then the reset at a random phase
          base = dones;
          fill_gap_percent = 30;
          format_ready_percent = 40;
          // the third set is the largest, so it is still being filled at the reset
          fill_queue.push_back(set_id(0, pass % 2));
          fill_queue.push_back(set_id(0, 1 - pass % 2));
          fill_queue.push_back(set_id(0, 2));
          if (pass > 0)
            start_budget = start_pulses + 2;
          `WAIT_UNTIL(dones >= base + 1 && tiles_sent < dones, 2 * TILE_TIMEOUT, "no tile in the formatter before the reset")
          wait_clk(pick(20, 300));
          epoch = core_epoch;
          if (pass == 0)
            start_reset_pulses = 2;
          fork
            core_reset_pulse(pick(300, 700));
            begin
              wait (core_epoch != epoch);
              fill_gap_percent = 0;
              fill_queue.push_back(set_id(0, pass % sets));
              if (pass == 1)
                start_at_release = 1'b1;
            end
          join
          wait_core_up();
          `WAIT_UNTIL(fill_sets_taken >= 1, TILE_TIMEOUT, "bin set after the reset was not taken")
          check_status(3'b000, $sformatf("core reset %0d", pass));
          check_count($sformatf("core reset %0d", pass));
          if (pass != 1) begin
            wait_clk(3000);
            checks++;
            if (dones != 0)
              fail("a tile began after the core reset with no tile_start since the reset");
            start_budget = start_pulses + 1;
          end
          `WAIT_UNTIL(tiles_sent >= 1, TILE_TIMEOUT, "tile after the core reset was not sent")
          check_count($sformatf("the tile after core reset %0d", pass));
        end
        count_stream = 1'b0;
      end
    join
    wait_ring(4);

    // rst_n low across a single edge while a feature ends in every cycle of the walk
    // the late reset is then high for one edge only and must still clear every stage, so
    // group 0 of the next tile (which no box touches) reads 0
    box_clear(1, "boxes");
    box_flood(1, 64);
    box_limits(1, 64);
    fill_gap_percent = 0;
    format_ready_percent = 100;
    for (int pass = 0; pass < 2; pass++) begin
      base = begins;
      fill_queue.push_back(set_id(1, 0));
      start_budget = start_pulses + 1;
      `WAIT_UNTIL(begins >= base + 1, TILE_TIMEOUT, "the flood tile did not begin")
      wait_clk(pick(150, 600));
      @(posedge clk);
      #(period_ns * (0.3 + 0.4 * real'(pick(0, 99)) / 100.0));
      rst_n = 1'b0;
      @(posedge clk);
      #(period_ns * (0.3 + 0.4 * real'(pick(0, 99)) / 100.0));
      rst_n = 1'b1;
      $display("INFO rst_n low across one clk edge, %0d cycles after the flood tile began", cycle - begin_cycle);
      wait_core_up();
      checks++;
      if (dones != 0 || done_queue.size() != 0)
        fail("bench: tile state was not cleared by the short reset");
      fill_queue.push_back(set_id(1, 1));
      start_budget = start_pulses + 1;
      `WAIT_UNTIL(tiles_sent >= 1, TILE_TIMEOUT, "tile after the short core reset was not sent")
      check_status(3'b000, $sformatf("short core reset %0d", pass));
      check_count($sformatf("short core reset %0d", pass));
    end
  endtask

  // ring traffic with every kind of packet, only reads where the node takes it
  bit mix_stream = 1'b0;

  task automatic mix_reader();
    logic [31:0] packet;
    int seq;
    while (mix_stream) begin
      if (ring_send_data.size() < 2) begin
        packet = random_word();
        case (pick(0, 3))
          0: begin
            packet[21:20] = 2'b00;
            if (packet[30:28] == 3'd0)
              packet[30:28] = 3'd2;
          end
          1: packet[21] = 1'b1;
          default: begin
            packet[31] = 1'b0;
            packet[30:28] = 3'd0;
            packet[21:20] = 2'b00;
            packet[27:22] = 6'(pick(0, 24));
            packet[15:0] = 16'h0;
          end
        endcase
        ring_issue(packet, 1'b0, seq);
      end
      @(posedge ring_clk);
    end
  endtask

  task automatic run_ring_reset();
    bit ok;
    int tile;
    int base;
    int seq;
    logic [15:0] value;
    logic [15:0] kept [0:SHADOW_REGS-1];
    power_up();
    load_case(0, "config", ok);
    if (!ok)
      return;
    // a commit that the core has applied keeps its values across a ring reset
    write_defaults();
    write_config(0, 0, 1);
    commit_issue();
    ring_reset_pulse(10);
    wait_ring(8);
    ring_read(REG_COMMIT, value);
    checks++;
    if (value[0] !== 1'b0)
      fail("commit still busy after a ring reset");
    format_ready_percent = 100;
    fill_queue.push_back(set_id(0, 1));
    start_budget = start_pulses + 1;
    `WAIT_UNTIL(tiles_sent >= 1, TILE_TIMEOUT, "tile after the ring reset was not sent")

    tile = case_sets[0] - 1;
    write_defaults();
    write_config(0, 0, tile);
    commit_and_wait();
    for (int address = 0; address < SHADOW_REGS; address++)
      ring_read(6'(address), kept[address]);

    fill_gap_percent = 20;
    format_ready_percent = 50;
    start_outstanding = 2;
    for (int k = 0; k < 4; k++)
      fill_queue.push_back(set_id(0, tile));
    start_budget = start_pulses + 4;
    `WAIT_UNTIL(dones >= 2, TILE_TIMEOUT, "no tile before the ring reset")

    fork
      begin
        mix_stream = 1'b1;
        mix_reader();
      end
      begin
        for (int pass = 0; pass < 2; pass++) begin
          wait_ring(pick(3, 20));
          // a write sent at the first edge after assertion is handled, one inside the window is dropped
          ring_fall_data = ring_packet(1'b1, 0, 6'(pass), 1'b0, 1'b0, 4'h0, kept[pass] ^ 16'h0015);
          ring_fall_packet = 1'b1;
          ring_reset_data = ring_packet(1'b1, 0, 6'(pass + 2), 1'b0, 1'b0, 4'h0, kept[pass + 2] ^ 16'h002A);
          ring_reset_packet = 1'b1;
          ring_reset_pulse(pick(8, 20));
          wait_ring(8);
          ring_read(6'(pass), value);
          checks++;
          if (value !== ((kept[pass] ^ 16'h0015) & 16'h003F))
            fail($sformatf("write sent at the first ring edge after ring reset assertion was not applied: read %h", value));
          ring_read(6'(pass + 2), value);
          checks++;
          if (value !== kept[pass + 2])
            fail($sformatf("write sampled inside the ring reset window changed shadow register %0d to %h", pass + 2, value));
          ring_write_accepted(6'(pass), kept[pass]);
          for (int address = 0; address < SHADOW_REGS; address++) begin
            ring_read(6'(address), value);
            checks++;
            if (value !== kept[address])
              fail($sformatf("shadow register %h changed across the ring reset: %h, was %h", address, value, kept[address]));
          end
          ring_read(REG_COUNT, value);
          // the commit handshake works again
          commit_and_wait();
        end
        mix_stream = 1'b0;
      end
    join
    `WAIT_UNTIL(tiles_sent >= 5, 4 * TILE_TIMEOUT, "tiles were lost across the ring reset")
    check_count("ring resets");
    check_status(case_flags(0, tile), "ring resets");

    // test mode, resets straight from the pins
    @(negedge clk);
    test_mode = 1'b1;
    base = tiles_sent;
    fill_queue.push_back(set_id(0, tile));
    start_budget = start_pulses + 1;
    for (int address = 0; address < SHADOW_REGS; address++)
      ring_read(6'(address), value);
    `WAIT_UNTIL(tiles_sent >= base + 1, TILE_TIMEOUT, "no tile was sent in test mode")
    check_count("a tile in test mode");
    @(posedge ring_clk);
    #(phase_ns(ring_period_ns));
    ring_rst_n = 1'b0;
    // the node samples this write at the third ring edge with the pin low, which a
    // synchronized reset may not have reached yet
    ring_issue(ring_packet(1'b1, 0, 6'h01, 1'b0, 1'b0, 4'h0, kept[1] ^ 16'h0021), 1'b0, seq);
    wait_ring(8);
    #(phase_ns(ring_period_ns));
    ring_rst_n = 1'b1;
    ring_read(6'h01, value);
    checks++;
    if (value !== kept[1])
      fail($sformatf("write sampled while ring_rst_n was low in test mode changed shadow register 1 to %h", value));
    for (int address = 0; address < SHADOW_REGS; address++)
      ring_read(6'(address), value);
    commit_and_wait();
    @(negedge clk);
    test_mode = 1'b0;
    wait_ring(2);
  endtask

  task automatic run_reset_commit();
    bit ok;
    int tile;
    int offsets [8];
    int base;
    int epoch;
    logic [15:0] value;
    real delay;
    power_up();
    load_case(0, "config", ok);
    if (!ok)
      return;
    load_case(1, "edges", ok);
    if (!ok)
      return;
    tile = 1;
    fill_gap_percent = 0;
    format_ready_percent = 100;
    start_outstanding = 1;

    write_defaults();
    write_config(0, 0, tile);
    commit_and_wait();
    fill_queue.push_back(set_id(0, tile));
    start_budget = start_pulses + 1;
    `WAIT_UNTIL(tiles_sent >= 1, TILE_TIMEOUT, "configured tile was not sent")

    // a core reset returns the active configuration to its defaults
    quiet_core_reset();
    fill_queue.push_back(set_id(1, 0));
    start_budget = start_pulses + 1;
    `WAIT_UNTIL(tiles_sent >= 1, TILE_TIMEOUT, "tile with default configuration was not sent")

    offsets = '{0, 4, 9, 15, 24, 40, 70, 120};
    for (int i = 0; i < 8; i++) begin
      // odd offsets find the commit waiting behind a tile with default configuration
      if (i % 2 == 1) begin
        quiet_core_reset();
        base = begins;
        fill_queue.push_back(set_id(1, 0));
        start_budget = start_pulses + 1;
        `WAIT_UNTIL(begins >= base + 1, TILE_TIMEOUT, "tile before the commit did not begin")
      end
      ring_mark_commit = 1'b1;
      fork
        commit_issue();
        begin
          wait (!ring_mark_commit);
          delay = ring_commit_time + ring_period_ns + offsets[i] * period_ns + phase_ns(period_ns) - $realtime;
          #(delay);
          rst_n = 1'b0;
          $display("INFO rst_n asserted %0.3f ns after the commit was sampled, %0s", $realtime - ring_commit_time - ring_period_ns,
                   begins > dones ? "with a tile in progress" : "with the core idle");
          wait_clk(pick(12, 60));
          #(phase_ns(period_ns));
          rst_n = 1'b1;
        end
      join
      wait_core_up();
      wait_busy_clear();
      if (i % 2 == 0)
        commit_and_wait();
      fill_queue.push_back(set_id(0, tile));
      start_budget = start_pulses + 1;
      `WAIT_UNTIL(tiles_sent >= 1, TILE_TIMEOUT,
                  $sformatf("tile after a core reset %0d cycles into a commit was not sent", offsets[i]))
    end

    // a commit made while the core is held in reset waits, and is applied once the reset ends
    epoch = core_epoch;
    @(posedge clk);
    #(phase_ns(period_ns));
    rst_n = 1'b0;
    `WAIT_UNTIL(core_epoch != epoch, 10, "bench: core reset was not seen")
    write_config(0, 0, tile);
    commit_issue();
    for (int poll = 0; poll < 8; poll++) begin
      wait_ring(4);
      ring_read(REG_COMMIT, value);
      checks++;
      if (value[0] !== 1'b1)
        fail($sformatf("commit busy fell while the core was held in reset (poll %0d)", poll));
    end
    @(posedge clk);
    #(phase_ns(period_ns));
    rst_n = 1'b1;
    wait_core_up();
    wait_busy_clear();
    fill_queue.push_back(set_id(0, tile));
    start_budget = start_pulses + 1;
    `WAIT_UNTIL(tiles_sent >= 1, TILE_TIMEOUT, "tile after a commit made in reset was not sent")
    check_count("commits and resets");
  endtask

  // watchdog
  initial begin
    #(2000000.0);
    fail("watchdog: the run did not finish");
    $finish;
  end

  initial begin
    longint unsigned seed_value;
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    seed = seed_value;
    random_fill = seed * 64'h9E3779B97F4A7C15 + 64'h1;
    random_format = seed * 64'hC2B2AE3D27D4EB4F + 64'h3;
    random_pass = seed * 64'h165667B19E3779F9 + 64'h5;
    random_test = seed * 64'hA0761D6478BD642F + 64'h9;
    for (int i = 0; i < 4; i++) begin
      random_fill = step(random_fill);
      random_format = step(random_format);
      random_pass = step(random_pass);
      random_test = step(random_test);
    end
    for (int i = 0; i < SHADOW_REGS; i++) begin
      shadow_value[i] = '0;
      shadow_known[i] = 1'b0;
    end
    for (int i = 0; i < 64; i++)
      count_history[i] = 0;
    for (int i = 0; i < 8; i++) begin
      ring_history_valid[i] = 1'b0;
      ring_history_data[i] = '0;
      ring_history_seq[i] = -1;
      ring_history_class[i] = 0;
      pass_history[i] = '0;
    end
    for (int i = 0; i < 7; i++)
      pass_latency_seen[i] = 0;
    $display("INFO run %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "flags": run_flags();
      "config": run_config();
      "ring": run_ring();
      "starts": run_starts();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "reset_commit": run_reset_commit();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    wait_clk(20);
    $display("INFO %0d tiles checked word by word, %0d ring packets, %0d fill words, %0d skid words",
             tiles_checked, ring_packets, fill_words_taken, fill_skid_words);
    $display("BENCH %0d checks", checks);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  end

endmodule
