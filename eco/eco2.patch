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
