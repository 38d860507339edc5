// release 3.0's config_cdc, the reference of the clock gate proof: git show 045a6c8:rtl/config_cdc.sv with the module renamed config_cdc_ungated
module config_cdc_ungated (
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
  output logic           commit_pending,
  input  logic           test_start,
  input  logic [7:0]     test_run_number,
  input  logic           test_seen,
  output logic           test_request,
  output logic           test_pending,

  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_idle,
  output logic [11:0]    cfg_s0,
  output logic [11:0]    cfg_ds,
  output logic [11:0]    cfg_pitch,
  output logic [23:0]    cfg_window,
  output logic [127:0]   cfg_y_offset,
  output logic [127:0]   cfg_x_layer,
  output logic [7:0]     cfg_generation,
  input  logic           test_acknowledge,
  input  logic           test_run_load,
  output logic [7:0]     cfg_test_run
);

  localparam logic [11:0] RESET_S0 = 12'hc40;
  localparam logic [11:0] RESET_DS = 12'd128;
  localparam logic [11:0] RESET_PITCH = 12'd3000;
  localparam logic [23:0] RESET_WINDOW = {4{6'd8}};

  logic           request;
  logic           request_synced;
  logic           acknowledge;
  logic           acknowledge_synced;
  logic           adopt;

  logic [11:0]    hold_s0;
  logic [11:0]    hold_ds;
  logic [11:0]    hold_pitch;
  logic [23:0]    hold_window;
  logic [127:0]   hold_y_offset;
  logic [127:0]   hold_x_layer;
  logic [7:0]     hold_generation;

  logic           test_acknowledge_synced;
  logic [7:0]     hold_test_run;

  // fabric side
  assign commit_pending = request | acknowledge_synced;

  // A commit only arrives with request and acknowledge low, because the
  // slave refuses it while one is pending.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (commit) begin
      request <= 1'b1;
    end else if (acknowledge_synced) begin
      request <= 1'b0;
    end
  end

  // The holding set has no reset, so hresetn cannot change it while the
  // compute side may still be copying it.
  always_ff @(posedge hclk) begin
    if (commit) begin
      hold_s0 <= staging_s0;
      hold_ds <= staging_ds;
      hold_pitch <= staging_pitch;
      hold_window <= staging_window;
      hold_y_offset <= staging_y_offset;
      hold_x_layer <= staging_x_layer;
      hold_generation <= commit_generation;
    end
  end

  // The acknowledge synchronizer is left out of hresetn. Cleared, it would
  // let a commit through while the compute side still acknowledges the last
  // one, and that commit would then be dropped unseen.
  sync_2ff u_sync_acknowledge (
    .clk  (hclk),
    .rst_n(1'b1),
    .d    (acknowledge),
    .q    (acknowledge_synced)
  );

  // self-test start, the same handshake with the run number as its held word
  // The request stays high until the fabric side has seen the run's final state, not only its
  // acknowledge, so a rst_n at any point of a run finds it high and reports the run as not run.
  assign test_pending = test_request | test_acknowledge_synced;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      test_request <= 1'b0;
    end else if (test_start) begin
      test_request <= 1'b1;
    end else if (test_seen) begin
      test_request <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (test_start) begin
      hold_test_run <= test_run_number;
    end
  end

  // left out of hresetn, as the commit acknowledge is
  sync_2ff u_sync_test_acknowledge (
    .clk  (hclk),
    .rst_n(1'b1),
    .d    (test_acknowledge),
    .q    (test_acknowledge_synced)
  );

  // compute side
  sync_2ff u_sync_request (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_synced)
  );

  assign adopt = request_synced & ~acknowledge & scan_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (adopt) begin
      acknowledge <= 1'b1;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_s0 <= RESET_S0;
      cfg_ds <= RESET_DS;
      cfg_pitch <= RESET_PITCH;
      cfg_window <= RESET_WINDOW;
      cfg_y_offset <= '0;
      for (int l = 0; l < 8; l++) begin
        cfg_x_layer[16*l +: 16] <= 16'(2600 * l);
      end
      cfg_generation <= 8'd0;
    end else if (adopt) begin
      cfg_s0 <= hold_s0;
      cfg_ds <= hold_ds;
      cfg_pitch <= hold_pitch;
      cfg_window <= hold_window;
      cfg_y_offset <= hold_y_offset;
      cfg_x_layer <= hold_x_layer;
      cfg_generation <= hold_generation;
    end
  end

  // The request is synchronized in mem_test, whose load pulse is qualified by it. The run number
  // of the self-test state is kept here, beside the other copies of held words.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_test_run <= 8'd0;
    end else if (test_run_load) begin
      cfg_test_run <= hold_test_run;
    end
  end

endmodule
