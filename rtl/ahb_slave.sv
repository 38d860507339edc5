module ahb_slave #(
  parameter int NUM_COLUMNS = 12
) (
  input  logic           hclk,
  input  logic           hresetn,
  input  logic           scan_en,
  input  logic           hsel,
  input  logic [11:2]    haddr,
  input  logic [1:0]     htrans,
  input  logic           hwrite,
  input  logic [31:0]    hwdata,
  input  logic           hready,
  output logic           hreadyout,
  output logic           hresp,
  output logic [31:0]    hrdata,

  output logic           commit,
  output logic [7:0]     commit_generation,
  input  logic           commit_pending,
  output logic [11:0]    staging_s0,
  output logic [11:0]    staging_ds,
  output logic [11:0]    staging_pitch,
  output logic [23:0]    staging_window,
  output logic [127:0]   staging_y_offset,
  output logic [127:0]   staging_x_layer,
  output logic           test_start,
  output logic [7:0]     test_run_number,
  output logic           test_seen,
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

  localparam logic [11:0] ADDRESS_COMMIT = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_SLOPE = 12'h008;
  localparam logic [11:0] ADDRESS_PITCH = 12'h00c;
  localparam logic [11:0] ADDRESS_WINDOW = 12'h010;
  localparam logic [11:0] ADDRESS_Y_OFFSET = 12'h020;
  localparam logic [11:0] ADDRESS_X_LAYER = 12'h040;
  localparam logic [11:0] ADDRESS_SEEDS = 12'h080;
  localparam logic [11:0] ADDRESS_SEGMENTS = 12'h084;
  localparam logic [11:0] ADDRESS_OVERFLOWS = 12'h088;
  localparam logic [11:0] ADDRESS_BAD_SEEDS = 12'h08c;
  localparam logic [11:0] ADDRESS_EVENTS = 12'h090;
  localparam logic [11:0] ADDRESS_TEST_CONTROL = 12'h094;
  localparam logic [11:0] ADDRESS_TEST_STATUS = 12'h098;
  localparam logic [11:0] ADDRESS_TEST_FAIL = 12'h09c;

  localparam logic [1:0] TEST_RUNNING = 2'd1;

  localparam logic [11:0] RESET_S0 = 12'hc40;
  localparam logic [11:0] RESET_DS = 12'd128;
  localparam logic [11:0] RESET_PITCH = 12'd3000;
  localparam logic [23:0] RESET_WINDOW = {4{6'd8}};

  localparam logic signed [17:0] LAST_COLUMN = 18'(NUM_COLUMNS - 1);

  logic                 transfer;
  logic                 phase_write;
  logic [11:2]          address;
  logic                 commit_phase;
  logic                 y_offset_selected;
  logic                 x_layer_selected;
  logic [2:0]           layer;

  logic [7:0]           generation;
  logic [7:0][15:0]     y_offset;
  logic [7:0][15:0]     x_layer;

  logic signed [17:0]   last_slope;
  logic                 slope_invalid;
  logic                 window_invalid;
  logic                 slope_zero;
  logic                 refuse;
  logic                 error_first;
  logic                 error_second;

  logic                 control_phase;
  logic [7:0]           test_control;
  logic                 test_busy;

  // address phase
  assign transfer = hsel & htrans[1] & hready;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase_write <= 1'b0;
    end else begin
      phase_write <= transfer & hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      address <= haddr;
    end
  end

  // data phase decode
  assign commit_phase = phase_write & (address == ADDRESS_COMMIT[11:2]);
  assign y_offset_selected = address[11:5] == ADDRESS_Y_OFFSET[11:5];
  assign x_layer_selected = address[11:5] == ADDRESS_X_LAYER[11:5];
  assign layer = address[4:2];

  // staging registers, each word clocked only when it is written
  logic                 slope_clk;
  logic                 pitch_clk;
  logic                 window_clk;
  logic [7:0]           y_offset_clk;
  logic [7:0]           x_layer_clk;

  clock_gate u_slope_gate (
    .clk        (hclk),
    .enable     (phase_write & (address == ADDRESS_SLOPE[11:2])),
    .test_enable(scan_en),
    .gated_clk  (slope_clk)
  );

  clock_gate u_pitch_gate (
    .clk        (hclk),
    .enable     (phase_write & (address == ADDRESS_PITCH[11:2])),
    .test_enable(scan_en),
    .gated_clk  (pitch_clk)
  );

  clock_gate u_window_gate (
    .clk        (hclk),
    .enable     (phase_write & (address == ADDRESS_WINDOW[11:2])),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge slope_clk or negedge hresetn) begin
    if (!hresetn) begin
      staging_s0 <= RESET_S0;
      staging_ds <= RESET_DS;
    end else begin
      staging_s0 <= hwdata[11:0];
      staging_ds <= hwdata[27:16];
    end
  end

  always_ff @(posedge pitch_clk or negedge hresetn) begin
    if (!hresetn) begin
      staging_pitch <= RESET_PITCH;
    end else begin
      staging_pitch <= hwdata[11:0];
    end
  end

  always_ff @(posedge window_clk or negedge hresetn) begin
    if (!hresetn) begin
      staging_window <= RESET_WINDOW;
    end else begin
      staging_window <= {hwdata[29:24], hwdata[21:16], hwdata[13:8], hwdata[5:0]};
    end
  end

  for (genvar l = 0; l < 8; l++) begin : gen_layer
    clock_gate u_y_offset_gate (
      .clk        (hclk),
      .enable     (phase_write & y_offset_selected & (layer == 3'(l))),
      .test_enable(scan_en),
      .gated_clk  (y_offset_clk[l])
    );

    clock_gate u_x_layer_gate (
      .clk        (hclk),
      .enable     (phase_write & x_layer_selected & (layer == 3'(l))),
      .test_enable(scan_en),
      .gated_clk  (x_layer_clk[l])
    );

    always_ff @(posedge y_offset_clk[l] or negedge hresetn) begin
      if (!hresetn) begin
        y_offset[l] <= '0;
      end else begin
        y_offset[l] <= hwdata[15:0];
      end
    end

    always_ff @(posedge x_layer_clk[l] or negedge hresetn) begin
      if (!hresetn) begin
        x_layer[l] <= 16'(2600 * l);
      end else begin
        x_layer[l] <= hwdata[15:0];
      end
    end
  end

  assign staging_y_offset = y_offset;
  assign staging_x_layer = x_layer;

  // commit checks
  assign last_slope = 18'(signed'(staging_s0)) + 18'(signed'(staging_ds)) * LAST_COLUMN;
  assign slope_invalid = (last_slope < -18'sd2048) | (last_slope > 18'sd2047);

  always_comb begin
    window_invalid = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (staging_window[6*p +: 6] == 6'd0 || staging_window[6*p +: 6] > 6'd32) begin
        window_invalid = 1'b1;
      end
    end
  end

  // A ds of 0 gives every column the same slope, so it is refused like a bad window.
  assign slope_zero = staging_ds == 12'd0;

  // The check reads only flops, since the staging registers already hold a
  // write made in the transfer just before the commit.
  assign refuse = commit_pending | window_invalid | slope_invalid | slope_zero;
  assign commit = commit_phase & ~refuse;
  assign commit_generation = generation + 8'd1;

  logic                 generation_clk;

  clock_gate u_generation_gate (
    .clk        (hclk),
    .enable     (commit),
    .test_enable(scan_en),
    .gated_clk  (generation_clk)
  );

  always_ff @(posedge generation_clk or negedge hresetn) begin
    if (!hresetn) begin
      generation <= 8'd0;
    end else begin
      generation <= commit_generation;
    end
  end

  // memory self-test start
  // A run is pending until the status copy shows its number in a final state, or shows the
  // compute side in reset (from rst_n, or from a snapshot of the scrub), and the acknowledge has
  // fallen. Dropping the request on a compute reset keeps a start from outliving rst_n, and lets
  // the request settle without hresetn. STATUS.ready reads 0 from hresetn until the first
  // snapshot, so busy also covers a test that hresetn cannot see.
  // Any write to TEST_CONTROL while busy is refused, whatever its data, to keep hwdata out of the
  // response path.
  assign control_phase = phase_write & (address == ADDRESS_TEST_CONTROL[11:2]);
  assign test_busy = test_pending | ~status_ready | (status_test_state == TEST_RUNNING);
  assign test_start = control_phase & hwdata[0] & ~test_busy;
  assign test_run_number = (status_test_run == 8'd255) ? 8'd1 : status_test_run + 8'd1;
  assign test_seen = ~status_ready | ((status_test_run == test_control) & (status_test_state != TEST_RUNNING));

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      test_control <= 8'd0;
    end else if (test_start) begin
      test_control <= test_run_number;
    end
  end

  // response
  assign error_first = (commit_phase & refuse) | (control_phase & test_busy);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
    end
  end

  assign hreadyout = ~error_first;
  assign hresp = error_first | error_second;

  // read data
  always_comb begin
    hrdata = '0;
    if (y_offset_selected) begin
      hrdata[15:0] = y_offset[layer];
    end else if (x_layer_selected) begin
      hrdata[15:0] = x_layer[layer];
    end else begin
      case (address)
        ADDRESS_STATUS[11:2]: hrdata = {8'd0, generation, status_generation, 6'd0, status_ready & ~test_busy, commit_pending};
        ADDRESS_SLOPE[11:2]: hrdata = {4'd0, staging_ds, 4'd0, staging_s0};
        ADDRESS_PITCH[11:2]: hrdata = {20'd0, staging_pitch};
        ADDRESS_WINDOW[11:2]: hrdata = {2'd0, staging_window[23:18], 2'd0, staging_window[17:12], 2'd0, staging_window[11:6], 2'd0, staging_window[5:0]};
        ADDRESS_SEEDS[11:2]: hrdata = {16'd0, status_seeds};
        ADDRESS_SEGMENTS[11:2]: hrdata = {16'd0, status_segments};
        ADDRESS_OVERFLOWS[11:2]: hrdata = {16'd0, status_overflows};
        ADDRESS_BAD_SEEDS[11:2]: hrdata = {16'd0, status_bad_seeds};
        ADDRESS_EVENTS[11:2]: hrdata = {16'd0, status_events};
        ADDRESS_TEST_CONTROL[11:2]: hrdata = {24'd0, test_control};
        ADDRESS_TEST_STATUS[11:2]: hrdata = {8'd0, status_test_run, 3'd0, test_busy, 2'd0, status_test_state, 2'd0, status_test_fail};
        ADDRESS_TEST_FAIL[11:2]: hrdata = {11'd0, status_first_fail[17], 1'd0, status_first_fail[16:14], 1'd0, status_first_fail[13:12], status_first_fail[11:9], 1'd0, status_first_fail[8:0]};
        default: hrdata = '0;
      endcase
    end
  end

endmodule
