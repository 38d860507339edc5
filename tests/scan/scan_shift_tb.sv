`timescale 1ns/1ps

module scan_shift_tb;

  localparam int NUM_CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam int EXTRA_BITS = 256;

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

  initial begin
    clk = 1'b0;
    #(PERIOD / 2);
    forever begin
      clk = 1'b1;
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
      hclk = 1'b1;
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

  int          chain_length [NUM_CHAINS];
  logic [31:0] stream [NUM_CHAINS];
  logic        sent [NUM_CHAINS][$];
  int          compared [NUM_CHAINS];
  int          wrong [NUM_CHAINS];
  int          unknown [NUM_CHAINS];
  int          first_wrong [NUM_CHAINS];
  int          seed;
  int          cycles;
  int          longest;
  int          failed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    longest = 0;
    for (int chain = 0; chain < NUM_CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length[chain]) || chain_length[chain] < 1) begin
        $fatal(1, "no length for chain %0d (+length%0d=N)", chain, chain);
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
      stream[chain] = 32'h9e3779b9 ^ (seed * 32'h01000193) ^ (chain * 32'h85ebca6b);
      if (stream[chain] == '0) begin
        stream[chain] = 32'h1;
      end
      compared[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      first_wrong[chain] = -1;
    end
    cycles = longest + EXTRA_BITS;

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

    // A bit driven at falling edge n is taken by the first flop at the next rising edge
    // and shows on scan_out at falling edge n + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < NUM_CHAINS; chain++) begin
        if (cycle >= chain_length[chain]) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end
          if (scan_out[chain] !== sent[chain][cycle - chain_length[chain]]) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle;
            end
          end
        end
        stream[chain] = advance(stream[chain]);
        scan_in[chain] = stream[chain][0];
        sent[chain].push_back(stream[chain][0]);
      end
    end

    // results
    failed = 0;
    $display("hclk offset %0.1f ns, seed %0d, %0d shift cycles", hclk_offset, seed, cycles);
    for (int chain = 0; chain < NUM_CHAINS; chain++) begin
      if (wrong[chain] == 0 && compared[chain] > 0) begin
        $display("chain %0d: %0d flops, %0d bits out, pass", chain, chain_length[chain], compared[chain]);
      end else begin
        failed++;
        $display("chain %0d: %0d flops, %0d bits out, %0d wrong (%0d unknown), first at cycle %0d, FAIL",
                 chain, chain_length[chain], compared[chain], wrong[chain], unknown[chain], first_wrong[chain]);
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
