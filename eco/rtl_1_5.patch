diff -ruN a/rtl/aoa_ring_node.sv b/rtl/aoa_ring_node.sv
--- a/rtl/aoa_ring_node.sv
+++ b/rtl/aoa_ring_node.sv
@@ -30,7 +30,9 @@
   localparam logic [7:0] ADDRESS_GEOM_U = 8'h20;
   localparam logic [7:0] ADDRESS_GEOM_V = 8'h26;
   localparam logic [15:0] BLOCK_ID = 16'hA0A4;
-  localparam logic [3:0] METAL_REVISION = 4'd1;  // raised by each metal-only release
+  localparam logic [3:0] FUNCTION_LEVEL = 4'd1;   // long_frame and REVISION present
+  localparam logic [3:0] LAYOUT_REVISION = 4'd1;  // raised by each new layout
+  localparam logic [3:0] METAL_REVISION = 4'd0;   // raised by each metal-only release, cleared by a new layout
 
   localparam logic [1:0] COMMAND_WRITE = 2'd1;
   localparam logic [1:0] COMMAND_READ = 2'd2;
@@ -244,7 +246,7 @@
     read_value |= {16{frames_hit}} & frames_shadow;
     read_value |= {16{frame_errors_hit}} & frame_errors_shadow;
     read_value |= {16{noise_hit}} & {3'd0, noise_shadow};
-    read_value |= {16{revision_hit}} & 16'(METAL_REVISION);
+    read_value |= {16{revision_hit}} & {4'd0, FUNCTION_LEVEL, LAYOUT_REVISION, METAL_REVISION};
     read_value |= {16{threshold_hit}} & {2'd0, staging.noise_window, staging.peak_shift, staging.noise_factor};
     for (int a = 0; a < ANTENNAS; a++) begin
       read_value |= {16{offset_hit[a]}} & {10'd0, staging.offset[a]};
