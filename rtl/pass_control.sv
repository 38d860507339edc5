module pass_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        road_valid,
  output logic        road_ready,
  input  logic        road_buffer,
  input  logic [7:0]  road_seed_id,
  input  logic [15:0] road_lo,
  input  logic [3:0]  road_k,
  input  logic [8:0]  road_count,
  input  logic        road_overflow,
  input  logic [7:0]  road_generation,
  output logic        road_release,
  output logic        road_release_buffer,

  output logic [1:0]  road_read_enable,
  output logic [7:0]  road_read_address,
  output logic        issue_side,
  output logic        issue_start,
  output logic        issue_end,
  output logic        issue_first,

  input  logic        road_accept,
  input  logic        count_overflow_point,
  output logic [23:0] pass_edge,
  output logic [3:0]  pass_exponent,

  input  logic        best_in_valid,
  input  logic [5:0]  best_in_bin,

  output logic        final_load,
  output logic        final_result,
  output logic [7:0]  seed_id,
  output logic [7:0]  generation,
  output logic        bad_k,
  output logic        empty,
  output logic        overflow,

  input  logic        count_segment,
  output logic        pass_idle
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ISSUE = 2'd1;
  localparam logic [1:0] WAIT = 2'd2;
  localparam logic [1:0] UPDATE = 2'd3;

  logic [1:0]  phase;
  logic [1:0]  pass_number;
  logic [7:0]  slot_word;
  logic        slot_side;
  logic [8:0]  count;
  logic        buffer;
  logic [1:0]  credits;
  logic        final_pending;
  logic        release_pending;
  logic        result_ready;

  logic        launch;
  logic        emit;
  logic [8:0]  slot_count;
  logic        slot_buffer;
  logic        slot_point;
  logic        slot_last;
  logic        slot_final;
  logic [7:0]  edge_centre;
  logic [23:0] edge_offset;

  // slot of this cycle
  assign launch = (phase == IDLE) & road_valid & (credits != 2'd0);
  assign emit = launch | (phase == ISSUE);
  assign slot_count = (phase == IDLE) ? road_count : count;
  assign slot_buffer = (phase == IDLE) ? road_buffer : buffer;
  assign slot_point = slot_count != 9'd0;
  assign slot_last = ~slot_point | (slot_side & ({1'b0, slot_word} == slot_count - 9'd1));
  assign slot_final = (phase == ISSUE) & (pass_number == 2'd3);

  // issue registers, read by the road lists and the vote head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      road_read_enable <= 2'b00;
      issue_start <= 1'b0;
      issue_end <= 1'b0;
      issue_first <= 1'b0;
    end else begin
      road_read_enable <= {emit & slot_point & slot_buffer, emit & slot_point & ~slot_buffer};
      issue_start <= emit & ~slot_side & (slot_word == 8'd0);
      issue_end <= emit & slot_last;
      issue_first <= emit & ((phase == IDLE) | (pass_number == 2'd1));
    end
  end

  always_ff @(posedge clk) begin
    road_read_address <= slot_word;
    issue_side <= slot_side;
  end

  // pass sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      pass_number <= 2'd1;
      slot_word <= 8'd0;
      slot_side <= 1'b0;
    end else begin
      if (emit) begin
        if (slot_last) begin
          slot_word <= 8'd0;
          slot_side <= 1'b0;
        end else begin
          slot_side <= ~slot_side;
          if (slot_side) begin
            slot_word <= slot_word + 8'd1;
          end
        end
      end

      if (launch) begin
        pass_number <= 2'd1;
      end else if (phase == UPDATE) begin
        pass_number <= pass_number + 2'd1;
      end

      case (phase)
        IDLE: begin
          if (launch) begin
            phase <= slot_last ? WAIT : ISSUE;
          end
        end
        ISSUE: begin
          if (slot_last) begin
            phase <= slot_final ? IDLE : WAIT;
          end
        end
        WAIT: begin
          if (result_ready && !final_pending) begin
            phase <= UPDATE;
          end
        end
        default: begin
          phase <= ISSUE;
        end
      endcase
    end
  end

  // road held for its passes
  always_ff @(posedge clk) begin
    if (launch) begin
      count <= road_count;
      buffer <= road_buffer;
      seed_id <= road_seed_id;
      generation <= road_generation;
      bad_k <= road_k < 4'd3;
      empty <= road_count == 9'd0;
    end

    if (launch) begin
      overflow <= road_overflow;
    end else if (count_overflow_point) begin
      overflow <= 1'b1;
    end
  end

  // low edge and exponent of the pass
  assign edge_centre = {1'b0, best_in_bin, 1'b0} - 8'd31;
  assign edge_offset = {{16{edge_centre[7]}}, edge_centre} << (pass_exponent - 4'd1);

  always_ff @(posedge clk) begin
    if (road_ready) begin
      pass_edge <= {{8{road_lo[15]}}, road_lo};
      pass_exponent <= (road_k < 4'd3) ? 4'd3 : road_k;
    end else if (phase == UPDATE) begin
      pass_edge <= pass_edge + edge_offset;
      pass_exponent <= pass_exponent - 4'd1;
    end
  end

  assign road_ready = road_accept;

  // results, in the order of their end tokens
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_ready <= 1'b0;
      final_pending <= 1'b0;
    end else begin
      result_ready <= best_in_valid;
      if (emit && slot_last && slot_final) begin
        final_pending <= 1'b1;
      end else if (result_ready) begin
        final_pending <= 1'b0;
      end
    end
  end

  assign final_result = result_ready & final_pending;
  assign pass_idle = (phase == IDLE) & ~final_pending;
  assign final_load = slot_final & ~slot_side & (slot_word == 8'd0);

  // release of the road list after the last read of pass 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
      road_release <= 1'b0;
    end else begin
      release_pending <= emit & slot_last & slot_final;
      road_release <= release_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (emit && slot_last && slot_final) begin
      road_release_buffer <= buffer;
    end
  end

  // segment credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 2'd2;
    end else begin
      credits <= credits - {1'b0, launch} + {1'b0, count_segment};
    end
  end

endmodule
