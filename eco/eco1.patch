diff --git a/rtl/coarse_scan.sv b/rtl/coarse_scan.sv
index aff4641..e848078 100644
--- a/rtl/coarse_scan.sv
+++ b/rtl/coarse_scan.sv
@@ -160,7 +160,7 @@ module coarse_scan (
     assign scan_idle = state == STATE_IDLE;
     assign count_seed = state == STATE_ACCEPTED;
     assign event_release = ((state == STATE_ACCEPTED) & no_road) | ((state == STATE_COPY) & copy_done & seed_last);
-    assign count_bad_seed = start & (seed_word[19:17] == 3'd0);
+    assign count_bad_seed = start & (seed_word[19:16] < 4'd3);
 
     // read sequencers, one per hit memory
     always_comb begin
diff --git a/rtl/pass_control.sv b/rtl/pass_control.sv
index 70d7744..d466956 100644
--- a/rtl/pass_control.sv
+++ b/rtl/pass_control.sv
@@ -151,7 +151,7 @@ module pass_control (
       buffer <= road_buffer;
       seed_id <= road_seed_id;
       generation <= road_generation;
-      bad_k <= road_k < 4'd2;
+      bad_k <= road_k < 4'd3;
       empty <= road_count == 9'd0;
     end
 
@@ -169,7 +169,7 @@ module pass_control (
   always_ff @(posedge clk) begin
     if (road_ready) begin
       pass_edge <= {{8{road_lo[15]}}, road_lo};
-      pass_exponent <= (road_k < 4'd2) ? 4'd2 : road_k;
+      pass_exponent <= (road_k < 4'd3) ? 4'd3 : road_k;
     end else if (phase == UPDATE) begin
       pass_edge <= pass_edge + edge_offset;
       pass_exponent <= pass_exponent - 4'd1;
