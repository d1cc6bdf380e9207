diff --git a/rtl/vds_tile.v b/rtl/vds_tile.v
index 1b1b40f..9cfdd28 100644
--- a/rtl/vds_tile.v
+++ b/rtl/vds_tile.v
@@ -35,7 +35,6 @@ module vds_tile #(
   wire root_clk;
 
   wire init_busy;
-  wire batch_open;
   wire queue_busy;
   wire context_busy;
   wire table_empty;
@@ -51,7 +50,6 @@ module vds_tile #(
     .test_mode    (test_mode),
     .pt_valid     (pt_valid || pt_last),
     .init_busy    (init_busy),
-    .batch_open   (batch_open),
     .queue_busy   (queue_busy),
     .context_busy (context_busy),
     .table_busy   (!table_empty),
@@ -164,7 +162,7 @@ module vds_tile #(
     .pool_drops     (pool_drops),
     .sat_drops      (sat_drops),
     .context_busy   (context_busy),
-    .batch_open     (batch_open)
+    .batch_open     ()
   );
 
   // free lists
@@ -564,15 +562,20 @@ module vds_tile #(
   // the output queue runs on the ungated clock and must see root-domain
   // beats and events only in cycles that end with a root edge
   wire record_take;
+  wire record_single;
 
   assign record_take = record_valid && root_enable;
   assign walk_done   = record_take && record_last && record_ready;
 
+  // a voxel of one point leaves the divider without entering the queue, so
+  // the end beat counts only the records sent. The end beat has a zero count.
+  assign record_single = record_data[60:53] == 8'd1;
+
   vds_out_queue u_out_queue (
     .clk        (clk),
     .rst_n      (tile_rst_n),
     .test_mode  (test_mode),
-    .in_valid   (record_take),
+    .in_valid   (record_take && !record_single),
     .in_last    (record_last),
     .in_data    (record_data),
     .in_ready   (record_ready),
diff --git a/rtl/vds_tile_gate.v b/rtl/vds_tile_gate.v
index d688b6d..3c5968b 100644
--- a/rtl/vds_tile_gate.v
+++ b/rtl/vds_tile_gate.v
@@ -4,7 +4,6 @@ module vds_tile_gate (
   input  wire test_mode,
   input  wire pt_valid,
   input  wire init_busy,
-  input  wire batch_open,
   input  wire queue_busy,
   input  wire context_busy,
   input  wire table_busy,
@@ -29,7 +28,6 @@ module vds_tile_gate (
   // enable terms
   reg reset_term_q;
   reg init_term_q;
-  reg batch_term_q;
   reg queue_term_q;
   reg wake_term_q;
   reg work_term_q;
@@ -46,7 +44,6 @@ module vds_tile_gate (
   always @(posedge clk) begin
     if (!rst_n_q) begin
       init_term_q   <= 1'b0;
-      batch_term_q  <= 1'b0;
       queue_term_q  <= 1'b0;
       wake_term_q   <= 1'b0;
       work_term_q   <= 1'b0;
@@ -54,7 +51,6 @@ module vds_tile_gate (
       output_term_q <= 1'b0;
     end else begin
       init_term_q   <= init_busy;
-      batch_term_q  <= batch_open;
       queue_term_q  <= queue_busy;
       wake_term_q   <= pt_valid || (wake_term_q && !queue_term_q);
       work_term_q   <= context_busy || table_busy || leaf_busy || link_busy;
@@ -67,7 +63,7 @@ module vds_tile_gate (
     if (!rst_n_q) begin
       enable_q <= 1'b1;
     end else begin
-      enable_q <= reset_term_q || init_term_q || batch_term_q || queue_term_q
+      enable_q <= reset_term_q || init_term_q || queue_term_q
                   || wake_term_q || work_term_q || walk_term_q || output_term_q;
     end
   end
