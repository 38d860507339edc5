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
  localparam int CLK_CHECKED = 600;
  localparam int HCLK_CHECKED = 200;
  localparam int NUM_CHECKED = 14;
  localparam int MAX_PHASES = 3;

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

  int    seed;
  int    stream;
  string order;
  bit    driving;

  task automatic draw_data();
    hit_data = $random(stream);
    seed_data = {$random(stream), $random(stream)};
    rdo_in = {$random(stream), $random(stream), $random(stream)};
    scan_in = $random(stream);
  endtask

  // known data on the idle ports once the first reset is asserted
  always @(negedge clk) begin
    if (driving) begin
      draw_data();
    end
  end

  // outputs by clock, and their counts in each phase
  string name [NUM_CHECKED];
  string phase_name [MAX_PHASES];
  int    num_phases;
  int    phase;
  int    unknown [MAX_PHASES][NUM_CHECKED];
  int    last_unknown [MAX_PHASES][NUM_CHECKED];
  int    samples [MAX_PHASES][NUM_CHECKED];
  bit    checked [MAX_PHASES][NUM_CHECKED];
  bit    clk_reset [MAX_PHASES];
  int    hit_ready_rose [MAX_PHASES];
  bit    clk_defined;
  bit    hclk_defined;
  bit    clk_open;
  bit    hclk_open;
  int    clk_after;
  int    hclk_after;
  int    failed;

  function automatic bit on_clk(int index);
    return index < 4 || index >= 6;
  endfunction

  initial begin
    name[0] = "hit_ready";
    name[1] = "seed_ready";
    name[2] = "seg_valid";
    name[3] = "rdo_out";
    name[4] = "hreadyout";
    name[5] = "hresp";
    for (int chain = 0; chain < 8; chain++) begin
      name[6 + chain] = $sformatf("scan_out[%0d]", chain);
    end
    for (int number = 0; number < MAX_PHASES; number++) begin
      hit_ready_rose[number] = -1;
      clk_reset[number] = 1'b0;
      for (int index = 0; index < NUM_CHECKED; index++) begin
        checked[number][index] = 1'b0;
        unknown[number][index] = 0;
        last_unknown[number][index] = -1;
        samples[number][index] = 0;
      end
    end
    phase = 0;
    clk_defined = 1'b0;
    hclk_defined = 1'b0;
    clk_open = 1'b0;
    hclk_open = 1'b0;
    clk_after = 0;
    hclk_after = 0;
    failed = 0;
  end

  function automatic void sample(int index, bit is_unknown, int cycle);
    samples[phase][index]++;
    if (is_unknown) begin
      unknown[phase][index]++;
      last_unknown[phase][index] = cycle;
    end
  endfunction

  // An output is checked once its own clock's reset has been asserted at least once. The window
  // of each clock opens at the release of its reset, or at the release of the other reset in a
  // phase that leaves it alone.
  always @(negedge clk) begin
    if (clk_open) begin
      if (clk_defined) begin
        sample(0, $isunknown(hit_ready), clk_after);
        sample(1, $isunknown(seed_ready), clk_after);
        sample(2, $isunknown(seg_valid), clk_after);
        sample(3, $isunknown(rdo_out), clk_after);
        for (int chain = 0; chain < 8; chain++) begin
          sample(6 + chain, $isunknown(scan_out[chain]), clk_after);
        end
      end
      if (hit_ready === 1'b1 && hit_ready_rose[phase] < 0) begin
        hit_ready_rose[phase] = clk_after;
      end
      clk_after++;
      if (clk_after == CLK_CHECKED) begin
        clk_open = 1'b0;
      end
    end
  end

  always @(negedge hclk) begin
    if (hclk_open) begin
      if (hclk_defined) begin
        sample(4, $isunknown(hreadyout), hclk_after);
        sample(5, $isunknown(hresp), hclk_after);
      end
      hclk_after++;
      if (hclk_after == HCLK_CHECKED) begin
        hclk_open = 1'b0;
      end
    end
  end

  task automatic open_clk_window();
    for (int index = 0; index < NUM_CHECKED; index++) begin
      if (on_clk(index)) begin
        checked[phase][index] = clk_defined;
      end
    end
    clk_after = 0;
    clk_open = 1'b1;
  endtask

  task automatic open_hclk_window();
    for (int index = 0; index < NUM_CHECKED; index++) begin
      if (!on_clk(index)) begin
        checked[phase][index] = hclk_defined;
      end
    end
    hclk_after = 0;
    hclk_open = 1'b1;
  endtask

  // Each reset is asserted for its minimum length, hresetn and its release synchronously to hclk.
  task automatic run_phase(bit with_rst_n, bit with_hresetn);
    phase_name[phase] = with_rst_n && with_hresetn ? "rst_n and hresetn together" :
                        with_rst_n ? "rst_n alone" : "hresetn alone";
    @(posedge hclk);
    #(HCLK_INPUT_DELAY);
    if (with_rst_n) begin
      rst_n = 1'b0;
      clk_defined = 1'b1;
      clk_reset[phase] = 1'b1;
    end
    if (with_hresetn) begin
      hresetn = 1'b0;
      hclk_defined = 1'b1;
    end
    fork
      if (with_rst_n) begin
        repeat (RST_N_CYCLES) @(posedge clk);
        #(CLK_PERIOD / 4);
        rst_n = 1'b1;
        $display("%s: rst_n released at %0.3f ns after %0d clk edges", phase_name[phase], $realtime, RST_N_CYCLES);
        open_clk_window();
        if (!with_hresetn) begin
          open_hclk_window();
        end
      end
      if (with_hresetn) begin
        repeat (HRESETN_CYCLES) @(posedge hclk);
        #(HCLK_INPUT_DELAY);
        hresetn = 1'b1;
        $display("%s: hresetn released at %0.3f ns after %0d hclk edge", phase_name[phase], $realtime, HRESETN_CYCLES);
        open_hclk_window();
        if (!with_rst_n) begin
          open_clk_window();
        end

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
    wait (!clk_open && !hclk_open);
  endtask

  // Every input but the clocks starts unknown, and so must the outputs of each clock, or the check
  // proves nothing. In the order "together" both resets are asserted together, then each alone. In
  // the order "alone" rst_n comes first while hresetn is held inactive, so that the fabric side has
  // had no reset when the compute side is checked, and hresetn follows alone.
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("order=%s", order)) begin
      order = "together";
    end
    stream = seed;
    driving = 1'b0;
    {rst_n, hresetn, test_mode, scan_en, scan_in} = 'x;
    {hit_valid, hit_data, seed_valid, seed_data, seg_ready, rdo_in} = 'x;
    {hsel, htrans, hwrite, hsize, haddr, hwdata, hready} = 'x;

    repeat (3) @(posedge hclk);
    #(HCLK_INPUT_DELAY);
    if (!$isunknown({hit_ready, seed_ready, seg_valid}) || !$isunknown({hreadyout, hresp})) begin
      failed++;
      $display("the outputs of a clock were known before any input, FAIL");
    end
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

    case (order)
      "together": begin
        num_phases = 3;
        run_phase(1'b1, 1'b1);
        phase++;
        run_phase(1'b1, 1'b0);
        phase++;
        run_phase(1'b0, 1'b1);
      end
      "alone": begin
        num_phases = 2;
        rst_n = 1'b1;
        hresetn = 1'b1;
        run_phase(1'b1, 1'b0);
        phase++;
        run_phase(1'b0, 1'b1);
      end
      default: begin
        $fatal(1, "RESET X FAIL: unknown order %s", order);
      end
    endcase

    // verdict
    $display("order %s, seed %0d, checked for %0d clk and %0d hclk cycles after each release",
             order, seed, CLK_CHECKED, HCLK_CHECKED);
    for (int number = 0; number < num_phases; number++) begin
      if (clk_reset[number]) begin
        $display("%s: hit_ready rose in clk cycle %0d after rst_n", phase_name[number], hit_ready_rose[number]);
      end
      for (int index = 0; index < NUM_CHECKED; index++) begin
        if (!checked[number][index]) begin
          $display("%s: %s not checked, its clock's reset has not been asserted yet",
                   phase_name[number], name[index]);
        end else if (unknown[number][index] == 0 && samples[number][index] > 0) begin
          $display("%s: %s: %0d samples, known", phase_name[number], name[index], samples[number][index]);
        end else begin
          failed++;
          $display("%s: %s: %0d samples, %0d unknown, the last in cycle %0d, FAIL", phase_name[number],
                   name[index], samples[number][index], unknown[number][index], last_unknown[number][index]);
        end
      end
    end
    if (failed > 0) begin
      $error("RESET X FAIL: %0d checks", failed);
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
