diff -ruN a/rtl/aoa.sv b/rtl/aoa.sv
--- a/rtl/aoa.sv
+++ b/rtl/aoa.sv
@@ -77,6 +77,7 @@
   logic [3:0][63:0]   wr_data;
   logic               frame_end;
   frame_stats_t       stats;
+  logic               frame_long;
   logic [1:0]         ingest_noise_window;
 
   aoa_ingest u_ingest (
@@ -93,7 +94,8 @@
     .wr_addr(wr_addr),
     .wr_data(wr_data),
     .frame_end(frame_end),
-    .stats(stats)
+    .stats(stats),
+    .frame_long(frame_long)
   );
 
   // CONTROL
@@ -105,6 +107,7 @@
   logic               copy_bank;
   logic               proc_bank;
   frame_stats_t       proc_stats;
+  logic               proc_long;
   logic [3:0]         proc_seq;
   logic               search_start;
   logic               cov_start;
@@ -122,6 +125,7 @@
     .frame_start(frame_start),
     .frame_end(frame_end),
     .stats(stats),
+    .frame_long(frame_long),
     .search_done(search_done),
     .report_room(report_room),
     .meas_done(meas_done),
@@ -130,6 +134,7 @@
     .copy_bank(copy_bank),
     .proc_bank(proc_bank),
     .proc_stats(proc_stats),
+    .proc_long(proc_long),
     .proc_seq(proc_seq),
     .search_start(search_start),
     .cov_start(cov_start),
@@ -305,6 +310,7 @@
     .proc_seq(proc_seq),
     .solver_done(solver_done),
     .error_push(error_push),
+    .proc_long(proc_long),
     .rpt_ready(rpt_ready),
     .rpt_data(rpt_data),
     .rpt_valid(report_valid),
diff -ruN a/rtl/aoa_ctrl.sv b/rtl/aoa_ctrl.sv
--- a/rtl/aoa_ctrl.sv
+++ b/rtl/aoa_ctrl.sv
@@ -11,6 +11,7 @@
   input  logic          frame_start,
   input  logic          frame_end,
   input  frame_stats_t  stats,
+  input  logic          frame_long,
   input  logic          search_done,
   input  logic          report_room,
   input  logic          meas_done,
@@ -19,6 +20,7 @@
   output logic          copy_bank,
   output logic          proc_bank,
   output frame_stats_t  proc_stats,
+  output logic          proc_long,
   output logic [3:0]    proc_seq,
   output logic          search_start,
   output logic          cov_start,
@@ -108,9 +110,11 @@
   // STATISTICS COPIES
   logic         [1:0] stats_clk;
   frame_stats_t [1:0] bank_stats;
+  logic         [1:0] bank_long;
 
   for (genvar b = 0; b < 2; b++) begin : g_bank
     frame_stats_t copy;
+    logic         copy_long;
 
     aoa_clock_gate u_stats_gate (
       .clk(clk),
@@ -122,12 +126,15 @@
 
     always_ff @(posedge stats_clk[b]) begin
       copy <= stats;
+      copy_long <= frame_long;
     end
 
     assign bank_stats[b] = copy;
+    assign bank_long[b] = copy_long;
   end
 
   assign proc_stats = bank_stats[proc_bank];
+  assign proc_long = bank_long[proc_bank];
 
   // PHASES
   always_ff @(posedge clk) begin
diff -ruN a/rtl/aoa_ingest.sv b/rtl/aoa_ingest.sv
--- a/rtl/aoa_ingest.sv
+++ b/rtl/aoa_ingest.sv
@@ -15,7 +15,8 @@
   output logic [7:0]          wr_addr,
   output logic [3:0][63:0]    wr_data,
   output logic                frame_end,
-  output frame_stats_t        stats
+  output frame_stats_t        stats,
+  output logic                frame_long  // tap 512 reached without cir_last
 );
 
   // INPUT REGISTERS
@@ -96,6 +97,7 @@
   logic                   stage1_first;
   logic                   stage1_window;
   logic                   stage1_error;
+  logic                   stage1_long;
   logic [3:0][1:0][22:0]  stage1_outer;  // xh^2 above xl^2, per antenna and part
   logic [3:0][1:0][11:0]  stage1_cross;  // xh xl, signed
   logic [3:0][16:0]       stage1_magnitude;
@@ -114,6 +116,7 @@
     stage1_first <= tap_index == 10'd0;
     stage1_window <= in_window;
     stage1_error <= tap_index != 10'(TAPS - 1);
+    stage1_long <= tap_index[9];
   end
 
   always_ff @(posedge clk) begin
@@ -147,6 +150,7 @@
   logic                stage2_first;
   logic                stage2_window;
   logic                stage2_error;
+  logic                stage2_long;
   logic [3:0][23:0]    stage2_power;
   logic [1:0][16:0]    stage2_magnitude;
 
@@ -164,6 +168,7 @@
     stage2_first <= stage1_first;
     stage2_window <= stage1_window;
     stage2_error <= stage1_error;
