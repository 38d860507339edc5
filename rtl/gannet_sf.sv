module gannet_sf #(
  parameter int NUM_COLUMNS = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hit_valid,
  output logic         hit_ready,
  input  logic [31:0]  hit_data,
  input  logic         seed_valid,
  output logic         seed_ready,
  input  logic [63:0]  seed_data,
  output logic         seg_valid,
  input  logic         seg_ready,
  output logic [63:0]  seg_data,
  input  logic [95:0]  rdo_in,
  output logic [95:0]  rdo_out,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [11:0]  haddr,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // compute reset
  logic rst_n_sync;

  reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n_sync)
  );

  // readout bus
  readout_pipe u_readout_pipe (
    .clk    (clk),
    .rdo_in (rdo_in),
    .rdo_out(rdo_out)
  );

  // The chains are stitched in the layout, which drives scan_out and reads
  // scan_in from then on.
  assign scan_out = '0;

  // hit memories
  logic [3:0]   mem_a_enable;
  logic [8:0]   mem_a_address;
  logic [31:0]  mem_a_data;
  logic [3:0]   mem_b_enable;
  logic         mem_b_write;
  logic [35:0]  mem_b_address;
  logic [127:0] read_data;

  // memory self-test pins, shared by the six wrappers
  logic         test_select;
  logic         test_a_enable;
  logic         test_a_road_enable;
  logic [8:0]   test_a_address;
  logic [1:0]   test_a_data;
  logic         test_b_enable;
  logic         test_b_road_enable;
  logic         test_b_write;
  logic [8:0]   test_b_address;
  logic [1:0]   test_b_data;
  logic [1:0]   test_expected;
  logic [5:0]   test_mismatch;

  // port B writes only the scrub, whose data is zero
  hit_mem u_hit_mem0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .a_enable      (mem_a_enable[0]),
    .a_address     (mem_a_address),
    .a_data        (mem_a_data),
    .b_enable      (mem_b_enable[0]),
    .b_write       (mem_b_write),
    .b_address     (mem_b_address[8:0]),
    .b_data        (32'd0),
    .b_read_data   (read_data[31:0]),
    .test_select   (test_select),
    .test_a_enable (test_a_enable),
    .test_a_address(test_a_address),
    .test_a_data   (test_a_data),
    .test_b_enable (test_b_enable),
    .test_b_write  (test_b_write),
    .test_b_address(test_b_address),
    .test_b_data   (test_b_data),
    .test_expected (test_expected),
    .test_mismatch (test_mismatch[0])
  );

  hit_mem u_hit_mem1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .a_enable      (mem_a_enable[1]),
    .a_address     (mem_a_address),
    .a_data        (mem_a_data),
    .b_enable      (mem_b_enable[1]),
    .b_write       (mem_b_write),
    .b_address     (mem_b_address[17:9]),
    .b_data        (32'd0),
    .b_read_data   (read_data[63:32]),
    .test_select   (test_select),
    .test_a_enable (test_a_enable),
    .test_a_address(test_a_address),
    .test_a_data   (test_a_data),
    .test_b_enable (test_b_enable),
    .test_b_write  (test_b_write),
    .test_b_address(test_b_address),
    .test_b_data   (test_b_data),
    .test_expected (test_expected),
    .test_mismatch (test_mismatch[1])
  );

  hit_mem u_hit_mem2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .a_enable      (mem_a_enable[2]),
    .a_address     (mem_a_address),
    .a_data        (mem_a_data),
    .b_enable      (mem_b_enable[2]),
    .b_write       (mem_b_write),
    .b_address     (mem_b_address[26:18]),
    .b_data        (32'd0),
    .b_read_data   (read_data[95:64]),
    .test_select   (test_select),
    .test_a_enable (test_a_enable),
    .test_a_address(test_a_address),
    .test_a_data   (test_a_data),
    .test_b_enable (test_b_enable),
    .test_b_write  (test_b_write),
    .test_b_address(test_b_address),
    .test_b_data   (test_b_data),
    .test_expected (test_expected),
    .test_mismatch (test_mismatch[2])
  );

  hit_mem u_hit_mem3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .a_enable      (mem_a_enable[3]),
    .a_address     (mem_a_address),
    .a_data        (mem_a_data),
    .b_enable      (mem_b_enable[3]),
    .b_write       (mem_b_write),
    .b_address     (mem_b_address[35:27]),
    .b_data        (32'd0),
    .b_read_data   (read_data[127:96]),
    .test_select   (test_select),
    .test_a_enable (test_a_enable),
    .test_a_address(test_a_address),
    .test_a_data   (test_a_data),
    .test_b_enable (test_b_enable),
    .test_b_write  (test_b_write),
    .test_b_address(test_b_address),
    .test_b_data   (test_b_data),
    .test_expected (test_expected),
    .test_mismatch (test_mismatch[3])
  );

  // closed events and copy reads between hit writer and coarse scan
  logic         event_ready;
  logic         event_bank;
  logic [7:0]   event_generation;
  logic         event_release;
  logic [3:0]   read_enable;
  logic [35:0]  read_address;

  // counters and status
  logic         count_event;
  logic         count_seed;
  logic         count_bad_seed;
  logic [2:0]   count_overflow_wire;
  logic         count_overflow_point;
  logic         count_segment;
  logic         ready;

  // idle check and port hold of the self-test
  logic         test_hold;
  logic         writer_idle;
  logic         road_idle;
  logic         pass_idle;

  hit_writer u_hit_writer (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .hit_valid       (hit_valid),
    .hit_ready       (hit_ready),
    .hit_data        (hit_data),
    .mem_a_enable    (mem_a_enable),
    .mem_a_address   (mem_a_address),
    .mem_a_data      (mem_a_data),
    .mem_b_enable    (mem_b_enable),
    .mem_b_write     (mem_b_write),
    .mem_b_address   (mem_b_address),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .event_ready     (event_ready),
    .event_bank      (event_bank),
    .event_generation(event_generation),
    .event_release   (event_release),
    .count_event     (count_event),
    .ready           (ready),
    .test_hold       (test_hold),
    .writer_idle     (writer_idle)
  );

  // configuration in force
  logic [11:0]  cfg_s0;
  logic [11:0]  cfg_ds;
  logic [11:0]  cfg_pitch;
  logic [23:0]  cfg_window;
  logic [127:0] cfg_y_offset;
  logic [127:0] cfg_x_layer;
  logic [7:0]   cfg_generation;
  logic         scan_idle;

  // road lists
  logic [1:0]   road_write_enable;
  logic [7:0]   road_write_address;
  logic [31:0]  road_write_data;
  logic [1:0]   road_read_enable;
  logic [7:0]   road_read_address;
  logic [31:0]  road_read_data0;
  logic [31:0]  road_read_data1;

  road_list u_road_list0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .a_enable      (road_write_enable[0]),
    .a_address     (road_write_address),
    .a_data        (road_write_data),
    .b_enable      (road_read_enable[0]),
    .b_address     (road_read_address),
    .b_read_data   (road_read_data0),
    .test_select   (test_select),
    .test_a_enable (test_a_road_enable),
    .test_a_address(test_a_address[7:0]),
    .test_a_data   (test_a_data),
    .test_b_enable (test_b_road_enable),
    .test_b_write  (test_b_write),
    .test_b_address(test_b_address[7:0]),
    .test_b_data   (test_b_data),
    .test_expected (test_expected),
    .test_mismatch (test_mismatch[4])
  );

  road_list u_road_list1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .a_enable      (road_write_enable[1]),
    .a_address     (road_write_address),
    .a_data        (road_write_data),
    .b_enable      (road_read_enable[1]),
    .b_address     (road_read_address),
    .b_read_data   (road_read_data1),
    .test_select   (test_select),
    .test_a_enable (test_a_road_enable),
    .test_a_address(test_a_address[7:0]),
    .test_a_data   (test_a_data),
    .test_b_enable (test_b_road_enable),
    .test_b_write  (test_b_write),
    .test_b_address(test_b_address[7:0]),
    .test_b_data   (test_b_data),
    .test_expected (test_expected),
    .test_mismatch (test_mismatch[5])
  );

  // roads from coarse scan to pass control
  logic         road_valid;
  logic         road_ready;
  logic         road_buffer;
  logic [7:0]   road_seed_id;
  logic [15:0]  road_lo;
  logic [3:0]   road_k;
  logic [8:0]   road_count;
  logic         road_overflow;
  logic [7:0]   road_generation;
  logic [11:0]  road_s0;
  logic [11:0]  road_ds;
  logic [127:0] road_x_layer;
  logic         road_release;
  logic         road_release_buffer;

  coarse_scan u_coarse_scan (
    .clk                (clk),
    .rst_n              (rst_n_sync),
    .scan_en            (scan_en),
    .seed_valid         (seed_valid),
    .seed_ready         (seed_ready),
    .seed_data          (seed_data),
    .event_ready        (event_ready),
    .event_bank         (event_bank),
    .event_generation   (event_generation),
    .event_release      (event_release),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (read_data),
    .road_write_enable  (road_write_enable),
    .road_write_address (road_write_address),
    .road_write_data    (road_write_data),
    .road_valid         (road_valid),
    .road_ready         (road_ready),
    .road_buffer        (road_buffer),
    .road_seed_id       (road_seed_id),
    .road_lo            (road_lo),
    .road_k             (road_k),
    .road_count         (road_count),
    .road_overflow      (road_overflow),
    .road_generation    (road_generation),
    .road_s0            (road_s0),
    .road_ds            (road_ds),
    .road_x_layer       (road_x_layer),
    .road_release       (road_release),
    .road_release_buffer(road_release_buffer),
    .cfg_s0             (cfg_s0),
    .cfg_ds             (cfg_ds),
    .cfg_pitch          (cfg_pitch),
    .cfg_window         (cfg_window),
    .cfg_y_offset       (cfg_y_offset),
    .cfg_x_layer        (cfg_x_layer),
    .cfg_generation     (cfg_generation),
    .scan_idle          (scan_idle),
    .test_hold          (test_hold),
    .road_idle          (road_idle),
    .count_seed         (count_seed),
    .count_bad_seed     (count_bad_seed),
    .count_overflow_wire(count_overflow_wire)
  );

  // road list reads and pass settings from pass control
  logic         issue_side;
  logic         issue_start;
  logic         issue_end;
  logic         issue_first;
  logic [23:0]  pass_edge;
  logic [3:0]   pass_exponent;
  logic         road_accept;
  logic [11:0]  slope_origin;
  logic [11:0]  slope_step;

  // slot and compare chains, entry c feeds column c
  logic [NUM_COLUMNS:0]        slot_valid;
  logic [NUM_COLUMNS:0]        slot_start;
  logic [NUM_COLUMNS:0]        slot_end;
  logic [NUM_COLUMNS:0][3:0]   slot_exponent;
  logic [NUM_COLUMNS:0][34:0]  slot_intercept;
  logic [NUM_COLUMNS:0][27:0]  slot_step;
  logic [NUM_COLUMNS:1]        best_valid;
  logic [NUM_COLUMNS:0][4:0]   best_column;
  logic [NUM_COLUMNS:0][3:0]   best_peak;
  logic [NUM_COLUMNS:0][5:0]   best_bin;

  // finished roads from pass control to segment out
  logic         final_load;
  logic         final_result;
  logic [7:0]   seed_id;
  logic [7:0]   generation;
  logic         bad_k;
  logic         empty;
  logic         overflow;

  pass_control u_pass_control (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .road_valid          (road_valid),
    .road_ready          (road_ready),
    .road_buffer         (road_buffer),
    .road_seed_id        (road_seed_id),
    .road_lo             (road_lo),
    .road_k              (road_k),
    .road_count          (road_count),
    .road_overflow       (road_overflow),
    .road_generation     (road_generation),
    .road_release        (road_release),
    .road_release_buffer (road_release_buffer),
    .road_read_enable    (road_read_enable),
    .road_read_address   (road_read_address),
    .issue_side          (issue_side),
    .issue_start         (issue_start),
    .issue_end           (issue_end),
    .issue_first         (issue_first),
    .road_accept         (road_accept),
    .count_overflow_point(count_overflow_point),
    .pass_edge           (pass_edge),
    .pass_exponent       (pass_exponent),
    .best_in_valid       (best_valid[NUM_COLUMNS]),
    .best_in_bin         (best_bin[NUM_COLUMNS]),
    .final_load          (final_load),
    .final_result        (final_result),
    .seed_id             (seed_id),
    .generation          (generation),
    .bad_k               (bad_k),
    .empty               (empty),
    .overflow            (overflow),
    .count_segment       (count_segment),
    .pass_idle           (pass_idle)
  );

  vote_head u_vote_head (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .scan_en             (scan_en),
    .road_read_enable    (road_read_enable),
    .issue_side          (issue_side),
    .issue_start         (issue_start),
    .issue_end           (issue_end),
    .issue_first         (issue_first),
    .road_read_data0     (road_read_data0),
    .road_read_data1     (road_read_data1),
    .road_x_layer        (road_x_layer),
    .road_s0             (road_s0),
    .road_ds             (road_ds),
    .pass_edge           (pass_edge),
    .pass_exponent       (pass_exponent),
    .road_accept         (road_accept),
    .slope_origin        (slope_origin),
    .slope_step          (slope_step),
    .count_overflow_point(count_overflow_point),
    .slot_out_valid      (slot_valid[0]),
    .slot_out_start      (slot_start[0]),
    .slot_out_end        (slot_end[0]),
    .slot_out_exponent   (slot_exponent[0]),
    .slot_out_intercept  (slot_intercept[0]),
    .slot_out_step       (slot_step[0])
  );

  // column 0 compares against an empty result: column 0, peak 0, bin 0
  assign best_column[0] = '0;
  assign best_peak[0] = '0;
  assign best_bin[0] = '0;

  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : gen_column
    slope_column #(
      .COLUMN(5'(c))
    ) u_column (
      .clk               (clk),
      .rst_n             (rst_n_sync),
      .scan_en           (scan_en),
      .slot_in_valid     (slot_valid[c]),
      .slot_in_start     (slot_start[c]),
      .slot_in_end       (slot_end[c]),
      .slot_in_exponent  (slot_exponent[c]),
      .slot_in_intercept (slot_intercept[c]),
      .slot_in_step      (slot_step[c]),
      .slot_out_valid    (slot_valid[c+1]),
      .slot_out_start    (slot_start[c+1]),
      .slot_out_end      (slot_end[c+1]),
      .slot_out_exponent (slot_exponent[c+1]),
      .slot_out_intercept(slot_intercept[c+1]),
      .slot_out_step     (slot_step[c+1]),
      .best_in_column    (best_column[c]),
      .best_in_peak      (best_peak[c]),
      .best_in_bin       (best_bin[c]),
      .best_out_valid    (best_valid[c+1]),
      .best_out_column   (best_column[c+1]),
      .best_out_peak     (best_peak[c+1]),
      .best_out_bin      (best_bin[c+1])
    );
  end

  segment_out u_segment_out (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .scan_en       (scan_en),
    .final_load    (final_load),
    .seed_id       (seed_id),
    .generation    (generation),
    .bad_k         (bad_k),
    .empty         (empty),
    .overflow      (overflow),
    .pass_edge     (pass_edge),
    .pass_exponent (pass_exponent),
    .slope_origin  (slope_origin),
    .slope_step    (slope_step),
    .final_result  (final_result),
    .best_in_column(best_column[NUM_COLUMNS]),
    .best_in_peak  (best_peak[NUM_COLUMNS]),
    .best_in_bin   (best_bin[NUM_COLUMNS]),
    .seg_valid     (seg_valid),
    .seg_ready     (seg_ready),
    .seg_data      (seg_data),
    .count_segment (count_segment)
  );

  // AHB-Lite registers
  logic         commit;
  logic [7:0]   commit_generation;
  logic         commit_pending;
  logic [11:0]  staging_s0;
  logic [11:0]  staging_ds;
  logic [11:0]  staging_pitch;
  logic [23:0]  staging_window;
  logic [127:0] staging_y_offset;
  logic [127:0] staging_x_layer;
  logic         status_ready;
  logic [7:0]   status_generation;
  logic [15:0]  status_seeds;
  logic [15:0]  status_segments;
  logic [15:0]  status_overflows;
  logic [15:0]  status_bad_seeds;
  logic [15:0]  status_events;
  logic         test_start;
  logic [7:0]   test_run_number;
  logic         test_seen;
  logic         test_pending;
  logic [1:0]   status_test_state;
  logic [7:0]   status_test_run;
  logic [5:0]   status_test_fail;
  logic [17:0]  status_first_fail;

  // hsize and haddr[1:0] are not decoded, since every access is a word access
  ahb_slave #(
    .NUM_COLUMNS(NUM_COLUMNS)
  ) u_ahb_slave (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_en          (scan_en),
    .hsel             (hsel),
    .haddr            (haddr[11:2]),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .commit           (commit),
    .commit_generation(commit_generation),
    .commit_pending   (commit_pending),
    .staging_s0       (staging_s0),
    .staging_ds       (staging_ds),
    .staging_pitch    (staging_pitch),
    .staging_window   (staging_window),
    .staging_y_offset (staging_y_offset),
    .staging_x_layer  (staging_x_layer),
    .test_start       (test_start),
    .test_run_number  (test_run_number),
    .test_seen        (test_seen),
    .test_pending     (test_pending),
    .status_ready     (status_ready),
    .status_generation(status_generation),
    .status_seeds     (status_seeds),
    .status_segments  (status_segments),
    .status_overflows (status_overflows),
    .status_bad_seeds (status_bad_seeds),
    .status_events    (status_events),
    .status_test_state(status_test_state),
    .status_test_run  (status_test_run),
    .status_test_fail (status_test_fail),
    .status_first_fail(status_first_fail)
  );

  // configuration crossing, with the self-test start
  logic         test_request;
  logic         test_acknowledge;
  logic         test_run_load;
  logic [7:0]   test_run;

  config_cdc u_config_cdc (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .commit           (commit),
    .commit_generation(commit_generation),
    .staging_s0       (staging_s0),
    .staging_ds       (staging_ds),
    .staging_pitch    (staging_pitch),
    .staging_window   (staging_window),
    .staging_y_offset (staging_y_offset),
    .staging_x_layer  (staging_x_layer),
    .commit_pending   (commit_pending),
    .test_start       (test_start),
    .test_run_number  (test_run_number),
    .test_seen        (test_seen),
    .test_request     (test_request),
    .test_pending     (test_pending),
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .scan_en          (scan_en),
    .scan_idle        (scan_idle),
    .cfg_s0           (cfg_s0),
    .cfg_ds           (cfg_ds),
    .cfg_pitch        (cfg_pitch),
    .cfg_window       (cfg_window),
    .cfg_y_offset     (cfg_y_offset),
    .cfg_x_layer      (cfg_x_layer),
    .cfg_generation   (cfg_generation),
    .test_acknowledge (test_acknowledge),
    .test_run_load    (test_run_load),
    .cfg_test_run     (test_run)
  );

  // memory self-test
  logic [1:0]   test_state;
  logic [5:0]   test_fail;
  logic [17:0]  first_fail;

  mem_test u_mem_test (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .test_request    (test_request),
    .test_acknowledge(test_acknowledge),
    .run_load        (test_run_load),
    .ready           (ready),
    .writer_idle     (writer_idle),
    .road_idle       (road_idle),
    .pass_idle       (pass_idle),
    .test_hold       (test_hold),
    .test_select     (test_select),
    .a_enable        (test_a_enable),
    .a_road_enable   (test_a_road_enable),
    .a_address       (test_a_address),
    .a_data          (test_a_data),
    .b_enable        (test_b_enable),
    .b_road_enable   (test_b_road_enable),
    .b_write         (test_b_write),
    .b_address       (test_b_address),
    .b_data          (test_b_data),
    .expected        (test_expected),
    .mismatch        (test_mismatch),
    .state           (test_state),
    .fail            (test_fail),
    .first_fail      (first_fail)
  );

  // status crossing
  status_cdc u_status_cdc (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .scan_en             (scan_en),
    .count_event         (count_event),
    .count_seed          (count_seed),
    .count_bad_seed      (count_bad_seed),
    .count_overflow_wire (count_overflow_wire),
    .count_overflow_point(count_overflow_point),
    .count_segment       (count_segment),
    .ready               (ready),
    .generation_in_force (cfg_generation),
    .test_state          (test_state),
    .test_run            (test_run),
    .test_fail           (test_fail),
    .first_fail          (first_fail),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .status_ready        (status_ready),
    .status_generation   (status_generation),
    .status_seeds        (status_seeds),
    .status_segments     (status_segments),
    .status_overflows    (status_overflows),
    .status_bad_seeds    (status_bad_seeds),
    .status_events       (status_events),
    .status_test_state   (status_test_state),
    .status_test_run     (status_test_run),
    .status_test_fail    (status_test_fail),
    .status_first_fail   (status_first_fail)
  );

endmodule
