`timescale 1ns/1ps

// The fabric side's view of a compute reset, on status_cdc alone (interface, Resets).
//
// Each trial makes every field of the status copy differ from its reset value, asserts rst_n at a
// random point of the hclk cycle, and requires:
// - every field at its reset value (0) from the fourth hclk edge after rst_n falls at the latest,
//   and at every later edge while rst_n is low;
// - no output change between hclk rising edges, so a read in its data phase keeps its value;
// - after the release, no value from before the reset again: each field shows its reset value or
//   the snapshot of the inputs after the reset;
// - a rst_n of two clk cycles reaches the copy as well.
// The first fields are the compute side's outputs before the reset, which the copy must not show
// once cleared, and the inputs after the release differ from them in every field.
// Prints RESET VIEW PASS or RESET VIEW FAIL with the first mismatches.
module status_reset_tb;

  localparam real CLK_PERIOD = 8.316;
  localparam real HCLK_PERIOD = 25.0;
  localparam int TRIALS = 64;
  localparam int LATEST_EDGE = 4;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        count_event = 1'b0;
  logic        count_seed = 1'b0;
  logic        count_bad_seed = 1'b0;
  logic [2:0]  count_overflow_wire = '0;
  logic        count_overflow_point = 1'b0;
  logic        count_segment = 1'b0;
  logic        ready = 1'b0;
  logic [7:0]  generation_in_force = '0;
  logic [1:0]  test_state = '0;
  logic [7:0]  test_run = '0;
  logic [5:0]  test_fail = '0;
  logic [17:0] first_fail = '0;

  logic        status_ready;
  logic [7:0]  status_generation;
  logic [15:0] status_seeds;
  logic [15:0] status_segments;
  logic [15:0] status_overflows;
  logic [15:0] status_bad_seeds;
  logic [15:0] status_events;
  logic [1:0]  status_test_state;
  logic [7:0]  status_test_run;
  logic [5:0]  status_test_fail;
  logic [17:0] status_first_fail;

  status_cdc dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .count_event         (count_event),
    .count_seed          (count_seed),
    .count_bad_seed      (count_bad_seed),
    .count_overflow_wire (count_overflow_wire),
    .count_overflow_point(count_overflow_point),
    .count_segment       (count_segment),
    .ready               (ready),
    .generation_in_force (generation_in_force),
    .test_state          (test_state),
    .test_run            (test_run),
    .test_fail           (test_fail),
    .first_fail          (first_fail),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .status_ready        (status_ready),
    .status_generation   (status_generation),
    .status_seeds        (status_seeds),
    .status_segments     (status_segments),
    .status_overflows    (status_overflows),
    .status_bad_seeds    (status_bad_seeds),
    .status_events       (status_events),
    .status_test_state   (status_test_state),
    .status_test_run     (status_test_run),
    .status_test_fail    (status_test_fail),
    .status_first_fail   (status_first_fail)
  );

  // every field of the copy, and the same fields expected from the inputs
  localparam int WIDTH = 1 + 8 + 5 * 16 + 2 + 8 + 6 + 18;

  logic [WIDTH-1:0] copy;
  assign copy = {status_ready, status_generation, status_seeds, status_segments, status_overflows,
                 status_bad_seeds, status_events, status_test_state, status_test_run, status_test_fail,
                 status_first_fail};

  int seeds;
  int segments;
  int overflows;
  int bad_seeds;
  int events;

  function automatic logic [WIDTH-1:0] inputs_now();
    return {ready, generation_in_force, 16'(seeds), 16'(segments), 16'(overflows), 16'(bad_seeds), 16'(events),
            test_state, test_run, test_fail, first_fail};
  endfunction

  always #(CLK_PERIOD / 2) clk = ~clk;

  // hclk starts at a phase of its own and runs free
  initial begin
    #3.7;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("MISMATCH at %0.3f ns: %s", $realtime, text);
  endtask

  // outputs change only at an hclk rising edge, once hresetn, which clears them at once, is high
  realtime last_hclk_rise = -1.0;

  always @(posedge hclk) last_hclk_rise = $realtime;

  always @(copy) begin
    if (hresetn === 1'b1 && $realtime != last_hclk_rise)
      fail($sformatf("the status copy changed %0.3f ns after an hclk rising edge", $realtime - last_hclk_rise));
  end

  // counts as the compute side gives them, and the model of its counters
  task automatic count_for(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      count_event = $urandom_range(0, 1);
      count_seed = $urandom_range(0, 1);
      count_bad_seed = $urandom_range(0, 1);
      count_overflow_wire = 3'($urandom_range(0, 7));
      count_overflow_point = $urandom_range(0, 1);
      count_segment = $urandom_range(0, 1);
      @(posedge clk);
      #0.1;
      events += count_event;
      seeds += count_seed;
      bad_seeds += count_bad_seed;
      overflows += count_overflow_wire + count_overflow_point;
      segments += count_segment;
    end
    @(negedge clk);
    {count_event, count_seed, count_bad_seed, count_overflow_wire, count_overflow_point, count_segment} = '0;
  endtask

  // inputs whose every field differs from 0 and from the ones given
  task automatic set_fields(input logic [7:0] avoid_generation);
    ready = 1'b1;
    do generation_in_force = 8'($urandom_range(1, 255)); while (generation_in_force == avoid_generation);
    test_state = 2'($urandom_range(1, 3));
    test_run = 8'($urandom_range(1, 255));
    test_fail = 6'($urandom_range(1, 63));
    first_fail = 18'($urandom_range(1, 262143));
  endtask

  task automatic hclk_edges(input int count);
    repeat (count) @(posedge hclk);
  endtask

  logic [WIDTH-1:0] earlier;
  int cleared_at;
  int longest = 0;
  int edges;
  int low_cycles;
  bit short_seen = 0;

  initial begin
    void'($urandom(17));
    seeds = 0;
    segments = 0;
    overflows = 0;
    bad_seeds = 0;
    events = 0;
    // both resets fall after time 0, so that their edges reach the registers
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #40;
    hresetn = 1'b1;
    #13;
    rst_n = 1'b1;

    for (int trial = 0; trial < TRIALS; trial++) begin
      // fields that differ from their reset values
      set_fields(8'd0);
      count_for(40);
      hclk_edges(24);
      earlier = copy;
      if (copy !== inputs_now())
        fail($sformatf("trial %0d: the copy %h is not the snapshot of the inputs %h before rst_n", trial, copy, inputs_now()));
      if (copy[WIDTH-1] !== 1'b1 || copy[WIDTH-2 -: 8] === 8'd0)
        fail($sformatf("trial %0d: a field is still at its reset value before rst_n", trial));

      // rst_n at a random point of the hclk cycle, two clk cycles long in every fourth trial
      @(posedge hclk);
      #($urandom_range(0, 24999) / 1000.0);
      low_cycles = (trial % 4 == 0) ? 2 : $urandom_range(3, 200);
      rst_n = 1'b0;
      seeds = 0;
      segments = 0;
      overflows = 0;
      bad_seeds = 0;
      events = 0;
      // the compute side's fields after the reset: not ready, and every other field new
      fork
        begin
          repeat (low_cycles) @(posedge clk);
          #1.0;
          rst_n = 1'b1;
        end
      join_none
      cleared_at = 0;
      edges = 0;
      while (edges < LATEST_EDGE || rst_n === 1'b0) begin
        @(posedge hclk);
        edges++;
        #1.0;
        if (copy === '0) begin
          if (cleared_at == 0)
            cleared_at = edges;
        end else if (cleared_at != 0 && rst_n === 1'b0) begin
          fail($sformatf("trial %0d: the copy %h left its reset values at hclk edge %0d while rst_n is low", trial, copy, edges));
        end
        if (edges == LATEST_EDGE && cleared_at == 0)
          fail($sformatf("trial %0d: the copy %h, not 0, at hclk edge %0d after rst_n fell (%0d clk cycles)",
                         trial, copy, edges, low_cycles));
      end
      if (cleared_at > longest)
        longest = cleared_at;
      if (low_cycles == 2 && cleared_at != 0)
        short_seen = 1;
      wait fork;

      // after the release: the reset values or the new snapshot, never the fields from before
      ready = 1'b0;
      do generation_in_force = 8'($urandom_range(1, 255)); while (generation_in_force == earlier[WIDTH-2 -: 8]);
      test_state = 2'd0;
      test_run = 8'd0;
      test_fail = 6'd0;
      first_fail = 18'd0;
      repeat (60) begin
        @(posedge hclk);
        #1.0;
        if (copy !== '0 && copy !== inputs_now())
          fail($sformatf("trial %0d: the copy %h after the release is neither 0 nor the snapshot %h", trial, copy, inputs_now()));
      end
      if (copy !== inputs_now())
        fail($sformatf("trial %0d: the copy %h 60 hclk cycles after the release, expected the snapshot %h", trial, copy, inputs_now()));
    end

    if (!short_seen)
      fail("no rst_n of two clk cycles reached the copy");
    $display("%0d trials, the copy at its reset values from hclk edge %0d after rst_n fell at the latest", TRIALS, longest);
    if (errors == 0)
      $display("RESET VIEW PASS");
    else
      $display("RESET VIEW FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