+    stage2_long <= stage1_long;
   end
 
   always_ff @(posedge clk) begin
@@ -188,6 +193,7 @@
   logic        stage3_first;
   logic        stage3_window;
   logic        stage3_error;
+  logic        stage3_long;
   logic [23:0] stage3_power;
   logic [16:0] stage3_magnitude;
   logic [23:0] tap_power;
@@ -209,6 +215,7 @@
     stage3_first <= stage2_first;
     stage3_window <= stage2_window;
     stage3_error <= stage2_error;
+    stage3_long <= stage2_long;
     stage3_power <= tap_power;
     stage3_magnitude <= (stage2_magnitude[0] > stage2_magnitude[1]) ? stage2_magnitude[0] : stage2_magnitude[1];
   end
@@ -255,6 +262,7 @@
   always_ff @(posedge clk) begin
     if (stage3_end) begin
       frame_error <= stage3_error;
+      frame_long <= stage3_long;
     end
   end
 
diff -ruN a/rtl/aoa_report.sv b/rtl/aoa_report.sv
--- a/rtl/aoa_report.sv
+++ b/rtl/aoa_report.sv
@@ -13,6 +13,7 @@
   input  logic [3:0]      proc_seq,
   input  logic            solver_done,
   input  logic            error_push,
+  input  logic            proc_long,
   input  logic            rpt_ready,
   output logic [63:0]     rpt_data,
   output logic            rpt_valid,
@@ -63,6 +64,7 @@
   // WORD SEQUENCER
   logic       push;
   logic       push_error;
+  logic       push_long;
   logic [1:0] push_entry;
 
   always_ff @(posedge clk) begin
@@ -84,6 +86,12 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (error_push) begin
+      push_long <= proc_long;
+    end
+  end
+
   assign meas_done = push & (push_entry == 2'd3);
 
   // WORD
@@ -102,6 +110,10 @@
       word.power = entry_power[push_entry];
       word.residual = entry_residual[push_entry];
     end
+    // A frame-error word has no residual, so bit 0 of the field carries long_frame.
+    if (push_error) begin
+      word.residual[0] = push_long;
+    end
   end
 
   // FIFO
diff -ruN a/rtl/aoa_ring_node.sv b/rtl/aoa_ring_node.sv
--- a/rtl/aoa_ring_node.sv
+++ b/rtl/aoa_ring_node.sv
@@ -23,12 +23,14 @@
   localparam logic [7:0] ADDRESS_FRAMES = 8'h03;
   localparam logic [7:0] ADDRESS_FRAME_ERRORS = 8'h04;
   localparam logic [7:0] ADDRESS_NOISE = 8'h05;
+  localparam logic [7:0] ADDRESS_REVISION = 8'h06;
   localparam logic [7:0] ADDRESS_THRESHOLD = 8'h08;
   localparam logic [7:0] ADDRESS_OFFSET = 8'h0C;
   localparam logic [7:0] ADDRESS_CAL = 8'h10;
   localparam logic [7:0] ADDRESS_GEOM_U = 8'h20;
   localparam logic [7:0] ADDRESS_GEOM_V = 8'h26;
   localparam logic [15:0] BLOCK_ID = 16'hA0A4;
+  localparam logic [3:0] METAL_REVISION = 4'd1;  // raised by each metal-only release
 
   localparam logic [1:0] COMMAND_WRITE = 2'd1;
   localparam logic [1:0] COMMAND_READ = 2'd2;
@@ -55,6 +57,7 @@
   logic                frames_hit;
   logic                frame_errors_hit;
   logic                noise_hit;
+  logic                revision_hit;
   logic                threshold_hit;
   logic [ANTENNAS-1:0] offset_hit;
   logic [ANTENNAS-1:0] cal_re_hit;
@@ -121,6 +124,7 @@
     frames_hit = access_address == ADDRESS_FRAMES;
     frame_errors_hit = access_address == ADDRESS_FRAME_ERRORS;
     noise_hit = access_address == ADDRESS_NOISE;
+    revision_hit = access_address == ADDRESS_REVISION;
     threshold_hit = access_address == ADDRESS_THRESHOLD;
     for (int a = 0; a < ANTENNAS; a++) begin
       offset_hit[a] = access_address == ADDRESS_OFFSET + 8'(a);
@@ -240,6 +244,7 @@
     read_value |= {16{frames_hit}} & frames_shadow;
     read_value |= {16{frame_errors_hit}} & frame_errors_shadow;
     read_value |= {16{noise_hit}} & {3'd0, noise_shadow};
+    read_value |= {16{revision_hit}} & 16'(METAL_REVISION);
     read_value |= {16{threshold_hit}} & {2'd0, staging.noise_window, staging.peak_shift, staging.noise_factor};
     for (int a = 0; a < ANTENNAS; a++) begin
       read_value |= {16{offset_hit[a]}} & {10'd0, staging.offset[a]};
