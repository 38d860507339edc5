module status_cdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  logic        clear_status;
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

  // counters, each clocked only when it counts
  logic        seed_count_clk;
  logic        segment_count_clk;
  logic        overflow_count_clk;
  logic        bad_seed_count_clk;
  logic        event_count_clk;

  clock_gate u_seed_count_gate (
    .clk        (clk),
    .enable     (count_seed),
    .test_enable(scan_en),
    .gated_clk  (seed_count_clk)
  );

  clock_gate u_segment_count_gate (
    .clk        (clk),
    .enable     (count_segment),
    .test_enable(scan_en),
    .gated_clk  (segment_count_clk)
  );

  clock_gate u_overflow_count_gate (
    .clk        (clk),
    .enable     ((|count_overflow_wire) | count_overflow_point),
    .test_enable(scan_en),
    .gated_clk  (overflow_count_clk)
  );

  clock_gate u_bad_seed_count_gate (
    .clk        (clk),
    .enable     (count_bad_seed),
    .test_enable(scan_en),
    .gated_clk  (bad_seed_count_clk)
  );

  clock_gate u_event_count_gate (
    .clk        (clk),
    .enable     (count_event),
    .test_enable(scan_en),
    .gated_clk  (event_count_clk)
  );

  always_ff @(posedge seed_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_count <= '0;
    end else begin
      seed_count <= seed_count + 16'(count_seed);
    end
  end

  always_ff @(posedge segment_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_count <= '0;
    end else begin
      segment_count <= segment_count + 16'(count_segment);
    end
  end

  always_ff @(posedge overflow_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_count <= '0;
    end else begin
      overflow_count <= overflow_count + 16'(count_overflow_wire) + 16'(count_overflow_point);
    end
  end

  always_ff @(posedge bad_seed_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_seed_count <= '0;
    end else begin
      bad_seed_count <= bad_seed_count + 16'(count_bad_seed);
    end
  end

  always_ff @(posedge event_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count <= '0;
    end else begin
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

  // the snapshot, clocked only when it is taken
  logic [6:0]  snapshot_clk;

  for (genvar g = 0; g < 7; g++) begin : gen_snapshot_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (take_snapshot),
      .test_enable(scan_en),
      .gated_clk  (snapshot_clk[g])
    );
  end

  always_ff @(posedge snapshot_clk[0]) begin
    snapshot_ready <= ready;
    snapshot_generation <= generation_in_force;
    snapshot_test_state <= test_state;
    snapshot_test_run <= test_run;
    snapshot_test_fail <= test_fail;
  end

  always_ff @(posedge snapshot_clk[1]) begin
    snapshot_seeds <= seed_count;
  end

  always_ff @(posedge snapshot_clk[2]) begin
    snapshot_segments <= segment_count;
  end

  always_ff @(posedge snapshot_clk[3]) begin
    snapshot_overflows <= overflow_count;
  end

  always_ff @(posedge snapshot_clk[4]) begin
    snapshot_bad_seeds <= bad_seed_count;
  end

  always_ff @(posedge snapshot_clk[5]) begin
    snapshot_events <= event_count;
  end

  always_ff @(posedge snapshot_clk[6]) begin
    snapshot_first_fail <= first_fail;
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

  // The compute side's reset state, taken into hclk through registers so that a response in its
  // data phase keeps its value. holdoff_done is low from rst_n until the holdoff ends, at least 16
  // clk cycles, so a rst_n of any length reaches hclk. While the synchronized copy is low, the
  // status copy takes the values that rst_n gives the compute side, and holds them until the first
  // snapshot after the holdoff: from the fourth hclk edge after rst_n falls at the latest, a read
  // shows the reset, busy is 1 and a pending start is dropped.
  sync_2ff u_sync_compute_running (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    (holdoff_done),
    .q    (compute_running)
  );

  assign clear_status = ~compute_running;

  // a new request follows as soon as the last acknowledge has fallen
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      snapshot_request <= 1'b0;
    end else begin
      snapshot_request <= ~snapshot_acknowledge_synced;
    end
  end

  logic [6:0]  status_clk;

  for (genvar g = 0; g < 7; g++) begin : gen_status_gate
    clock_gate u_gate (
      .clk        (hclk),
      .enable     (load_status | clear_status),
      .test_enable(scan_en),
      .gated_clk  (status_clk[g])
    );
  end

  always_ff @(posedge status_clk[0] or negedge hresetn) begin
    if (!hresetn) begin
      status_ready <= 1'b0;
      status_generation <= '0;
      status_test_state <= '0;
      status_test_run <= '0;
      status_test_fail <= '0;
    end else begin
      status_ready <= snapshot_ready & ~clear_status;
      status_generation <= clear_status ? '0 : snapshot_generation;
      status_test_state <= clear_status ? '0 : snapshot_test_state;
      status_test_run <= clear_status ? '0 : snapshot_test_run;
      status_test_fail <= clear_status ? '0 : snapshot_test_fail;
    end
  end

  always_ff @(posedge status_clk[1] or negedge hresetn) begin
    if (!hresetn) begin
      status_seeds <= '0;
    end else begin
      status_seeds <= clear_status ? '0 : snapshot_seeds;
    end
  end

  always_ff @(posedge status_clk[2] or negedge hresetn) begin
    if (!hresetn) begin
      status_segments <= '0;
    end else begin
      status_segments <= clear_status ? '0 : snapshot_segments;
    end
  end

  always_ff @(posedge status_clk[3] or negedge hresetn) begin
    if (!hresetn) begin
      status_overflows <= '0;
    end else begin
      status_overflows <= clear_status ? '0 : snapshot_overflows;
    end
  end

  always_ff @(posedge status_clk[4] or negedge hresetn) begin
    if (!hresetn) begin
      status_bad_seeds <= '0;
    end else begin
      status_bad_seeds <= clear_status ? '0 : snapshot_bad_seeds;
    end
  end

  always_ff @(posedge status_clk[5] or negedge hresetn) begin
    if (!hresetn) begin
      status_events <= '0;
    end else begin
      status_events <= clear_status ? '0 : snapshot_events;
    end
  end

  always_ff @(posedge status_clk[6] or negedge hresetn) begin
    if (!hresetn) begin
      status_first_fail <= '0;
    end else begin
      status_first_fail <= clear_status ? '0 : snapshot_first_fail;
    end
  end

endmodule
