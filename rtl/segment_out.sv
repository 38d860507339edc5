module segment_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        final_load,
  input  logic [7:0]  seed_id,
  input  logic [7:0]  generation,
  input  logic        bad_k,
  input  logic        empty,
  input  logic        overflow,
  input  logic [23:0] pass_edge,
  input  logic [3:0]  pass_exponent,
  input  logic [11:0] slope_origin,
  input  logic [11:0] slope_step,

  input  logic        final_result,
  input  logic [4:0]  best_in_column,
  input  logic [3:0]  best_in_peak,
  input  logic [5:0]  best_in_bin,

  output logic        seg_valid,
  input  logic        seg_ready,
  output logic [63:0] seg_data,
  output logic        count_segment
);

  logic [7:0]  final_seed_id;
  logic [7:0]  final_generation;
  logic        final_bad_k;
  logic        final_empty;
  logic        final_overflow;
  logic [23:0] final_edge;
  logic [3:0]  final_exponent;
  logic [11:0] final_origin;
  logic [11:0] final_step;

  logic [11:0] slope;
  logic [23:0] intercept;
  logic [63:0] segment;

  logic        spare_valid;
  logic [63:0] spare_data;
  logic        taken;
  logic        load_head;
  logic        load_spare;
  logic        final_clk;
  logic        head_clk;
  logic        spare_clk;

  // road of the last pass
  clock_gate u_final_gate (
    .clk        (clk),
    .enable     (final_load),
    .test_enable(scan_en),
    .gated_clk  (final_clk)
  );

  always_ff @(posedge final_clk) begin
    final_seed_id <= seed_id;
    final_generation <= generation;
    final_bad_k <= bad_k;
    final_empty <= empty;
    final_overflow <= overflow;
    final_edge <= pass_edge;
    final_exponent <= pass_exponent;
    final_origin <= slope_origin;
    final_step <= slope_step;
  end

  // segment word
  assign slope = final_origin + 12'(best_in_column * final_step);
  assign intercept = final_edge + ({18'd0, best_in_bin} << final_exponent);
  assign segment = {final_overflow, final_empty, final_bad_k, best_in_peak, intercept, slope, best_in_column, final_generation, final_seed_id};

  // two-entry output buffer, the head entry drives the port
  assign taken = seg_valid & seg_ready;
  assign load_head = final_result & (~seg_valid | (taken & ~spare_valid));
  assign load_spare = final_result & seg_valid & ~(taken & ~spare_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_valid <= 1'b0;
      spare_valid <= 1'b0;
      count_segment <= 1'b0;
    end else begin
      seg_valid <= final_result | spare_valid | (seg_valid & ~seg_ready);
      spare_valid <= load_spare | (spare_valid & ~taken);
      count_segment <= taken;
    end
  end

  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (load_head | (taken & spare_valid)),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (load_spare),
    .test_enable(scan_en),
    .gated_clk  (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    seg_data <= load_head ? segment : spare_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= segment;
  end

endmodule
