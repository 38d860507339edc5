`timescale 1ns/1ps

module capture_tb;

  localparam int NUM_CHAINS = 8;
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

  logic        reference_clk;
  logic        reference_rst_n;
  logic        reference_hit_valid;
  logic        reference_hit_ready;
  logic [31:0] reference_hit_data;
  logic        reference_seed_valid;
  logic        reference_seed_ready;
  logic [63:0] reference_seed_data;
  logic        reference_seg_valid;
  logic        reference_seg_ready;
  logic [63:0] reference_seg_data;
  logic [95:0] reference_rdo_in;
  logic [95:0] reference_rdo_out;
  logic        reference_hclk;
  logic        reference_hresetn;
  logic        reference_hsel;
  logic [1:0]  reference_htrans;
  logic        reference_hwrite;
  logic [2:0]  reference_hsize;
  logic [11:0] reference_haddr;
  logic [31:0] reference_hwdata;
  logic        reference_hready;
  logic        reference_hreadyout;
  logic        reference_hresp;
  logic [31:0] reference_hrdata;
  logic        reference_test_mode;
  logic        reference_scan_en;
  logic [7:0]  reference_scan_in;
  logic [7:0]  reference_scan_out;

  // driven through the test protocol
  gannet_sf dut (.*);

  // the same netlist, given the loaded state directly and the capture mode of the specification
  gannet_sf reference (
    .clk(reference_clk),
    .rst_n(reference_rst_n),
    .hit_valid(reference_hit_valid),
    .hit_ready(reference_hit_ready),
    .hit_data(reference_hit_data),
    .seed_valid(reference_seed_valid),
    .seed_ready(reference_seed_ready),
    .seed_data(reference_seed_data),
    .seg_valid(reference_seg_valid),
    .seg_ready(reference_seg_ready),
    .seg_data(reference_seg_data),
    .rdo_in(reference_rdo_in),
    .rdo_out(reference_rdo_out),
    .hclk(reference_hclk),
    .hresetn(reference_hresetn),
    .hsel(reference_hsel),
    .htrans(reference_htrans),
    .hwrite(reference_hwrite),
    .hsize(reference_hsize),
    .haddr(reference_haddr),
    .hwdata(reference_hwdata),
    .hready(reference_hready),
    .hreadyout(reference_hreadyout),
    .hresp(reference_hresp),
    .hrdata(reference_hrdata),
    .test_mode(reference_test_mode),
    .scan_en(reference_scan_en),
    .scan_in(reference_scan_in),
    .scan_out(reference_scan_out)
  );

  // chains as the protocol names them, checked against the netlist
  `include "scan_cells.svh"

  // ports, procedures and chains of the protocol
  `include "capture_protocol.svh"

  int input_index [string];

  function automatic int port(string name);
    if (!input_index.exists(name)) begin
      $fatal(1, "the protocol has no input %s", name);
    end
    return input_index[name];
  endfunction

  // xorshift
  logic [31:0] random_state;

  function automatic logic next_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[0];
  endfunction

  logic loaded [CAPTURE_CHAINS][LONGEST];
  logic unload_expected [CAPTURE_CHAINS][LONGEST];
  bit   unload_pending;
  int   unload_procedure;
  logic [NUM_OUTPUTS-1:0] output_expected;
  logic [NUM_INPUTS-1:0] pattern_inputs;

  int compared;
  int excluded;
  int wrong;
  int reference_unknown;
  int outputs_compared;
  int outputs_wrong;
  int reports;
  int wrong_by_procedure [$];

  function automatic void report(string text);
    if (reports < MAX_REPORTS) begin
      $display("%s", text);
    end
    reports++;
  endfunction

  // Each vector forces the inputs at FORCE_TIME, strobes the outputs at STROBE_TIME and pulses its
  // clocks from CLOCK_RISE to CLOCK_FALL. Pattern data on an input comes from pattern_inputs, or from
  // the load on a scan input; on scan_out it is the unload of the last capture.
  task automatic apply(protocol_vector vector, int shift_cycle);
    string code;
    int chain;
    int position;
    logic value;

    #(FORCE_TIME);
    for (int signal = 0; signal < NUM_INPUTS; signal++) begin
      code = vector.inputs.substr(signal, signal);
      if (code == "0" || code == "P") begin
        protocol_in[signal] = 1'b0;
      end else if (code == "1") begin
        protocol_in[signal] = 1'b1;
      end else if (code == "#") begin
        if (vector.shift && $sscanf(input_name[signal], "scan_in[%d]", chain) == 1) begin
          position = LONGEST - 1 - shift_cycle;
          protocol_in[signal] = position < CHAIN_LENGTH[chain] ? loaded[chain][position] : 1'b0;
        end else if (vector.shift) begin
          $fatal(1, "line %0d: pattern data on %s in a shift vector", vector.line, input_name[signal]);
        end else begin
          protocol_in[signal] = pattern_inputs[signal];
        end
      end
    end

    #(STROBE_TIME - FORCE_TIME);
    for (int signal = 0; signal < NUM_OUTPUTS; signal++) begin
      code = vector.outputs.substr(signal, signal);
      value = protocol_out[signal];
      if (code == "L" || code == "H") begin
        outputs_compared++;
        if (value !== (code == "H")) begin
          outputs_wrong++;
          report($sformatf("line %0d: %s reads %b where the protocol expects %s", vector.line, output_name[signal], value, code));
        end
      end else if (code == "#" && vector.shift) begin
        if ($sscanf(output_name[signal], "scan_out[%d]", chain) != 1) begin
          $fatal(1, "line %0d: pattern data on %s in a shift vector", vector.line, output_name[signal]);
        end
        position = CHAIN_LENGTH[chain] - 1 - shift_cycle;
        if (unload_pending && position >= 0) begin
          if (memory_capture[chain][position]) begin
            excluded++;
          end else if ($isunknown(unload_expected[chain][position])) begin
            reference_unknown++;
            report($sformatf("%s, chain %0d, place %0d, %s: unknown in the reference", capture_procedures[unload_procedure],
                             chain, position, cell_name[chain][position]));
          end else begin
            compared++;
            if (value !== unload_expected[chain][position]) begin
              wrong++;
              wrong_by_procedure[unload_procedure]++;
              report($sformatf("%s, chain %0d, place %0d, %s: unloads %b where the reference captured %b",
                               capture_procedures[unload_procedure], chain, position, cell_name[chain][position],
                               value, unload_expected[chain][position]));
            end
          end
        end
      end else if (code == "#") begin
        outputs_compared++;
        if ($isunknown(output_expected[signal])) begin
          reference_unknown++;
          report($sformatf("line %0d: %s is unknown in the reference", vector.line, output_name[signal]));
        end else if (value !== output_expected[signal]) begin
          outputs_wrong++;
          report($sformatf("line %0d: %s reads %b where the reference gives %b", vector.line, output_name[signal],
                           value, output_expected[signal]));
        end
      end
    end

    #(CLOCK_RISE - STROBE_TIME);
    for (int signal = 0; signal < NUM_INPUTS; signal++) begin
      if (vector.inputs.substr(signal, signal) == "P") begin
        protocol_in[signal] = 1'b1;
      end
    end
    #(CLOCK_FALL - CLOCK_RISE);
    for (int signal = 0; signal < NUM_INPUTS; signal++) begin
      if (vector.inputs.substr(signal, signal) == "P") begin
        protocol_in[signal] = 1'b0;
      end
    end
    #(PERIOD - CLOCK_FALL);
  endtask

  task automatic run_procedure(string name);
    protocol_vector vectors [$];
    if (!procedure_vectors.exists(name)) begin
      $fatal(1, "the protocol has no procedure %s", name);
    end
    vectors = procedure_vectors[name];
    foreach (vectors[index]) begin
      if (vectors[index].shift) begin
        for (int shift_cycle = 0; shift_cycle < LONGEST; shift_cycle++) begin
          apply(vectors[index], shift_cycle);
        end
      end else begin
        apply(vectors[index], 0);
      end
    end
  endtask

  // The reference takes the loaded state at once: every flop's data is held at its bit for one pulse
  // of both clocks, while scan_en keeps every clock gate open and the SRAMs disabled. It then takes the
  // capture mode's values from the specification (test_mode 1, scan_en 0, rst_n 1, hresetn 1, one
  // pulse of the procedure's clock) and every other input as the protocol holds it in the capture
  // cycle. Its outputs before the pulse are the ones the protocol strobes.
  task automatic capture_reference(string clock);
    reference_in = protocol_in;
    reference_in[port("test_mode")] = 1'b1;
    reference_in[port("scan_en")] = 1'b1;
    reference_in[port("rst_n")] = 1'b1;
    reference_in[port("hresetn")] = 1'b1;
    reference_in[port("clk")] = 1'b0;
    reference_in[port("hclk")] = 1'b0;
    reference_state = loaded;
    hold_reference_data();
    #1;
    reference_in[port("clk")] = 1'b1;
    reference_in[port("hclk")] = 1'b1;
    #1;
    reference_in[port("clk")] = 1'b0;
    reference_in[port("hclk")] = 1'b0;
    #1;
    release_reference_data();
    reference_in[port("scan_en")] = 1'b0;
    #1;
    read_reference();
    for (int chain = 0; chain < NUM_CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (reference_q[chain][position] !== loaded[chain][position]) begin
          $fatal(1, "the reference holds %b in %s, not the loaded %b", reference_q[chain][position],
                 cell_name[chain][position], loaded[chain][position]);
        end
      end
    end
    output_expected = reference_out;
    #1;
    reference_in[port(clock)] = 1'b1;
    #1;
    reference_in[port(clock)] = 1'b0;
    #1;
    read_reference();
    unload_expected = reference_q;
  endtask

  int seed;
  int failed;
  string clock;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h2545f491 ^ (seed * 32'h9e3779b9);
    if (random_state == '0) begin
      random_state = 32'h1;
    end
    for (int signal = 0; signal < NUM_INPUTS; signal++) begin
      input_index[input_name[signal]] = signal;
    end
    read_procedures();
    name_chain_cells();
    name_cells();
    if (STROBE_TIME - FORCE_TIME < 10.0) begin
      $fatal(1, "the strobe follows the force by %0.3f ns, too soon for the reference's capture", STROBE_TIME - FORCE_TIME);
    end
    if (CAPTURE_CHAINS != NUM_CHAINS) begin
      $fatal(1, "the protocol has %0d chains, not %0d", CAPTURE_CHAINS, NUM_CHAINS);
    end
    for (int chain = 0; chain < NUM_CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] != CHAIN_FLOPS[chain]) begin
        $fatal(1, "chain %0d: %0d cells read for the capture, %0d for the netlist check", chain, CHAIN_LENGTH[chain], CHAIN_FLOPS[chain]);
      end
    end

    protocol_in = '0;
    reference_in = '0;
    unload_pending = 1'b0;
    run_procedure("test_setup");

    // Each capture procedure has a load of its own, and its unload overlaps the next load.
    foreach (capture_procedures[procedure]) begin
      wrong_by_procedure.push_back(0);
      for (int chain = 0; chain < NUM_CHAINS; chain++) begin
        for (int position = 0; position < LONGEST; position++) begin
          loaded[chain][position] = position < CHAIN_LENGTH[chain] ? next_bit() : 1'bx;
        end
      end
      for (int signal = 0; signal < NUM_INPUTS; signal++) begin
        pattern_inputs[signal] = next_bit();
      end
      run_procedure("load_unload");
      unload_pending = 1'b0;

      // the reference runs in the nanoseconds after the capture vector's force, before its strobe
      clock = capture_procedures[procedure].substr(8, capture_procedures[procedure].len() - 1);
      $display("capture window %0d %0d ps", longint'($realtime * 1000.0), longint'(($realtime + PERIOD) * 1000.0));
      fork
        run_procedure(capture_procedures[procedure]);
        begin
          #(FORCE_TIME + 1.0);
          capture_reference(clock);
        end
      join
      unload_pending = 1'b1;
      unload_procedure = procedure;
    end
    for (int chain = 0; chain < NUM_CHAINS; chain++) begin
      for (int position = 0; position < LONGEST; position++) begin
        loaded[chain][position] = 1'b0;
      end
    end
    run_procedure("load_unload");

    failed = wrong + outputs_wrong + reference_unknown;
    foreach (capture_procedures[procedure]) begin
      $display("%s: %0d cells unloaded wrong", capture_procedures[procedure], wrong_by_procedure[procedure]);
    end
    $display("seed %0d, %0d procedures, %0d cells compared, %0d memory captures left out, %0d wrong, %0d unknown in the reference",
             seed, capture_procedures.size(), compared, excluded, wrong, reference_unknown);
    $display("%0d outputs compared, %0d wrong", outputs_compared, outputs_wrong);
    if (failed > 0 || compared == 0) begin
      $error("CAPTURE FAIL");
    end else begin
      $display("CAPTURE PASS");
    end
    $finish;
  end

endmodule
