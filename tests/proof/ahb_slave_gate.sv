module ahb_slave_gate (
  input  logic           hclk,
  input  logic           hresetn,
  input  logic           scan_en,
  input  logic           hsel,
  input  logic [11:2]    haddr,
  input  logic [1:0]     htrans,
  input  logic           hwrite,
  input  logic [31:0]    hwdata,
  input  logic           hready,
  input  logic           commit_pending,
  input  logic           test_pending,
  input  logic           status_ready,
  input  logic [7:0]     status_generation,
  input  logic [15:0]    status_seeds,
  input  logic [15:0]    status_segments,
  input  logic [15:0]    status_overflows,
  input  logic [15:0]    status_bad_seeds,
  input  logic [15:0]    status_events,
  input  logic [1:0]     status_test_state,
  input  logic [7:0]     status_test_run,
  input  logic [5:0]     status_test_fail,
  input  logic [17:0]    status_first_fail
);

  // outputs, and the registers that drive them
  logic           gated_hreadyout;
  logic           gated_hresp;
  logic [31:0]    gated_hrdata;
  logic           gated_commit;
  logic [7:0]     gated_commit_generation;
  logic [11:0]    gated_staging_s0;
  logic [11:0]    gated_staging_ds;
  logic [11:0]    gated_staging_pitch;
  logic [23:0]    gated_staging_window;
  logic [127:0]   gated_staging_y_offset;
  logic [127:0]   gated_staging_x_layer;
  logic           gated_test_start;
  logic [7:0]     gated_test_run_number;
  logic           gated_test_seen;

  logic           reference_hreadyout;
  logic           reference_hresp;
  logic [31:0]    reference_hrdata;
  logic           reference_commit;
  logic [7:0]     reference_commit_generation;
  logic [11:0]    reference_staging_s0;
  logic [11:0]    reference_staging_ds;
  logic [11:0]    reference_staging_pitch;
  logic [23:0]    reference_staging_window;
  logic [127:0]   reference_staging_y_offset;
  logic [127:0]   reference_staging_x_layer;
  logic           reference_test_start;
  logic [7:0]     reference_test_run_number;
  logic           reference_test_seen;

  // internal registers, driven by register_pairs.tcl
  logic           gated_phase_write;
  logic [11:2]    gated_address;
  logic [127:0]   gated_y_offset;
  logic [127:0]   gated_x_layer;
  logic [7:0]     gated_generation;
  logic [7:0]     gated_test_control;
  logic           gated_error_second;

  logic           reference_phase_write;
  logic [11:2]    reference_address;
  logic [127:0]   reference_y_offset;
  logic [127:0]   reference_x_layer;
  logic [7:0]     reference_generation;
  logic [7:0]     reference_test_control;
  logic           reference_error_second;

  ahb_slave #(
    .NUM_COLUMNS(12)
  ) u_gated (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_en          (scan_en),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (gated_hreadyout),
    .hresp            (gated_hresp),
    .hrdata           (gated_hrdata),
    .commit           (gated_commit),
    .commit_generation(gated_commit_generation),
    .commit_pending   (commit_pending),
    .staging_s0       (gated_staging_s0),
    .staging_ds       (gated_staging_ds),
    .staging_pitch    (gated_staging_pitch),
    .staging_window   (gated_staging_window),
    .staging_y_offset (gated_staging_y_offset),
    .staging_x_layer  (gated_staging_x_layer),
    .test_start       (gated_test_start),
    .test_run_number  (gated_test_run_number),
    .test_seen        (gated_test_seen),
    .test_pending     (test_pending),
    .status_ready     (status_ready),
    .status_generation(status_generation),
    .status_seeds     (status_seeds),
    .status_segments  (status_segments),
    .status_overflows (status_overflows),
    .status_bad_seeds (status_bad_seeds),
    .status_events    (status_events),
    .status_test_state(status_test_state),
    .status_test_run  (status_test_run),
    .status_test_fail (status_test_fail),
    .status_first_fail(status_first_fail)
  );

  ahb_slave_ungated #(
    .NUM_COLUMNS(12)
  ) u_reference (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (reference_hreadyout),
    .hresp            (reference_hresp),
    .hrdata           (reference_hrdata),
    .commit           (reference_commit),
    .commit_generation(reference_commit_generation),
    .commit_pending   (commit_pending),
    .staging_s0       (reference_staging_s0),
    .staging_ds       (reference_staging_ds),
    .staging_pitch    (reference_staging_pitch),
    .staging_window   (reference_staging_window),
    .staging_y_offset (reference_staging_y_offset),
    .staging_x_layer  (reference_staging_x_layer),
    .test_start       (reference_test_start),
    .test_run_number  (reference_test_run_number),
    .test_seen        (reference_test_seen),
    .test_pending     (test_pending),
    .status_ready     (status_ready),
    .status_generation(status_generation),
    .status_seeds     (status_seeds),
    .status_segments  (status_segments),
    .status_overflows (status_overflows),
    .status_bad_seeds (status_bad_seeds),
    .status_events    (status_events),
    .status_test_state(status_test_state),
    .status_test_run  (status_test_run),
    .status_test_fail (status_test_fail),
    .status_first_fail(status_first_fail)
  );

  // The release 3.0 copy has no scan enable. With scan_en high every gate is open, and the flops
  // take the chain data once scan is inserted, so the function is compared with it low.
  always_comb begin
    assume (!scan_en);
  end

  // hresetn in the first step, free afterwards
  logic started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  // the address register has no reset and starts equal in both copies, at any value
  always_comb begin
    if (!started) begin
      assume (!hresetn);
      assume (gated_address == reference_address);
    end
  end

  // every register and output in every step
  always_comb begin
    assert (gated_phase_write == reference_phase_write);
    assert (gated_address == reference_address);
    assert (gated_staging_s0 == reference_staging_s0);
    assert (gated_staging_ds == reference_staging_ds);
    assert (gated_staging_pitch == reference_staging_pitch);
    assert (gated_staging_window == reference_staging_window);
    assert (gated_y_offset == reference_y_offset);
    assert (gated_x_layer == reference_x_layer);
    assert (gated_generation == reference_generation);
    assert (gated_test_control == reference_test_control);
    assert (gated_error_second == reference_error_second);
    assert (gated_hreadyout == reference_hreadyout);
    assert (gated_hresp == reference_hresp);
    assert (gated_hrdata == reference_hrdata);
    assert (gated_commit == reference_commit);
    assert (gated_commit_generation == reference_commit_generation);
    assert (gated_staging_y_offset == reference_staging_y_offset);
    assert (gated_staging_x_layer == reference_staging_x_layer);
    assert (gated_test_start == reference_test_start);
    assert (gated_test_run_number == reference_test_run_number);
    assert (gated_test_seen == reference_test_seen);
  end

endmodule
