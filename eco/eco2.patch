diff --git a/rtl/ahb_slave.sv b/rtl/ahb_slave.sv
index 6bf3917..74ac594 100644
--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -80,6 +80,7 @@ module ahb_slave #(
   logic signed [17:0]   last_slope;
   logic                 slope_invalid;
   logic                 window_invalid;
+  logic                 slope_zero;
   logic                 refuse;
   logic                 error_first;
   logic                 error_second;
@@ -158,9 +159,12 @@ module ahb_slave #(
     end
   end
 
+  // A ds of 0 gives every column the same slope, so it is refused like a bad window.
+  assign slope_zero = staging_ds == 12'd0;
+
   // The check reads only flops, since the staging registers already hold a
   // write made in the transfer just before the commit.
-  assign refuse = commit_pending | window_invalid | slope_invalid;
+  assign refuse = commit_pending | window_invalid | slope_invalid | slope_zero;
   assign commit = commit_phase & ~refuse;
   assign commit_generation = generation + 8'd1;
 
@@ -216,7 +220,7 @@ module ahb_slave #(
       hrdata[15:0] = x_layer[layer];
     end else begin
       case (address)
-        ADDRESS_STATUS[11:2]: hrdata = {8'd0, generation, status_generation, 6'd0, status_ready, commit_pending};
+        ADDRESS_STATUS[11:2]: hrdata = {8'd0, generation, status_generation, 6'd0, status_ready & ~test_busy, commit_pending};
         ADDRESS_SLOPE[11:2]: hrdata = {4'd0, staging_ds, 4'd0, staging_s0};
         ADDRESS_PITCH[11:2]: hrdata = {20'd0, staging_pitch};
         ADDRESS_WINDOW[11:2]: hrdata = {2'd0, staging_window[23:18], 2'd0, staging_window[17:12], 2'd0, staging_window[11:6], 2'd0, staging_window[5:0]};
diff --git a/model/gannet_model.py b/model/gannet_model.py
index cc60c7c..a8817cc 100644
--- a/model/gannet_model.py
+++ b/model/gannet_model.py
@@ -95,6 +95,8 @@ class Configuration:
         for pair, window in enumerate(self.windows):
             if not 1 <= window <= 32:
                 return f"window {pair} is {window}"
+        if self.ds == 0:
+            return "ds is 0, so every column has slope s0"
         last_slope = self.slope(self.num_columns - 1)
         if not -2048 <= last_slope <= 2047:
             return f"slope of the last column is {last_slope}"
@@ -660,3 +662,15 @@ def memory_test(faults=(), contents=None):
 
 def next_run_number(run):
     return run % 255 + 1
+
+
+# STATUS
+
+def test_busy(start_pending, compute_ready, state):
+    return start_pending or not compute_ready or state == RUNNING
+
+
+def status_word(commit_pending, compute_ready, busy, generation_in_force, generation):
+    # ready reads 0 while TEST_STATUS.busy reads 1, from release 2.3 on
+    ready = compute_ready and not busy
+    return int(commit_pending) | int(ready) << 1 | generation_in_force << 8 | generation << 16
diff --git a/tb/gannet_sf_tb.sv b/tb/gannet_sf_tb.sv
index e3c9926..955e496 100644
--- a/tb/gannet_sf_tb.sv
+++ b/tb/gannet_sf_tb.sv
@@ -44,6 +44,10 @@ module gannet_sf_tb;
   // period, so with ideal clocks that never happens and three is the exact figure.
   localparam int BUSY_AFTER_FINAL = 3;
   localparam int POLL_READS = 32;
+  localparam int READY_PAIRS = 16;
+  localparam int PENDING_READS = 16;
+  // After rst_n no snapshot is taken for 16 clk cycles, and the release passes two synchronizer flops.
+  localparam int RESET_QUIET_CYCLES = 18;
 
   // power window: cycles 1 to 255 of M1 in run 2, counted in access cycles from the first access
   localparam int WINDOW_FIRST_ACCESS = 3076 + 512 + 1;
@@ -485,6 +489,7 @@ module gannet_sf_tb;
   int          longest_hit_wait;
   bit          compute_up;
   real         compute_up_since;
+  real         rst_n_released_at;
   longint      history_latest;
   real         history_time [HISTORY];
   int          history_seeds [HISTORY];
@@ -968,6 +973,7 @@ module gannet_sf_tb;
   localparam int OP_TEST_FAIL_WAIT = 11;
   localparam int OP_TEST_RUNNING = 12;
   localparam int OP_TEST_RESET_WAIT = 13;
+  localparam int OP_READY_POLL = 14;
 
   bit          op_pending = 0;
   int          op_kind;
@@ -1076,6 +1082,21 @@ module gannet_sf_tb;
     status = op_status;
   endtask
 
+  // one list of STATUS and TEST_STATUS reads in turn
+  task automatic ready_check(input logic [7:0] run, input string what, output logic [31:0] status);
+    op_text = what;
+    operate(OP_READY_POLL, 12'(run), 32'h0);
+    status = op_status;
+  endtask
+
+  // lists of them until a STATUS read follows a read of busy at 0
+  task automatic ready_wait(input logic [7:0] run, input int limit, input int gap, input string what,
+                            output logic [31:0] status);
+    op_text = what;
+    operate(OP_READY_POLL, 12'(run), 32'h0100_0000 | 32'(gap) << 16 | 32'(limit));
+    status = op_status;
+  endtask
+
   // TEST_FAIL of an earlier run reads until TEST_STATUS shows this one
   task automatic test_wait_fail(input logic [7:0] run, input int limit, output logic [31:0] fail, output logic [31:0] status);
     test_wait_running(run, 400);
@@ -1102,15 +1123,21 @@ module gannet_sf_tb;
 
   task automatic serve_test_start();
     logic [7:0] expected;
+    int start;
     bus_count = 0;
     bus_read(ADDR_TEST_CONTROL);
     bus_read(ADDR_TEST_STATUS);
+    bus_read(ADDR_STATUS);
+    bus_read(ADDR_TEST_STATUS);
+    start = bus_count;
     bus_write(ADDR_TEST_CONTROL, random_word(3) | 32'h1);
     if (op_data[1]) begin
       bus_select[0] = 0;
     end else begin
       bus_read(ADDR_TEST_CONTROL);
       bus_read(ADDR_TEST_STATUS);
+      bus_read(ADDR_STATUS);
+      bus_read(ADDR_TEST_STATUS);
     end
     if (op_data[0]) begin
       start_window = 1;
@@ -1123,36 +1150,45 @@ module gannet_sf_tb;
     end
     ahb_run(0);
     check_test_status_word(bus_rdata[1]);
+    check_test_status_word(bus_rdata[3]);
+    judge_ready(bus_rdata[1], bus_rdata[2], bus_rdata[3], "before a start");
+    if (!op_data[1])
+      check_status_word(bus_rdata[2]);
+    if (bus_error[1] || bus_error[2] || bus_error[3])
+      mismatch("a read of the memory test registers or STATUS got ERROR");
     if (op_data[1]) begin
-      expected = next_run(bus_rdata[1][23:16]);
-      if (bus_error[1] || bus_error[2] || bus_rdata[1][12])
-        mismatch($sformatf("start got ERROR or TEST_STATUS %h showed busy before it", bus_rdata[1]));
+      expected = next_run(bus_rdata[3][23:16]);
+      if (bus_error[start] || bus_rdata[3][12])
+        mismatch($sformatf("start got ERROR or TEST_STATUS %h showed busy before it", bus_rdata[3]));
       op_result = 32'(expected);
       return;
     end
-    check_test_status_word(bus_rdata[4]);
-    if (bus_error[0] || bus_error[1] || bus_error[3] || bus_error[4])
-      mismatch("a read of the memory test registers got ERROR");
+    check_test_status_word(bus_rdata[start + 2]);
+    check_test_status_word(bus_rdata[start + 4]);
+    check_status_word(bus_rdata[start + 3]);
+    judge_ready(bus_rdata[start + 2], bus_rdata[start + 3], bus_rdata[start + 4], "after a start");
+    if (bus_error[0] || bus_error[start + 1] || bus_error[start + 2] || bus_error[start + 3] || bus_error[start + 4])
+      mismatch("a read of the memory test registers or STATUS got ERROR");
     if (op_data[0]) begin
-      expected = next_run(bus_rdata[1][23:16]);
-      if (bus_rdata[1][12])
-        mismatch($sformatf("TEST_STATUS %h before a start that should be taken", bus_rdata[1]));
-      if (bus_error[2])
-        mismatch($sformatf("start got ERROR with TEST_STATUS %h", bus_rdata[1]));
-      if (bus_rdata[3] !== 32'(expected))
-        mismatch($sformatf("TEST_CONTROL reads %h directly after a start, expected run %0d", bus_rdata[3], expected));
-      if (bus_rdata[4][12] !== 1'b1)
-        mismatch($sformatf("TEST_STATUS %h directly after a start, expected busy", bus_rdata[4]));
+      expected = next_run(bus_rdata[3][23:16]);
+      if (bus_rdata[3][12])
+        mismatch($sformatf("TEST_STATUS %h before a start that should be taken", bus_rdata[3]));
+      if (bus_error[start])
+        mismatch($sformatf("start got ERROR with TEST_STATUS %h", bus_rdata[3]));
+      if (bus_rdata[start + 1] !== 32'(expected))
+        mismatch($sformatf("TEST_CONTROL reads %h directly after a start, expected run %0d", bus_rdata[start + 1], expected));
+      if (bus_rdata[start + 2][12] !== 1'b1)
+        mismatch($sformatf("TEST_STATUS %h directly after a start, expected busy", bus_rdata[start + 2]));
       op_result = 32'(expected);
     end else begin
-      if (!bus_rdata[1][12])
-        mismatch($sformatf("TEST_STATUS %h before a start that should get ERROR", bus_rdata[1]));
-      if (!bus_error[2])
-        mismatch($sformatf("start accepted while TEST_STATUS %h shows busy", bus_rdata[1]));
-      if (bus_rdata[3] !== bus_rdata[0])
-        mismatch($sformatf("TEST_CONTROL went from %h to %h on a start that got ERROR", bus_rdata[0], bus_rdata[3]));
-      if (bus_rdata[4][12] !== 1'b1)
-        mismatch($sformatf("TEST_STATUS %h after a start that got ERROR, expected busy", bus_rdata[4]));
+      if (!bus_rdata[3][12])
+        mismatch($sformatf("TEST_STATUS %h before a start that should get ERROR", bus_rdata[3]));
+      if (!bus_error[start])
+        mismatch($sformatf("start accepted while TEST_STATUS %h shows busy", bus_rdata[3]));
+      if (bus_rdata[start + 1] !== bus_rdata[0])
+        mismatch($sformatf("TEST_CONTROL went from %h to %h on a start that got ERROR", bus_rdata[0], bus_rdata[start + 1]));
+      if (bus_rdata[start + 2][12] !== 1'b1)
+        mismatch($sformatf("TEST_STATUS %h after a start that got ERROR, expected busy", bus_rdata[start + 2]));
       op_result = bus_rdata[0];
     end
   endtask
@@ -1237,11 +1273,14 @@ module gannet_sf_tb;
     end
   endtask
 
-  // Once STATUS.ready has read 0 after rst_n, every snapshot is later than the reset and ready rises
-  // only once, so each TEST_STATUS read is judged against the STATUS reads on either side of it.
+  // STATUS.ready also reads 0 while a start is pending, so the reads begin once every snapshot is later
+  // than rst_n. From then on ready rises only once, and each TEST_STATUS read is judged against the
+  // STATUS reads on either side of it.
   task automatic serve_test_reset_wait();
     int reads;
     bit tried;
+    while ($realtime < rst_n_released_at + RESET_QUIET_CYCLES * clk_period + SNAPSHOT_WAIT * hclk_period)
+      @(posedge hclk);
     reads = 0;
     do begin
       single_transfer(0, ADDR_STATUS, 32'h0);
@@ -1329,6 +1368,74 @@ module gannet_sf_tb;
       mismatch($sformatf("TEST_FAIL changed from %h to %h after its first fail", op_result, bus_rdata[1]));
   endtask
 
+  // STATUS.ready against TEST_STATUS.busy
+  // busy falls at most once between two reads one hclk cycle apart, and rises only with a start. A STATUS
+  // read between two reads of the same busy must read ready as its inverse. Between busy at 1 and busy at 0
+  // it may read either, and a run of the self-test must see both, so that ready is held to the cycle in
+  // which busy falls.
+  int ready_with_fall = 0;
+  int ready_before_fall = 0;
+
+  task automatic judge_ready(input logic [31:0] earlier, input logic [31:0] status, input logic [31:0] later,
+                             input string what);
+    if ($isunknown(status[1]))
+      mismatch($sformatf("STATUS %h %s has an unknown ready bit", status, what));
+    if (earlier[12] === later[12]) begin
+      if (status[1] !== !earlier[12])
+        mismatch($sformatf("STATUS %h %s, between two reads of TEST_STATUS %h and %h", status, what, earlier, later));
+    end else if (earlier[12] === 1'b1) begin
+      if (status[1])
+        ready_with_fall++;
+      else
+        ready_before_fall++;
+    end
+  endtask
+
+  task automatic serve_ready_poll();
+    logic [7:0] run;
+    int limit;
+    int gap;
+    int polls;
+    bit idle_seen;
+    run = op_addr[7:0];
+    limit = int'(op_data[15:0]);
+    gap = int'(op_data[23:16]);
+    polls = 0;
+    op_seen_running = 0;
+    forever begin
+      bus_count = 0;
+      bus_read(ADDR_TEST_STATUS);
+      repeat (READY_PAIRS) begin
+        bus_read(ADDR_STATUS);
+        bus_read(ADDR_TEST_STATUS);
+      end
+      ahb_run(0);
+      idle_seen = 0;
+      for (int index = 0; index < bus_count; index++) begin
+        if (bus_error[index])
+          mismatch($sformatf("read of %h got ERROR", bus_addr[index]));
+        if (index % 2 == 0) begin
+          check_test_status_word(bus_rdata[index]);
+          if (bus_rdata[index][23:16] == run && bus_rdata[index][9:8] == RUNNING)
+            op_seen_running = 1;
+        end else begin
+          check_status_word(bus_rdata[index]);
+          judge_ready(bus_rdata[index - 1], bus_rdata[index], bus_rdata[index + 1], op_text);
+          if (!bus_rdata[index - 1][12])
+            idle_seen = 1;
+        end
+      end
+      op_status = bus_rdata[bus_count - 1];
+      if (!op_data[24] || idle_seen)
+        break;
+      polls++;
+      if (polls > limit)
+        give_up($sformatf("TEST_STATUS %h still busy after %0d lists of reads %s", op_status, polls, op_text));
+      if (op_status[12])
+        hclk_cycles(gap);
+    end
+  endtask
+
   task automatic single_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data);
     bus_count = 0;
     bus_add(write, addr, data);
@@ -1403,6 +1510,8 @@ module gannet_sf_tb;
         serve_test_fail_wait();
       OP_TEST_RESET_WAIT:
         serve_test_reset_wait();
+      OP_READY_POLL:
+        serve_ready_poll();
       default:
         give_up("unknown register operation");
     endcase
@@ -1513,6 +1622,7 @@ module gannet_sf_tb;
     compute_gen = 0;
     #(2.0 * clk_period);
     rst_n = 1'b1;
+    rst_n_released_at = $realtime;
   endtask
 
   // both asserted at once, each for its own minimum; returns where hresetn rises
@@ -1527,6 +1637,7 @@ module gannet_sf_tb;
       begin
         #(2.0 * clk_period);
         rst_n = 1'b1;
+        rst_n_released_at = $realtime;
         if (restart_streams)
           start_streams(0, event_count, 1);
       end
@@ -1762,12 +1873,25 @@ module gannet_sf_tb;
     reg_write(addr, saved);
   endtask
 
+  // STATUS reads in a list from index first on, up to the last that reads pending
+  function automatic int pending_reads(input int first);
+    int count;
+    count = 0;
+    for (int index = first; index < bus_count; index++)
+      if (bus_rdata[index][0])
+        count = index - first + 1;
+    return count;
+  endfunction
+
   function automatic logic [31:0] slope_word(input int s0, input int ds);
     return {4'h0, 12'(ds), 4'h0, 12'(s0)};
   endfunction
 
   task automatic check_commit_rules();
     logic [31:0] status;
+    logic [31:0] saved_slope;
+    int pending_refused;
+    int pending_alone;
     int largest;
     int step;
     int first;
@@ -1804,7 +1928,70 @@ module gannet_sf_tb;
     expect_refused(ADDR_SLOPE, slope_word(0, -2048), "with ds = -2048");
     expect_refused(ADDR_SLOPE, slope_word(-2048, 2047), "with s0 = -2048 and ds = 2047");
     expect_refused(ADDR_SLOPE, slope_word(2047, 2047), "with s0 = 2047 and ds = 2047");
-    expect_accepted(ADDR_SLOPE, slope_word(0, 0), "with s0 = 0 and ds = 0");
+
+    // a ds of 0 is refused whatever s0, also when SLOPE is written with s0 alone, and each single bit
+    // of ds that the slope range lets stand alone makes a step
+    expect_refused(ADDR_SLOPE, slope_word(0, 0), "with s0 = 0 and ds = 0");
+    expect_refused(ADDR_SLOPE, slope_word(-2048, 0), "with s0 = -2048 and ds = 0");
+    expect_refused(ADDR_SLOPE, slope_word(2047, 0), "with s0 = 2047 and ds = 0");
+    expect_refused(ADDR_SLOPE, 32'h0000_0400, "with SLOPE written as s0 = 1024 alone");
+    expect_refused(ADDR_SLOPE, 32'hf000_fc40, "with s0 = -960 and bits set only outside s0 and ds");
+    for (int bit_index = 0; (num_columns - 1) << bit_index <= 4095; bit_index++)
+      expect_accepted(ADDR_SLOPE, slope_word(-2048, 1 << bit_index), $sformatf("with s0 = -2048 and ds = %0d", 1 << bit_index));
+
+    // ds = 0 written while a commit is pending: ERROR, the pending commit is adopted with its own
+    // generation, and pending falls when it does in the same list with a read in place of the refused
+    // commit; then the same staging is still refused
+    reg_read(ADDR_SLOPE, saved_slope);
+    bus_count = 0;
+    bus_write(ADDR_COMMIT, 32'h1);
+    bus_write(ADDR_SLOPE, 32'h0000_0400);
+    bus_write(ADDR_COMMIT, 32'h1);
+    repeat (PENDING_READS)
+      bus_read(ADDR_STATUS);
+    ahb_run(0);
+    if (bus_error[0] || bus_error[1])
+      mismatch("commit or SLOPE write before a commit with ds = 0 got ERROR");
+    if (!bus_error[0])
+      fabric_gen++;
+    if (!bus_error[2]) begin
+      mismatch("commit with ds = 0 accepted while another was pending");
+      fabric_gen++;
+    end
+    for (int index = 3; index < bus_count; index++)
+      check_status_word(bus_rdata[index]);
+    if (bus_rdata[3][0] !== 1'b1)
+      mismatch($sformatf("STATUS %h after a commit with ds = 0 behind a pending one, expected pending", bus_rdata[3]));
+    pending_refused = pending_reads(3);
+    wait_adopted();
+    commit(0, "with ds = 0 once nothing is pending");
+    read_status(status);
+    if (status[0])
+      mismatch("STATUS.pending set by a commit with ds = 0");
+    reg_check(ADDR_SLOPE, 32'h0000_0400);
+    reg_write(ADDR_SLOPE, saved_slope);
+
+    bus_count = 0;
+    bus_write(ADDR_COMMIT, 32'h1);
+    bus_write(ADDR_SLOPE, saved_slope);
+    repeat (PENDING_READS + 1)
+      bus_read(ADDR_STATUS);
+    ahb_run(0);
+    if (bus_error[0])
+      mismatch("commit refused after SLOPE was written again");
+    else
+      fabric_gen++;
+    for (int index = 2; index < bus_count; index++)
+      check_status_word(bus_rdata[index]);
+    pending_alone = pending_reads(3);
+    if (bus_rdata[bus_count - 1][0] !== 1'b0 || pending_refused == PENDING_READS)
+      give_up("STATUS.pending did not fall within the reads after a commit");
+    $display("STATUS.pending read 1 in %0d cycles with a commit with ds = 0 behind it, and in %0d without",
+             pending_refused, pending_alone);
+    if (pending_refused > pending_alone + 1 || pending_alone > pending_refused + 1)
+      mismatch($sformatf("STATUS.pending read 1 in %0d cycles with a commit with ds = 0 behind it, but in %0d without",
+                         pending_refused, pending_alone));
+    wait_adopted();
 
     // a second commit in the data phase of the first, and one a cycle later
     bus_count = 0;
@@ -1883,6 +2070,9 @@ module gannet_sf_tb;
     bus_write(ADDR_COMMIT, 32'h1);
     bus_write(ADDR_SLOPE, set_b[0] ^ 32'h0000_0001);
     bus_write(ADDR_COMMIT, 32'h1);
+    bus_write(ADDR_SLOPE, set_b[0] & 32'h0000_0fff);
+    bus_write(ADDR_COMMIT, 32'h1);
+    bus_read(ADDR_STATUS);
     ahb_run(0);
     if (bus_error[0])
       mismatch("commit of set B refused");
@@ -1892,6 +2082,12 @@ module gannet_sf_tb;
       mismatch("second commit accepted while set B was pending");
       fabric_gen++;
     end
+    if (!bus_error[4]) begin
+      mismatch("commit with ds = 0 accepted while set B was pending");
+      fabric_gen++;
+    end
+    check_status_word(bus_rdata[5]);
+    $display("STATUS %h after a commit with ds = 0 behind set B", bus_rdata[5]);
     bus_count = 0;
     bus_write(ADDR_WINDOW, 32'h0);
     bus_write(ADDR_COMMIT, 32'h1);
@@ -1919,6 +2115,7 @@ module gannet_sf_tb;
     // refused commits while roads run change nothing
     expect_refused(ADDR_WINDOW, (set_b[2] & 32'hffff_ffc0) | 32'd33, "with window 0 at 33 during traffic");
     expect_refused(ADDR_SLOPE, slope_word(2047, 1), "with the slope range exceeded during traffic");
+    expect_refused(ADDR_SLOPE, set_b[0] & 32'h0000_0fff, "with SLOPE written as set B's s0 alone during traffic");
 
     wait_streams_done(case_cycle_limit(0, event_count));
     clk_cycles(64);
@@ -1984,6 +2181,7 @@ module gannet_sf_tb;
     read_status(status);
     if (status[1])
       mismatch($sformatf("STATUS %h shows ready during the scrub", status));
+    ready_check(8'd0, "during the scrub after rst_n", status);
     read_counters();
     foreach (counter_value[index])
       if (counter_value[index] !== 16'h0)
@@ -2000,6 +2198,9 @@ module gannet_sf_tb;
     if (roads_accepted > 0)
       mismatch("a seed was taken before the pending commit was adopted");
     wait_hit_ready_after_rst_n();
+    ready_wait(8'd0, 100, 0, "once the scrub after rst_n has ended", status);
+    if (status !== 32'h0)
+      mismatch($sformatf("TEST_STATUS %h once busy fell after rst_n, expected run 0 not run", status));
 
     wait_streams_done(case_cycle_limit(0, event_count));
     clk_cycles(64);
@@ -2116,6 +2317,9 @@ module gannet_sf_tb;
     if (bus_rdata[2] !== staging_initial[1])
       mismatch($sformatf("PITCH reads %h after hresetn, expected its reset value", bus_rdata[2]));
     check_status_word(bus_rdata[3]);
+    ready_wait(8'd0, 100, 0, "after hresetn in mid-traffic", status);
+    if (status !== 32'h0)
+      mismatch($sformatf("TEST_STATUS %h once busy fell after hresetn, expected run 0 not run", status));
 
     // the compute side kept its set
     hclk_cycles(SNAPSHOT_WAIT);
@@ -2142,9 +2346,15 @@ module gannet_sf_tb;
     hresetn = 1'b1;
     $display("hresetn pulsed at cycle %0d during run %0d", cycle, run);
     check_test_registers_cleared(1, 1);
+    ready_check(run, $sformatf("after hresetn during run %0d", run), status);
+    if (status[9:8] !== RUNNING || status[23:16] !== run)
+      mismatch($sformatf("TEST_STATUS %h after hresetn, expected run %0d running", status, run));
     test_wait(run, 3000, 4, status);
     plant_faults(-1);
     check_test_done(SCENARIO_PORT_B_PIN, run, status, 1);
+    ready_check(run, $sformatf("after run %0d ended with a fail", run), previous);
+    if (previous !== status)
+      mismatch($sformatf("TEST_STATUS went from %h to %h after run %0d ended", status, previous, run));
     start_window = 0;
 
     // the case again from its start, after a fresh commit, with starts that the traffic refuses and
@@ -2587,6 +2797,7 @@ module gannet_sf_tb;
   // start runs the first test. The segment of the point before waits at seg_data through each start.
   task automatic start_sweep(output logic [7:0] run);
     logic [31:0] status;
+    logic [31:0] ended;
     logic [7:0]  other;
     longint      distance;
     bit          ran;
@@ -2628,6 +2839,9 @@ module gannet_sf_tb;
         if (!bus_error[0] || bus_rdata[1] !== 32'(run))
           mismatch($sformatf("write without bit 0 during run %0d: %s, TEST_CONTROL then %h", run,
                              bus_error[0] ? "ERROR" : "OKAY", bus_rdata[1]));
+        ready_check(run, $sformatf("during run %0d", run), status);
+        if (!op_seen_running)
+          mismatch($sformatf("TEST_STATUS %h during run %0d, expected it running", status, run));
       end
       test_wait(run, 3000, 4, status);
       if (watched_taken_at >= 0 && hit_closed_at >= 0 && watched_taken_at <= hit_closed_at) begin
@@ -2644,6 +2858,9 @@ module gannet_sf_tb;
         window_wanted = 0;
         ran = 1;
       end
+      ready_check(run, $sformatf("after start %0d ended", run), ended);
+      if (ended !== status)
+        mismatch($sformatf("TEST_STATUS went from %h to %h after start %0d ended", status, ended, run));
       start_window = 0;
       if (watched_taken_at < 0 && !ran)
         mismatch($sformatf("start %0d was refused, but the hit offered with it was not taken", run));
@@ -2672,6 +2889,9 @@ module gannet_sf_tb;
     configure_set_a();
     wait_hit_ready_after_rst_n();
     clk_cycles(8);
+    ready_wait(8'd0, 100, 0, "before the first test", status);
+    if (status !== 32'h0)
+      mismatch($sformatf("TEST_STATUS %h before the first test, expected run 0 not run", status));
     start_sweep(run);
 
     // E2: a second run in a row, with faults on the memories' pins and a commit while it runs
@@ -2681,7 +2901,7 @@ module gannet_sf_tb;
     commit(1, "during a memory test");
     wait_adopted();
     gen_a = compute_gen;
-    test_wait(run, 3000, 4, status);
+    ready_wait(run, 3000, 4, $sformatf("until run %0d ends", run), status);
     plant_faults(-1);
     check_test_done(SCENARIO_TWO_RUNS, run, status, 1);
     start_window = 0;
@@ -2727,7 +2947,10 @@ module gannet_sf_tb;
     do begin
       previous = run;
       test_start(1, run);
-      test_wait(run, 200, 0, status);
+      if (starts % 2 == 0)
+        test_wait(run, 200, 0, status);
+      else
+        ready_wait(run, 200, 0, $sformatf("until refused start %0d ends", run), status);
       check_refused(run, status, 1, run == 8'd255 || run == 8'd1);
       start_window = 0;
       starts++;
@@ -2739,6 +2962,10 @@ module gannet_sf_tb;
     if (busy_longest != BUSY_AFTER_FINAL)
       mismatch($sformatf("busy fell at most %0d hclk cycles after a run's final state reached TEST_STATUS, not %0d",
                          busy_longest, BUSY_AFTER_FINAL));
+    $display("STATUS.ready read 1 in the cycle in which busy fell %0d times, and 0 in the cycle before %0d times",
+             ready_with_fall, ready_before_fall);
+    if (ready_with_fall == 0 || ready_before_fall == 0)
+      mismatch("STATUS.ready was not read both in the cycle in which busy fell and in the cycle before");
     finish_event(index);
     deliver_segments();
     wait_streams_done(3000);
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 0ce3eb6..c9f03d5 100755
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -972,7 +972,10 @@ def check_columns(grid, edges):
 
 def random_configuration(rng, wild):
     s0 = rng.randint(-2048, 2047)
-    ds = rng.randint(-((2048 + s0) // (NUM_COLUMNS - 1)), (2047 - s0) // (NUM_COLUMNS - 1))
+    # a step of 0 is refused
+    ds = 0
+    while ds == 0:
+        ds = rng.randint(-((2048 + s0) // (NUM_COLUMNS - 1)), (2047 - s0) // (NUM_COLUMNS - 1))
     windows = tuple(rng.randint(1, 32) for _ in range(4))
     if wild:
         pitch = rng.randint(0, 4095)
diff --git a/tests/test_model.py b/tests/test_model.py
index 8f9796d..64ce255 100755
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -125,6 +125,23 @@ class HandCases(unittest.TestCase):
         self.assertEqual(first.counts[0][0], 0)
         self.assertEqual(first.best_peak, 0)
 
+    def test_zero_step_refused(self):
+        # every column would have slope s0, whatever s0 is
+        for s0 in (-2048, -960, 0, 1024, 2047):
+            configuration = model.Configuration.decode(registers(s0=s0, ds=0))
+            self.assertEqual(configuration.refusal(), "ds is 0, so every column has slope s0")
+        for ds in (1, -1, 256):
+            self.assertIsNone(model.Configuration.decode(registers(s0=-2048 if ds > 0 else 2047, ds=ds)).refusal())
+
+        # SLOPE written with s0 alone, also with bits set outside both fields
+        for word in (0x0000_0400, 0xF000_F400):
+            written = model.apply_writes(model.reset_registers(), [(model.SLOPE, word)])
+            configuration = model.Configuration.decode(written)
+            self.assertEqual((configuration.s0, configuration.ds), (1024, 0))
+            self.assertIsNotNone(configuration.refusal())
+            with self.assertRaises(ValueError):
+                model.run(event([(0, 0, 0)]), [seed(0, 3)], written)
+
     def test_events_and_counters(self):
         words = [
             model.hit_word(0, 5, 100),
@@ -281,6 +298,21 @@ class MemoryTest(unittest.TestCase):
         found, _ = first_fail([fault(model.DATA_BRIDGE, 5, value=0, port=1, bit=22)])
         self.assertEqual(found, (5, 1, 1, 1, 0))
 
+    def test_ready_while_busy(self):
+        self.assertFalse(model.test_busy(False, True, model.DONE))
+        self.assertFalse(model.test_busy(False, True, model.REFUSED))
+        cases = [(True, True, model.NOT_RUN), (False, True, model.RUNNING), (False, False, model.NOT_RUN),
+                 (True, False, model.DONE)]
+        for start_pending, compute_ready, state in cases:
+            busy = model.test_busy(start_pending, compute_ready, state)
+            self.assertTrue(busy)
+            self.assertEqual(model.status_word(True, compute_ready, busy, 7, 9), 0x0009_0701)
+
+        self.assertEqual(model.status_word(False, True, False, 7, 9), 0x0009_0702)
+
+        # release 2.2 read ready 1 here, a test running on a compute side out of reset
+        self.assertEqual(model.status_word(False, True, model.test_busy(False, True, model.RUNNING), 7, 9), 0x0009_0700)
+
     def test_run_numbers(self):
         self.assertEqual([model.next_run_number(run) for run in (0, 1, 254, 255)], [1, 2, 255, 1])
 
