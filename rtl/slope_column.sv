module slope_column #(
  parameter logic [4:0] COLUMN = 5'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        slot_in_valid,
  input  logic        slot_in_start,
  input  logic        slot_in_end,
  input  logic [3:0]  slot_in_exponent,
  input  logic [34:0] slot_in_intercept,
  input  logic [27:0] slot_in_step,

  output logic        slot_out_valid,
  output logic        slot_out_start,
  output logic        slot_out_end,
  output logic [3:0]  slot_out_exponent,
  output logic [34:0] slot_out_intercept,
  output logic [27:0] slot_out_step,

  input  logic [4:0]  best_in_column,
  input  logic [3:0]  best_in_peak,
  input  logic [5:0]  best_in_bin,

  output logic        best_out_valid,
  output logic [4:0]  best_out_column,
  output logic [3:0]  best_out_peak,
  output logic [5:0]  best_out_bin
);

  logic        slot_valid;
  logic        slot_start;
  logic        slot_end;
  logic [3:0]  slot_exponent;
  logic [34:0] slot_intercept;
  logic [27:0] slot_step;

  logic [5:0]  bin_index;
  logic [15:0] beyond_road;
  logic        in_road;

  logic        vote_hit;
  logic        vote_start;
  logic        vote_end;
  logic [5:0]  vote_bin;

  logic        column_clk;
  logic        best_clk;
  logic [63:0] bin_clk;
  logic [63:0][3:0] bin_count;
  logic [3:0]  peak_count;
  logic [5:0]  peak_bin;
  logic [63:0] bin_select;
  logic [63:0] bin_enable;
  logic [3:0]  read_count;
  logic [3:0]  next_count;
  logic [3:0]  peak_threshold;
  logic        peak_update;

  logic        best_valid;
  logic [4:0]  best_column;
  logic [3:0]  best_peak;
  logic [5:0]  best_bin;

  // chain slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_start <= 1'b0;
      slot_end <= 1'b0;
    end else begin
      slot_valid <= slot_in_valid;
      slot_start <= slot_in_start;
      slot_end <= slot_in_end;
    end
  end

  always_ff @(posedge clk) begin
    slot_exponent <= slot_in_exponent;
    slot_intercept <= slot_in_intercept;
    slot_step <= slot_in_step;
  end

  assign slot_out_valid = slot_valid;
  assign slot_out_start = slot_start;
  assign slot_out_end = slot_end;
  assign slot_out_exponent = slot_exponent;
  assign slot_out_intercept = slot_intercept - {{7{slot_step[27]}}, slot_step};
  assign slot_out_step = slot_step;

  // bin index and road check
  assign bin_index = 6'(slot_intercept[32:11] >> slot_exponent);

  for (genvar position = 0; position < 16; position++) begin : gen_beyond_road
    assign beyond_road[position] = |slot_intercept[34:position + 17];
  end

  assign in_road = ~beyond_road[slot_exponent];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_hit <= 1'b0;
      vote_start <= 1'b0;
      vote_end <= 1'b0;
    end else begin
      vote_hit <= slot_valid & in_road;
      vote_start <= slot_start;
      vote_end <= slot_end;
    end
  end

  always_ff @(posedge clk) begin
    vote_bin <= bin_index;
  end

  // vote loop
  assign read_count = vote_start ? 4'd0 : bin_count[vote_bin];
  assign next_count = (read_count == 4'd15) ? 4'd15 : read_count + 4'd1;

  // The peak is compared with the count before its increment, against a
  // threshold taken from registers alone, so that the compare runs beside the
  // increment. A saturated bin never moves the peak, and a peak of 0 is
  // always in bin 0, so the threshold cannot wrap.
  assign peak_threshold = peak_count - {3'd0, vote_bin < peak_bin};
  assign peak_update = vote_hit & (vote_start | ((read_count != 4'd15) & (read_count >= peak_threshold)));

  // bin banks
  // The column gate opens when a vote lands in the column or a start token arrives, and each bin
  // has a gate of its own below it with no hold mux, so a bin is clocked only when it is written.
  // A gate shared by two bins would write the voted count into the other one as well.
  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (vote_hit | vote_start),
    .test_enable(scan_en),
    .gated_clk  (column_clk)
  );

  for (genvar bin = 0; bin < 64; bin++) begin : gen_bin
    assign bin_select[bin] = vote_hit & (vote_bin == 6'(bin));
    assign bin_enable[bin] = bin_select[bin] | vote_start;

    clock_gate u_clock_gate (
      .clk        (column_clk),
      .enable     (bin_enable[bin]),
      .test_enable(scan_en),
      .gated_clk  (bin_clk[bin])
    );

    // A start token clocks every bin, which folds the clear of a pass into its first vote. The
    // count is then 1, so only its low bit needs the bin select to leave the other bins at 0.
    always_ff @(posedge bin_clk[bin]) begin
      bin_count[bin] <= {next_count[3:1], next_count[0] & bin_select[bin]};
    end
  end

  // peak
  always_ff @(posedge column_clk) begin
    if (peak_update) begin
      peak_count <= next_count;
      peak_bin <= vote_bin;
    end else if (vote_start) begin
      peak_count <= 4'd0;
      peak_bin <= 6'd0;
    end
  end

  // compare chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= vote_end;
    end
  end

  clock_gate u_best_gate (
    .clk        (clk),
    .enable     (best_valid),
    .test_enable(scan_en),
    .gated_clk  (best_clk)
  );

  // The end token reads the peak one cycle after its own vote, so a start
  // token voting in this cycle cannot disturb it.
  always_ff @(posedge best_clk) begin
    if (peak_count > best_in_peak) begin
      best_peak <= peak_count;
      best_bin <= peak_bin;
    end else begin
      best_peak <= best_in_peak;
      best_bin <= best_in_bin;
    end
  end

  // Column 0 compares against an empty result that names column 0, so its column number is
  // always 0 and needs no register.
  if (COLUMN == 5'd0) begin : gen_first_column
    assign best_column = 5'd0;
  end else begin : gen_column_number
    always_ff @(posedge best_clk) begin
      if (peak_count > best_in_peak) begin
        best_column <= COLUMN;
      end else begin
        best_column <= best_in_column;
      end
    end
  end

  assign best_out_valid = best_valid;
  assign best_out_column = best_column;
  assign best_out_peak = best_peak;
  assign best_out_bin = best_bin;

endmodule
