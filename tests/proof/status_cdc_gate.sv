module status_cdc_gate (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         count_event,
  input  logic         count_seed,
  input  logic         count_bad_seed,
  input  logic [2:0]   count_overflow_wire,
  input  logic         count_overflow_point,
  input  logic         count_segment,
  input  logic         ready,
  input  logic [7:0]   generation_in_force,
  input  logic [1:0]   test_state,
  input  logic [7:0]   test_run,
  input  logic [5:0]   test_fail,
  input  logic [17:0]  first_fail,
  input  logic         hclk,
  input  logic         hresetn
);

  // outputs, which are registers
  logic         gated_status_ready;
  logic [7:0]   gated_status_generation;
  logic [15:0]  gated_status_seeds;
  logic [15:0]  gated_status_segments;
  logic [15:0]  gated_status_overflows;
  logic [15:0]  gated_status_bad_seeds;
  logic [15:0]  gated_status_events;
  logic [1:0]   gated_status_test_state;
  logic [7:0]   gated_status_test_run;
  logic [5:0]   gated_status_test_fail;
  logic [17:0]  gated_status_first_fail;

  logic         reference_status_ready;
  logic [7:0]   reference_status_generation;
  logic [15:0]  reference_status_seeds;
  logic [15:0]  reference_status_segments;
  logic [15:0]  reference_status_overflows;
  logic [15:0]  reference_status_bad_seeds;
  logic [15:0]  reference_status_events;
  logic [1:0]   reference_status_test_state;
  logic [7:0]   reference_status_test_run;
  logic [5:0]   reference_status_test_fail;
  logic [17:0]  reference_status_first_fail;

  // internal registers, driven by register_pairs.tcl
  logic [15:0]  gated_seed_count;
  logic [15:0]  gated_segment_count;
  logic [15:0]  gated_overflow_count;
  logic [15:0]  gated_bad_seed_count;
  logic [15:0]  gated_event_count;
  logic         gated_u_sync_snapshot_request_stage1;
  logic         gated_u_sync_snapshot_request_stage2;
  logic [3:0]   gated_holdoff;
  logic         gated_holdoff_done;
  logic         gated_snapshot_acknowledge;
  logic         gated_snapshot_ready;
  logic [7:0]   gated_snapshot_generation;
  logic [15:0]  gated_snapshot_seeds;
  logic [15:0]  gated_snapshot_segments;
  logic [15:0]  gated_snapshot_overflows;
  logic [15:0]  gated_snapshot_bad_seeds;
  logic [15:0]  gated_snapshot_events;
  logic [1:0]   gated_snapshot_test_state;
  logic [7:0]   gated_snapshot_test_run;
  logic [5:0]   gated_snapshot_test_fail;
  logic [17:0]  gated_snapshot_first_fail;
  logic         gated_u_sync_snapshot_acknowledge_stage1;
  logic         gated_u_sync_snapshot_acknowledge_stage2;
  logic         gated_snapshot_request;
  logic         gated_u_sync_compute_running_stage1;
  logic         gated_u_sync_compute_running_stage2;

  logic [15:0]  reference_seed_count;
  logic [15:0]  reference_segment_count;
  logic [15:0]  reference_overflow_count;
  logic [15:0]  reference_bad_seed_count;
  logic [15:0]  reference_event_count;
  logic         reference_u_sync_snapshot_request_stage1;
  logic         reference_u_sync_snapshot_request_stage2;
  logic [3:0]   reference_holdoff;
  logic         reference_holdoff_done;
  logic         reference_snapshot_acknowledge;
  logic         reference_snapshot_ready;
  logic [7:0]   reference_snapshot_generation;
  logic [15:0]  reference_snapshot_seeds;
  logic [15:0]  reference_snapshot_segments;
  logic [15:0]  reference_snapshot_overflows;
  logic [15:0]  reference_snapshot_bad_seeds;
  logic [15:0]  reference_snapshot_events;
  logic [1:0]   reference_snapshot_test_state;
  logic [7:0]   reference_snapshot_test_run;
  logic [5:0]   reference_snapshot_test_fail;
  logic [17:0]  reference_snapshot_first_fail;
  logic         reference_u_sync_snapshot_acknowledge_stage1;
  logic         reference_u_sync_snapshot_acknowledge_stage2;
  logic         reference_snapshot_request;
  logic         reference_u_sync_compute_running_stage1;
  logic         reference_u_sync_compute_running_stage2;

  status_cdc u_gated (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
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
    .status_ready        (gated_status_ready),
    .status_generation   (gated_status_generation),
    .status_seeds        (gated_status_seeds),
    .status_segments     (gated_status_segments),
    .status_overflows    (gated_status_overflows),
    .status_bad_seeds    (gated_status_bad_seeds),
    .status_events       (gated_status_events),
    .status_test_state   (gated_status_test_state),
    .status_test_run     (gated_status_test_run),
    .status_test_fail    (gated_status_test_fail),
    .status_first_fail   (gated_status_first_fail)
  );

  status_cdc_ungated u_reference (
    .clk                 (clk),
    .rst_n               (rst_n),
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
    .status_ready        (reference_status_ready),
    .status_generation   (reference_status_generation),
    .status_seeds        (reference_status_seeds),
    .status_segments     (reference_status_segments),
    .status_overflows    (reference_status_overflows),
    .status_bad_seeds    (reference_status_bad_seeds),
    .status_events       (reference_status_events),
    .status_test_state   (reference_status_test_state),
    .status_test_run     (reference_status_test_run),
    .status_test_fail    (reference_status_test_fail),
    .status_first_fail   (reference_status_first_fail)
  );

  // The ungated copy has no scan enable. With scan_en high every gate is open, and the flops
  // take the chain data once scan is inserted, so the function is compared with it low.
  always_comb begin
    assume (!scan_en);
  end

  // both resets in the first step, each free afterwards
  logic started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  // The snapshot words have no reset and start equal in both copies, at any value, since apart they
  // would differ until their first load whether gated or not.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (!hresetn);
      assume (gated_snapshot_ready == reference_snapshot_ready);
      assume (gated_snapshot_generation == reference_snapshot_generation);
      assume (gated_snapshot_seeds == reference_snapshot_seeds);
      assume (gated_snapshot_segments == reference_snapshot_segments);
      assume (gated_snapshot_overflows == reference_snapshot_overflows);
      assume (gated_snapshot_bad_seeds == reference_snapshot_bad_seeds);
      assume (gated_snapshot_events == reference_snapshot_events);
      assume (gated_snapshot_test_state == reference_snapshot_test_state);
      assume (gated_snapshot_test_run == reference_snapshot_test_run);
      assume (gated_snapshot_test_fail == reference_snapshot_test_fail);
      assume (gated_snapshot_first_fail == reference_snapshot_first_fail);
    end
  end

  // every register in every step
  always_comb begin
    assert (gated_seed_count == reference_seed_count);
    assert (gated_segment_count == reference_segment_count);
    assert (gated_overflow_count == reference_overflow_count);
    assert (gated_bad_seed_count == reference_bad_seed_count);
    assert (gated_event_count == reference_event_count);
    assert (gated_u_sync_snapshot_request_stage1 == reference_u_sync_snapshot_request_stage1);
    assert (gated_u_sync_snapshot_request_stage2 == reference_u_sync_snapshot_request_stage2);
    assert (gated_holdoff == reference_holdoff);
    assert (gated_holdoff_done == reference_holdoff_done);
    assert (gated_snapshot_acknowledge == reference_snapshot_acknowledge);
    assert (gated_snapshot_ready == reference_snapshot_ready);
    assert (gated_snapshot_generation == reference_snapshot_generation);
    assert (gated_snapshot_seeds == reference_snapshot_seeds);
    assert (gated_snapshot_segments == reference_snapshot_segments);
    assert (gated_snapshot_overflows == reference_snapshot_overflows);
    assert (gated_snapshot_bad_seeds == reference_snapshot_bad_seeds);
    assert (gated_snapshot_events == reference_snapshot_events);
    assert (gated_snapshot_test_state == reference_snapshot_test_state);
    assert (gated_snapshot_test_run == reference_snapshot_test_run);
    assert (gated_snapshot_test_fail == reference_snapshot_test_fail);
    assert (gated_snapshot_first_fail == reference_snapshot_first_fail);
    assert (gated_u_sync_snapshot_acknowledge_stage1 == reference_u_sync_snapshot_acknowledge_stage1);
    assert (gated_u_sync_snapshot_acknowledge_stage2 == reference_u_sync_snapshot_acknowledge_stage2);
    assert (gated_snapshot_request == reference_snapshot_request);
    assert (gated_u_sync_compute_running_stage1 == reference_u_sync_compute_running_stage1);
    assert (gated_u_sync_compute_running_stage2 == reference_u_sync_compute_running_stage2);
    assert (gated_status_ready == reference_status_ready);
    assert (gated_status_generation == reference_status_generation);
    assert (gated_status_seeds == reference_status_seeds);
    assert (gated_status_segments == reference_status_segments);
    assert (gated_status_overflows == reference_status_overflows);
    assert (gated_status_bad_seeds == reference_status_bad_seeds);
    assert (gated_status_events == reference_status_events);
    assert (gated_status_test_state == reference_status_test_state);
    assert (gated_status_test_run == reference_status_test_run);
    assert (gated_status_test_fail == reference_status_test_fail);
    assert (gated_status_first_fail == reference_status_first_fail);
  end

endmodule
