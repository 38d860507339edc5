module mem_test (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        test_request,
  output logic        test_acknowledge,
  output logic        run_load,
  input  logic        ready,
  input  logic        writer_idle,
  input  logic        road_idle,
  input  logic        pass_idle,
  output logic        test_hold,

  output logic        test_select,
  output logic        a_enable,
  output logic        a_road_enable,
  output logic [8:0]  a_address,
  output logic [1:0]  a_data,
  output logic        b_enable,
  output logic        b_road_enable,
  output logic        b_write,
  output logic [8:0]  b_address,
  output logic [1:0]  b_data,
  output logic [1:0]  expected,
  input  logic [5:0]  mismatch,

  output logic [1:0]  state,
  output logic [5:0]  fail,
  output logic [17:0] first_fail
);

  localparam logic [1:0] STATE_RUNNING = 2'd1;
  localparam logic [1:0] STATE_DONE = 2'd2;
  localparam logic [1:0] STATE_REFUSED = 2'd3;

  logic        request_synced;
  logic        gate_enable;
  logic        test_clk;

  logic        armed;
  logic        take;
  logic        dismiss;
  logic        check_wait;
  logic        check_due;
  logic        idle;
  logic        begin_test;
  logic        refuse;
  logic        finish;

  logic [2:0]  part;
  logic [2:0]  element;
  logic [9:0]  count;
  logic        element_end;

  logic        testing_next;
  logic [2:0]  part_next;
  logic [2:0]  element_next;
  logic [9:0]  count_next;
  logic        middle;
  logic        pipelined;
  logic        paired;
  logic [8:0]  word;
  logic        down;
  logic [8:0]  word_address;
  logic [9:0]  last_count;
  logic        reads;
  logic        a_writes;
  logic        b_writes;
  logic        write_one;
  logic        checkerboard;
  logic [8:0]  a_address_next;
  logic        read_one;

  logic        read_valid_1;
  logic        read_valid_2;
  logic [1:0]  expected_1;
  logic [8:0]  read_address_1;
  logic [8:0]  read_address_2;
  logic [2:0]  read_element_1;
  logic [2:0]  read_element_2;
  logic        read_background_1;
  logic        read_background_2;
  logic        read_port_1;
  logic        read_port_2;
  logic [5:0]  found;
  logic [2:0]  found_memory;

  // start request, on the free clock since it opens the gate
  sync_2ff u_sync_request (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (test_request),
    .q    (request_synced)
  );

  assign gate_enable = request_synced | test_acknowledge | test_hold | (ready & ~armed);

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (test_clk)
  );

  // start handshake and idle check
  // A request that is already high when the reset scrub ends belongs to a start that rst_n cut
  // short. It is acknowledged with its run number and state not run, and starts nothing.
  assign take = armed & request_synced & ~test_acknowledge & ~test_hold;
  assign dismiss = ~armed & ready & request_synced;
  assign run_load = take | dismiss;

  assign idle = writer_idle & road_idle & pass_idle;
  assign begin_test = check_due & idle;
  assign refuse = check_due & ~idle;
  assign finish = test_select & element_end & part[2];

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      test_acknowledge <= 1'b0;
      test_hold <= 1'b0;
      check_wait <= 1'b0;
      check_due <= 1'b0;
      state <= 2'd0;
    end else begin
      if (ready) begin
        armed <= 1'b1;
      end

      if (dismiss | refuse | finish) begin
        test_acknowledge <= 1'b1;
      end else if (!request_synced) begin
        test_acknowledge <= 1'b0;
      end

      // the ready registers see the hold one edge later, so the ports are closed for a full cycle
      // before the check
      check_wait <= take;
      check_due <= check_wait;

      if (take) begin
        test_hold <= 1'b1;
      end else if (refuse | finish) begin
        test_hold <= 1'b0;
      end

      if (take) begin
        state <= STATE_RUNNING;
      end else if (refuse) begin
        state <= STATE_REFUSED;
      end else if (finish) begin
        state <= STATE_DONE;
      end
    end
  end

  // sequencer
  // Parts 0 to 3 are the four March runs and part 4 is the clear.
  always_comb begin
    testing_next = test_select;
    part_next = part;
    element_next = element;
    count_next = count + 10'd1;
    if (begin_test) begin
      testing_next = 1'b1;
      part_next = 3'd0;
      element_next = 3'd0;
      count_next = 10'd0;
    end else if (element_end) begin
      count_next = 10'd0;
      if (part[2]) begin
        testing_next = 1'b0;
      end else if (element == 3'd5) begin
        part_next = part + 3'd1;
        element_next = 3'd0;
      end else begin
        element_next = element + 3'd1;
      end
    end
  end

  // access of the next cycle
  // Runs through port A read word k on port B while port A writes word k - 1, so M1 to M4 take
  // 513 cycles. Runs through port B read and write each word in two cycles.
  assign middle = (element_next != 3'd0) & (element_next != 3'd5);
  assign pipelined = middle & ~part_next[1];
  assign paired = middle & part_next[1];
  assign word = paired ? count_next[9:1] : count_next[8:0];
  assign down = (element_next == 3'd3) | (element_next == 3'd4);
  assign word_address = down ? ~word : word;

  always_comb begin
    if (pipelined) begin
      last_count = 10'd512;
    end else if (paired) begin
      last_count = 10'd1023;
    end else begin
      last_count = 10'd511;
    end
  end

  assign reads = (element_next != 3'd0) & (paired ? ~count_next[0] : ~count_next[9]);
  assign a_writes = ~part_next[1] & (element_next != 3'd5) & (~pipelined | (count_next != 10'd0));
  assign b_writes = part_next[1] & (element_next != 3'd5) & (~paired | count_next[0]);
  assign write_one = (element_next == 3'd1) | (element_next == 3'd3);
  assign checkerboard = part_next[0];
  assign a_address_next = pipelined ? b_address : word_address;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_select <= 1'b0;
      a_enable <= 1'b0;
      a_road_enable <= 1'b0;
      b_enable <= 1'b0;
      b_road_enable <= 1'b0;
    end else begin
      test_select <= testing_next;
      a_enable <= testing_next & a_writes;
      a_road_enable <= testing_next & a_writes & ~a_address_next[8];
      b_enable <= testing_next & (reads | b_writes);
      b_road_enable <= testing_next & (reads | b_writes) & ~word_address[8];
    end
  end

  // data bit 0 is the value of the even bits, bit 1 that of the odd bits
  always_ff @(posedge test_clk) begin
    part <= part_next;
    element <= element_next;
    count <= count_next;
    element_end <= count_next == last_count;
    a_address <= a_address_next;
    a_data <= {write_one ^ (checkerboard & ~a_address_next[0]), write_one ^ (checkerboard & a_address_next[0])};
    b_write <= b_writes;
    b_address <= word_address;
    b_data <= {write_one ^ (checkerboard & ~word_address[0]), write_one ^ (checkerboard & word_address[0])};
  end

  // reads, compared two cycles later at the wrappers' capture registers
  assign read_one = (element == 3'd2) | (element == 3'd4);

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
    end else begin
      read_valid_1 <= b_enable & ~b_write;
      read_valid_2 <= read_valid_1;
    end
  end

  always_ff @(posedge test_clk) begin
    expected_1 <= {read_one ^ (part[0] & ~b_address[0]), read_one ^ (part[0] & b_address[0])};
    expected <= expected_1;
    read_address_1 <= b_address;
    read_address_2 <= read_address_1;
    read_element_1 <= element;
    read_element_2 <= read_element_1;
    read_background_1 <= part[0];
    read_background_2 <= read_background_1;
    read_port_1 <= part[1];
    read_port_2 <= read_port_1;
  end

  // fail bits and first fail, the lowest memory first
  assign found[3:0] = mismatch[3:0] & {4{read_valid_2}};
  assign found[5:4] = mismatch[5:4] & {2{read_valid_2 & ~read_address_2[8]}};

  always_comb begin
    found_memory = 3'd0;
    for (int memory = 5; memory >= 0; memory--) begin
      if (found[memory]) begin
        found_memory = 3'(memory);
      end
    end
  end

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
      first_fail <= '0;
    end else if (check_due) begin
      fail <= '0;
      first_fail <= '0;
    end else begin
      fail <= fail | found;
      if (!first_fail[17] && found != 6'd0) begin
        first_fail <= {1'b1, found_memory, read_port_2, read_background_2, read_element_2, read_address_2};
      end
    end
  end

endmodule
