// the reference of the clock gate proof: release 3.0's status_cdc (git show 045a6c8:rtl/status_cdc.sv) with the
// module renamed status_cdc_ungated, and with release 3.3's compute reset state, which clears the status copy
// through its hold mux
module status_cdc_ungated (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_event,
  input  logic        count_seed,
  input  logic        count_bad_seed,
  input  logic [2:0]  count_overflow_wire,
  input  logic        count_overflow_point,
  input  logic        count_segment,
  input  logic        ready,
  input  logic [7:0]  generation_in_force,
  input  logic [1:0]  test_state,
  input  logic [7:0]  test_run,
  input  logic [5:0]  test_fail,
  input  logic [17:0] first_fail,

  input  logic        hclk,
  input  logic        hresetn,
  output logic        status_ready,
  output logic [7:0]  status_generation,
  output logic [15:0] status_seeds,
  output logic [15:0] status_segments,
  output logic [15:0] status_overflows,
  output logic [15:0] status_bad_seeds,
  output logic [15:0] status_events,
  output logic [1:0]  status_test_state,
  output logic [7:0]  status_test_run,
  output logic [5:0]  status_test_fail,
  output logic [17:0] status_first_fail
);

  logic [15:0] seed_count;
  logic [15:0] segment_count;
  logic [15:0] overflow_count;
  logic [15:0] bad_seed_count;
  logic [15:0] event_count;

  logic        snapshot_request;
  logic        snapshot_request_synced;
  logic        snapshot_acknowledge;
  logic        snapshot_acknowledge_synced;
  logic        take_snapshot;
  logic [3:0]  holdoff;
  logic        holdoff_done;
  logic        compute_running;
  logic        load_status;

  logic        snapshot_ready;
  logic [7:0]  snapshot_generation;
  logic [15:0] snapshot_seeds;
  logic [15:0] snapshot_segments;
  logic [15:0] snapshot_overflows;
  logic [15:0] snapshot_bad_seeds;
  logic [15:0] snapshot_events;
  logic [1:0]  snapshot_test_state;
  logic [7:0]  snapshot_test_run;
  logic [5:0]  snapshot_test_fail;
  logic [17:0] snapshot_first_fail;

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_count <= '0;
      segment_count <= '0;
      overflow_count <= '0;
      bad_seed_count <= '0;
      event_count <= '0;
    end else begin
      seed_count <= seed_count + 16'(count_seed);
      segment_count <= segment_count + 16'(count_segment);
      overflow_count <= overflow_count + 16'(count_overflow_wire) + 16'(count_overflow_point);
      bad_seed_count <= bad_seed_count + 16'(count_bad_seed);
      event_count <= event_count + 16'(count_event);
    end
  end

  // snapshot handshake, compute side
  sync_2ff u_sync_snapshot_request (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (snapshot_request),
    .q    (snapshot_request_synced)
  );

  // rst_n can cut an acknowledge short, and the fabric side may still load
  // the snapshot for up to three hclk cycles after it. No snapshot is taken
  // for 16 cycles after rst_n to keep the held set still meanwhile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else if (!holdoff_done) begin
      holdoff <= holdoff + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff_done <= 1'b0;
    end else if (holdoff == 4'd15) begin
      holdoff_done <= 1'b1;
    end
  end

  assign take_snapshot = snapshot_request_synced & ~snapshot_acknowledge & holdoff_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_acknowledge <= 1'b0;
    end else if (take_snapshot) begin
      snapshot_acknowledge <= 1'b1;
    end else if (!snapshot_request_synced) begin
      snapshot_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_snapshot) begin
      snapshot_ready <= ready;
      snapshot_generation <= generation_in_force;
      snapshot_seeds <= seed_count;
      snapshot_segments <= segment_count;
      snapshot_overflows <= overflow_count;
      snapshot_bad_seeds <= bad_seed_count;
      snapshot_events <= event_count;
      snapshot_test_state <= test_state;
      snapshot_test_run <= test_run;
      snapshot_test_fail <= test_fail;
      snapshot_first_fail <= first_fail;
    end
  end

  // hresetn lasts at least one hclk cycle, so the compute side always sees the
  // request fall and drops its acknowledge. The first copy after hresetn is
  // then a fresh snapshot.
  sync_2ff u_sync_snapshot_acknowledge (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    (snapshot_acknowledge),
    .q    (snapshot_acknowledge_synced)
  );

  // the snapshot stays still from the acknowledge until the next request
  assign load_status = snapshot_acknowledge_synced;

  // release 3.3: the compute side's reset state in hclk
  sync_2ff u_sync_compute_running (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    (holdoff_done),
    .q    (compute_running)
  );

  // a new request follows as soon as the last acknowledge has fallen
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      snapshot_request <= 1'b0;
    end else begin
      snapshot_request <= ~snapshot_acknowledge_synced;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_ready <= 1'b0;
      status_generation <= '0;
      status_seeds <= '0;
      status_segments <= '0;
      status_overflows <= '0;
      status_bad_seeds <= '0;
      status_events <= '0;
      status_test_state <= '0;
      status_test_run <= '0;
      status_test_fail <= '0;
      status_first_fail <= '0;
    end else if (!compute_running) begin
      status_ready <= 1'b0;
      status_generation <= '0;
      status_seeds <= '0;
      status_segments <= '0;
      status_overflows <= '0;
      status_bad_seeds <= '0;
      status_events <= '0;
      status_test_state <= '0;
      status_test_run <= '0;
      status_test_fail <= '0;
      status_first_fail <= '0;
    end else if (load_status) begin
      status_ready <= snapshot_ready;
      status_generation <= snapshot_generation;
      status_seeds <= snapshot_seeds;
      status_segments <= snapshot_segments;
      status_overflows <= snapshot_overflows;
      status_bad_seeds <= snapshot_bad_seeds;
      status_events <= snapshot_events;
      status_test_state <= snapshot_test_state;
      status_test_run <= snapshot_test_run;
      status_test_fail <= snapshot_test_fail;
      status_first_fail <= snapshot_first_fail;
    end
  end

endmodule
