diff -ruN a/tb/aoa_tb.sv b/tb/aoa_tb.sv
--- a/tb/aoa_tb.sv
+++ b/tb/aoa_tb.sv
@@ -59,9 +59,9 @@
   localparam logic [7:0]  ADDRESS_CAL_RE0      = 8'h10;
   localparam logic [7:0]  ADDRESS_G_U0         = 8'h20;
   localparam logic [15:0] ID_VALUE             = 16'ha0a4;
-  // Changed expectation of release 1.6: REVISION reads 0x0120 (function level 1, layout revision 2, metal
-  // revision 0). Release 1.5 read 0x0110.
-  localparam logic [15:0] REVISION_VALUE       = 16'h0120;
+  // Changed expectation of release 1.6.1: REVISION reads 0x0121 (function level 1, layout revision 2, metal
+  // revision 1). Release 1.6 read 0x0120 and release 1.5 0x0110.
+  localparam logic [15:0] REVISION_VALUE       = 16'h0121;
 
   localparam int BUSY = 0;
   localparam int DEFERRED = 1;
