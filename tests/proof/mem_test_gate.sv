module mem_test_gate (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_request,
  input  logic         ready,
  input  logic         writer_idle,
  input  logic         road_idle,
  input  logic         pass_idle,
  input  logic [191:0] read_data
);

  logic        gated_acknowledge;
  logic        gated_run_load;
  logic        gated_hold;
  logic        gated_select;
  logic        gated_a_enable;
  logic        gated_a_road_enable;
  logic [8:0]  gated_a_address;
  logic [1:0]  gated_a_data;
  logic        gated_b_enable;
  logic        gated_b_road_enable;
  logic        gated_b_write;
  logic [8:0]  gated_b_address;
  logic [1:0]  gated_b_data;
  logic [1:0]  gated_expected;
  logic [5:0]  gated_mismatch;
  logic [1:0]  gated_state;
  logic [5:0]  gated_fail;
  logic [17:0] gated_first_fail;

  logic        open_acknowledge;
  logic        open_run_load;
  logic        open_hold;
  logic        open_select;
  logic        open_a_enable;
  logic        open_a_road_enable;
  logic [8:0]  open_a_address;
  logic [1:0]  open_a_data;
  logic        open_b_enable;
  logic        open_b_road_enable;
  logic        open_b_write;
  logic [8:0]  open_b_address;
  logic [1:0]  open_b_data;
  logic [1:0]  open_expected;
  logic [5:0]  open_mismatch;
  logic [1:0]  open_state;
  logic [5:0]  open_fail;
  logic [17:0] open_first_fail;

  mem_test u_gated (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_request    (test_request),
    .test_acknowledge(gated_acknowledge),
    .run_load        (gated_run_load),
    .ready           (ready),
    .writer_idle     (writer_idle),
    .road_idle       (road_idle),
    .pass_idle       (pass_idle),
    .test_hold       (gated_hold),
    .test_select     (gated_select),
    .a_enable        (gated_a_enable),
    .a_road_enable   (gated_a_road_enable),
    .a_address       (gated_a_address),
    .a_data          (gated_a_data),
    .b_enable        (gated_b_enable),
    .b_road_enable   (gated_b_road_enable),
    .b_write         (gated_b_write),
    .b_address       (gated_b_address),
    .b_data          (gated_b_data),
    .expected        (gated_expected),
    .mismatch        (gated_mismatch),
    .state           (gated_state),
    .fail            (gated_fail),
    .first_fail      (gated_first_fail)
  );

  mem_test_open u_open (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_request    (test_request),
    .test_acknowledge(open_acknowledge),
    .run_load        (open_run_load),
    .ready           (ready),
    .writer_idle     (writer_idle),
    .road_idle       (road_idle),
    .pass_idle       (pass_idle),
    .test_hold       (open_hold),
    .test_select     (open_select),
    .a_enable        (open_a_enable),
    .a_road_enable   (open_a_road_enable),
    .a_address       (open_a_address),
    .a_data          (open_a_data),
    .b_enable        (open_b_enable),
    .b_road_enable   (open_b_road_enable),
    .b_write         (open_b_write),
    .b_address       (open_b_address),
    .b_data          (open_b_data),
    .expected        (open_expected),
    .mismatch        (open_mismatch),
    .state           (open_state),
    .fail            (open_fail),
    .first_fail      (open_first_fail)
  );

  // wrapper compare
  // Each copy compares the same captured words with its own expected bits, as the wrappers do, so a
  // stale expected value counts wherever it would reach the fail bits.
  for (genvar memory = 0; memory < 6; memory++) begin : gen_compare
    assign gated_mismatch[memory] = read_data[32*memory +: 32] != {16{gated_expected}};
    assign open_mismatch[memory] = read_data[32*memory +: 32] != {16{open_expected}};
  end

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // control outputs and results in every cycle
  always_comb begin
    assert (open_acknowledge == gated_acknowledge);
    assert (open_run_load == gated_run_load);
    assert (open_hold == gated_hold);
    assert (open_select == gated_select);
    assert (open_a_enable == gated_a_enable);
    assert (open_a_road_enable == gated_a_road_enable);
    assert (open_b_enable == gated_b_enable);
    assert (open_b_road_enable == gated_b_road_enable);
    assert (open_state == gated_state);
    assert (open_fail == gated_fail);
    assert (open_first_fail == gated_first_fail);
  end

  // The wrappers pass the test address, data and write flag to the macros only while test_select is
  // high, except the road lists' port B data pins, which are written only then.
  always_comb begin
    if (gated_select) begin
      assert (open_a_address == gated_a_address);
      assert (open_a_data == gated_a_data);
      assert (open_b_write == gated_b_write);
      assert (open_b_address == gated_b_address);
      assert (open_b_data == gated_b_data);
    end
  end

endmodule
