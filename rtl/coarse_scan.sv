module coarse_scan (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         seed_valid,
    output logic         seed_ready,
    input  logic [63:0]  seed_data,
    input  logic         event_ready,
    input  logic         event_bank,
    input  logic [7:0]   event_generation,
    output logic         event_release,
    output logic [3:0]   read_enable,
    output logic [35:0]  read_address,
    input  logic [127:0] read_data,
    output logic [1:0]   road_write_enable,
    output logic [7:0]   road_write_address,
    output logic [31:0]  road_write_data,
    output logic         road_valid,
    input  logic         road_ready,
    output logic         road_buffer,
    output logic [7:0]   road_seed_id,
    output logic [15:0]  road_lo,
    output logic [3:0]   road_k,
    output logic [8:0]   road_count,
    output logic         road_overflow,
    output logic [7:0]   road_generation,
    output logic [11:0]  road_s0,
    output logic [11:0]  road_ds,
    output logic [127:0] road_x_layer,
    input  logic         road_release,
    input  logic         road_release_buffer,
    input  logic [127:0] cfg_y_offset,
    input  logic [11:0]  cfg_pitch,
    input  logic [23:0]  cfg_window,
    input  logic [11:0]  cfg_s0,
    input  logic [11:0]  cfg_ds,
    input  logic [127:0] cfg_x_layer,
    input  logic [7:0]   cfg_generation,
    output logic         scan_idle,
    input  logic         test_hold,
    output logic         road_idle,
    output logic         count_seed,
    output logic         count_bad_seed,
    output logic [2:0]   count_overflow_wire
);

    typedef enum logic [1:0] {
        STATE_IDLE,
        STATE_ACCEPTED,
        STATE_COPY,
        STATE_ROAD
    } state_t;

    state_t      state;
    logic        accept;
    logic [57:0] seed_word;
    logic        seed_last;
    logic        no_road;
    logic        start;
    logic        copy_done;
    logic [1:0]  road_free;

    logic [3:0]  read_active;
    logic [3:0]  read_layer;
    logic [6:0]  read_tube [4];
    logic [5:0]  read_remaining [4];
    logic [3:0]  end_of_layer;
    logic [3:0]  issue;

    logic [3:0]  return_valid_1;
    logic [3:0]  return_valid_2;
    logic [7:0]  return_tag_1 [4];
    logic [7:0]  return_tag_2 [4];
    logic [3:0]  hit;
    logic [3:0]  miss;

    logic [3:0][3:0][19:0] merge_entry;
    logic [3:0][3:0]       merge_clk;
    logic [2:0]  merge_write_pointer [4];
    logic [2:0]  merge_read_pointer [4];
    logic [2:0]  reserved [4];
    logic [3:0]  merge_filled;
    logic [3:0]  pop;
    logic        any_filled;
    logic [1:0]  last_served;
    logic [1:0]  selected;

    logic        merge_valid;
    logic [2:0]  merge_layer;
    logic [6:0]  merge_tube;
    logic [11:0] merge_r;

    logic        wire_valid;
    logic [2:0]  wire_layer;
    logic [11:0] wire_r;
    logic [18:0] wire_step;
    logic [15:0] wire_offset;
    logic [20:0] wire_position;
    logic        wire_fits;
    logic        wire_written;

    logic [8:0]  word_count;
    logic        overflow_pulse;
    logic [30:0] write_word;

    // seed handshake
    assign accept = seed_valid & seed_ready;
    assign seed_last = seed_word[56];
    assign no_road = seed_word[57];
    assign start = (state == STATE_ACCEPTED) & ~no_road;

    always_ff @(posedge clk) begin
        if (seed_ready) begin
            seed_word <= seed_data[57:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            seed_ready <= 1'b0;
            road_buffer <= 1'b0;
            road_free <= 2'b11;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (accept) begin
                        state <= STATE_ACCEPTED;
                    end
                end
                STATE_ACCEPTED: begin
                    state <= no_road ? STATE_IDLE : STATE_COPY;
                end
                STATE_COPY: begin
                    if (copy_done) begin
                        state <= STATE_ROAD;
                    end
                end
                default: begin
                    if (road_ready) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase

            // ready comes one cycle late from the present state. apart from the
            // self-test hold, none of its terms can fall while it is high except
            // through a transfer
            seed_ready <= ~accept & (state == STATE_IDLE) & event_ready & road_free[road_buffer] & ~test_hold;

            if (road_valid & road_ready) begin
                road_buffer <= ~road_buffer;
            end
            if (start) begin
                road_free[road_buffer] <= 1'b0;
            end
            if (road_release) begin
                road_free[road_release_buffer] <= 1'b1;
            end
        end
    end

    assign scan_idle = state == STATE_IDLE;
    assign road_idle = (state == STATE_IDLE) & (road_free == 2'b11);
    assign count_seed = state == STATE_ACCEPTED;
    assign event_release = ((state == STATE_ACCEPTED) & no_road) | ((state == STATE_COPY) & copy_done & seed_last);
    assign count_bad_seed = start & (seed_word[19:16] < 4'd3);

    // read sequencers, one per hit memory
    always_comb begin
        for (int memory = 0; memory < 4; memory++) begin
            end_of_layer[memory] = (read_tube[memory] == 7'd127) | (read_remaining[memory][5:1] == 5'd0);
            issue[memory] = read_active[memory] & ((reserved[memory] != 3'd4) | pop[memory] | miss[memory]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active <= 4'd0;
            read_enable <= 4'd0;
        end else begin
            read_enable <= issue;
            for (int memory = 0; memory < 4; memory++) begin
                if (start) begin
                    read_active[memory] <= 1'b1;
                end else if (issue[memory] & end_of_layer[memory] & read_layer[memory]) begin
                    read_active[memory] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int memory = 0; memory < 4; memory++) begin
            if (start) begin
                read_layer[memory] <= 1'b0;
                read_tube[memory] <= seed_word[20 + 7 * memory +: 7];
                read_remaining[memory] <= cfg_window[6 * memory +: 6];
            end else if (issue[memory]) begin
                read_address[9 * memory +: 9] <= {event_bank, read_layer[memory], read_tube[memory]};
                if (end_of_layer[memory]) begin
                    read_layer[memory] <= 1'b1;
                    read_tube[memory] <= seed_word[20 + 7 * memory +: 7];
                    read_remaining[memory] <= cfg_window[6 * memory +: 6];
                end else begin
                    read_tube[memory] <= read_tube[memory] + 7'd1;
                    read_remaining[memory] <= read_remaining[memory] - 6'd1;
                end
            end
        end
    end

    // returned words
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_valid_1 <= 4'd0;
            return_valid_2 <= 4'd0;
        end else begin
            return_valid_1 <= read_enable;
            return_valid_2 <= return_valid_1;
        end
    end

    always_ff @(posedge clk) begin
        for (int memory = 0; memory < 4; memory++) begin
            return_tag_1[memory] <= read_address[9 * memory +: 8];
            return_tag_2[memory] <= return_tag_1[memory];
        end
    end

    always_comb begin
        for (int memory = 0; memory < 4; memory++) begin
            hit[memory] = return_valid_2[memory] & (read_data[32 * memory + 12 +: 8] == event_generation);
            miss[memory] = return_valid_2[memory] & ~hit[memory];
        end
    end

    // merge buffers
    // a read is issued only while its buffer has room for every read in flight.
    // a full buffer stalls its memory and never drops a hit
    always_comb begin
        for (int memory = 0; memory < 4; memory++) begin
            merge_filled[memory] = merge_write_pointer[memory] != merge_read_pointer[memory];
        end
        any_filled = merge_filled != 4'd0;

        selected = last_served;
        for (int offset = 3; offset >= 0; offset--) begin
            if (merge_filled[last_served + 2'(offset + 1)]) begin
                selected = last_served + 2'(offset + 1);
            end
        end

        pop = 4'd0;
        pop[selected] = any_filled;
    end

    for (genvar memory = 0; memory < 4; memory++) begin : gen_merge
        for (genvar entry = 0; entry < 4; entry++) begin : gen_entry
            clock_gate u_clock_gate (
                .clk        (clk),
                .enable     (hit[memory] & (merge_write_pointer[memory][1:0] == 2'(entry))),
                .test_enable(scan_en),
                .gated_clk  (merge_clk[memory][entry])
            );

            always_ff @(posedge merge_clk[memory][entry]) begin
                merge_entry[memory][entry] <= {return_tag_2[memory], read_data[32 * memory +: 12]};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_served <= 2'd0;
            for (int memory = 0; memory < 4; memory++) begin
                merge_write_pointer[memory] <= 3'd0;
                merge_read_pointer[memory] <= 3'd0;
                reserved[memory] <= 3'd0;
            end
        end else begin
            if (any_filled) begin
                last_served <= selected;
            end
            for (int memory = 0; memory < 4; memory++) begin
                merge_write_pointer[memory] <= merge_write_pointer[memory] + {2'd0, hit[memory]};
                merge_read_pointer[memory] <= merge_read_pointer[memory] + {2'd0, pop[memory]};
                reserved[memory] <= reserved[memory] + {2'd0, issue[memory]} - {2'd0, pop[memory]} - {2'd0, miss[memory]};
            end
        end
    end

    // wire position, two stages
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_valid <= 1'b0;
            wire_valid <= 1'b0;
        end else begin
            merge_valid <= any_filled;
            wire_valid <= merge_valid;
        end
    end

    always_ff @(posedge clk) begin
        {merge_layer[0], merge_tube, merge_r} <= merge_entry[selected][merge_read_pointer[selected][1:0]];
        merge_layer[2:1] <= selected;

        wire_step <= 19'(merge_tube) * 19'(cfg_pitch);
        wire_offset <= cfg_y_offset[16 * merge_layer +: 16];
        wire_layer <= merge_layer;
        wire_r <= merge_r;
    end

    assign wire_position = {{5{wire_offset[15]}}, wire_offset} + {2'd0, wire_step};
    assign wire_fits = (wire_position[20:15] == 6'b000000) | (wire_position[20:15] == 6'b111111);
    assign wire_written = wire_valid & wire_fits;

    // road list write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            road_write_enable <= 2'd0;
            word_count <= 9'd0;
            road_overflow <= 1'b0;
            overflow_pulse <= 1'b0;
        end else begin
            road_write_enable <= {wire_written & road_buffer, wire_written & ~road_buffer};
            overflow_pulse <= wire_valid & ~wire_fits;
            if (start) begin
                word_count <= 9'd0;
                road_overflow <= 1'b0;
            end else begin
                word_count <= word_count + {8'd0, wire_written};
                road_overflow <= road_overflow | (wire_valid & ~wire_fits);
            end
        end
    end

    always_ff @(posedge clk) begin
        road_write_address <= word_count[7:0];
        write_word <= {wire_layer, wire_r, wire_position[15:0]};
    end

    assign road_write_data = {1'b0, write_word};
    assign count_overflow_wire = {2'd0, overflow_pulse};

    assign copy_done = (read_active == 4'd0) & (read_enable == 4'd0) & (return_valid_1 == 4'd0) & (return_valid_2 == 4'd0) & ~any_filled & ~merge_valid & ~wire_valid & (road_write_enable == 2'd0);

    // road descriptor
    // the configuration is held fixed while a seed is held, and its fields pass
    // straight through
    assign road_valid = state == STATE_ROAD;
    assign road_seed_id = seed_word[55:48];
    assign road_lo = seed_word[15:0];
    assign road_k = seed_word[19:16];
    assign road_count = word_count;
    assign road_generation = cfg_generation;
    assign road_s0 = cfg_s0;
    assign road_ds = cfg_ds;
    assign road_x_layer = cfg_x_layer;

endmodule
