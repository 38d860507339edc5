module hit_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hit_valid,
    output logic        hit_ready,
    input  logic [31:0] hit_data,
    output logic [3:0]  mem_a_enable,
    output logic [8:0]  mem_a_address,
    output logic [31:0] mem_a_data,
    output logic [3:0]  mem_b_enable,
    output logic        mem_b_write,
    output logic [35:0] mem_b_address,
    input  logic [3:0]  read_enable,
    input  logic [35:0] read_address,
    output logic        event_ready,
    output logic        event_bank,
    output logic [7:0]  event_generation,
    input  logic        event_release,
    output logic        count_event,
    output logic        ready,
    input  logic        test_hold,
    output logic        writer_idle
);

    logic       scrub_reset;
    logic       scrub_wrap;
    logic       scrub_bank;
    logic [7:0] scrub_address;
    logic       scrub_end;
    logic       scrub_wrap_next;
    logic       scrub_bank_next;
    logic       scrub_reset_next;

    logic       write_bank;
    logic       event_open;
    logic       serve_bank;
    logic [1:0] closed_count;
    logic [7:0] generation [2];
    logic [7:0] serve_generation;
    logic       wrap;

    logic       accept;
    logic       close;
    logic       write_bank_next;
    logic [1:0] closed_count_next;

    logic        stage_valid;
    logic [2:0]  stage_layer;
    logic [6:0]  stage_tube;
    logic [11:0] stage_r;
    logic        stage_bank;
    logic [7:0]  stage_generation;

    // event bookkeeping
    assign accept = hit_valid & hit_ready;
    assign close = accept & hit_data[31];
    assign serve_generation = generation[serve_bank];
    assign wrap = event_release & (serve_generation == 8'd255);

    assign write_bank_next = write_bank ^ close;
    assign closed_count_next = closed_count + {1'b0, close} - {1'b0, event_release};

    assign scrub_end = scrub_address == 8'd255;
    assign scrub_reset_next = scrub_reset & ~scrub_end;
    assign scrub_wrap_next = wrap | (scrub_wrap & ~scrub_end);
    assign scrub_bank_next = wrap ? serve_bank : scrub_bank;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_bank <= 1'b0;
            event_open <= 1'b0;
            serve_bank <= 1'b0;
            closed_count <= 2'd0;
            generation[0] <= 8'd1;
            generation[1] <= 8'd1;
        end else begin
            write_bank <= write_bank_next;
            if (accept) begin
                event_open <= ~hit_data[31];
            end
            serve_bank <= serve_bank ^ event_release;
            closed_count <= closed_count_next;
            if (event_release) begin
                generation[serve_bank] <= wrap ? 8'd1 : serve_generation + 8'd1;
            end
        end
    end

    // scrub sequencer
    // the reset scrub clears bank 0 through port A and bank 1 through port B at
    // the same addresses, which is why scrub_bank resets to 1
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scrub_reset <= 1'b1;
            scrub_wrap <= 1'b0;
            scrub_bank <= 1'b1;
            scrub_address <= 8'd0;
        end else begin
            scrub_reset <= scrub_reset_next;
            scrub_wrap <= scrub_wrap_next;
            scrub_bank <= scrub_bank_next;
            if (scrub_reset | scrub_wrap) begin
                scrub_address <= scrub_address + 8'd1;
            end
        end
    end

    // handshake and status
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_ready <= 1'b0;
            count_event <= 1'b0;
            stage_valid <= 1'b0;
        end else begin
            hit_ready <= ~test_hold & ~scrub_reset_next & (closed_count_next != 2'd2) & ~(scrub_wrap_next & (scrub_bank_next == write_bank_next));
            count_event <= close;
            stage_valid <= accept & ~hit_data[30];
        end
    end

    assign ready = ~scrub_reset;
    assign event_ready = (closed_count != 2'd0) & ~scrub_reset & ~scrub_wrap;
    assign event_bank = serve_bank;
    assign event_generation = serve_generation;

    // nothing in the hit memories that a self-test would overwrite
    assign writer_idle = ~event_open & (closed_count == 2'd0) & ~scrub_reset & ~scrub_wrap;

    // input stage
    always_ff @(posedge clk) begin
        if (hit_ready) begin
            stage_layer <= hit_data[9:7];
            stage_tube <= hit_data[6:0];
            stage_r <= hit_data[21:10];
            stage_bank <= write_bank;
            stage_generation <= generation[write_bank];
        end
    end

    // port A writes
    always_comb begin
        for (int memory = 0; memory < 4; memory++) begin
            mem_a_enable[memory] = scrub_reset | (stage_valid & (stage_layer[2:1] == memory[1:0]));
        end
    end

    assign mem_a_address = scrub_reset ? {1'b0, scrub_address} : {stage_bank, stage_layer[0], stage_tube};
    assign mem_a_data = scrub_reset ? 32'd0 : {12'd0, stage_generation, stage_r};

    // port B reads and scrubs
    assign mem_b_write = scrub_reset | scrub_wrap;

    always_comb begin
        for (int memory = 0; memory < 4; memory++) begin
            mem_b_enable[memory] = mem_b_write | read_enable[memory];
            mem_b_address[9 * memory +: 9] = mem_b_write ? {scrub_bank, scrub_address} : read_address[9 * memory +: 9];
        end
    end

endmodule
