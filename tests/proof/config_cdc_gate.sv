module config_cdc_gate (
  input  logic           hclk,
  input  logic           hresetn,
  input  logic           commit,
  input  logic [7:0]     commit_generation,
  input  logic [11:0]    staging_s0,
  input  logic [11:0]    staging_ds,
  input  logic [11:0]    staging_pitch,
  input  logic [23:0]    staging_window,
  input  logic [127:0]   staging_y_offset,
  input  logic [127:0]   staging_x_layer,
  input  logic           test_start,
  input  logic [7:0]     test_run_number,
  input  logic           test_seen,
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           scan_idle,
  input  logic           test_acknowledge,
  input  logic           test_run_load
);

  // outputs, and the registers that drive them
  logic           gated_commit_pending;
  logic           gated_test_request;
  logic           gated_test_pending;
  logic [11:0]    gated_cfg_s0;
  logic [11:0]    gated_cfg_ds;
  logic [11:0]    gated_cfg_pitch;
  logic [23:0]    gated_cfg_window;
  logic [127:0]   gated_cfg_y_offset;
  logic [127:0]   gated_cfg_x_layer;
  logic [7:0]     gated_cfg_generation;
  logic [7:0]     gated_cfg_test_run;

  logic           reference_commit_pending;
  logic           reference_test_request;
  logic           reference_test_pending;
  logic [11:0]    reference_cfg_s0;
  logic [11:0]    reference_cfg_ds;
  logic [11:0]    reference_cfg_pitch;
  logic [23:0]    reference_cfg_window;
  logic [127:0]   reference_cfg_y_offset;
  logic [127:0]   reference_cfg_x_layer;
  logic [7:0]     reference_cfg_generation;
  logic [7:0]     reference_cfg_test_run;

  // internal registers, driven by register_pairs.tcl
  logic           gated_request;
  logic [11:0]    gated_hold_s0;
  logic [11:0]    gated_hold_ds;
  logic [11:0]    gated_hold_pitch;
  logic [23:0]    gated_hold_window;
  logic [127:0]   gated_hold_y_offset;
  logic [127:0]   gated_hold_x_layer;
  logic [7:0]     gated_hold_generation;
  logic [7:0]     gated_hold_test_run;
  logic           gated_u_sync_acknowledge_stage1;
  logic           gated_u_sync_acknowledge_stage2;
  logic           gated_u_sync_test_acknowledge_stage1;
  logic           gated_u_sync_test_acknowledge_stage2;
  logic           gated_u_sync_request_stage1;
  logic           gated_u_sync_request_stage2;
  logic           gated_acknowledge;

  logic           reference_request;
  logic [11:0]    reference_hold_s0;
  logic [11:0]    reference_hold_ds;
  logic [11:0]    reference_hold_pitch;
  logic [23:0]    reference_hold_window;
  logic [127:0]   reference_hold_y_offset;
  logic [127:0]   reference_hold_x_layer;
  logic [7:0]     reference_hold_generation;
  logic [7:0]     reference_hold_test_run;
  logic           reference_u_sync_acknowledge_stage1;
  logic           reference_u_sync_acknowledge_stage2;
  logic           reference_u_sync_test_acknowledge_stage1;
  logic           reference_u_sync_test_acknowledge_stage2;
  logic           reference_u_sync_request_stage1;
  logic           reference_u_sync_request_stage2;
  logic           reference_acknowledge;

  config_cdc u_gated (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .commit           (commit),
    .commit_generation(commit_generation),
    .staging_s0       (staging_s0),
    .staging_ds       (staging_ds),
    .staging_pitch    (staging_pitch),
    .staging_window   (staging_window),
    .staging_y_offset (staging_y_offset),
    .staging_x_layer  (staging_x_layer),
    .commit_pending   (gated_commit_pending),
    .test_start       (test_start),
    .test_run_number  (test_run_number),
    .test_seen        (test_seen),
    .test_request     (gated_test_request),
    .test_pending     (gated_test_pending),
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_idle        (scan_idle),
    .cfg_s0           (gated_cfg_s0),
    .cfg_ds           (gated_cfg_ds),
    .cfg_pitch        (gated_cfg_pitch),
    .cfg_window       (gated_cfg_window),
    .cfg_y_offset     (gated_cfg_y_offset),
    .cfg_x_layer      (gated_cfg_x_layer),
    .cfg_generation   (gated_cfg_generation),
    .test_acknowledge (test_acknowledge),
    .test_run_load    (test_run_load),
    .cfg_test_run     (gated_cfg_test_run)
  );

  config_cdc_ungated u_reference (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .commit           (commit),
    .commit_generation(commit_generation),
    .staging_s0       (staging_s0),
    .staging_ds       (staging_ds),
    .staging_pitch    (staging_pitch),
    .staging_window   (staging_window),
    .staging_y_offset (staging_y_offset),
    .staging_x_layer  (staging_x_layer),
    .commit_pending   (reference_commit_pending),
    .test_start       (test_start),
    .test_run_number  (test_run_number),
    .test_seen        (test_seen),
    .test_request     (reference_test_request),
    .test_pending     (reference_test_pending),
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_idle        (scan_idle),
    .cfg_s0           (reference_cfg_s0),
    .cfg_ds           (reference_cfg_ds),
    .cfg_pitch        (reference_cfg_pitch),
    .cfg_window       (reference_cfg_window),
    .cfg_y_offset     (reference_cfg_y_offset),
    .cfg_x_layer      (reference_cfg_x_layer),
    .cfg_generation   (reference_cfg_generation),
    .test_acknowledge (test_acknowledge),
    .test_run_load    (test_run_load),
    .cfg_test_run     (reference_cfg_test_run)
  );

  // The release 3.0 copy has no scan enable. With scan_en high every gate is open, and the flops
  // take the chain data once scan is inserted, so the function is compared with it low.
  always_comb begin
    assume (!scan_en);
  end

  // both resets in the first step, each free afterwards
  logic started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  // Registers without a reset start equal in both copies, at any value, since apart they would
  // differ until their first load whether gated or not.
  always_comb begin
    if (!started) begin
      assume (!hresetn);
      assume (!rst_n);
      assume (gated_hold_s0 == reference_hold_s0);
      assume (gated_hold_ds == reference_hold_ds);
      assume (gated_hold_pitch == reference_hold_pitch);
      assume (gated_hold_window == reference_hold_window);
      assume (gated_hold_y_offset == reference_hold_y_offset);
      assume (gated_hold_x_layer == reference_hold_x_layer);
      assume (gated_hold_generation == reference_hold_generation);
      assume (gated_hold_test_run == reference_hold_test_run);
      assume (gated_u_sync_acknowledge_stage1 == reference_u_sync_acknowledge_stage1);
      assume (gated_u_sync_acknowledge_stage2 == reference_u_sync_acknowledge_stage2);
      assume (gated_u_sync_test_acknowledge_stage1 == reference_u_sync_test_acknowledge_stage1);
      assume (gated_u_sync_test_acknowledge_stage2 == reference_u_sync_test_acknowledge_stage2);
    end
  end

  // every register and output in every step
  always_comb begin
    assert (gated_request == reference_request);
    assert (gated_hold_s0 == reference_hold_s0);
    assert (gated_hold_ds == reference_hold_ds);
    assert (gated_hold_pitch == reference_hold_pitch);
    assert (gated_hold_window == reference_hold_window);
    assert (gated_hold_y_offset == reference_hold_y_offset);
    assert (gated_hold_x_layer == reference_hold_x_layer);
    assert (gated_hold_generation == reference_hold_generation);
    assert (gated_hold_test_run == reference_hold_test_run);
    assert (gated_u_sync_acknowledge_stage1 == reference_u_sync_acknowledge_stage1);
    assert (gated_u_sync_acknowledge_stage2 == reference_u_sync_acknowledge_stage2);
    assert (gated_u_sync_test_acknowledge_stage1 == reference_u_sync_test_acknowledge_stage1);
    assert (gated_u_sync_test_acknowledge_stage2 == reference_u_sync_test_acknowledge_stage2);
    assert (gated_u_sync_request_stage1 == reference_u_sync_request_stage1);
    assert (gated_u_sync_request_stage2 == reference_u_sync_request_stage2);
    assert (gated_acknowledge == reference_acknowledge);
    assert (gated_test_request == reference_test_request);
    assert (gated_cfg_s0 == reference_cfg_s0);
    assert (gated_cfg_ds == reference_cfg_ds);
    assert (gated_cfg_pitch == reference_cfg_pitch);
    assert (gated_cfg_window == reference_cfg_window);
    assert (gated_cfg_y_offset == reference_cfg_y_offset);
    assert (gated_cfg_x_layer == reference_cfg_x_layer);
    assert (gated_cfg_generation == reference_cfg_generation);
    assert (gated_cfg_test_run == reference_cfg_test_run);
    assert (gated_commit_pending == reference_commit_pending);
    assert (gated_test_pending == reference_test_pending);
  end

endmodule
