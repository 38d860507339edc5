module vote_head (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [1:0]   road_read_enable,
  input  logic         issue_side,
  input  logic         issue_start,
  input  logic         issue_end,
  input  logic         issue_first,
  input  logic [31:0]  road_read_data0,
  input  logic [31:0]  road_read_data1,

  input  logic [127:0] road_x_layer,
  input  logic [11:0]  road_s0,
  input  logic [11:0]  road_ds,
  input  logic [23:0]  pass_edge,
  input  logic [3:0]   pass_exponent,

  output logic         road_accept,
  output logic [11:0]  slope_origin,
  output logic [11:0]  slope_step,
  output logic         count_overflow_point,

  output logic         slot_out_valid,
  output logic         slot_out_start,
  output logic         slot_out_end,
  output logic [3:0]   slot_out_exponent,
  output logic [34:0]  slot_out_intercept,
  output logic [27:0]  slot_out_step
);

  logic               fetch_point;
  logic               fetch_buffer;
  logic               fetch_side;
  logic               fetch_start;
  logic               fetch_end;
  logic               fetch_first;

  logic               word_point;
  logic               word_buffer;
  logic               word_side;
  logic               word_start;
  logic               word_end;
  logic               word_first;

  logic [127:0]       layer_depth;
  logic               layer_clk;
  logic               slope_clk;
  logic [31:0]        word;
  logic [16:0]        point_sum;
  logic               point_fits;

  logic               point_valid;
  logic               point_start;
  logic               point_end;
  logic               point_first;
  logic [15:0]        point_x;
  logic [15:0]        point_y;

  logic [18:0]        x_single;
  logic [18:0]        x_double;
  logic [18:0]        x_triple;
  logic [18:0]        x_quadruple;
  logic [12:0]        origin_window;
  logic [12:0]        step_window;
  logic [4:0]         origin_digit [4];
  logic [4:0]         step_digit [4];
  logic [18:0]        origin_term [4];
  logic [18:0]        step_term [4];

  logic               partial_valid;
  logic               partial_start;
  logic               partial_end;
  logic               partial_first;
  logic [15:0]        partial_y;
  logic [21:0]        partial_origin_low;
  logic [21:0]        partial_origin_high;
  logic [21:0]        partial_step_low;
  logic [21:0]        partial_step_high;

  logic signed [27:0] origin_product;
  logic signed [27:0] step_product;

  logic               product_valid;
  logic               product_start;
  logic               product_end;
  logic signed [28:0] product_offset;
  logic signed [27:0] product_step;

  // road list access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_point <= 1'b0;
      fetch_start <= 1'b0;
      fetch_end <= 1'b0;
      fetch_first <= 1'b0;
      word_point <= 1'b0;
      word_start <= 1'b0;
      word_end <= 1'b0;
      word_first <= 1'b0;
    end else begin
      fetch_point <= |road_read_enable;
      fetch_start <= issue_start;
      fetch_end <= issue_end;
      fetch_first <= issue_first;
      word_point <= fetch_point;
      word_start <= fetch_start;
      word_end <= fetch_end;
      word_first <= fetch_first;
    end
  end

  always_ff @(posedge clk) begin
    fetch_buffer <= road_read_enable[1];
    fetch_side <= issue_side;
    word_buffer <= fetch_buffer;
    word_side <= fetch_side;
  end

  // Road settings are taken from the road interface while its valid holds,
  // each one as the first slot of the road reaches the stage that uses it.
  // The last slots of the road before may still be in the stages behind.
  clock_gate u_layer_gate (
    .clk        (clk),
    .enable     (fetch_start & fetch_first),
    .test_enable(scan_en),
    .gated_clk  (layer_clk)
  );

  clock_gate u_slope_gate (
    .clk        (clk),
    .enable     (word_start & word_first),
    .test_enable(scan_en),
    .gated_clk  (slope_clk)
  );

  always_ff @(posedge layer_clk) begin
    layer_depth <= road_x_layer;
  end

  always_ff @(posedge slope_clk) begin
    slope_origin <= road_s0;
    slope_step <= road_ds;
  end

  // point
  assign word = word_buffer ? road_read_data1 : road_read_data0;
  assign point_sum = word_side ? {word[15], word[15:0]} + {5'd0, word[27:16]} : {word[15], word[15:0]} - {5'd0, word[27:16]};
  assign point_fits = point_sum[16] == point_sum[15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
      point_start <= 1'b0;
      point_end <= 1'b0;
      point_first <= 1'b0;
      count_overflow_point <= 1'b0;
    end else begin
      point_valid <= word_point & point_fits;
      point_start <= word_start;
      point_end <= word_end;
      point_first <= word_first;
      count_overflow_point <= word_point & word_first & ~point_fits;
    end
  end

  always_ff @(posedge clk) begin
    point_x <= layer_depth[16 * word[30:28] +: 16];
    point_y <= point_sum[15:0];
  end

  // multiply, first half
  // The slopes are fixed for a road, so they are the recoded operands. Their
  // radix-8 digits then need one hard multiple, 3x, shared by both products.
  function automatic logic [4:0] booth_digit(input logic [3:0] window);
    case (window)
      4'b0001, 4'b0010: booth_digit = 5'b00001;
      4'b0011, 4'b0100: booth_digit = 5'b00010;
      4'b0101, 4'b0110: booth_digit = 5'b00100;
      4'b0111: booth_digit = 5'b01000;
      4'b1000: booth_digit = 5'b11000;
      4'b1001, 4'b1010: booth_digit = 5'b10100;
      4'b1011, 4'b1100: booth_digit = 5'b10010;
      4'b1101, 4'b1110: booth_digit = 5'b10001;
      default: booth_digit = 5'b00000;
    endcase
  endfunction

  // The term of a negative digit is the one's complement of the multiple,
  // and the missing 1 is added with the partial sums.
  function automatic logic [18:0] booth_term(input logic [4:0] digit, input logic [18:0] single, input logic [18:0] double, input logic [18:0] triple, input logic [18:0] quadruple);
    booth_term = (({19{digit[0]}} & single) | ({19{digit[1]}} & double) | ({19{digit[2]}} & triple) | ({19{digit[3]}} & quadruple)) ^ {19{digit[4]}};
  endfunction

  assign x_single = {{3{point_x[15]}}, point_x};
  assign x_double = {{2{point_x[15]}}, point_x, 1'b0};
  assign x_triple = x_single + x_double;
  assign x_quadruple = {point_x[15], point_x, 2'b00};

  assign origin_window = {slope_origin, 1'b0};
  assign step_window = {slope_step, 1'b0};

  for (genvar digit = 0; digit < 4; digit++) begin : gen_digit
    assign origin_digit[digit] = booth_digit(origin_window[3 * digit +: 4]);
    assign step_digit[digit] = booth_digit(step_window[3 * digit +: 4]);
    assign origin_term[digit] = booth_term(origin_digit[digit], x_single, x_double, x_triple, x_quadruple);
    assign step_term[digit] = booth_term(step_digit[digit], x_single, x_double, x_triple, x_quadruple);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_start <= 1'b0;
      partial_end <= 1'b0;
      partial_first <= 1'b0;
    end else begin
      partial_valid <= point_valid;
      partial_start <= point_start;
      partial_end <= point_end;
      partial_first <= point_first;
    end
  end

  always_ff @(posedge clk) begin
    partial_y <= point_y;
    partial_origin_low <= {{3{origin_term[0][18]}}, origin_term[0]} + {origin_term[1], 3'd0} + {18'd0, origin_digit[1][4], 2'd0, origin_digit[0][4]};
    partial_origin_high <= {{3{origin_term[2][18]}}, origin_term[2]} + {origin_term[3], 3'd0} + {18'd0, origin_digit[3][4], 2'd0, origin_digit[2][4]};
    partial_step_low <= {{3{step_term[0][18]}}, step_term[0]} + {step_term[1], 3'd0} + {18'd0, step_digit[1][4], 2'd0, step_digit[0][4]};
    partial_step_high <= {{3{step_term[2][18]}}, step_term[2]} + {step_term[3], 3'd0} + {18'd0, step_digit[3][4], 2'd0, step_digit[2][4]};
  end

  // multiply, second half
  assign origin_product = {{6{partial_origin_low[21]}}, partial_origin_low} + {partial_origin_high, 6'd0};
  assign step_product = {{6{partial_step_low[21]}}, partial_step_low} + {partial_step_high, 6'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_start <= 1'b0;
      product_end <= 1'b0;
    end else begin
      product_valid <= partial_valid;
      product_start <= partial_start;
      product_end <= partial_end;
    end
  end

  always_ff @(posedge clk) begin
    product_offset <= {{2{partial_y[15]}}, partial_y, 11'd0} - {origin_product[27], origin_product};
    product_step <= step_product;
  end

  // The road interface is acknowledged when the first slot of a new road
  // enters the head stage, where the low edge of its first pass is needed.
  assign road_accept = partial_start & partial_first;

  // head stage into column 0
  assign slot_out_valid = product_valid;
  assign slot_out_start = product_start;
  assign slot_out_end = product_end;
  assign slot_out_exponent = pass_exponent;
  assign slot_out_intercept = {{{6{product_offset[28]}}, product_offset[28:11]} - pass_edge, product_offset[10:0]};
  assign slot_out_step = product_step;

endmodule
