`timescale 1ns/1ps

module reset_x_tb;

  // the RTL run sets the flow's column count, a netlist has no parameter
  parameter int NUM_COLUMNS = 0;

  localparam real CLK_PERIOD = 8.316;
  localparam real HCLK_PERIOD = 25.0;
  localparam real HCLK_PHASE = 3.7;
  localparam real HCLK_INPUT_DELAY = 2.0;
  localparam int RST_N_CYCLES = 2;
  localparam int HRESETN_CYCLES = 1;
  localparam int CLK_KNOWN_AFTER = 0;
  localparam int HCLK_KNOWN_AFTER = 0;
  localparam int CLK_CHECKED = 600;
  localparam int HCLK_CHECKED = 200;
  localparam int NUM_CHECKED = 14;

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

  if (NUM_COLUMNS > 0) begin : rtl
    gannet_sf #(.NUM_COLUMNS(NUM_COLUMNS)) dut (.*);
  end else begin : netlist
    gannet_sf dut (.*);
  end

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2);
      clk = ~clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever begin
      #(HCLK_PERIOD / 2);
      hclk = ~hclk;
    end
  end

  int  seed;
  int  stream;
  bit  driving;
  bit  rst_n_released;
  bit  hresetn_released;
  int  clk_after;
  int  hclk_after;

  task automatic draw_data();
    hit_data = $random(stream);
    seed_data = {$random(stream), $random(stream)};
    rdo_in = {$random(stream), $random(stream), $random(stream)};
    scan_in = $random(stream);
  endtask

  // known data on the idle ports once the resets are asserted
  always @(negedge clk) begin
    if (driving) begin
      draw_data();
    end
  end

  // every input but the clocks starts unknown, then both resets are asserted together and each
  // is released after its minimum length
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    stream = seed;
    driving = 1'b0;
    rst_n_released = 1'b0;
    hresetn_released = 1'b0;
    {rst_n, hresetn, test_mode, scan_en, scan_in} = 'x;
    {hit_valid, hit_data, seed_valid, seed_data, seg_ready, rdo_in} = 'x;
    {hsel, htrans, hwrite, hsize, haddr, hwdata, hready} = 'x;

    repeat (3) @(posedge hclk);
    #(HCLK_INPUT_DELAY);
    rst_n = 1'b0;
    hresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    hit_valid = 1'b0;
    seed_valid = 1'b0;
    seg_ready = 1'b1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    haddr = '0;
    hwdata = '0;
    hready = 1'b1;
    draw_data();
    driving = 1'b1;

    fork
      begin
        repeat (RST_N_CYCLES) @(posedge clk);
        #(CLK_PERIOD / 4);
        rst_n = 1'b1;
        rst_n_released = 1'b1;
        $display("rst_n released at %0.3f ns after %0d clk edges", $realtime, RST_N_CYCLES);
      end
      begin
        repeat (HRESETN_CYCLES) @(posedge hclk);
        #(HCLK_INPUT_DELAY);
        hresetn = 1'b1;
        hresetn_released = 1'b1;
        $display("hresetn released at %0.3f ns after %0d hclk edge", $realtime, HRESETN_CYCLES);

        // a read of the status register, taken at the first edge after release
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = 12'h004;
        @(posedge hclk);
        #(HCLK_INPUT_DELAY);
        hsel = 1'b0;
        htrans = 2'b00;
        haddr = '0;
      end
    join
  end

  // outputs by clock: names, unknown counts, the last unknown cycle
  string      name [NUM_CHECKED];
  bit         checked [NUM_CHECKED];
  int         unknown [NUM_CHECKED];
  int         last_unknown [NUM_CHECKED];
  int         samples [NUM_CHECKED];
  logic [7:0] scan_out_reset;
  bit         unknown_before;
  int         hit_ready_rose;

  // A netlist's scan_out shows the last flop of its chain, which may have no reset. The
  // runner names the chains whose last flop has one. The RTL ties scan_out low.
  initial begin
    if (!$value$plusargs("scan_out_reset=%h", scan_out_reset)) begin
      scan_out_reset = 8'hff;
    end
    name[0] = "hit_ready";
    name[1] = "seed_ready";
    name[2] = "seg_valid";
    name[3] = "rdo_out";
    name[4] = "hreadyout";
    name[5] = "hresp";
    for (int chain = 0; chain < 8; chain++) begin
      name[6 + chain] = $sformatf("scan_out[%0d]", chain);
    end
    for (int index = 0; index < NUM_CHECKED; index++) begin
      checked[index] = index < 6 || scan_out_reset[index - 6];
      unknown[index] = 0;
      last_unknown[index] = -1;
      samples[index] = 0;
    end
    clk_after = 0;
    hclk_after = 0;
    unknown_before = 1'b0;
    hit_ready_rose = -1;
  end

  function automatic void sample(int index, bit is_unknown, int cycle);
    samples[index]++;
    if (is_unknown) begin
      unknown[index]++;
      last_unknown[index] = cycle;
    end
  endfunction

  always @(negedge clk) begin
    // the start must be unknown, or the check proves nothing
    if (!driving && $isunknown({hit_ready, seed_ready, seg_valid, hreadyout, hresp})) begin
      unknown_before = 1'b1;
    end
    if (rst_n_released && hit_ready === 1'b1 && hit_ready_rose < 0) begin
      hit_ready_rose = clk_after;
    end

    if (rst_n_released && clk_after < CLK_CHECKED) begin
      if (clk_after >= CLK_KNOWN_AFTER) begin
        sample(0, $isunknown(hit_ready), clk_after);
        sample(1, $isunknown(seed_ready), clk_after);
        sample(2, $isunknown(seg_valid), clk_after);
        sample(3, $isunknown(rdo_out), clk_after);
        for (int chain = 0; chain < 8; chain++) begin
          sample(6 + chain, $isunknown(scan_out[chain]), clk_after);
        end
      end
      clk_after++;
    end
  end

  always @(negedge hclk) begin
    if (hresetn_released && hclk_after < HCLK_CHECKED) begin
      if (hclk_after >= HCLK_KNOWN_AFTER) begin
        sample(4, $isunknown(hreadyout), hclk_after);
        sample(5, $isunknown(hresp), hclk_after);
      end
      hclk_after++;
    end
  end

  // verdict once both windows are over
  int failed;

  initial begin
    wait (rst_n_released && hresetn_released && clk_after == CLK_CHECKED && hclk_after == HCLK_CHECKED);
    failed = 0;
    if (!unknown_before) begin
      failed++;
      $display("the outputs were known before reset, FAIL");
    end
    $display("hit_ready rose in clk cycle %0d after rst_n", hit_ready_rose);
    $display("known from clk cycle %0d after rst_n and hclk cycle %0d after hresetn, checked for %0d and %0d cycles",
             CLK_KNOWN_AFTER, HCLK_KNOWN_AFTER, CLK_CHECKED, HCLK_CHECKED);
    for (int index = 0; index < NUM_CHECKED; index++) begin
      if (!checked[index]) begin
        $display("%s: %0d samples, %0d unknown, not checked (no reset on the last flop)",
                 name[index], samples[index], unknown[index]);
      end else if (unknown[index] == 0 && samples[index] > 0) begin
        $display("%s: %0d samples, known", name[index], samples[index]);
      end else begin
        failed++;
        $display("%s: %0d samples, %0d unknown, the last in cycle %0d, FAIL",
                 name[index], samples[index], unknown[index], last_unknown[index]);
      end
    end
    if (failed > 0) begin
      $error("RESET X FAIL: %0d outputs", failed);
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

  initial begin
    #(100us);
    $fatal(1, "RESET X FAIL: watchdog");
  end

endmodule
