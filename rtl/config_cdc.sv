module config_cdc (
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
  input  logic           scan_en,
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
  // compute side may still be copying it. Each word is clocked only on a
  // commit, through a gate of its own placed beside it.
  logic           hold_slope_clk;
  logic           hold_pitch_clk;
  logic           hold_window_clk;
  logic [7:0]     hold_y_offset_clk;
  logic [7:0]     hold_x_layer_clk;

  clock_gate u_hold_slope_gate (
    .clk        (hclk),
    .enable     (commit),
    .test_enable(scan_en),
    .gated_clk  (hold_slope_clk)
  );

  clock_gate u_hold_pitch_gate (
    .clk        (hclk),
    .enable     (commit),
    .test_enable(scan_en),
    .gated_clk  (hold_pitch_clk)
  );

  clock_gate u_hold_window_gate (
    .clk        (hclk),
    .enable     (commit),
    .test_enable(scan_en),
    .gated_clk  (hold_window_clk)
  );

  always_ff @(posedge hold_slope_clk) begin
    hold_s0 <= staging_s0;
    hold_ds <= staging_ds;
    hold_generation <= commit_generation;
  end

  always_ff @(posedge hold_pitch_clk) begin
    hold_pitch <= staging_pitch;
  end

  always_ff @(posedge hold_window_clk) begin
    hold_window <= staging_window;
  end

  for (genvar l = 0; l < 8; l++) begin : gen_hold_layer
    clock_gate u_y_offset_gate (
      .clk        (hclk),
      .enable     (commit),
      .test_enable(scan_en),
      .gated_clk  (hold_y_offset_clk[l])
    );

    clock_gate u_x_layer_gate (
      .clk        (hclk),
      .enable     (commit),
      .test_enable(scan_en),
      .gated_clk  (hold_x_layer_clk[l])
    );

    always_ff @(posedge hold_y_offset_clk[l]) begin
      hold_y_offset[16*l +: 16] <= staging_y_offset[16*l +: 16];
    end

    always_ff @(posedge hold_x_layer_clk[l]) begin
      hold_x_layer[16*l +: 16] <= staging_x_layer[16*l +: 16];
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

  // the copy in force, clocked only when a commit is adopted
  logic           cfg_slope_clk;
  logic           cfg_pitch_clk;
  logic           cfg_window_clk;
  logic [7:0]     cfg_y_offset_clk;
  logic [7:0]     cfg_x_layer_clk;

  clock_gate u_cfg_slope_gate (
    .clk        (clk),
    .enable     (adopt),
    .test_enable(scan_en),
    .gated_clk  (cfg_slope_clk)
  );

  clock_gate u_cfg_pitch_gate (
    .clk        (clk),
    .enable     (adopt),
    .test_enable(scan_en),
    .gated_clk  (cfg_pitch_clk)
  );

  clock_gate u_cfg_window_gate (
    .clk        (clk),
    .enable     (adopt),
    .test_enable(scan_en),
    .gated_clk  (cfg_window_clk)
  );

  always_ff @(posedge cfg_slope_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_s0 <= RESET_S0;
      cfg_ds <= RESET_DS;
      cfg_generation <= 8'd0;
    end else begin
      cfg_s0 <= hold_s0;
      cfg_ds <= hold_ds;
      cfg_generation <= hold_generation;
    end
  end

  always_ff @(posedge cfg_pitch_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pitch <= RESET_PITCH;
    end else begin
      cfg_pitch <= hold_pitch;
    end
  end

  always_ff @(posedge cfg_window_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_window <= RESET_WINDOW;
    end else begin
      cfg_window <= hold_window;
    end
  end

  for (genvar l = 0; l < 8; l++) begin : gen_cfg_layer
    clock_gate u_y_offset_gate (
      .clk        (clk),
      .enable     (adopt),
      .test_enable(scan_en),
      .gated_clk  (cfg_y_offset_clk[l])
    );

    clock_gate u_x_layer_gate (
      .clk        (clk),
      .enable     (adopt),
      .test_enable(scan_en),
      .gated_clk  (cfg_x_layer_clk[l])
    );

    always_ff @(posedge cfg_y_offset_clk[l] or negedge rst_n) begin
      if (!rst_n) begin
        cfg_y_offset[16*l +: 16] <= '0;
      end else begin
        cfg_y_offset[16*l +: 16] <= hold_y_offset[16*l +: 16];
      end
    end

    always_ff @(posedge cfg_x_layer_clk[l] or negedge rst_n) begin
      if (!rst_n) begin
        cfg_x_layer[16*l +: 16] <= 16'(2600 * l);
      end else begin
        cfg_x_layer[16*l +: 16] <= hold_x_layer[16*l +: 16];
      end
    end
  end


  // The request is synchronized in mem_test, whose load pulse is qualified by it. The run number
  // of the self-test state is kept here, beside the other copies of held words.
  logic           test_run_clk;

  clock_gate u_test_run_gate (
    .clk        (clk),
    .enable     (test_run_load),
    .test_enable(scan_en),
    .gated_clk  (test_run_clk)
  );

  always_ff @(posedge test_run_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_test_run <= 8'd0;
    end else begin
      cfg_test_run <= hold_test_run;
    end
  end

endmodule
