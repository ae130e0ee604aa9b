diff -ruN a/rtl/aoa_ring_node.sv b/rtl/aoa_ring_node.sv
--- a/rtl/aoa_ring_node.sv
+++ b/rtl/aoa_ring_node.sv
@@ -32,7 +32,7 @@
   localparam logic [15:0] BLOCK_ID = 16'hA0A4;
   localparam logic [3:0] FUNCTION_LEVEL = 4'd1;   // long_frame and REVISION present
   localparam logic [3:0] LAYOUT_REVISION = 4'd2;  // raised by each new layout
-  localparam logic [3:0] METAL_REVISION = 4'd0;   // raised by each metal-only release, cleared by a new layout
+  localparam logic [3:0] METAL_REVISION = 4'd1;   // raised by each metal-only release, cleared by a new layout
 
   localparam logic [1:0] COMMAND_WRITE = 2'd1;
   localparam logic [1:0] COMMAND_READ = 2'd2;
