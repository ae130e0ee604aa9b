diff -ruN a/rtl/aoa_config_cdc.sv b/rtl/aoa_config_cdc.sv
--- a/rtl/aoa_config_cdc.sv
+++ b/rtl/aoa_config_cdc.sv
@@ -42,7 +42,7 @@
   logic [15:0] frames;
   logic [15:0] frame_errors;
   logic        stat_req_seen;
-  logic [3:0]  status_holdoff;
+  logic [4:0]  status_holdoff;
   logic        snapshot_capture;
 
   logic [31:0] noise_sum;
@@ -220,17 +220,18 @@
     .q(stat_req_seen)
   );
 
-  // After a core reset the acknowledge stays low for 15 more cycles, more than a ring cycle, so that the ring sees
-  // it fall before a new snapshot is taken. A shorter gap could let the ring copy the snapshot as it changes.
+  // After a core reset the acknowledge stays low for 31 more cycles, so that a ring copy of the old snapshot, which
+  // can come up to two ring cycles after the acknowledge falls, has ended before a new snapshot is loaded. The count
+  // covers that window while clk runs less than 18 times as fast as ring_clk.
   always_ff @(posedge clk) begin
     if (rst) begin
-      status_holdoff <= 4'd15;
-    end else if (status_holdoff != 4'd0) begin
-      status_holdoff <= status_holdoff - 4'd1;
+      status_holdoff <= 5'd31;
+    end else if (status_holdoff != 5'd0) begin
+      status_holdoff <= status_holdoff - 5'd1;
     end
   end
 
-  assign snapshot_capture = stat_req_seen & ~stat_ack & (status_holdoff == 4'd0);
+  assign snapshot_capture = stat_req_seen & ~stat_ack & (status_holdoff == 5'd0);
 
   always_ff @(posedge clk) begin
     if (rst) begin
