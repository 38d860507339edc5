`timescale 1ns/1ps

module gannet_sf_tb;

  localparam logic [11:0] ADDR_COMMIT = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_SLOPE = 12'h008;
  localparam logic [11:0] ADDR_PITCH = 12'h00c;
  localparam logic [11:0] ADDR_WINDOW = 12'h010;
  localparam logic [11:0] ADDR_Y_OFFSET = 12'h020;
  localparam logic [11:0] ADDR_X_LAYER = 12'h040;
  localparam logic [11:0] ADDR_SEEDS = 12'h080;
  localparam logic [11:0] ADDR_TEST_CONTROL = 12'h094;
  localparam logic [11:0] ADDR_TEST_STATUS = 12'h098;
  localparam logic [11:0] ADDR_TEST_FAIL = 12'h09c;
  localparam int NUM_STAGING = 19;
  localparam int NUM_COUNTERS = 5;
  localparam int SNAPSHOT_WAIT = 12;

  localparam int MAX_FILE_WORDS = 32768;
  localparam int MAX_CONFIG = 256;
  localparam int MAX_HITS = 32768;
  localparam int MAX_SEEDS = 8192;
  localparam int MAX_ROADS = 8192;
  localparam int MAX_EVENTS = 8192;
  localparam int HISTORY = 512;
  localparam int MAX_BUS = 64;

  // memory self-test
  localparam logic [1:0] RUNNING = 2'd1;
  localparam logic [1:0] REFUSED = 2'd3;
  localparam int MAX_SCENARIOS = 16;
  localparam int SCENARIO_WORDS = 5;
  localparam int SCENARIO_GOOD = 0;
  localparam int SCENARIO_TWO_RUNS = 1;
  localparam int SCENARIO_FIRST_CUT = 2;
  localparam int SCENARIO_LAST_CUT = 6;
  localparam int SCENARIO_PORT_B_PIN = 7;
  localparam int FULL = 0;
  localparam int CUT = 1;
  localparam int SCRUB_LIMIT = 600;
  // The interface allows four hclk cycles, the fourth only where the acknowledge's fall reaches the
  // hclk synchronizer too close to an edge. Three clk cycles are 24.948 ns, 52 ps under one hclk
  // period, so with ideal clocks that never happens and three is the exact figure.
  localparam int BUSY_AFTER_FINAL = 3;
  localparam int POLL_READS = 32;
  localparam int READY_PAIRS = 16;
  localparam int PENDING_READS = 16;
  // After rst_n no snapshot is taken for 16 clk cycles, and the release passes two synchronizer flops.
  localparam int RESET_QUIET_CYCLES = 18;

  // power window: cycles 1 to 255 of M1 in run 2, counted in access cycles from the first access
  localparam int WINDOW_FIRST_ACCESS = 3076 + 512 + 1;
  localparam int WINDOW_LAST_ACCESS = 3076 + 512 + 255;

  // run settings
  string test_name;
  string case_name;
  string case_folder;
  int    seed;
  real   clk_period;
  real   hclk_period;
  int    errors;
  time   watchdog_ns;

  // ports
  logic        clk;
  logic        rst_n;
  logic        hit_valid;
  logic        hit_ready;
  logic [31:0] hit_data;
  logic        seed_valid;
  logic        seed_ready;
  logic [63:0] seed_data;
  logic        seg_valid;
  logic        seg_ready;
  logic [63:0] seg_data;
  logic [95:0] rdo_in;
  logic [95:0] rdo_out;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [11:0] haddr;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic hready_hold;

  assign hready = hreadyout && !hready_hold;

  gannet_sf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hit_valid  (hit_valid),
    .hit_ready  (hit_ready),
    .hit_data   (hit_data),
    .seed_valid (seed_valid),
    .seed_ready (seed_ready),
    .seed_data  (seed_data),
    .seg_valid  (seg_valid),
    .seg_ready  (seg_ready),
    .seg_data   (seg_data),
    .rdo_in     (rdo_in),
    .rdo_out    (rdo_out),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .haddr      (haddr),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // random numbers, one stream per use so that stimulus stays the same in every simulator
  logic [31:0] random_state [4];

  function automatic logic [31:0] random_word(input int stream);
    logic [31:0] value;
    value = random_state[stream];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[stream] = value;
    return value;
  endfunction

  function automatic bit random_percent(input int stream, input int percent);
    return (random_word(stream) % 100) < percent;
  endfunction

  // reporting
  bit   abort_run = 0;
  bit   started = 0;
  bit   finished = 0;
  event never;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in run %s", errors, test_name);
    end
    $finish;
  endtask

  always @(posedge abort_run)
    finish_run();

  task automatic mismatch(input string text);
    errors++;
    if (errors <= 20)
      $display("MISMATCH at %0.3f ns: %s", $realtime, text);
    if (errors >= 20)
      abort_run = 1;
  endtask

  // ends the run; the calling process never resumes
  task automatic give_up(input string text);
    errors++;
    $display("MISMATCH at %0.3f ns: %s", $realtime, text);
    abort_run = 1;
    @(never);
  endtask

  function automatic string segment_text(input logic [63:0] segment);
    return $sformatf("%h (id %0d gen %0d column %0d slope %0d intercept %0d peak %0d flags %b)",
                     segment, segment[7:0], segment[15:8], segment[20:16], $signed(segment[32:21]),
                     $signed(segment[56:33]), segment[60:57], segment[63:61]);
  endfunction

  // register map
  logic [11:0] staging_address [NUM_STAGING];
  logic [31:0] staging_bits [NUM_STAGING];
  logic [31:0] staging_initial [NUM_STAGING];

  task automatic build_register_map();
    for (int index = 0; index < NUM_STAGING; index++) begin
      staging_bits[index] = 32'h0000_ffff;
      if (index < 11) begin
        staging_address[index] = ADDR_Y_OFFSET + 12'(4 * (index - 3));
        staging_initial[index] = 32'h0;
      end else begin
        staging_address[index] = ADDR_X_LAYER + 12'(4 * (index - 11));
        staging_initial[index] = 32'(2600 * (index - 11));
      end
    end
    staging_address[0] = ADDR_SLOPE;
    staging_bits[0] = 32'h0fff_0fff;
    staging_initial[0] = 32'h0080_0c40;
    staging_address[1] = ADDR_PITCH;
    staging_bits[1] = 32'h0000_0fff;
    staging_initial[1] = 32'd3000;
    staging_address[2] = ADDR_WINDOW;
    staging_bits[2] = 32'h3f3f_3f3f;
    staging_initial[2] = 32'h0808_0808;
  endtask

  function automatic int staging_index(input logic [11:0] addr);
    for (int index = 0; index < NUM_STAGING; index++)
      if (staging_address[index] == addr)
        return index;
    return -1;
  endfunction

  // test case
  logic [63:0] file_words [MAX_FILE_WORDS];
  logic [31:0] count_words [16];
  logic [43:0] config_words [MAX_CONFIG];
  logic [43:0] config_b_words [MAX_CONFIG];
  logic [31:0] hit_words [MAX_HITS];
  logic [63:0] seed_words [MAX_SEEDS];
  logic [63:0] expected_words [MAX_ROADS];
  logic [63:0] expected_b_words [MAX_ROADS];
  int          config_count;
  int          hit_count;
  int          seed_count;
  int          road_count;
  int          config_b_count;
  int          expected_b_count;
  int          num_columns;
  logic [15:0] counter_expected [NUM_COUNTERS];
  int          event_count;
  int          event_hit_end [MAX_EVENTS];
  int          event_seed_end [MAX_EVENTS];
  int          event_road_end [MAX_EVENTS];
  logic [31:0] set_a [NUM_STAGING];
  logic [31:0] set_b [NUM_STAGING];
  logic [31:0] set_reset [NUM_STAGING];

  task automatic read_hex(input string file, input int count);
    if (count >= MAX_FILE_WORDS)
      give_up($sformatf("%s: %0d words is more than the bench holds", file, count));
    for (int index = 0; index <= count; index++)
      file_words[index] = '1;
    if (count == 0)
      return;
    $readmemh(file, file_words);
    if (file_words[count - 1] === '1 || file_words[count] !== '1)
      give_up($sformatf("%s does not hold the %0d words that counts.hex gives", file, count));
  endtask

  task automatic config_index(input logic [43:0] word, output int index);
    index = staging_index(word[43:32]);
    if (index < 0)
      give_up($sformatf("case %s writes %h, which is no staging register", case_name, word[43:32]));
  endtask

  // a single loader process keeps the compiled bench small
  bit    load_pending = 0;
  string load_name;

  task automatic load_case(input string name);
    load_name = name;
    load_pending = 1;
    wait (!load_pending);
  endtask

  always begin
    wait (load_pending);
    load_case_files(load_name);
    load_pending = 0;
  end

  task automatic load_case_files(input string name);
    string folder;
    int roads;
    case_name = name;
    folder = {case_folder, "/", name, "/"};
    for (int index = 0; index < 16; index++)
      count_words[index] = '1;
    $readmemh({folder, "counts.hex"}, count_words);
    if (count_words[12] === '1 || count_words[13] !== '1)
      give_up($sformatf("%scounts.hex is missing or does not hold 13 words", folder));
    config_count = count_words[0];
    hit_count = count_words[1];
    seed_count = count_words[2];
    road_count = count_words[3];
    config_b_count = count_words[4];
    expected_b_count = count_words[5];
    for (int index = 0; index < NUM_COUNTERS; index++)
      counter_expected[index] = count_words[6 + index][15:0];
    if (count_words[11] != road_count)
      give_up($sformatf("case %s: %0d roads but %0d expected segments", name, count_words[11], road_count));
    if (count_words[12] < 12 || count_words[12] > 20)
      give_up($sformatf("case %s gives %0d slope columns, outside 12 to 20", name, count_words[12]));
    if (num_columns != 0 && num_columns != count_words[12])
      give_up($sformatf("case %s gives %0d slope columns, an earlier case %0d", name, count_words[12], num_columns));
    num_columns = count_words[12];
    if (config_count > MAX_CONFIG || config_b_count > MAX_CONFIG || hit_count > MAX_HITS
        || seed_count > MAX_SEEDS || road_count > MAX_ROADS)
      give_up($sformatf("case %s is larger than the bench holds", name));
    if (expected_b_count != 0 && expected_b_count != road_count)
      give_up($sformatf("case %s: expected_b.hex has %0d words for %0d roads", name, expected_b_count, road_count));

    read_hex({folder, "config.hex"}, config_count);
    for (int index = 0; index < config_count; index++)
      config_words[index] = file_words[index][43:0];
    read_hex({folder, "config_b.hex"}, config_b_count);
    for (int index = 0; index < config_b_count; index++)
      config_b_words[index] = file_words[index][43:0];
    read_hex({folder, "hits.hex"}, hit_count);
    for (int index = 0; index < hit_count; index++)
      hit_words[index] = file_words[index][31:0];
    read_hex({folder, "seeds.hex"}, seed_count);
    for (int index = 0; index < seed_count; index++)
      seed_words[index] = file_words[index];
    read_hex({folder, "expected.hex"}, road_count);
    for (int index = 0; index < road_count; index++)
      expected_words[index] = file_words[index];
    read_hex({folder, "expected_b.hex"}, expected_b_count);
    for (int index = 0; index < expected_b_count; index++)
      expected_b_words[index] = file_words[index];

    // events
    event_count = 0;
    for (int index = 0; index < hit_count; index++)
      if (hit_words[index][31]) begin
        if (event_count >= MAX_EVENTS)
          give_up($sformatf("case %s has more events than the bench holds", name));
        event_hit_end[event_count] = index + 1;
        event_count++;
      end
    if (hit_count > 0 && !hit_words[hit_count - 1][31])
      give_up($sformatf("case %s: the last hit word closes no event", name));
    roads = 0;
    begin
      int released;
      released = 0;
      for (int index = 0; index < seed_count; index++) begin
        if (!seed_words[index][57])
          roads++;
        if (seed_words[index][56] || seed_words[index][57]) begin
          if (released >= event_count)
            give_up($sformatf("case %s releases more events than it closes", name));
          event_seed_end[released] = index + 1;
          event_road_end[released] = roads;
          released++;
        end
      end
      if (released != event_count)
        give_up($sformatf("case %s closes %0d events but releases %0d", name, event_count, released));
      if (seed_count > 0 && !(seed_words[seed_count - 1][56] || seed_words[seed_count - 1][57]))
        give_up($sformatf("case %s: the last seed releases no event", name));
    end
    if (roads != road_count)
      give_up($sformatf("case %s: %0d road seeds but %0d expected segments", name, roads, road_count));

    // register sets
    for (int index = 0; index < NUM_STAGING; index++)
      set_a[index] = staging_initial[index];
    for (int index = 0; index < config_count; index++) begin
      int target;
      config_index(config_words[index], target);
      set_a[target] = config_words[index][31:0];
    end
    set_b = set_a;
    for (int index = 0; index < config_b_count; index++) begin
      int target;
      config_index(config_b_words[index], target);
      set_b[target] = config_b_words[index][31:0];
    end
    $display("case %s: %0d events, %0d hits, %0d seeds, %0d roads, %0d configuration writes, %0d for set B",
             name, event_count, hit_count, seed_count, road_count, config_count, config_b_count);
  endtask

  function automatic int event_hit_start(input int index);
    return index == 0 ? 0 : event_hit_end[index - 1];
  endfunction

  function automatic int event_seed_start(input int index);
    return index == 0 ? 0 : event_seed_end[index - 1];
  endfunction

  function automatic int event_road_start(input int index);
    return index == 0 ? 0 : event_road_end[index - 1];
  endfunction

  // clocks
  event clk_sample;
  event hclk_sample;
  event bus_address_taken;
  event start_address_taken;

  task automatic run_clock();
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  endtask

  // hclk edges fall on odd picoseconds and clk edges on even ones, so no two events of the
  // two domains ever coincide and every crossing resolves the same way in every simulator
  task automatic run_bus_clock();
    hclk = 1'b0;
    #3.001;
    forever begin
      hclk = ~hclk;
      #(hclk_period / 2.0);
    end
  endtask

  always @(posedge clk) begin
    #(clk_period - 0.5);
    -> clk_sample;
  end

  always @(posedge hclk) begin
    #(hclk_period - 0.5);
    -> hclk_sample;
  end

  task automatic clk_control_point();
    @(posedge clk);
    #2.0;
  endtask

  task automatic clk_cycles(input int count);
    repeat (count)
      @(posedge clk);
    #2.0;
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count)
      @(posedge hclk);
  endtask

  // compute-domain streams
  longint      cycle;
  bit          checks_on = 0;
  bit          streams_on = 0;
  int          hit_pos;
  int          hit_end;
  int          seed_pos;
  int          seed_end;
  int          road_pos;
  int          road_end;
  int          roads_accepted;
  int          hit_idle_percent;
  int          seed_idle_percent;
  int          seg_idle_percent;
  int          stall_at_road;
  int          stall_length;
  int          stall_left;
  bit          hit_took;
  bit          seed_took;
  bit          seg_took;
  longint      first_seed_cycle;
  longint      last_segment_cycle;
  logic [95:0] rdo_history [3];
  int          rdo_filled;
  bit          previous_valid;
  logic        previous_hit_ready;
  logic        previous_seed_ready;
  logic        previous_seg_valid;
  logic [63:0] previous_seg_data;
  bit          previous_hit_took;
  bit          previous_seed_took;
  bit          previous_seg_took;
  int          port_seeds;
  int          port_segments;
  int          port_events;
  int          port_released;
  int          hit_wait;
  int          longest_hit_wait;
  bit          compute_up;
  real         compute_up_since;
  real         rst_n_released_at;
  longint      history_latest;
  real         history_time [HISTORY];
  int          history_seeds [HISTORY];
  int          history_segments [HISTORY];
  int          history_events [HISTORY];

  // a memory test start closes hit_ready and seed_ready once without a transfer
  bit          start_window;
  bit          hit_excused;
  bit          seed_excused;
  longint      hit_closed_at;
  longint      seed_closed_at;
  int          hit_closed_for;
  bit          hit_reopened;
  bit          hold_segments;
  int          watched_word;
  longint      watched_taken_at;
  bit          window_wanted;
  real         clk_edge_ns;
  real         window_start_ns;

  // segment checks
  logic [7:0]  gen_a;
  logic [7:0]  gen_b;
  bit          allow_b;
  bit          seen_b;
  int          must_a_below;
  int          must_b_from;
  int          first_b_road;

  function automatic bit same_segment(input logic [63:0] segment, input logic [63:0] expected);
    return segment[63:16] == expected[63:16] && segment[7:0] == expected[7:0];
  endfunction

  task automatic check_segment(input logic [63:0] segment);
    int road;
    bit match_a;
    bit match_b;
    if (road_pos >= road_end) begin
      mismatch($sformatf("segment with none expected: %s", segment_text(segment)));
      return;
    end
    road = road_pos;
    road_pos++;
    match_a = same_segment(segment, expected_words[road]) && segment[15:8] == gen_a;
    match_b = allow_b && same_segment(segment, expected_b_words[road]) && segment[15:8] == gen_b;
    if (!match_a && !match_b) begin
      if (allow_b)
        mismatch($sformatf("road %0d: got %s, expected %s with generation %0d or %s with generation %0d",
                           road, segment_text(segment), segment_text(expected_words[road]), gen_a,
                           segment_text(expected_b_words[road]), gen_b));
      else
        mismatch($sformatf("road %0d: got %s, expected %s with generation %0d", road,
                           segment_text(segment), segment_text(expected_words[road]), gen_a));
      return;
    end
    if (match_b && (seen_b || !match_a)) begin
      if (road < must_a_below)
        mismatch($sformatf("road %0d was voted with set B although its seed came before the commit", road));
      if (!seen_b)
        first_b_road = road;
      seen_b = 1;
    end else begin
      if (seen_b)
        mismatch($sformatf("road %0d was voted with set A after road %0d used set B", road, first_b_road));
      if (road >= must_b_from)
        mismatch($sformatf("road %0d was voted with set A although its seed came after the adoption", road));
    end
  endtask

  task automatic sample_clock_domain();
    int slot;
    if (rdo_filled >= 3 && rdo_out !== rdo_history[2])
      mismatch($sformatf("rdo_out %h, expected %h", rdo_out, rdo_history[2]));
    hit_took = 0;
    seed_took = 0;
    seg_took = 0;
    if (!checks_on)
      return;

    if (rst_n !== 1'b1) begin
      if (hit_ready !== 1'b0 || seed_ready !== 1'b0 || seg_valid !== 1'b0)
        mismatch($sformatf("hit_ready %b seed_ready %b seg_valid %b while rst_n is low", hit_ready, seed_ready, seg_valid));
      previous_valid = 0;
      port_seeds = 0;
      port_segments = 0;
      port_events = 0;
      port_released = 0;
      hit_wait = 0;
      compute_up = 0;
      return;
    end

    if ($isunknown({hit_ready, seed_ready, seg_valid}))
      mismatch($sformatf("unknown hit_ready %b seed_ready %b seg_valid %b", hit_ready, seed_ready, seg_valid));
    if (seg_valid === 1'b1 && $isunknown(seg_data))
      mismatch($sformatf("unknown bits in seg_data %h", seg_data));

    // handshake rules
    if (previous_valid) begin
      if (previous_hit_ready === 1'b1 && hit_ready !== 1'b1) begin
        if (start_window && hit_closed_at < 0)
          hit_closed_at = cycle;
        if (!previous_hit_took) begin
          if (start_window && !hit_excused)
            hit_excused = 1;
          else
            mismatch("hit_ready taken back without a transfer");
        end
      end
      if (previous_seed_ready === 1'b1 && seed_ready !== 1'b1) begin
        if (start_window && seed_closed_at < 0)
          seed_closed_at = cycle;
        if (!previous_seed_took) begin
          if (start_window && !seed_excused)
            seed_excused = 1;
          else
            mismatch("seed_ready taken back without a transfer");
        end
      end
      if (previous_seg_valid === 1'b1 && !previous_seg_took
          && (seg_valid !== 1'b1 || seg_data !== previous_seg_data))
        mismatch("seg_valid or seg_data changed before the transfer");
    end

    if (hit_ready === 1'b1 && !compute_up) begin
      compute_up = 1;
      compute_up_since = $realtime;
    end
    hit_took = hit_valid && hit_ready === 1'b1;
    seed_took = seed_valid && seed_ready === 1'b1;
    seg_took = seg_valid === 1'b1 && seg_ready;
    if (hit_closed_at >= 0 && !hit_reopened) begin
      if (hit_ready === 1'b1)
        hit_reopened = 1;
      else
        hit_closed_for++;
    end
    if (hit_took && hit_pos == watched_word)
      watched_taken_at = cycle + 1;

    // hit_ready fell at E1, and access cycle k runs from edge E1 + 1 + k to the next edge
    if (window_wanted && hit_closed_at >= 0 && !hit_reopened) begin
      if (hit_closed_for == WINDOW_FIRST_ACCESS + 2)
        window_start_ns = clk_edge_ns;
      if (hit_closed_for == WINDOW_LAST_ACCESS + 3) begin
        $display("FIGURE mbist_window_start_ns %0.3f", window_start_ns);
        $display("FIGURE mbist_window_end_ns %0.3f", clk_edge_ns);
        window_wanted = 0;
      end
    end

    // two banks: a hit needs a free bank, a seed needs a closed event that is not released
    if (hit_took && port_events - port_released > 1)
      mismatch($sformatf("hit taken while events %0d and %0d are both closed and not released", port_released, port_released + 1));
    if (seed_took && port_events <= port_released)
      mismatch($sformatf("seed taken before event %0d was closed", port_released));
    if (hit_valid && hit_ready !== 1'b1) begin
      hit_wait++;
      if (hit_wait > longest_hit_wait)
        longest_hit_wait = hit_wait;
    end else begin
      hit_wait = 0;
    end

    if (hit_took && hit_data[31])
      port_events++;
    if (seed_took) begin
      if (seed_data[56] || seed_data[57])
        port_released++;
      port_seeds++;
      if (first_seed_cycle < 0)
        first_seed_cycle = cycle + 1;
      if (!seed_data[57])
        roads_accepted++;
    end
    if (seg_took) begin
      port_segments++;
      last_segment_cycle = cycle + 1;
      check_segment(seg_data);
    end

    previous_valid = 1;
    previous_hit_ready = hit_ready;
    previous_seed_ready = seed_ready;
    previous_seg_valid = seg_valid;
    previous_seg_data = seg_data;
    previous_hit_took = hit_took;
    previous_seed_took = seed_took;
    previous_seg_took = seg_took;

    history_latest = cycle + 1;
    slot = int'(history_latest % HISTORY);
    history_time[slot] = $realtime + 0.5;
    history_seeds[slot] = port_seeds;
    history_segments[slot] = port_segments;
    history_events[slot] = port_events;
  endtask

  task automatic drive_clock_domain();
    cycle++;

    rdo_history[2] = rdo_history[1];
    rdo_history[1] = rdo_history[0];
    rdo_in = {random_word(0), random_word(0), random_word(0)};
    rdo_history[0] = rdo_in;
    if (rdo_filled < 3)
      rdo_filled++;

    if (hit_took)
      hit_pos++;
    if (hit_took || !hit_valid) begin
      if (streams_on && hit_pos < hit_end && !random_percent(1, hit_idle_percent)) begin
        hit_valid = 1'b1;
        hit_data = hit_words[hit_pos];
      end else begin
        hit_valid = 1'b0;
        hit_data = random_word(1);
      end
    end

    if (seed_took)
      seed_pos++;
    if (seed_took || !seed_valid) begin
      if (streams_on && seed_pos < seed_end && !random_percent(1, seed_idle_percent)) begin
        seed_valid = 1'b1;
        seed_data = seed_words[seed_pos];
      end else begin
        seed_valid = 1'b0;
        seed_data = {random_word(1), random_word(1)};
      end
    end

    if (stall_left > 0) begin
      seg_ready = 1'b0;
      stall_left--;
    end else if (stall_length > 0 && road_pos >= stall_at_road) begin
      $display("seg_ready held low for %0d cycles from cycle %0d", stall_length, cycle);
      seg_ready = 1'b0;
      stall_left = stall_length - 1;
      stall_length = 0;
    end else begin
      seg_ready = !random_percent(1, seg_idle_percent);
    end
    if (hold_segments)
      seg_ready = 1'b0;
  endtask

  always @(posedge clk)
    clk_edge_ns = $realtime;

  always @(clk_sample)
    sample_clock_domain();

  always @(posedge clk) begin
    #0.5;
    drive_clock_domain();
  end

  task automatic set_timing(input int hit_idle, input int seed_idle, input int seg_idle);
    hit_idle_percent = hit_idle;
    seed_idle_percent = seed_idle;
    seg_idle_percent = seg_idle;
  endtask

  // called between a drive point and the next sample point
  task automatic start_streams(input int first_event, input int last_event, input bit offer_now);
    hit_pos = event_hit_start(first_event);
    hit_end = event_hit_end[last_event - 1];
    seed_pos = event_seed_start(first_event);
    seed_end = event_seed_end[last_event - 1];
    road_pos = event_road_start(first_event);
    road_end = event_road_end[last_event - 1];
    roads_accepted = road_pos;
    seen_b = 0;
    first_b_road = -1;
    first_seed_cycle = -1;
    last_segment_cycle = -1;
    streams_on = 1;
    if (offer_now) begin
      hit_valid = hit_pos < hit_end;
      hit_data = hit_words[hit_pos];
      seed_valid = seed_pos < seed_end;
      seed_data = seed_words[seed_pos];
    end
  endtask

  function automatic bit streams_done();
    return hit_pos >= hit_end && seed_pos >= seed_end && road_pos >= road_end && !hit_valid && !seed_valid;
  endfunction

  task automatic wait_streams_done(input int limit);
    int waited;
    waited = 0;
    while (!streams_done()) begin
      clk_control_point();
      waited++;
      if (waited > limit)
        give_up($sformatf("case %s stalled: hit %0d of %0d, seed %0d of %0d, segment %0d of %0d",
                          case_name, hit_pos, hit_end, seed_pos, seed_end, road_pos, road_end));
    end
    streams_on = 0;
  endtask

  function automatic int case_cycle_limit(input int first_event, input int last_event);
    int roads;
    int hits;
    roads = event_road_end[last_event - 1] - event_road_start(first_event);
    hits = event_hit_end[last_event - 1] - event_hit_start(first_event);
    return 5000 + 1000 * roads + 20 * hits + 40 * (last_event - first_event);
  endfunction

  // fabric-domain bus
  int          bus_count;
  bit          bus_select [MAX_BUS];
  logic [1:0]  bus_trans [MAX_BUS];
  bit          bus_is_write [MAX_BUS];
  logic [11:0] bus_addr [MAX_BUS];
  logic [31:0] bus_wdata [MAX_BUS];
  logic [2:0]  bus_size [MAX_BUS];
  int          bus_hold [MAX_BUS];
  logic [31:0] bus_rdata [MAX_BUS];
  bit          bus_error [MAX_BUS];
  real         bus_time [MAX_BUS];
  logic [7:0]    fabric_gen;
  logic [7:0]    compute_gen;
  bit            bus_checks_on = 0;
  bit            error_first;
  logic [15:0]   counter_value [NUM_COUNTERS];
  logic [15:0]   counter_start [NUM_COUNTERS];

  task automatic sample_bus();
    if (!bus_checks_on)
      return;
    if (hresetn !== 1'b1) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        mismatch($sformatf("hreadyout %b hresp %b while hresetn is low", hreadyout, hresp));
      error_first = 0;
      return;
    end
    if ($isunknown({hreadyout, hresp}))
      mismatch($sformatf("unknown hreadyout %b hresp %b", hreadyout, hresp));
    if (error_first) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b1)
        mismatch("ERROR response without its second cycle");
      error_first = 0;
    end else if (hreadyout !== 1'b1) begin
      if (hresp !== 1'b1)
        mismatch("wait state on a zero-wait slave");
      error_first = 1;
    end else if (hresp === 1'b1) begin
      mismatch("ERROR response without its first cycle");
    end
  endtask

  always @(hclk_sample)
    sample_bus();

  task automatic drive_idle_bus();
    logic [31:0] noise;
    noise = random_word(2);
    hsel = noise[0];
    htrans = {1'b0, noise[1] & noise[2]};
    hwrite = noise[3];
    hsize = noise[6:4];
    haddr = noise[27:16];
    hready_hold = 1'b0;
  endtask

  task automatic bus_add(input bit write, input logic [11:0] addr, input logic [31:0] data);
    if (bus_count >= MAX_BUS)
      give_up("too many bus transfers in one list");
    bus_select[bus_count] = 1;
    bus_trans[bus_count] = 2'b10;
    bus_is_write[bus_count] = write;
    bus_addr[bus_count] = addr;
    bus_wdata[bus_count] = data;
    bus_size[bus_count] = 3'b010;
    bus_hold[bus_count] = 0;
    bus_rdata[bus_count] = 'x;
    bus_error[bus_count] = 0;
    bus_count++;
  endtask

  task automatic bus_write(input logic [11:0] addr, input logic [31:0] data);
    bus_add(1, addr, data);
  endtask

  task automatic bus_read(input logic [11:0] addr);
    bus_add(0, addr, 32'h0);
  endtask

  // a single bus agent runs the transfer list, with pipelined address and data phases, and hands
  // back just before an hclk edge
  bit bus_pending = 0;
  bit bus_from_drive_point;

  task automatic ahb_run(input bit at_drive_point);
    bus_from_drive_point = at_drive_point;
    bus_pending = 1;
    wait (!bus_pending);
  endtask

  always begin
    wait (bus_pending);
    bus_agent(bus_from_drive_point);
    bus_pending = 0;
  end

  task automatic bus_agent(input bit at_drive_point);
    int next;
    int in_data;
    int hold_left;
    bit first_cycle_of_error;
    next = 0;
    in_data = -1;
    first_cycle_of_error = 0;
    hold_left = bus_count > 0 ? bus_hold[0] : 0;
    if (!at_drive_point) begin
      @(posedge hclk);
      #0.5;
    end
    forever begin
      if (next < bus_count) begin
        hsel = bus_select[next];
        htrans = bus_trans[next];
        hwrite = bus_is_write[next];
        haddr = bus_addr[next];
        hsize = bus_size[next];
        hready_hold = hold_left > 0;
        if (hold_left > 0)
          hold_left--;
      end else begin
        drive_idle_bus();
      end
      if (in_data >= 0 && bus_is_write[in_data])
        hwdata = bus_wdata[in_data];
      else
        hwdata = random_word(2);

      @(hclk_sample);
      if (in_data >= 0) begin
        if (hreadyout !== 1'b1) begin
          first_cycle_of_error = 1;
        end else begin
          bus_error[in_data] = hresp === 1'b1;
          bus_rdata[in_data] = hrdata;
          bus_time[in_data] = $realtime;
          first_cycle_of_error = 0;
          in_data = -1;
        end
      end
      if (next < bus_count && hready === 1'b1) begin
        if (bus_select[next] && bus_trans[next][1])
          -> bus_address_taken;
        if (bus_select[next] && bus_trans[next][1] && bus_is_write[next] && bus_addr[next] == ADDR_TEST_CONTROL)
          -> start_address_taken;
        in_data = next;
        next++;
        hold_left = next < bus_count ? bus_hold[next] : 0;
      end
      if (next >= bus_count && in_data < 0)
        break;
      @(posedge hclk);
      #0.5;
    end
  endtask

  // register operations, served by one process so that each call stays small
  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_CHECK = 2;
  localparam int OP_STATUS = 3;
  localparam int OP_COMMIT = 4;
  localparam int OP_WRITE_SET = 5;
  localparam int OP_COUNTERS = 6;
  localparam int OP_NOT_PENDING = 7;
  localparam int OP_ADOPTED = 8;
  localparam int OP_TEST_START = 9;
  localparam int OP_TEST_WAIT = 10;
  localparam int OP_TEST_FAIL_WAIT = 11;
  localparam int OP_TEST_RUNNING = 12;
  localparam int OP_TEST_RESET_WAIT = 13;
  localparam int OP_READY_POLL = 14;

  bit          op_pending = 0;
  int          op_kind;
  logic [11:0] op_addr;
  logic [31:0] op_data;
  logic [31:0] op_result;
  logic [31:0] op_status;
  bit          op_seen_running;
  string       op_text;
  logic [31:0] op_set [NUM_STAGING];

  task automatic operate(input int kind, input logic [11:0] addr, input logic [31:0] data);
    op_kind = kind;
    op_addr = addr;
    op_data = data;
    op_pending = 1;
    wait (!op_pending);
  endtask

  always begin
    wait (op_pending);
    serve_operation();
    op_pending = 0;
  end

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    operate(OP_WRITE, addr, data);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    operate(OP_READ, addr, 32'h0);
    data = op_result;
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected);
    operate(OP_CHECK, addr, expected);
  endtask

  task automatic read_status(output logic [31:0] status);
    operate(OP_STATUS, ADDR_STATUS, 32'h0);
    status = op_result;
  endtask

  task automatic commit(input bit expect_ok, input string what);
    op_text = what;
    operate(OP_COMMIT, ADDR_COMMIT, 32'(expect_ok));
  endtask

  task automatic write_set(input logic [31:0] set [NUM_STAGING]);
    op_set = set;
    operate(OP_WRITE_SET, 12'h0, 32'h0);
  endtask

  task automatic read_counters();
    operate(OP_COUNTERS, ADDR_SEEDS, 32'h0);
  endtask

  task automatic wait_not_pending(output logic [31:0] status);
    operate(OP_NOT_PENDING, ADDR_STATUS, 32'h0);
    status = op_result;
  endtask

  // after an accepted commit: pending falls, then the snapshot shows the new generation
  task automatic wait_adopted();
    operate(OP_ADOPTED, ADDR_STATUS, 32'h0);
  endtask

  task automatic check_status_word(input logic [31:0] status);
    if ($isunknown(status) || status[7:2] != 0 || status[31:24] != 0)
      mismatch($sformatf("STATUS %h has unknown or unlisted bits set", status));
    if (status[23:16] !== fabric_gen)
      mismatch($sformatf("STATUS %h gives %0d as the last accepted commit, expected %0d", status, status[23:16], fabric_gen));
  endtask

  // memory test registers
  task automatic test_start(input bit expect_ok, output logic [7:0] run);
    operate(OP_TEST_START, ADDR_TEST_CONTROL, 32'(expect_ok));
    run = op_result[7:0];
  endtask

  // a start that a reset may cut short: no reads after its write
  task automatic test_start_quietly(output logic [7:0] run);
    operate(OP_TEST_START, ADDR_TEST_CONTROL, 32'h3);
    run = op_result[7:0];
  endtask

  task automatic read_test_status(output logic [31:0] status);
    operate(OP_READ, ADDR_TEST_STATUS, 32'h0);
    status = op_result;
    check_test_status_word(status);
  endtask

  // polls TEST_STATUS until busy falls, with gap hclk cycles between lists of reads
  task automatic test_wait(input logic [7:0] run, input int limit, input int gap, output logic [31:0] status);
    operate(OP_TEST_WAIT, 12'(run), 32'(limit) | 32'(gap) << 24);
    status = op_status;
  endtask

  task automatic test_wait_running(input logic [7:0] run, input int limit);
    operate(OP_TEST_RUNNING, 12'(run), 32'(limit));
  endtask

  // after rst_n, until busy falls; control is what TEST_CONTROL must read meanwhile
  task automatic test_wait_reset(input logic [7:0] control, output logic [31:0] status);
    operate(OP_TEST_RESET_WAIT, 12'(control), 32'h0);
    status = op_status;
  endtask

  // one list of STATUS and TEST_STATUS reads in turn
  task automatic ready_check(input logic [7:0] run, input string what, output logic [31:0] status);
    op_text = what;
    operate(OP_READY_POLL, 12'(run), 32'h0);
    status = op_status;
  endtask

  // lists of them until a STATUS read follows a read of busy at 0
  task automatic ready_wait(input logic [7:0] run, input int limit, input int gap, input string what,
                            output logic [31:0] status);
    op_text = what;
    operate(OP_READY_POLL, 12'(run), 32'h0100_0000 | 32'(gap) << 16 | 32'(limit));
    status = op_status;
  endtask

  // TEST_FAIL of an earlier run reads until TEST_STATUS shows this one
  task automatic test_wait_fail(input logic [7:0] run, input int limit, output logic [31:0] fail, output logic [31:0] status);
    test_wait_running(run, 400);
    operate(OP_TEST_FAIL_WAIT, ADDR_TEST_FAIL, 32'(limit));
    fail = op_result;
    status = op_status;
  endtask

  function automatic logic [7:0] next_run(input logic [7:0] run);
    return run == 8'd255 ? 8'd1 : run + 8'd1;
  endfunction

  task automatic check_test_status_word(input logic [31:0] status);
    if ($isunknown(status) || status[7:6] != 0 || status[11:10] != 0 || status[15:13] != 0 || status[31:24] != 0)
      mismatch($sformatf("TEST_STATUS %h has unknown or unlisted bits set", status));
    if (status[9:8] == RUNNING && !status[12])
      mismatch($sformatf("TEST_STATUS %h shows a running test without busy", status));
  endtask

  task automatic check_test_fail_word(input logic [31:0] fail);
    if ($isunknown(fail) || fail[9] || fail[15] || fail[19] || fail[31:21] != 0)
      mismatch($sformatf("TEST_FAIL %h has unknown or unlisted bits set", fail));
  endtask

  task automatic serve_test_start();
    logic [7:0] expected;
    int start;
    bus_count = 0;
    bus_read(ADDR_TEST_CONTROL);
    bus_read(ADDR_TEST_STATUS);
    bus_read(ADDR_STATUS);
    bus_read(ADDR_TEST_STATUS);
    start = bus_count;
    bus_write(ADDR_TEST_CONTROL, random_word(3) | 32'h1);
    if (op_data[1]) begin
      bus_select[0] = 0;
    end else begin
      bus_read(ADDR_TEST_CONTROL);
      bus_read(ADDR_TEST_STATUS);
      bus_read(ADDR_STATUS);
      bus_read(ADDR_TEST_STATUS);
    end
    if (op_data[0]) begin
      start_window = 1;
      hit_excused = 0;
      seed_excused = 0;
      hit_closed_at = -1;
      seed_closed_at = -1;
      hit_closed_for = 0;
      hit_reopened = 0;
    end
    ahb_run(0);
    check_test_status_word(bus_rdata[1]);
    check_test_status_word(bus_rdata[3]);
    judge_ready(bus_rdata[1], bus_rdata[2], bus_rdata[3], "before a start");
    if (!op_data[1])
      check_status_word(bus_rdata[2]);
    if (bus_error[1] || bus_error[2] || bus_error[3])
      mismatch("a read of the memory test registers or STATUS got ERROR");
    if (op_data[1]) begin
      expected = next_run(bus_rdata[3][23:16]);
      if (bus_error[start] || bus_rdata[3][12])
        mismatch($sformatf("start got ERROR or TEST_STATUS %h showed busy before it", bus_rdata[3]));
      op_result = 32'(expected);
      return;
    end
    check_test_status_word(bus_rdata[start + 2]);
    check_test_status_word(bus_rdata[start + 4]);
    check_status_word(bus_rdata[start + 3]);
    judge_ready(bus_rdata[start + 2], bus_rdata[start + 3], bus_rdata[start + 4], "after a start");
    if (bus_error[0] || bus_error[start + 1] || bus_error[start + 2] || bus_error[start + 3] || bus_error[start + 4])
      mismatch("a read of the memory test registers or STATUS got ERROR");
    if (op_data[0]) begin
      expected = next_run(bus_rdata[3][23:16]);
      if (bus_rdata[3][12])
        mismatch($sformatf("TEST_STATUS %h before a start that should be taken", bus_rdata[3]));
      if (bus_error[start])
        mismatch($sformatf("start got ERROR with TEST_STATUS %h", bus_rdata[3]));
      if (bus_rdata[start + 1] !== 32'(expected))
        mismatch($sformatf("TEST_CONTROL reads %h directly after a start, expected run %0d", bus_rdata[start + 1], expected));
      if (bus_rdata[start + 2][12] !== 1'b1)
        mismatch($sformatf("TEST_STATUS %h directly after a start, expected busy", bus_rdata[start + 2]));
      op_result = 32'(expected);
    end else begin
      if (!bus_rdata[3][12])
        mismatch($sformatf("TEST_STATUS %h before a start that should get ERROR", bus_rdata[3]));
      if (!bus_error[start])
        mismatch($sformatf("start accepted while TEST_STATUS %h shows busy", bus_rdata[3]));
      if (bus_rdata[start + 1] !== bus_rdata[0])
        mismatch($sformatf("TEST_CONTROL went from %h to %h on a start that got ERROR", bus_rdata[0], bus_rdata[start + 1]));
      if (bus_rdata[start + 2][12] !== 1'b1)
        mismatch($sformatf("TEST_STATUS %h after a start that got ERROR, expected busy", bus_rdata[start + 2]));
      op_result = bus_rdata[0];
    end
  endtask

  // busy after a run's final state
  // A wait reads TEST_STATUS in every hclk cycle of a list. A first sight of the final state inside a
  // list, with the list going on for BUSY_AFTER_FINAL more reads, is the cycle in which that state
  // reached TEST_STATUS, so the cycles counted from it are the exact figure.
  real         shown_at;
  logic [31:0] shown;
  bit          shown_exact;
  bit          busy_fallen;
  int          busy_longest = -1;

  task automatic judge_busy(input logic [7:0] run, input int index, input int count);
    int cycles;
    if (shown_at < 0) begin
      if (op_status[12] && op_status[23:16] == run && op_status[9:8] != RUNNING && run != 0) begin
        shown_at = bus_time[index];
        shown = op_status;
        shown_exact = index > 0 && index + BUSY_AFTER_FINAL < count;
        busy_fallen = 0;
      end
      return;
    end
    cycles = int'((bus_time[index] - shown_at) / hclk_period);
    if ((op_status & ~32'h1000) !== (shown & ~32'h1000))
      mismatch($sformatf("TEST_STATUS went from %h to %h after it showed run %0d ended", shown, op_status, run));
    if (busy_fallen) begin
      if (op_status[12])
        mismatch($sformatf("TEST_STATUS %h busy again %0d hclk cycles after it showed run %0d ended", op_status,
                           cycles, run));
      return;
    end
    if (op_status[12]) begin
      if (cycles >= BUSY_AFTER_FINAL)
        give_up($sformatf("TEST_STATUS %h still busy %0d hclk cycles after it showed run %0d ended", op_status,
                          cycles, run));
      return;
    end
    busy_fallen = 1;
    if (shown_exact && cycles > busy_longest)
      busy_longest = cycles;
  endtask

  task automatic serve_test_poll();
    logic [7:0] run;
    int limit;
    int gap;
    int polls;
    run = op_addr[7:0];
    limit = int'(op_data[23:0]);
    gap = int'(op_data[31:24]);
    polls = 0;
    op_seen_running = 0;
    shown_at = -1;
    forever begin
      bus_count = 0;
      repeat (op_kind == OP_TEST_WAIT ? POLL_READS : 1)
        bus_read(ADDR_TEST_STATUS);
      ahb_run(0);
      for (int index = 0; index < bus_count; index++) begin
        op_status = bus_rdata[index];
        check_test_status_word(op_status);
        if (bus_error[index])
          mismatch("a read of TEST_STATUS got ERROR");
        if (op_status[23:16] == run && op_status[9:8] == RUNNING)
          op_seen_running = 1;
        judge_busy(run, index, bus_count);
      end
      if (op_kind == OP_TEST_WAIT && !op_status[12])
        break;
      if (op_kind == OP_TEST_RUNNING && op_seen_running)
        break;
      if (op_kind == OP_TEST_RUNNING && !op_status[12])
        give_up($sformatf("TEST_STATUS %h before run %0d was seen running", op_status, run));
      polls++;
      if (polls > limit)
        give_up($sformatf("TEST_STATUS %h after %0d polls waiting for run %0d", op_status, polls, run));
      if (shown_at < 0)
        hclk_cycles(gap);
    end
  endtask

  // STATUS.ready also reads 0 while a start is pending, so the reads begin once every snapshot is later
  // than rst_n. From then on ready rises only once, and each TEST_STATUS read is judged against the
  // STATUS reads on either side of it.
  task automatic serve_test_reset_wait();
    int reads;
    bit tried;
    while ($realtime < rst_n_released_at + RESET_QUIET_CYCLES * clk_period + SNAPSHOT_WAIT * hclk_period)
      @(posedge hclk);
    reads = 0;
    do begin
      single_transfer(0, ADDR_STATUS, 32'h0);
      if (bus_error[0])
        mismatch("a read of STATUS got ERROR");
      check_status_word(op_result);
      reads++;
      if (reads > 100)
        give_up($sformatf("STATUS %h: the compute side was never seen in reset after rst_n", op_result));
    end while (op_result[1]);

    tried = 0;
    reads = 0;
    forever begin
      bus_count = 0;
      bus_read(ADDR_STATUS);
      bus_read(ADDR_TEST_STATUS);
      bus_read(ADDR_STATUS);
      if (!tried) begin
        bus_write(ADDR_TEST_CONTROL, random_word(3) | 32'h1);
        bus_read(ADDR_STATUS);
        bus_read(ADDR_TEST_CONTROL);
        bus_read(ADDR_TEST_STATUS);
      end
      ahb_run(0);
      for (int index = 0; index < bus_count; index++)
        if (bus_error[index] && !(bus_is_write[index] && bus_addr[index] == ADDR_TEST_CONTROL))
          mismatch($sformatf("read of %h got ERROR after rst_n", bus_addr[index]));
      check_status_word(bus_rdata[0]);
      check_status_word(bus_rdata[2]);
      op_status = bus_rdata[1];
      check_test_status_word(op_status);
      if ((op_status & ~32'h1000) !== 32'h0)
        mismatch($sformatf("TEST_STATUS %h after a snapshot showed the compute side in reset, expected run 0 not run",
                           op_status));
      if (!op_status[12] && !bus_rdata[2][1])
        mismatch($sformatf("TEST_STATUS %h not busy while STATUS %h reads not ready", op_status, bus_rdata[2]));
      if (op_status[12] && bus_rdata[0][1])
        mismatch($sformatf("TEST_STATUS %h still busy after STATUS %h read ready", op_status, bus_rdata[0]));

      // a start while ready reads 0
      if (!tried) begin
        check_status_word(bus_rdata[4]);
        if (bus_rdata[4][1])
          give_up($sformatf("STATUS %h: the scrub ended before a start could be written during it", bus_rdata[4]));
        if (!bus_error[3])
          mismatch($sformatf("start accepted while STATUS %h shows the compute side in reset", bus_rdata[4]));
        if (bus_rdata[5] !== 32'(op_addr[7:0]))
          mismatch($sformatf("TEST_CONTROL reads %h after a start during the scrub, expected %h", bus_rdata[5],
                             op_addr[7:0]));
        check_test_status_word(bus_rdata[6]);
        if (bus_rdata[6] !== 32'h1000)
          mismatch($sformatf("TEST_STATUS %h after a start during the scrub, expected only busy", bus_rdata[6]));
        tried = 1;
      end

      if (!op_status[12])
        break;
      reads++;
      if (reads > 400)
        give_up($sformatf("TEST_STATUS %h still busy after %0d reads since rst_n", op_status, reads));
    end
    single_transfer(0, ADDR_TEST_CONTROL, 32'h0);
    if (bus_error[0] || op_result !== 32'(op_addr[7:0]))
      mismatch($sformatf("TEST_CONTROL reads %h once busy fell after rst_n, expected %h", op_result, op_addr[7:0]));
  endtask

  task automatic serve_test_fail_wait();
    int reads;
    reads = 0;
    do begin
      single_transfer(0, ADDR_TEST_FAIL, 32'h0);
      check_test_fail_word(op_result);
      reads++;
      if (reads > int'(op_data))
        give_up($sformatf("TEST_FAIL %h: no fail found after %0d reads", op_result, reads));
    end while (!op_result[20]);
    bus_count = 0;
    bus_read(ADDR_TEST_STATUS);
    bus_read(ADDR_TEST_FAIL);
    ahb_run(0);
    op_status = bus_rdata[0];
    check_test_status_word(op_status);
    if (bus_rdata[1] !== op_result)
      mismatch($sformatf("TEST_FAIL changed from %h to %h after its first fail", op_result, bus_rdata[1]));
  endtask

  // STATUS.ready against TEST_STATUS.busy
  // busy falls at most once between two reads one hclk cycle apart, and rises only with a start. A STATUS
  // read between two reads of the same busy must read ready as its inverse. Between busy at 1 and busy at 0
  // it may read either, and a run of the self-test must see both, so that ready is held to the cycle in
  // which busy falls.
  int ready_with_fall = 0;
  int ready_before_fall = 0;

  task automatic judge_ready(input logic [31:0] earlier, input logic [31:0] status, input logic [31:0] later,
                             input string what);
    if ($isunknown(status[1]))
      mismatch($sformatf("STATUS %h %s has an unknown ready bit", status, what));
    if (earlier[12] === later[12]) begin
      if (status[1] !== !earlier[12])
        mismatch($sformatf("STATUS %h %s, between two reads of TEST_STATUS %h and %h", status, what, earlier, later));
    end else if (earlier[12] === 1'b1) begin
      if (status[1])
        ready_with_fall++;
      else
        ready_before_fall++;
    end
  endtask

  task automatic serve_ready_poll();
    logic [7:0] run;
    int limit;
    int gap;
    int polls;
    bit idle_seen;
    run = op_addr[7:0];
    limit = int'(op_data[15:0]);
    gap = int'(op_data[23:16]);
    polls = 0;
    op_seen_running = 0;
    forever begin
      bus_count = 0;
      bus_read(ADDR_TEST_STATUS);
      repeat (READY_PAIRS) begin
        bus_read(ADDR_STATUS);
        bus_read(ADDR_TEST_STATUS);
      end
      ahb_run(0);
      idle_seen = 0;
      for (int index = 0; index < bus_count; index++) begin
        if (bus_error[index])
          mismatch($sformatf("read of %h got ERROR", bus_addr[index]));
        if (index % 2 == 0) begin
          check_test_status_word(bus_rdata[index]);
          if (bus_rdata[index][23:16] == run && bus_rdata[index][9:8] == RUNNING)
            op_seen_running = 1;
        end else begin
          check_status_word(bus_rdata[index]);
          judge_ready(bus_rdata[index - 1], bus_rdata[index], bus_rdata[index + 1], op_text);
          if (!bus_rdata[index - 1][12])
            idle_seen = 1;
        end
      end
      op_status = bus_rdata[bus_count - 1];
      if (!op_data[24] || idle_seen)
        break;
      polls++;
      if (polls > limit)
        give_up($sformatf("TEST_STATUS %h still busy after %0d lists of reads %s", op_status, polls, op_text));
      if (op_status[12])
        hclk_cycles(gap);
    end
  endtask

  task automatic single_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data);
    bus_count = 0;
    bus_add(write, addr, data);
    ahb_run(0);
    op_result = bus_rdata[0];
  endtask

  task automatic serve_operation();
    int reads;
    case (op_kind)
      OP_READ, OP_CHECK, OP_STATUS: begin
        single_transfer(0, op_addr, 32'h0);
        if (bus_error[0])
          mismatch($sformatf("read of %h got ERROR", op_addr));
        if (op_kind == OP_CHECK && op_result !== op_data)
          mismatch($sformatf("register %h reads %h, expected %h", op_addr, op_result, op_data));
        if (op_kind == OP_STATUS)
          check_status_word(op_result);
      end
      OP_WRITE: begin
        single_transfer(1, op_addr, op_data);
        if (bus_error[0])
          mismatch($sformatf("write of %h to %h got ERROR", op_data, op_addr));
      end
      OP_COMMIT: begin
        single_transfer(1, ADDR_COMMIT, random_word(3));
        if (bus_error[0] == op_data[0])
          mismatch($sformatf("commit %s: got %s", op_text, op_data[0] ? "ERROR" : "OKAY"));
        if (!bus_error[0])
          fabric_gen++;
      end
      OP_WRITE_SET: begin
        bus_count = 0;
        for (int index = 0; index < NUM_STAGING; index++)
          bus_add(1, staging_address[index], op_set[index]);
        ahb_run(0);
        for (int index = 0; index < bus_count; index++)
          if (bus_error[index])
            mismatch($sformatf("write to %h got ERROR", bus_addr[index]));
      end
      OP_COUNTERS: begin
        for (int index = 0; index < NUM_COUNTERS; index++) begin
          single_transfer(0, ADDR_SEEDS + 12'(4 * index), 32'h0);
          if (bus_error[0] || $isunknown(op_result) || op_result[31:16] != 0)
            mismatch($sformatf("counter %h reads %h", ADDR_SEEDS + 12'(4 * index), op_result));
          counter_value[index] = op_result[15:0];
        end
      end
      OP_NOT_PENDING, OP_ADOPTED: begin
        reads = 0;
        do begin
          single_transfer(0, ADDR_STATUS, 32'h0);
          check_status_word(op_result);
          reads++;
          if (reads > 2000)
            give_up("STATUS.pending did not fall");
        end while (op_result[0]);
        if (op_kind == OP_ADOPTED) begin
          hclk_cycles(SNAPSHOT_WAIT);
          single_transfer(0, ADDR_STATUS, 32'h0);
          check_status_word(op_result);
          if (op_result[0] || op_result[15:8] !== fabric_gen)
            mismatch($sformatf("STATUS %h after a commit, expected generation %0d in force", op_result, fabric_gen));
          compute_gen = fabric_gen;
        end
      end
      OP_TEST_START:
        serve_test_start();
      OP_TEST_WAIT, OP_TEST_RUNNING:
        serve_test_poll();
      OP_TEST_FAIL_WAIT:
        serve_test_fail_wait();
      OP_TEST_RESET_WAIT:
        serve_test_reset_wait();
      OP_READY_POLL:
        serve_ready_poll();
      default:
        give_up("unknown register operation");
    endcase
  endtask

  task automatic write_config_b();
    bus_count = 0;
    for (int index = 0; index < config_b_count; index++)
      bus_write(config_b_words[index][43:32], config_b_words[index][31:0]);
    if (config_b_count > 0)
      ahb_run(0);
  endtask

  // counters after a whole case, against counts.hex and against the transfers seen at the ports
  task automatic check_counters();
    string names [NUM_COUNTERS];
    names = '{"SEEDS", "SEGMENTS", "OVERFLOWS", "BAD_SEEDS", "EVENTS"};
    hclk_cycles(SNAPSHOT_WAIT);
    read_counters();
    for (int index = 0; index < NUM_COUNTERS; index++)
      if (16'(counter_value[index] - counter_start[index]) !== counter_expected[index])
        mismatch($sformatf("%s rose by %0d over case %s, expected %0d", names[index],
                           16'(counter_value[index] - counter_start[index]), case_name, counter_expected[index]));
    if (counter_value[0] !== 16'(port_seeds))
      mismatch($sformatf("SEEDS %0d but %0d seeds were taken since rst_n", counter_value[0], port_seeds));
    if (counter_value[1] !== 16'(port_segments))
      mismatch($sformatf("SEGMENTS %0d but %0d segments were delivered since rst_n", counter_value[1], port_segments));
    if (counter_value[4] !== 16'(port_events))
      mismatch($sformatf("EVENTS %0d but %0d events were closed since rst_n", counter_value[4], port_events));
  endtask

  task automatic start_counters();
    hclk_cycles(SNAPSHOT_WAIT);
    read_counters();
    counter_start = counter_value;
  endtask

  // a counter read while traffic runs lies between the count of ten hclk cycles (and a few clk
  // cycles of pipeline) before its address phase and the count at its data phase
  function automatic int history_count(input int which, input real moment);
    int slot;
    int back;
    back = 0;
    slot = int'(history_latest % HISTORY);
    while (back < HISTORY - 1 && back < history_latest && history_time[slot] > moment) begin
      back++;
      slot = int'((history_latest - back) % HISTORY);
    end
    if (which == 0)
      return history_seeds[slot];
    if (which == 1)
      return history_segments[slot];
    return history_events[slot];
  endfunction

  task automatic poll_during_traffic();
    logic [31:0] data;
    real start;
    int which;
    int low;
    int high;
    int index;
    while (!streams_done()) begin
      which = int'(random_word(3) % 4);
      start = $realtime;
      if (which == 3) begin
        read_status(data);
        if (data[0] !== 1'b0 || (compute_up && start - compute_up_since > 11.0 * hclk_period && data[1] !== 1'b1) || data[15:8] !== compute_gen)
          mismatch($sformatf("STATUS %h during traffic, expected ready and generation %0d", data, compute_gen));
      end else begin
        index = which == 2 ? 4 : which;
        reg_read(ADDR_SEEDS + 12'(4 * index), data);
        low = history_count(which, start - 10.0 * hclk_period - 8.0 * clk_period);
        high = history_count(which, $realtime);
        if (data < low || data > high)
          mismatch($sformatf("counter %h read %0d, outside %0d to %0d", ADDR_SEEDS + 12'(4 * index), data, low, high));
      end
      hclk_cycles(int'(random_word(3) % 6));
    end
  endtask

  // resets
  task automatic initial_reset();
    @(posedge hclk);
    #0.5;
    hresetn = 1'b0;
    rst_n = 1'b0;
    checks_on = 1;
    bus_checks_on = 1;
    fabric_gen = 0;
    compute_gen = 0;
    fork
      begin
        #(2.0 * clk_period);
        rst_n = 1'b1;
      end
      begin
        @(posedge hclk);
        #0.5;
        hresetn = 1'b1;
      end
    join
  endtask

  // from a clk control point: low across exactly two clk edges
  task automatic pulse_rst_n();
    rst_n = 1'b0;
    compute_gen = 0;
    #(2.0 * clk_period);
    rst_n = 1'b1;
    rst_n_released_at = $realtime;
  endtask

  // both asserted at once, each for its own minimum; returns where hresetn rises
  task automatic pulse_both_resets(input bit restart_streams);
    @(posedge hclk);
    #0.5;
    hresetn = 1'b0;
    rst_n = 1'b0;
    fabric_gen = 0;
    compute_gen = 0;
    fork
      begin
        #(2.0 * clk_period);
        rst_n = 1'b1;
        rst_n_released_at = $realtime;
        if (restart_streams)
          start_streams(0, event_count, 1);
      end
      begin
        @(posedge hclk);
        #0.5;
        hresetn = 1'b1;
      end
    join
  endtask

  // configuration
  task automatic configure_set_a();
    write_set(set_a);
    commit(1, "of set A");
    wait_adopted();
    gen_a = compute_gen;
    allow_b = 0;
    must_a_below = 0;
    must_b_from = MAX_ROADS;
  endtask

  // one whole case from the current state, checked bit for bit
  task automatic run_case(input bit figure);
    start_counters();
    configure_set_a();
    clk_control_point();
    start_streams(0, event_count, 0);
    wait_streams_done(case_cycle_limit(0, event_count));
    clk_cycles(64);
    if (figure) begin
      longint span;
      span = last_segment_cycle - first_seed_cycle;
      $display("%0d roads in %0d cycles from the first seed taken to the last segment delivered", road_count, span);
      $display("FIGURE road_cycles %0d", (span + road_count - 1) / road_count);
    end
    check_counters();
  endtask

  // runs
  task automatic test_stream_case(input string name, input bit figure);
    load_case(name);
    initial_reset();
    run_case(figure);
  endtask

  task automatic test_stall();
    load_case("workload");
    set_timing(0, 0, 12);
    stall_at_road = road_count / 3;
    stall_length = 1200;
    initial_reset();
    run_case(0);
    if (stall_length != 0)
      mismatch("the long seg_ready stall never started");
  endtask

  task automatic test_random_cases();
    if ($test$plusargs("seed=")) begin
      test_random();
      return;
    end
    for (int which = 1; which <= 2; which++) begin
      seed = which;
      seed_random_streams();
      $display("random case %0d", which);
      test_random();
    end
  endtask

  task automatic test_random();
    string name;
    if (!$value$plusargs("case=%s", name))
      name = $sformatf("random%0d", seed);
    load_case(name);
    set_timing(30, 30, 30);
    initial_reset();
    start_counters();
    configure_set_a();
    clk_control_point();
    start_streams(0, event_count, 0);
    poll_during_traffic();
    wait_streams_done(case_cycle_limit(0, event_count));
    clk_cycles(64);
    check_counters();
    if (config_b_count == 0)
      return;

    // the same events with the slopes of set B
    start_counters();
    write_config_b();
    commit(1, "of set B");
    wait_adopted();
    gen_a = compute_gen;
    for (int index = 0; index < road_count; index++)
      expected_words[index] = expected_b_words[index];
    clk_control_point();
    start_streams(0, event_count, 0);
    poll_during_traffic();
    wait_streams_done(case_cycle_limit(0, event_count));
    clk_cycles(64);
    check_counters();
  endtask

  task automatic check_registers();
    logic [31:0] data;
    logic [31:0] patterns [4];
    logic [31:0] unique_values [NUM_STAGING];
    logic [11:0] unmapped [12];

    // reset values; the memory test registers are busy until the first snapshot
    read_status(data);
    if (data[15:0] !== 16'h0000)
      mismatch($sformatf("STATUS %h in the first access after reset", data));
    check_test_registers_cleared(0, 0);
    for (int index = 0; index < NUM_STAGING; index++)
      reg_check(staging_address[index], staging_initial[index]);
    reg_check(ADDR_COMMIT, 32'h0);
    for (int index = 0; index < NUM_COUNTERS; index++)
      reg_check(ADDR_SEEDS + 12'(4 * index), 32'h0);

    // write and read back, each read in the data phase of its write
    patterns = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_a5a5, 32'h5a5a_5a5a};
    for (int index = 0; index < NUM_STAGING; index++)
      foreach (patterns[p]) begin
        bus_count = 0;
        bus_write(staging_address[index], patterns[p]);
        bus_read(staging_address[index]);
        ahb_run(0);
        if (bus_rdata[1] !== (patterns[p] & staging_bits[index]))
          mismatch($sformatf("register %h reads %h after a write of %h", staging_address[index], bus_rdata[1], patterns[p]));
      end

    // every register holds its own value
    bus_count = 0;
    for (int index = 0; index < NUM_STAGING; index++) begin
      unique_values[index] = random_word(3);
      bus_write(staging_address[index], unique_values[index]);
    end
    ahb_run(0);

    // unmapped addresses read 0 and ignore writes
    unmapped = '{12'h014, 12'h018, 12'h01c, 12'h060, 12'h07c, 12'h0a0, 12'h0a4, 12'h0fc, 12'h100, 12'h400, 12'h800, 12'hffc};
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hffff_ffff);
      reg_check(unmapped[index], 32'h0);
    end

    // read-only registers ignore writes, and a write to TEST_CONTROL without bit 0 starts nothing
    reg_write(ADDR_STATUS, 32'hffff_ffff);
    for (int index = 0; index < NUM_COUNTERS; index++)
      reg_write(ADDR_SEEDS + 12'(4 * index), 32'hffff_ffff);
    reg_write(ADDR_TEST_STATUS, 32'hffff_ffff);
    reg_write(ADDR_TEST_FAIL, 32'hffff_ffff);
    reg_write(ADDR_TEST_CONTROL, 32'hffff_fffe);
    read_status(data);
    if (data[0])
      mismatch("a write to STATUS set pending");
    reg_check(ADDR_TEST_CONTROL, 32'h0);
    reg_check(ADDR_TEST_STATUS, 32'h0);
    reg_check(ADDR_TEST_FAIL, 32'h0);
    for (int index = 0; index < NUM_COUNTERS; index++)
      reg_check(ADDR_SEEDS + 12'(4 * index), 32'h0);
    for (int index = 0; index < NUM_STAGING; index++)
      reg_check(staging_address[index], unique_values[index] & staging_bits[index]);

    // hsize is ignored
    bus_count = 0;
    bus_write(ADDR_PITCH, 32'h0000_0abc);
    bus_size[0] = 3'b000;
    ahb_run(0);
    reg_check(ADDR_PITCH, 32'h0000_0abc);

    // IDLE, BUSY and unselected transfers are not taken; SEQ is
    bus_count = 0;
    bus_write(ADDR_PITCH, 32'h0000_0123);
    bus_trans[0] = 2'b00;
    bus_write(ADDR_PITCH, 32'h0000_0123);
    bus_trans[1] = 2'b01;
    bus_write(ADDR_PITCH, 32'h0000_0123);
    bus_select[2] = 0;
    ahb_run(0);
    reg_check(ADDR_PITCH, 32'h0000_0abc);
    bus_count = 0;
    bus_write(ADDR_PITCH, 32'h0000_0456);
    bus_trans[0] = 2'b11;
    ahb_run(0);
    reg_check(ADDR_PITCH, 32'h0000_0456);

    // hready held low by another slave: the address phase waits, and the write takes data-phase data
    bus_count = 0;
    bus_write(ADDR_PITCH, 32'h0000_0789);
    bus_hold[0] = 2;
    bus_read(ADDR_PITCH);
    ahb_run(0);
    if (bus_rdata[1] !== 32'h0000_0789)
      mismatch($sformatf("PITCH reads %h after a write that waited for hready", bus_rdata[1]));
    bus_count = 0;
    bus_read(ADDR_WINDOW);
    bus_hold[0] = 3;
    ahb_run(0);
    if (bus_rdata[0] !== (unique_values[2] & staging_bits[2]))
      mismatch($sformatf("WINDOW reads %h after a read that waited for hready", bus_rdata[0]));

    for (int index = 0; index < NUM_STAGING; index++)
      set_reset[index] = staging_initial[index];
    write_set(set_reset);
  endtask

  task automatic expect_refused(input logic [11:0] addr, input logic [31:0] data, input string what);
    logic [31:0] status;
    logic [31:0] saved;
    reg_read(addr, saved);
    reg_write(addr, data);
    commit(0, what);
    read_status(status);
    if (status[0])
      mismatch($sformatf("STATUS.pending set by a refused commit (%s)", what));
    reg_check(addr, data & staging_bits[staging_index(addr)]);
    reg_write(addr, saved);
    hclk_cycles(SNAPSHOT_WAIT);
    read_status(status);
    if (status[15:8] !== compute_gen)
      mismatch($sformatf("STATUS %h after a refused commit (%s), expected generation %0d in force", status, what, compute_gen));
  endtask

  task automatic expect_accepted(input logic [11:0] addr, input logic [31:0] data, input string what);
    logic [31:0] saved;
    reg_read(addr, saved);
    reg_write(addr, data);
    commit(1, what);
    wait_adopted();
    reg_write(addr, saved);
  endtask

  // STATUS reads in a list from index first on, up to the last that reads pending
  function automatic int pending_reads(input int first);
    int count;
    count = 0;
    for (int index = first; index < bus_count; index++)
      if (bus_rdata[index][0])
        count = index - first + 1;
    return count;
  endfunction

  function automatic logic [31:0] slope_word(input int s0, input int ds);
    return {4'h0, 12'(ds), 4'h0, 12'(s0)};
  endfunction

  task automatic check_commit_rules();
    logic [31:0] status;
    logic [31:0] saved_slope;
    int pending_refused;
    int pending_alone;
    int largest;
    int step;
    int first;
    int steps [12];

    // windows outside 1 to 32
    for (int pair = 0; pair < 4; pair++) begin
      expect_refused(ADDR_WINDOW, 32'h0808_0808 & ~(32'h3f << (8 * pair)), $sformatf("with window %0d at 0", pair));
      expect_refused(ADDR_WINDOW, (32'h0808_0808 & ~(32'h3f << (8 * pair))) | (32'd33 << (8 * pair)),
                     $sformatf("with window %0d at 33", pair));
    end
    expect_refused(ADDR_WINDOW, 32'h3f3f_3f3f, "with windows of 63");
    expect_accepted(ADDR_WINDOW, 32'h0101_0101, "with windows of 1");
    expect_accepted(ADDR_WINDOW, 32'h2020_2020, "with windows of 32");

    // the last column's slope at each end of the range, just inside and just outside, for several steps
    largest = 4095 / (num_columns - 1);
    steps = '{1, 2, 3, 37, 100, largest / 2, largest, -1, -2, -5, -64, -largest};
    foreach (steps[index]) begin
      step = steps[index];
      if (step > 0) begin
        first = 2047 - (num_columns - 1) * step;
        expect_accepted(ADDR_SLOPE, slope_word(first, step), $sformatf("with s0 = %0d and ds = %0d, ending at 2047", first, step));
        expect_refused(ADDR_SLOPE, slope_word(first + 1, step), $sformatf("with s0 = %0d and ds = %0d, ending at 2048", first + 1, step));
      end else begin
        first = -2048 - (num_columns - 1) * step;
        expect_accepted(ADDR_SLOPE, slope_word(first, step), $sformatf("with s0 = %0d and ds = %0d, ending at -2048", first, step));
        expect_refused(ADDR_SLOPE, slope_word(first - 1, step), $sformatf("with s0 = %0d and ds = %0d, ending at -2049", first - 1, step));
      end
    end
    expect_refused(ADDR_SLOPE, slope_word(-2048, largest + 1), "with ds one above the largest from s0 = -2048");
    expect_refused(ADDR_SLOPE, slope_word(2047, -largest - 1), "with ds one below the most negative from s0 = 2047");
    expect_refused(ADDR_SLOPE, slope_word(0, 2047), "with ds = 2047");
    expect_refused(ADDR_SLOPE, slope_word(0, -2048), "with ds = -2048");
    expect_refused(ADDR_SLOPE, slope_word(-2048, 2047), "with s0 = -2048 and ds = 2047");
    expect_refused(ADDR_SLOPE, slope_word(2047, 2047), "with s0 = 2047 and ds = 2047");

    // a ds of 0 is refused whatever s0, also when SLOPE is written with s0 alone, and each single bit
    // of ds that the slope range lets stand alone makes a step
    expect_refused(ADDR_SLOPE, slope_word(0, 0), "with s0 = 0 and ds = 0");
    expect_refused(ADDR_SLOPE, slope_word(-2048, 0), "with s0 = -2048 and ds = 0");
    expect_refused(ADDR_SLOPE, slope_word(2047, 0), "with s0 = 2047 and ds = 0");
    expect_refused(ADDR_SLOPE, 32'h0000_0400, "with SLOPE written as s0 = 1024 alone");
    expect_refused(ADDR_SLOPE, 32'hf000_fc40, "with s0 = -960 and bits set only outside s0 and ds");
    for (int bit_index = 0; (num_columns - 1) << bit_index <= 4095; bit_index++)
      expect_accepted(ADDR_SLOPE, slope_word(-2048, 1 << bit_index), $sformatf("with s0 = -2048 and ds = %0d", 1 << bit_index));

    // ds = 0 written while a commit is pending: ERROR, the pending commit is adopted with its own
    // generation, and pending falls when it does in the same list with a read in place of the refused
    // commit; then the same staging is still refused
    reg_read(ADDR_SLOPE, saved_slope);
    bus_count = 0;
    bus_write(ADDR_COMMIT, 32'h1);
    bus_write(ADDR_SLOPE, 32'h0000_0400);
    bus_write(ADDR_COMMIT, 32'h1);
    repeat (PENDING_READS)
      bus_read(ADDR_STATUS);
    ahb_run(0);
    if (bus_error[0] || bus_error[1])
      mismatch("commit or SLOPE write before a commit with ds = 0 got ERROR");
    if (!bus_error[0])
      fabric_gen++;
    if (!bus_error[2]) begin
      mismatch("commit with ds = 0 accepted while another was pending");
      fabric_gen++;
    end
    for (int index = 3; index < bus_count; index++)
      check_status_word(bus_rdata[index]);
    if (bus_rdata[3][0] !== 1'b1)
      mismatch($sformatf("STATUS %h after a commit with ds = 0 behind a pending one, expected pending", bus_rdata[3]));
    pending_refused = pending_reads(3);
    wait_adopted();
    commit(0, "with ds = 0 once nothing is pending");
    read_status(status);
    if (status[0])
      mismatch("STATUS.pending set by a commit with ds = 0");
    reg_check(ADDR_SLOPE, 32'h0000_0400);
    reg_write(ADDR_SLOPE, saved_slope);

    bus_count = 0;
    bus_write(ADDR_COMMIT, 32'h1);
    bus_write(ADDR_SLOPE, saved_slope);
    repeat (PENDING_READS + 1)
      bus_read(ADDR_STATUS);
    ahb_run(0);
    if (bus_error[0])
      mismatch("commit refused after SLOPE was written again");
    else
      fabric_gen++;
    for (int index = 2; index < bus_count; index++)
      check_status_word(bus_rdata[index]);
    pending_alone = pending_reads(3);
    if (bus_rdata[bus_count - 1][0] !== 1'b0 || pending_refused == PENDING_READS)
      give_up("STATUS.pending did not fall within the reads after a commit");
    $display("STATUS.pending read 1 in %0d cycles with a commit with ds = 0 behind it, and in %0d without",
             pending_refused, pending_alone);
    if (pending_refused > pending_alone + 1 || pending_alone > pending_refused + 1)
      mismatch($sformatf("STATUS.pending read 1 in %0d cycles with a commit with ds = 0 behind it, but in %0d without",
                         pending_refused, pending_alone));
    wait_adopted();

    // a second commit in the data phase of the first, and one a cycle later
    bus_count = 0;
    bus_write(ADDR_COMMIT, 32'h1);
    bus_write(ADDR_COMMIT, 32'h1);
    ahb_run(0);
    if (bus_error[0])
      mismatch("commit refused with nothing pending");
    else
      fabric_gen++;
    if (!bus_error[1]) begin
      mismatch("commit in the data phase of an accepted commit was accepted");
      fabric_gen++;
    end
    wait_adopted();
    bus_count = 0;
    bus_write(ADDR_COMMIT, 32'h1);
    bus_read(ADDR_STATUS);
    bus_write(ADDR_COMMIT, 32'h1);
    ahb_run(0);
    if (bus_error[0])
      mismatch("commit refused with nothing pending");
    else
      fabric_gen++;
    check_status_word(bus_rdata[1]);
    if (!bus_rdata[1][0])
      mismatch($sformatf("STATUS %h directly after an accepted commit, expected pending", bus_rdata[1]));
    if (!bus_error[2]) begin
      mismatch("second commit accepted while the first was pending");
      fabric_gen++;
    end
    wait_adopted();

    // a write to STATUS commits nothing
    reg_write(ADDR_STATUS, 32'hffff_ffff);
    read_status(status);
    if (status[0])
      mismatch("a write to STATUS set pending");

    // the generation number wraps from 255 to 0
    while (fabric_gen != 8'd254) begin
      commit(1, "to step the generation");
      wait_not_pending(status);
    end
    wait_adopted();
  endtask

  task automatic test_commit();
    logic [31:0] status;
    int reads;
    load_case("commit");
    if (expected_b_count == 0)
      give_up("case commit has no set B");
    set_timing(0, 0, 15);
    initial_reset();
    check_registers();
    check_commit_rules();

    // set A in force, then set B committed while its roads run
    start_counters();
    configure_set_a();
    gen_b = gen_a + 8'd1;
    $display("set A has generation %0d and set B %0d", gen_a, gen_b);
    allow_b = 1;
    clk_control_point();
    start_streams(0, event_count, 0);
    while (road_pos < 3)
      clk_control_point();

    write_config_b();
    must_a_below = roads_accepted;

    // a staging write in the data phase of the commit does not reach the pending set, and a second
    // commit before the adoption is refused
    bus_count = 0;
    bus_write(ADDR_COMMIT, 32'h1);
    bus_write(ADDR_SLOPE, set_b[0] ^ 32'h0000_0001);
    bus_write(ADDR_COMMIT, 32'h1);
    bus_write(ADDR_SLOPE, set_b[0] & 32'h0000_0fff);
    bus_write(ADDR_COMMIT, 32'h1);
    bus_read(ADDR_STATUS);
    ahb_run(0);
    if (bus_error[0])
      mismatch("commit of set B refused");
    else
      fabric_gen++;
    if (!bus_error[2]) begin
      mismatch("second commit accepted while set B was pending");
      fabric_gen++;
    end
    if (!bus_error[4]) begin
      mismatch("commit with ds = 0 accepted while set B was pending");
      fabric_gen++;
    end
    check_status_word(bus_rdata[5]);
    $display("STATUS %h after a commit with ds = 0 behind set B", bus_rdata[5]);
    bus_count = 0;
    bus_write(ADDR_WINDOW, 32'h0);
    bus_write(ADDR_COMMIT, 32'h1);
    ahb_run(0);
    if (!bus_error[1]) begin
      mismatch("commit with a window of 0 accepted");
      fabric_gen++;
    end
    reads = 0;
    do begin
      read_status(status);
      reads++;
      if (reads > 2000)
        give_up("set B was never adopted");
    end while (status[0]);
    must_b_from = roads_accepted;
    $display("set B adopted before road %0d; its commit came after road %0d", must_b_from, must_a_below);
    write_set(set_b);
    hclk_cycles(SNAPSHOT_WAIT);
    read_status(status);
    if (status[15:8] !== gen_b)
      mismatch($sformatf("STATUS %h after set B was adopted", status));
    compute_gen = gen_b;

    // refused commits while roads run change nothing
    expect_refused(ADDR_WINDOW, (set_b[2] & 32'hffff_ffc0) | 32'd33, "with window 0 at 33 during traffic");
    expect_refused(ADDR_SLOPE, slope_word(2047, 1), "with the slope range exceeded during traffic");
    expect_refused(ADDR_SLOPE, set_b[0] & 32'h0000_0fff, "with SLOPE written as set B's s0 alone during traffic");

    wait_streams_done(case_cycle_limit(0, event_count));
    clk_cycles(64);
    if (!seen_b)
      mismatch("no road was voted with set B");
    check_counters();
    read_status(status);
    if (status[15:8] !== gen_b)
      mismatch($sformatf("STATUS %h at the end, expected generation %0d", status, gen_b));
  endtask

  // reset runs
  task automatic wait_hit_ready_after_rst_n();
    int low;
    low = 0;
    while (hit_ready !== 1'b1) begin
      clk_control_point();
      low++;
      if (low > 5000)
        give_up("hit_ready did not rise after rst_n");
    end
    $display("hit_ready rose %0d cycles after rst_n was released", low);
  endtask

  task automatic test_reset_compute();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] earlier_set [NUM_STAGING];
    load_case("before_reset");
    set_timing(0, 0, 10);
    initial_reset();
    start_counters();
    configure_set_a();
    clk_control_point();
    start_streams(0, event_count, 0);
    while (road_pos < 5)
      clk_control_point();

    // a commit of the same set is pending when rst_n strikes in mid-traffic
    bus_count = 0;
    bus_write(ADDR_COMMIT, 32'h1);
    ahb_run(0);
    if (bus_error[0])
      mismatch("commit before rst_n refused");
    else
      fabric_gen++;
    clk_control_point();
    $display("rst_n pulsed at cycle %0d after road %0d", cycle, road_pos);
    pulse_rst_n();

    // different hits in the banks and tubes of the first events, so that a word left from before shows
    earlier_set = set_a;
    load_case("after_reset");
    if (set_a != earlier_set)
      give_up("cases before_reset and after_reset have different configurations");
    start_streams(0, event_count, 1);
    gen_a = fabric_gen;
    for (int index = 0; index < NUM_COUNTERS; index++)
      counter_start[index] = 0;

    // the fabric side kept its registers, the compute side is scrubbing
    hclk_cycles(SNAPSHOT_WAIT);
    read_status(status);
    if (status[1])
      mismatch($sformatf("STATUS %h shows ready during the scrub", status));
    ready_check(8'd0, "during the scrub after rst_n", status);
    read_counters();
    foreach (counter_value[index])
      if (counter_value[index] !== 16'h0)
        mismatch($sformatf("counter %0d reads %0d after rst_n", index, counter_value[index]));
    reg_read(ADDR_SLOPE, data);
    if (data !== (set_a[0] & staging_bits[0]))
      mismatch($sformatf("SLOPE %h after rst_n, expected %h", data, set_a[0] & staging_bits[0]));
    wait_not_pending(status);
    hclk_cycles(SNAPSHOT_WAIT);
    read_status(status);
    if (status[15:8] !== gen_a)
      mismatch($sformatf("STATUS %h after rst_n, expected the pending set %0d in force", status, gen_a));
    compute_gen = gen_a;
    if (roads_accepted > 0)
      mismatch("a seed was taken before the pending commit was adopted");
    wait_hit_ready_after_rst_n();
    ready_wait(8'd0, 100, 0, "once the scrub after rst_n has ended", status);
    if (status !== 32'h0)
      mismatch($sformatf("TEST_STATUS %h once busy fell after rst_n, expected run 0 not run", status));

    wait_streams_done(case_cycle_limit(0, event_count));
    clk_cycles(64);
    check_counters();
    start_reset_sweep();
  endtask

  // E3: rst_n in each clk cycle of a start's handshake, over the 16 hclk cycles after the start's data
  // phase, then in a running test and just after rst_n. The fabric side drops the start once a snapshot
  // shows the compute side in reset, so each ends as run 0 not run, and the next start is run 1.
  task automatic start_reset_sweep();
    logic [31:0] status;
    logic [7:0]  run;
    for (int offset = 0; offset < 48; offset++) begin
      clk_cycles(4);
      fork
        test_start(1, run);
        begin
          @(start_address_taken);
          @(posedge hclk);
          repeat (offset)
            @(posedge clk);
          #2.0;
          pulse_rst_n();
        end
      join
      check_first_run(run, $sformatf("%0d of the sweep", offset));
      test_wait_reset(run, status);
      check_not_run(status, $sformatf("rst_n %0d clk cycles into start %0d", offset, run));
      $display("rst_n %0d cycles into start %0d: TEST_STATUS %h", offset, run, status);
      wait_scrub_no_test($sformatf("rst_n %0d cycles into start %0d", offset, run));
    end

    // rst_n in a running test
    test_start(1, run);
    check_first_run(run, "after the sweep");
    test_wait_running(run, 400);
    clk_cycles(2000);
    pulse_rst_n();
    test_wait_reset(run, status);
    check_not_run(status, $sformatf("rst_n during run %0d", run));
    wait_scrub_no_test($sformatf("rst_n cut run %0d", run));

    // a start in the first cycles after rst_n: within a snapshot's age the fabric side may still
    // show the state from before the reset, so the start gets ERROR or is taken and then dropped,
    // and no test runs
    clk_control_point();
    pulse_rst_n();
    bus_count = 0;
    bus_read(ADDR_TEST_CONTROL);
    bus_write(ADDR_TEST_CONTROL, 32'h1);
    bus_read(ADDR_TEST_CONTROL);
    start_window = 1;
    hit_excused = 0;
    seed_excused = 0;
    hit_closed_at = -1;
    seed_closed_at = -1;
    hit_closed_for = 0;
    hit_reopened = 0;
    ahb_run(0);
    if (bus_error[0] || bus_error[2])
      mismatch("a read of TEST_CONTROL got ERROR just after rst_n");
    if (bus_error[1]) begin
      run = bus_rdata[0][7:0];
      if (bus_rdata[2] !== bus_rdata[0])
        mismatch($sformatf("TEST_CONTROL went from %h to %h on a start that got ERROR just after rst_n",
                           bus_rdata[0], bus_rdata[2]));
    end else begin
      run = bus_rdata[2][7:0];
      check_first_run(run, "in the first cycles after rst_n");
    end
    test_wait_reset(run, status);
    check_not_run(status, $sformatf("a start just after rst_n, TEST_CONTROL %0d", run));
    wait_scrub("a start just after rst_n");
    clk_cycles(200);
    if (hit_closed_at >= 0)
      mismatch($sformatf("the ports closed after a start just after rst_n, TEST_CONTROL %0d", run));
    start_window = 0;

    // rst_n held for 2,000 clk cycles: once it has been low for longer than a snapshot's age, the
    // fabric side shows the compute side in reset, with generation 0 in force, the counters and
    // the test result cleared, and busy, so a start gets ERROR
    clk_control_point();
    rst_n = 1'b0;
    compute_gen = 0;
    hclk_cycles(40);
    bus_count = 0;
    bus_read(ADDR_STATUS);
    bus_read(ADDR_TEST_STATUS);
    bus_read(ADDR_TEST_CONTROL);
    bus_write(ADDR_TEST_CONTROL, 32'h1);
    bus_read(ADDR_TEST_CONTROL);
    bus_read(ADDR_TEST_STATUS);
    bus_read(ADDR_TEST_FAIL);
    for (int index = 0; index < NUM_COUNTERS; index++)
      bus_read(ADDR_SEEDS + 12'(4 * index));
    ahb_run(0);
    for (int index = 0; index < bus_count; index++)
      if (bus_error[index] && index != 3)
        mismatch($sformatf("access %0d to %h got ERROR while rst_n is held", index, bus_addr[index]));
    check_status_word(bus_rdata[0]);
    if (bus_rdata[0][1] !== 1'b0 || bus_rdata[0][15:8] !== 8'd0)
      mismatch($sformatf("STATUS %h 40 hclk cycles into rst_n, expected ready 0 and generation 0 in force",
                         bus_rdata[0]));
    check_test_status_word(bus_rdata[1]);
    if (bus_rdata[1] !== 32'h1000)
      mismatch($sformatf("TEST_STATUS %h 40 hclk cycles into rst_n, expected busy with run 0 not run", bus_rdata[1]));
    if (!bus_error[3])
      mismatch("start accepted 40 hclk cycles into rst_n");
    if (bus_rdata[4] !== bus_rdata[2])
      mismatch($sformatf("TEST_CONTROL went from %h to %h on a start during rst_n", bus_rdata[2], bus_rdata[4]));
    if (bus_rdata[5] !== 32'h1000)
      mismatch($sformatf("TEST_STATUS %h after a start during rst_n, expected busy with run 0 not run", bus_rdata[5]));
    if (bus_rdata[6] !== 32'h0)
      mismatch($sformatf("TEST_FAIL %h 40 hclk cycles into rst_n, expected 0", bus_rdata[6]));
    for (int index = 0; index < NUM_COUNTERS; index++)
      if (bus_rdata[7 + index] !== 32'h0)
        mismatch($sformatf("counter %h reads %h 40 hclk cycles into rst_n, expected 0", ADDR_SEEDS + 12'(4 * index),
                           bus_rdata[7 + index]));
    run = bus_rdata[2][7:0];
    clk_cycles(2000);
    rst_n = 1'b1;
    rst_n_released_at = $realtime;
    test_wait_reset(run, status);
    check_not_run(status, "rst_n held for 2,000 clk cycles");
    wait_scrub_no_test("rst_n held for 2,000 clk cycles");

    // the next start runs
    test_start(1, run);
    check_first_run(run, "after a dropped start");
    test_wait_running(run, 400);
    if (hit_closed_at < 0)
      mismatch($sformatf("TEST_STATUS shows run %0d running, but the ports stayed open", run));
    clk_cycles(200);
    pulse_rst_n();
    test_wait_reset(run, status);
    check_not_run(status, $sformatf("rst_n during run %0d", run));
    wait_scrub_no_test($sformatf("rst_n cut run %0d", run));
  endtask

  task automatic test_reset_fabric();
    logic [31:0] status;
    logic [31:0] previous;
    logic [7:0]  run;
    load_case("workload");
    set_timing(0, 0, 10);
    initial_reset();
    start_counters();
    configure_set_a();
    commit(1, "to step the generation");
    wait_adopted();
    gen_a = compute_gen;
    clk_control_point();
    start_streams(0, event_count, 0);
    while (road_pos < 5)
      clk_control_point();

    // a write on the bus while hresetn is low must not be taken
    @(posedge hclk);
    #0.5;
    hresetn = 1'b0;
    fabric_gen = 0;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = ADDR_PITCH;
    hsize = 3'b010;
    @(posedge hclk);
    #0.5;
    hwdata = 32'h0000_0555;
    hresetn = 1'b1;
    $display("hresetn pulsed at cycle %0d after road %0d", cycle, road_pos);

    // first cycle after hresetn: a start, which gets ERROR while busy, and the cleared test registers,
    // then a write and, in its data phase, a read
    check_test_registers_cleared(1, 1);
    bus_count = 0;
    bus_write(ADDR_WINDOW, set_a[2]);
    bus_read(ADDR_WINDOW);
    bus_read(ADDR_PITCH);
    bus_read(ADDR_STATUS);
    ahb_run(0);
    if (bus_rdata[1] !== (set_a[2] & staging_bits[2]))
      mismatch($sformatf("WINDOW reads %h in the first cycles after hresetn", bus_rdata[1]));
    if (bus_rdata[2] !== staging_initial[1])
      mismatch($sformatf("PITCH reads %h after hresetn, expected its reset value", bus_rdata[2]));
    check_status_word(bus_rdata[3]);
    ready_wait(8'd0, 100, 0, "after hresetn in mid-traffic", status);
    if (status !== 32'h0)
      mismatch($sformatf("TEST_STATUS %h once busy fell after hresetn, expected run 0 not run", status));

    // the compute side kept its set
    hclk_cycles(SNAPSHOT_WAIT);
    read_status(status);
    if (status[15:8] !== gen_a || status[1:0] !== 2'b10)
      mismatch($sformatf("STATUS %h after hresetn, expected generation %0d in force", status, gen_a));
    wait_streams_done(case_cycle_limit(0, event_count));
    clk_cycles(64);
    check_counters();

    // hresetn during a test with a fault: the test runs on, and its result arrives with a snapshot
    load_mem_test();
    check_memory_models();
    plant_faults(SCENARIO_PORT_B_PIN);
    test_start(1, run);
    test_wait_running(run, 400);
    clk_cycles(3000);
    @(posedge hclk);
    #0.5;
    hresetn = 1'b0;
    fabric_gen = 0;
    @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    $display("hresetn pulsed at cycle %0d during run %0d", cycle, run);
    check_test_registers_cleared(1, 1);
    ready_check(run, $sformatf("after hresetn during run %0d", run), status);
    if (status[9:8] !== RUNNING || status[23:16] !== run)
      mismatch($sformatf("TEST_STATUS %h after hresetn, expected run %0d running", status, run));
    test_wait(run, 3000, 4, status);
    plant_faults(-1);
    check_test_done(SCENARIO_PORT_B_PIN, run, status, 1);
    ready_check(run, $sformatf("after run %0d ended with a fail", run), previous);
    if (previous !== status)
      mismatch($sformatf("TEST_STATUS went from %h to %h after run %0d ended", status, previous, run));
    start_window = 0;

    // the case again from its start, after a fresh commit, with starts that the traffic refuses and
    // hresetn in each hclk cycle of their handshakes
    start_counters();
    configure_set_a();
    clk_control_point();
    start_streams(0, event_count, 0);
    while (road_pos < 2)
      clk_control_point();
    for (int offset = 0; offset < 20 && road_pos < road_end - 12; offset++) begin
      read_test_status(previous);
      fork
        test_start_quietly(run);
        begin
          @(start_address_taken);
          @(posedge hclk);
          repeat (offset)
            @(posedge hclk);
          #0.5;
          hresetn = 1'b0;
          fabric_gen = 0;
          @(posedge hclk);
          #0.5;
          hresetn = 1'b1;
        end
      join
      test_wait(run, 200, 0, status);
      $display("hresetn %0d hclk cycles into start %0d: TEST_STATUS %h", offset, run, status);
      if (status !== previous && status !== (32'(run) << 16 | 32'(REFUSED) << 8))
        mismatch($sformatf("TEST_STATUS %h after hresetn %0d cycles into start %0d during traffic, expected %h or run %0d refused",
                           status, offset, run, previous, run));
      start_window = 0;
    end
    wait_streams_done(case_cycle_limit(0, event_count));
    clk_cycles(64);
    check_counters();
  endtask

  task automatic test_reset_both();
    logic [31:0] status;
    logic [7:0]  run;
    load_case("workload");
    set_timing(0, 0, 10);
    initial_reset();
    start_counters();
    configure_set_a();
    clk_control_point();
    start_streams(0, event_count, 0);
    while (road_pos < 5)
      clk_control_point();

    $display("both resets pulsed at cycle %0d after road %0d", cycle, road_pos);
    pulse_both_resets(1);
    gen_a = 8'd1;
    for (int index = 0; index < NUM_COUNTERS; index++)
      counter_start[index] = 0;

    // first cycle after hresetn: a read, then a write read back in its data phase
    bus_count = 0;
    bus_read(ADDR_STATUS);
    for (int index = 0; index < NUM_STAGING; index++)
      bus_write(staging_address[index], set_a[index]);
    bus_read(ADDR_WINDOW);
    bus_write(ADDR_COMMIT, 32'h1);
    ahb_run(1);
    if (bus_rdata[0] !== 32'h0)
      mismatch($sformatf("STATUS %h in the first cycle after both resets", bus_rdata[0]));
    if (bus_rdata[NUM_STAGING + 1] !== (set_a[2] & staging_bits[2]))
      mismatch($sformatf("WINDOW reads %h after both resets", bus_rdata[NUM_STAGING + 1]));
    if (bus_error[NUM_STAGING + 2])
      mismatch("commit after both resets refused");
    else
      fabric_gen++;
    wait_adopted();
    if (roads_accepted > 0)
      mismatch("a seed was taken before the commit after both resets was adopted");
    wait_hit_ready_after_rst_n();

    wait_streams_done(case_cycle_limit(0, event_count));
    clk_cycles(64);
    check_counters();

    // both resets in each hclk cycle of a start's handshake
    for (int offset = 0; offset < 16; offset++) begin
      fork
        test_start_quietly(run);
        begin
          @(start_address_taken);
          @(posedge hclk);
          repeat (offset)
            @(posedge hclk);
          pulse_both_resets(0);
        end
      join
      check_first_run(run, $sformatf("%0d of the sweep", offset));
      test_wait_reset(8'd0, status);
      check_not_run(status, $sformatf("both resets %0d hclk cycles into start %0d", offset, run));
      wait_scrub_no_test($sformatf("both resets %0d hclk cycles into start %0d", offset, run));
    end

    // the next start runs, and both resets cut it
    test_start(1, run);
    check_first_run(run, "after the sweep");
    test_wait_running(run, 400);
    clk_cycles(500);
    pulse_both_resets(0);
    check_test_registers_cleared(1, 1);
    test_wait_reset(8'd0, status);
    check_not_run(status, $sformatf("both resets during run %0d", run));
    wait_scrub_no_test($sformatf("both resets during run %0d", run));
  endtask

  // reset asserted at a chosen cycle of a commit handshake
  task automatic inject_reset(input int kind, input int offset);
    @(bus_address_taken);
    @(posedge hclk);
    if (kind == 0) begin
      repeat (offset)
        @(posedge clk);
      clk_control_point();
      pulse_rst_n();
    end else begin
      repeat (offset)
        @(posedge hclk);
      #0.5;
      hresetn = 1'b0;
      fabric_gen = 0;
      if (kind == 2) begin
        rst_n = 1'b0;
        compute_gen = 0;
      end
      fork
        begin
          if (kind == 2) begin
            #(2.0 * clk_period);
            rst_n = 1'b1;
          end
        end
        begin
          @(posedge hclk);
          #0.5;
          hresetn = 1'b1;
        end
      join
    end
  endtask

  // the commit case runs set A from its own configuration, so a road after rst_n, which brings
  // back the reset values, is checked on the first roads of the wrap case instead
  task automatic sweep_roads(input string name, input logic [7:0] generation, input bit use_b);
    int events;
    load_case(name);
    if (use_b)
      for (int index = 0; index < road_count; index++)
        expected_words[index] = expected_b_words[index];
    events = 0;
    while (events < event_count && event_road_start(events) < 2)
      events++;
    gen_a = generation;
    allow_b = 0;
    must_a_below = 0;
    must_b_from = MAX_ROADS;
    clk_control_point();
    start_streams(0, events, 0);
    wait_streams_done(case_cycle_limit(0, events));
    clk_cycles(16);
  endtask

  task automatic sweep_point(input int kind, input int offset);
    logic [31:0] status;
    logic [7:0] old_gen;
    string names [3];
    int reads;
    names = '{"rst_n", "hresetn", "both resets"};

    load_case("commit");
    write_set(set_a);
    commit(1, "of set A before a sweep point");
    wait_adopted();
    old_gen = compute_gen;
    gen_b = fabric_gen + 8'd1;
    write_config_b();
    fork
      inject_reset(kind, offset);
      begin
        bus_count = 0;
        bus_write(ADDR_COMMIT, 32'h1);
        ahb_run(0);
        if (kind == 0 && bus_error[0])
          mismatch("commit of set B refused in the sweep");
      end
    join
    if (kind == 0)
      fabric_gen = gen_b;

    // after release: settle, read STATUS, then a few roads of whichever set is in force
    reads = 0;
    do begin
      read_status(status);
      reads++;
      if (reads > 2000)
        give_up($sformatf("no recovery after %s at offset %0d", names[kind], offset));
    end while (status[0] || !status[1]);
    hclk_cycles(SNAPSHOT_WAIT);
    read_status(status);
    compute_gen = status[15:8];
    $display("sweep: %s at offset %0d leaves generation %0d in force (old %0d, set B %0d)",
             names[kind], offset, status[15:8], old_gen, gen_b);
    if (status[15:8] === gen_b)
      sweep_roads("commit", gen_b, 1);
    else if (kind == 1 && status[15:8] === old_gen)
      sweep_roads("commit", old_gen, 0);
    else if (kind != 1 && status[15:8] === 8'd0)
      sweep_roads("wrap", 8'd0, 0);
    else
      mismatch($sformatf("STATUS %h after %s at offset %0d: generation %0d is neither the old set nor set B",
                         status, names[kind], offset, status[15:8]));
  endtask

  task automatic test_reset_commit();
    logic [31:0] status;
    int handshake;
    load_case("wrap");
    if (config_count != 0)
      give_up("case wrap no longer runs at the reset values");
    load_case("commit");
    if (expected_b_count == 0)
      give_up("case commit has no set B");
    set_timing(0, 0, 0);
    initial_reset();

    // length of an undisturbed handshake, in hclk cycles from the commit's address phase
    write_set(set_a);
    commit(1, "of set A");
    wait_adopted();
    write_config_b();
    bus_count = 0;
    bus_write(ADDR_COMMIT, 32'h1);
    for (int index = 0; index < 24; index++)
      bus_read(ADDR_STATUS);
    ahb_run(0);
    if (bus_error[0])
      mismatch("commit of set B refused");
    fabric_gen++;
    handshake = 0;
    for (int index = 1; index <= 24; index++)
      if (bus_rdata[index][0])
        handshake = index + 1;
    $display("STATUS.pending stays high for %0d hclk cycles of an undisturbed commit", handshake);
    if (handshake < 2)
      mismatch("STATUS.pending was never seen high after a commit");
    wait_adopted();

    for (int offset = 0; offset <= handshake + 1; offset++)
      sweep_point(1, offset);
    for (int offset = 0; offset <= handshake + 1; offset++)
      sweep_point(2, offset);
    for (int offset = 0; offset <= 3 * (handshake + 1); offset++)
      sweep_point(0, offset);
  endtask

  // memory self-test scenarios
  logic [63:0] scenario_faults [MAX_SCENARIOS * memory_faults::MEMORIES];
  logic [31:0] scenario_expected [MAX_SCENARIOS * SCENARIO_WORDS];
  int          scenario_count;
  int          test_cycles;

  task automatic load_mem_test();
    string folder;
    logic [31:0] counts [4];
    int words;
    folder = {case_folder, "/mem_test/"};
    foreach (counts[index])
      counts[index] = '1;
    $readmemh({folder, "counts.hex"}, counts);
    if (counts[2] === '1 || counts[3] !== '1)
      give_up($sformatf("%scounts.hex is missing or does not hold 3 words", folder));
    scenario_count = counts[0];
    test_cycles = counts[1];
    if (scenario_count > MAX_SCENARIOS || scenario_count <= SCENARIO_PORT_B_PIN)
      give_up($sformatf("%s holds %0d scenarios", folder, scenario_count));
    words = scenario_count * memory_faults::MEMORIES;
    read_hex({folder, "faults.hex"}, words);
    for (int index = 0; index < words; index++)
      scenario_faults[index] = file_words[index];
    words = scenario_count * SCENARIO_WORDS;
    read_hex({folder, "expected.hex"}, words);
    for (int index = 0; index < words; index++)
      scenario_expected[index] = file_words[index][31:0];
    for (int scenario = 0; scenario < scenario_count; scenario++)
      if (scenario_mode(scenario) != ((scenario >= SCENARIO_FIRST_CUT && scenario <= SCENARIO_LAST_CUT) ? CUT : FULL))
        give_up($sformatf("scenario %0d of %s is not of the kind the bench runs it as", scenario, folder));
    $display("memory test: %0d scenarios, a test takes %0d cycles", scenario_count, test_cycles);
  endtask

  function automatic int scenario_mode(input int scenario);
    return int'(scenario_expected[scenario * SCENARIO_WORDS + 4]);
  endfunction

  function automatic logic [31:0] scenario_status(input int scenario, input logic [7:0] run);
    return scenario_expected[scenario * SCENARIO_WORDS] | 32'(run) << 16;
  endfunction

  function automatic logic [31:0] scenario_fail(input int scenario);
    return scenario_expected[scenario * SCENARIO_WORDS + 1];
  endfunction

  task automatic check_memory_models();
    for (int memory = 0; memory < memory_faults::MEMORIES; memory++)
      if (memory_faults::model_path[memory] == "")
        give_up($sformatf("no SRAM model with faults stands for memory %0d, so no fault can be planted", memory));
  endtask

  task automatic plant_faults(input int scenario);
    for (int memory = 0; memory < memory_faults::MEMORIES; memory++)
      memory_faults::plan[memory] = scenario < 0 ? 64'h0 : scenario_faults[scenario * memory_faults::MEMORIES + memory];
    if (scenario > 0)
      $display("faults of scenario %0d planted at cycle %0d", scenario, cycle);
  endtask

  task automatic check_test_fail(input logic [31:0] expected, input string what);
    logic [31:0] fail;
    reg_read(ADDR_TEST_FAIL, fail);
    check_test_fail_word(fail);
    if (fail !== expected)
      mismatch($sformatf("TEST_FAIL %h %s, expected %h", fail, what, expected));
  endtask

  // ports_open: hit_ready was high when the start was taken
  task automatic check_test_done(input int scenario, input logic [7:0] run, input logic [31:0] status, input bit ports_open);
    if (status !== scenario_status(scenario, run))
      mismatch($sformatf("TEST_STATUS %h after run %0d, expected %h", status, run, scenario_status(scenario, run)));
    if (!op_seen_running)
      mismatch($sformatf("TEST_STATUS never showed run %0d running", run));
    check_test_fail(scenario_fail(scenario), $sformatf("after run %0d", run));
    if (ports_open && hit_closed_for != test_cycles)
      mismatch($sformatf("hit_ready was low for %0d cycles of run %0d, expected %0d", hit_closed_for, run, test_cycles));
    $display("run %0d done: TEST_STATUS %h, ports closed for %0d cycles", run, status, hit_closed_for);
  endtask

  task automatic check_refused(input logic [7:0] run, input logic [31:0] status, input bit ports_open, input bit read_fail);
    if (status !== (32'(run) << 16 | 32'(REFUSED) << 8))
      mismatch($sformatf("TEST_STATUS %h after a start with the compute side busy, expected run %0d refused", status, run));
    if (read_fail)
      check_test_fail(32'h0, $sformatf("after refused run %0d", run));
    if (ports_open && hit_closed_for != 2)
      mismatch($sformatf("hit_ready was low for %0d cycles after refused run %0d, expected 2", hit_closed_for, run));
  endtask

  task automatic check_not_run(input logic [31:0] status, input string what);
    if (status !== 32'h0)
      mismatch($sformatf("TEST_STATUS %h after %s, expected run 0 not run", status, what));
    check_test_fail(32'h0, $sformatf("after %s", what));
  endtask

  // first access after hresetn: the copy is cleared and busy until the first snapshot
  task automatic check_test_registers_cleared(input bit start_first, input bit at_drive_point);
    int base;
    bus_count = 0;
    if (start_first)
      bus_write(ADDR_TEST_CONTROL, 32'h1);
    base = bus_count;
    bus_read(ADDR_TEST_STATUS);
    bus_read(ADDR_TEST_CONTROL);
    bus_read(ADDR_TEST_FAIL);
    ahb_run(at_drive_point);
    if (start_first && !bus_error[0])
      mismatch("start accepted in the first cycle after hresetn");
    if (bus_rdata[base] !== 32'h0000_1000)
      mismatch($sformatf("TEST_STATUS %h right after hresetn, expected only busy", bus_rdata[base]));
    if (bus_rdata[base + 1] !== 32'h0 || bus_rdata[base + 2] !== 32'h0)
      mismatch($sformatf("TEST_CONTROL %h and TEST_FAIL %h right after hresetn", bus_rdata[base + 1], bus_rdata[base + 2]));
  endtask

  task automatic wait_scrub(input string what);
    int low;
    low = 0;
    while (hit_ready !== 1'b1) begin
      clk_control_point();
      low++;
      if (low > SCRUB_LIMIT)
        give_up($sformatf("hit_ready still low %0d cycles after %s", low, what));
    end
  endtask

  // no start outlives rst_n: with no start window open, a test taken now would close hit_ready
  // without a transfer
  task automatic wait_scrub_no_test(input string what);
    wait_scrub(what);
    start_window = 0;
    clk_cycles(64);
  endtask

  task automatic check_first_run(input logic [7:0] run, input string what);
    if (run !== 8'd1)
      mismatch($sformatf("start %s numbered %0d, expected 1 after run 0", what, run));
  endtask

  // the first word of an event alone, offered at a chosen clk edge after a start
  task automatic offer_first_word(input int index);
    hit_pos = event_hit_start(index);
    hit_end = hit_pos;
    seed_pos = event_seed_start(index);
    seed_end = seed_pos;
    watched_word = hit_pos;
    watched_taken_at = -1;
  endtask

  // the rest of an event and its seed, until its segment waits at seg_data
  task automatic finish_event(input int index);
    int waited;
    hit_end = event_hit_end[index];
    seed_end = event_seed_end[index];
    road_end = event_road_end[index];
    hold_segments = 1;
    waited = 0;
    while (hit_pos < hit_end || seed_pos < seed_end || hit_valid || seed_valid || seg_valid !== 1'b1) begin
      clk_control_point();
      waited++;
      if (waited > 3000)
        give_up($sformatf("event %0d of case %s stalled", index, case_name));
    end
  endtask

  task automatic deliver_segments();
    int waited;
    hold_segments = 0;
    waited = 0;
    while (road_pos < road_end) begin
      clk_control_point();
      waited++;
      if (waited > 3000)
        give_up($sformatf("segment %0d of case %s was not delivered", road_pos, case_name));
    end
  endtask

  // E1: a hit taken in the cycles in which the start is taken must refuse it. The offset of the hit
  // grows by one clk cycle from point to point until the hit arrives after the ports closed, and that
  // start runs the first test. The segment of the point before waits at seg_data through each start.
  task automatic start_sweep(output logic [7:0] run);
    logic [31:0] status;
    logic [31:0] ended;
    logic [7:0]  other;
    longint      distance;
    bit          ran;
    bit          saw_last;
    bit          saw_before;
    int          index;
    ran = 0;
    saw_last = 0;
    saw_before = 0;
    index = 0;
    start_streams(0, event_count, 0);
    road_end = 0;
    window_wanted = 1;
    while (!ran) begin
      if (index >= event_count)
        give_up("the start sweep ran out of events");
      offer_first_word(index);
      clk_cycles(16);
      fork
        test_start(1, run);
        begin
          @(start_address_taken);
          @(posedge hclk);
          repeat (index)
            @(posedge clk);
          hit_end = hit_pos + 1;
        end
      join
      clk_cycles(40);
      if (hit_closed_at >= 0 && !hit_reopened) begin
        // the test runs: a second start gets ERROR, and so does a write without bit 0
        test_start(0, other);
        if (other !== run)
          mismatch($sformatf("TEST_CONTROL reads %0d during run %0d", other, run));
        bus_count = 0;
        bus_write(ADDR_TEST_CONTROL, 32'hffff_fffe);
        bus_read(ADDR_TEST_CONTROL);
        ahb_run(0);
        if (!bus_error[0] || bus_rdata[1] !== 32'(run))
          mismatch($sformatf("write without bit 0 during run %0d: %s, TEST_CONTROL then %h", run,
                             bus_error[0] ? "ERROR" : "OKAY", bus_rdata[1]));
        ready_check(run, $sformatf("during run %0d", run), status);
        if (!op_seen_running)
          mismatch($sformatf("TEST_STATUS %h during run %0d, expected it running", status, run));
      end
      test_wait(run, 3000, 4, status);
      if (watched_taken_at >= 0 && hit_closed_at >= 0 && watched_taken_at <= hit_closed_at) begin
        distance = hit_closed_at - watched_taken_at;
        $display("start %0d: hit taken %0d cycles before the ports closed, TEST_STATUS %h", run, distance, status);
        check_refused(run, status, 1, 1);
        saw_last |= distance == 0;
        saw_before |= distance == 1;
      end else begin
        $display("start %0d: hit offered %0d cycles after the start was written waited for the test", run, index);
        check_test_done(SCENARIO_GOOD, run, status, 1);
        if (window_wanted)
          mismatch($sformatf("run %0d ended without marking its power window", run));
        window_wanted = 0;
        ran = 1;
      end
      ready_check(run, $sformatf("after start %0d ended", run), ended);
      if (ended !== status)
        mismatch($sformatf("TEST_STATUS went from %h to %h after start %0d ended", status, ended, run));
      start_window = 0;
      if (watched_taken_at < 0 && !ran)
        mismatch($sformatf("start %0d was refused, but the hit offered with it was not taken", run));
      deliver_segments();
      finish_event(index);
      index++;
    end
    deliver_segments();
    if (!saw_last || !saw_before)
      mismatch("no hit of the sweep was taken in the last or the second last cycle in which hit_ready was high");
  endtask

  task automatic test_mem_test();
    logic [31:0] status;
    logic [31:0] fail;
    logic [7:0]  run;
    logic [7:0]  previous;
    int          index;
    int          starts;
    load_mem_test();
    load_case("mem_events");
    set_timing(0, 0, 0);
    initial_reset();
    check_memory_models();
    check_test_registers_cleared(0, 1);
    configure_set_a();
    wait_hit_ready_after_rst_n();
    clk_cycles(8);
    ready_wait(8'd0, 100, 0, "before the first test", status);
    if (status !== 32'h0)
      mismatch($sformatf("TEST_STATUS %h before the first test, expected run 0 not run", status));
    start_sweep(run);

    // E2: a second run in a row, with faults on the memories' pins and a commit while it runs
    plant_faults(SCENARIO_TWO_RUNS);
    test_start(1, run);
    clk_cycles(40);
    commit(1, "during a memory test");
    wait_adopted();
    gen_a = compute_gen;
    ready_wait(run, 3000, 4, $sformatf("until run %0d ends", run), status);
    plant_faults(-1);
    check_test_done(SCENARIO_TWO_RUNS, run, status, 1);
    start_window = 0;

    // rst_n once the fabric side has seen the result: no test since rst_n
    clk_control_point();
    pulse_rst_n();
    test_wait_reset(run, status);
    check_not_run(status, $sformatf("rst_n after run %0d had ended", run));
    wait_scrub_no_test($sformatf("rst_n after run %0d", run));
    gen_a = 0;

    // each fault found where the March finds it, then the test cut short by rst_n
    for (int scenario = SCENARIO_FIRST_CUT; scenario <= SCENARIO_LAST_CUT; scenario++) begin
      plant_faults(scenario);
      test_start(1, run);
      check_first_run(run, $sformatf("of scenario %0d", scenario));
      test_wait_fail(run, 2000, fail, status);
      if (fail !== scenario_fail(scenario))
        mismatch($sformatf("TEST_FAIL %h in run %0d, expected %h", fail, run, scenario_fail(scenario)));
      if (status !== (32'(run) << 16 | 32'(RUNNING) << 8 | 32'h1000 | scenario_expected[scenario * SCENARIO_WORDS + 2]))
        mismatch($sformatf("TEST_STATUS %h at the first fail of run %0d, expected fail bits %h", status, run,
                           scenario_expected[scenario * SCENARIO_WORDS + 2]));
      clk_control_point();
      plant_faults(-1);
      $display("run %0d: TEST_FAIL %h; rst_n at cycle %0d", run, fail, cycle);
      pulse_rst_n();
      test_wait_reset(run, status);
      check_not_run(status, $sformatf("rst_n during run %0d of scenario %0d", run, scenario));
      wait_scrub_no_test($sformatf("rst_n cut run %0d", run));
    end
    gen_a = 0;

    // run numbers wrap from 255 to 1 over refused starts, while one hit holds its event open
    index = event_count - 1;
    start_streams(index, index + 1, 0);
    offer_first_word(index);
    hit_end = hit_pos + 1;
    while (watched_taken_at < 0)
      clk_control_point();
    starts = 0;
    run = 0;
    do begin
      previous = run;
      test_start(1, run);
      if (starts % 2 == 0)
        test_wait(run, 200, 0, status);
      else
        ready_wait(run, 200, 0, $sformatf("until refused start %0d ends", run), status);
      check_refused(run, status, 1, run == 8'd255 || run == 8'd1);
      start_window = 0;
      starts++;
      if (starts > 300)
        give_up("run numbers did not wrap from 255 to 1");
    end while (!(previous == 8'd255 && run == 8'd1));
    $display("run numbers wrapped to 1 after %0d refused starts", starts);
    $display("busy fell at most %0d hclk cycles after a run's final state reached TEST_STATUS", busy_longest);
    if (busy_longest != BUSY_AFTER_FINAL)
      mismatch($sformatf("busy fell at most %0d hclk cycles after a run's final state reached TEST_STATUS, not %0d",
                         busy_longest, BUSY_AFTER_FINAL));
    $display("STATUS.ready read 1 in the cycle in which busy fell %0d times, and 0 in the cycle before %0d times",
             ready_with_fall, ready_before_fall);
    if (ready_with_fall == 0 || ready_before_fall == 0)
      mismatch("STATUS.ready was not read both in the cycle in which busy fell and in the cycle before");
    finish_event(index);
    deliver_segments();
    wait_streams_done(3000);
  endtask

  // start-up
  task automatic read_settings();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    clk_period = 8.316;
    if ($value$plusargs("period_ns=%f", clk_period))
      $display("clk period %0.3f ns", clk_period);
    hclk_period = 25.0;
    if ($value$plusargs("hclk_period_ns=%f", hclk_period))
      $display("hclk period %0.3f ns", hclk_period);
    seed_random_streams();
    watchdog_ns = 4_000_000;
  endtask

  task automatic seed_random_streams();
    for (int stream = 0; stream < 4; stream++)
      random_state[stream] = 32'h9e37_79b9 ^ (32'(seed) * 32'h0101_0101) ^ (32'(stream + 1) << 20);
  endtask

  task automatic initialise();
    errors = 0;
    cycle = 0;
    checks_on = 0;
    bus_checks_on = 0;
    streams_on = 0;
    hit_pos = 0;
    hit_end = 0;
    seed_pos = 0;
    seed_end = 0;
    road_pos = 0;
    road_end = 0;
    roads_accepted = 0;
    hit_took = 0;
    seed_took = 0;
    seg_took = 0;
    stall_length = 0;
    stall_left = 0;
    stall_at_road = 0;
    rdo_filled = 0;
    previous_valid = 0;
    port_seeds = 0;
    port_segments = 0;
    port_events = 0;
    port_released = 0;
    hit_wait = 0;
    longest_hit_wait = 0;
    compute_up = 0;
    history_latest = 0;
    for (int slot = 0; slot < HISTORY; slot++) begin
      history_time[slot] = 0.0;
      history_seeds[slot] = 0;
      history_segments[slot] = 0;
      history_events[slot] = 0;
    end
    first_seed_cycle = -1;
    last_segment_cycle = -1;
    allow_b = 0;
    seen_b = 0;
    must_a_below = 0;
    must_b_from = MAX_ROADS;
    gen_a = 0;
    gen_b = 0;
    fabric_gen = 0;
    compute_gen = 0;
    error_first = 0;
    num_columns = 0;
    abort_run = 0;
    op_pending = 0;
    finished = 0;
    bus_pending = 0;
    load_pending = 0;
    start_window = 0;
    hit_excused = 0;
    seed_excused = 0;
    hit_closed_at = -1;
    seed_closed_at = -1;
    hit_closed_for = 0;
    hit_reopened = 0;
    hold_segments = 0;
    watched_word = -1;
    watched_taken_at = -1;
    window_wanted = 0;
    scenario_count = 0;
    test_cycles = 0;
    for (int memory = 0; memory < memory_faults::MEMORIES; memory++)
      memory_faults::plan[memory] = 64'h0;
    build_register_map();
    set_timing(0, 0, 0);

    rst_n = 1'b1;
    hresetn = 1'b1;
    hit_valid = 1'b0;
    hit_data = 32'h0;
    seed_valid = 1'b0;
    seed_data = 64'h0;
    seg_ready = 1'b1;
    rdo_in = 96'h0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    haddr = 12'h0;
    hwdata = 32'h0;
    hready_hold = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
  endtask

  initial begin
    read_settings();
    initialise();
    $display("run %s, seed %0d", test_name, seed);
    fork
      run_clock();
      run_bus_clock();
      begin
        #(watchdog_ns);
        give_up($sformatf("watchdog: run %s did not end within %0d ns", test_name, watchdog_ns));
      end
    join_none

    if (!(test_name inside {"workload", "stall", "commit", "edges", "back_to_back", "random", "wrap",
                            "reset_compute", "reset_fabric", "reset_both", "reset_commit", "mem_test"}))
      give_up($sformatf("unknown test %s", test_name));
    started = 1;
  end

  // each run in its own process
  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_stream_case("workload", 1);
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "stall") begin
      test_stall();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "commit") begin
      test_commit();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "edges") begin
      set_timing(10, 10, 10);
      test_stream_case("edges", 0);
      load_case("exponents");
      run_case(0);
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "back_to_back") begin
      test_stream_case("back_to_back", 0);
      load_case("columns");
      run_case(0);
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      test_random_cases();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "wrap") begin
      test_stream_case("wrap", 0);
      $display("hit_ready held a waiting hit for at most %0d cycles", longest_hit_wait);
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_compute") begin
      test_reset_compute();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_fabric") begin
      test_reset_fabric();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_both") begin
      test_reset_both();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_commit") begin
      test_reset_commit();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "mem_test") begin
      test_mem_test();
      finish_run();
    end
  end

endmodule
