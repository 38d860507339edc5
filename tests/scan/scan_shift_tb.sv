`timescale 1ns/1ps

module scan_shift_tb;

  localparam int NUM_CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam int STOP_PERIODS = 2;
  localparam int MAX_REPORTS = 20;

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

  gannet_sf dut (.*);

  // chains of the test protocol
  `include "scan_cells.svh"

  // both clocks stay low while stopped
  logic stopped = 1'b0;

  initial begin
    clk = 1'b0;
    #(PERIOD / 2);
    forever begin
      clk = !stopped;
      #(PERIOD / 2);
      clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  // hclk may lead or lag clk, so that both kinds of lockup latch hold their bit
  real hclk_offset;

  initial begin
    hclk = 1'b0;
    if (!$value$plusargs("hclk_offset_ns=%f", hclk_offset)) begin
      hclk_offset = 0.0;
    end
    if (hclk_offset <= -PERIOD / 2 || hclk_offset >= PERIOD / 2) begin
      $fatal(1, "hclk offset %0.3f ns is not within half a period", hclk_offset);
    end
    #(PERIOD / 2 + hclk_offset);
    forever begin
      hclk = !stopped;
      #(PERIOD / 2);
      hclk = 1'b0;
      #(PERIOD / 2);
    end
  end

  // xorshift, one stream a chain
  function automatic logic [31:0] advance(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  logic [MOST_FLOPS-1:0] expected [NUM_CHAINS];
  logic [MOST_FLOPS-1:0] loaded [NUM_CHAINS];
  logic [MOST_FLOPS-1:0] chain_mask [NUM_CHAINS];
  logic [MOST_FLOPS-1:0] flop_wrong [NUM_CHAINS];
  logic                  latch_wrong [NUM_CHAINS][MOST_LATCHES];
  logic                  pattern [NUM_CHAINS][$];
  int                    cells_wrong [NUM_CHAINS];
  int                    reads [NUM_CHAINS];
  int                    compared [NUM_CHAINS];
  int                    wrong [NUM_CHAINS];
  int                    unknown [NUM_CHAINS];
  int                    first_wrong [NUM_CHAINS];

  // Places count from 0 at scan_in along the protocol's list of cells, latches included.
  // A cell is reported the first time that it reads wrong, and again in the read with the
  // clocks stopped.
  int reports [NUM_CHAINS];

  function automatic void compare_cell(int chain, int place, string name, logic value, logic bit_expected,
                                       inout logic wrong_before, input string when, input bit stopped_read);
    if (value === bit_expected) begin
      return;
    end
    if (!wrong_before) begin
      cells_wrong[chain]++;
    end
    if ((stopped_read || !wrong_before) && reports[chain] < MAX_REPORTS) begin
      reports[chain]++;
      $display("chain %0d, place %0d, %s: reads %b where the protocol puts %b (%s)",
               chain, place, name, value, bit_expected, when);
    end
    wrong_before = 1'b1;
  endfunction

  // Every cell is compared with the bit that the protocol's order puts there, while both clocks are low.
  function automatic void check_cells(string when, bit stopped_read);
    logic [MOST_FLOPS-1:0] difference;
    logic                  wrong_before;
    read_cells();
    for (int chain = 0; chain < NUM_CHAINS; chain++) begin
      if (stopped_read) begin
        reports[chain] = 0;
      end
      difference = (flop_q[chain] ^ expected[chain]) & loaded[chain];
      if (!stopped_read) begin
        difference &= ~flop_wrong[chain];
      end
      if (difference !== '0) begin
        for (int position = 0; position < CHAIN_FLOPS[chain]; position++) begin
          if (difference[position] !== 1'b0) begin
            wrong_before = flop_wrong[chain][position];
            compare_cell(chain, flop_place[chain][position], flop_name[chain][position],
                         flop_q[chain][position], expected[chain][position], wrong_before, when, stopped_read);
            flop_wrong[chain][position] = wrong_before;
          end
        end
      end
      reads[chain] += $countones(loaded[chain]);

      // a lockup latch is transparent while its clock is low, so it shows the flop before it
      for (int latch = 0; latch < CHAIN_LATCHES[chain]; latch++) begin
        if (loaded[chain][latch_after[chain][latch]]) begin
          reads[chain]++;
          if (stopped_read || !latch_wrong[chain][latch]) begin
            compare_cell(chain, latch_place[chain][latch], latch_name[chain][latch], latch_q[chain][latch],
                         expected[chain][latch_after[chain][latch]], latch_wrong[chain][latch], when, stopped_read);
          end
        end
      end
    end
  endfunction

  logic [31:0] stream;
  int          seed;
  int          longest;
  int          cycles;
  int          failed;
  real         sample_delay;
  logic        read_bit;
  logic        sent_bit;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    name_cells();
    longest = 0;
    for (int chain = 0; chain < NUM_CHAINS; chain++) begin
      if (CHAIN_FLOPS[chain] > longest) begin
        longest = CHAIN_FLOPS[chain];
      end
    end
    cycles = 2 * longest;

    // patterns, different in each chain
    for (int chain = 0; chain < NUM_CHAINS; chain++) begin
      stream = 32'h9e3779b9 ^ (seed * 32'h01000193) ^ (chain * 32'h85ebca6b);
      if (stream == '0) begin
        stream = 32'h1;
      end
      for (int cycle = 0; cycle < cycles; cycle++) begin
        stream = advance(stream);
        pattern[chain].push_back(stream[0]);
      end
      expected[chain] = '0;
      loaded[chain] = '0;
      chain_mask[chain] = {MOST_FLOPS{1'b1}} >> (MOST_FLOPS - CHAIN_FLOPS[chain]);
      flop_wrong[chain] = '0;
      for (int latch = 0; latch < MOST_LATCHES; latch++) begin
        latch_wrong[chain][latch] = 1'b0;
      end
      cells_wrong[chain] = 0;
      reports[chain] = 0;
      reads[chain] = 0;
      compared[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      first_wrong[chain] = -1;
    end

    // Two flops d places apart that the protocol swaps are compared with the pattern moved
    // by d in at least CHAIN_FLOPS reads, so the pattern must differ from each such move of
    // itself there, or that swap would pass.
    for (int chain = 0; chain < NUM_CHAINS; chain++) begin
      for (int distance = 1; distance < CHAIN_FLOPS[chain]; distance++) begin
        int position;
        position = 0;
        while (position < CHAIN_FLOPS[chain] && pattern[chain][position] === pattern[chain][position + distance]) begin
          position++;
        end
        if (position == CHAIN_FLOPS[chain]) begin
          $fatal(1, "the pattern of chain %0d repeats after %0d bits, so a swap of cells that far apart would not show", chain, distance);
        end
      end
    end

    // shift mode, resets held off
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    hit_valid = 1'b0;
    hit_data = '0;
    seed_valid = 1'b0;
    seed_data = '0;
    seg_ready = 1'b0;
    rdo_in = '0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    haddr = '0;
    hwdata = '0;
    hready = 1'b1;
    scan_in = '0;

    // both clocks are low at this delay after the fall of clk
    sample_delay = PERIOD / 4 + hclk_offset / 2;

    // A bit driven at falling edge n is taken by the first flop at the next rising edge and
    // shows on scan_out at falling edge n + length. The cells are read in every cycle of the
    // load and unload, and once more with both clocks stopped after the load.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle == longest) begin
        stopped = 1'b1;
        #(PERIOD);
        check_cells("clocks stopped after the load", 1'b1);
        #((STOP_PERIODS - 1) * PERIOD);
        stopped = 1'b0;
      end

      for (int chain = 0; chain < NUM_CHAINS; chain++) begin
        if (cycle >= CHAIN_FLOPS[chain]) begin
          read_bit = scan_out[chain];
          sent_bit = pattern[chain][cycle - CHAIN_FLOPS[chain]];
          compared[chain]++;
          if ($isunknown(read_bit)) begin
            unknown[chain]++;
          end
          if (read_bit !== sent_bit) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle;
            end
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end

      #(sample_delay);
      check_cells($sformatf("shift cycle %0d", cycle), 1'b0);
      for (int chain = 0; chain < NUM_CHAINS; chain++) begin
        expected[chain] = {expected[chain][MOST_FLOPS-2:0], pattern[chain][cycle]};
        loaded[chain] = {loaded[chain][MOST_FLOPS-2:0], 1'b1} & chain_mask[chain];
      end
    end

    // results
    failed = 0;
    $display("hclk offset %0.1f ns, seed %0d, %0d shift cycles, cells read in every cycle", hclk_offset, seed, cycles);
    for (int chain = 0; chain < NUM_CHAINS; chain++) begin
      if (wrong[chain] == 0 && compared[chain] > 0 && cells_wrong[chain] == 0) begin
        $display("chain %0d: %0d flops, %0d latches, %0d cell reads, %0d bits out, pass",
                 chain, CHAIN_FLOPS[chain], CHAIN_LATCHES[chain], reads[chain], compared[chain]);
      end else begin
        failed++;
        $display("chain %0d: %0d flops, %0d latches, %0d cells wrong, %0d bits out, %0d wrong (%0d unknown)%s, FAIL",
                 chain, CHAIN_FLOPS[chain], CHAIN_LATCHES[chain], cells_wrong[chain], compared[chain],
                 wrong[chain], unknown[chain],
                 first_wrong[chain] < 0 ? "" : $sformatf(", first at cycle %0d", first_wrong[chain]));
      end
    end
    if (failed > 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, NUM_CHAINS);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
