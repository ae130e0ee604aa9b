diff -ruN a/rtl/aoa.sv b/rtl/aoa.sv
--- a/rtl/aoa.sv
+++ b/rtl/aoa.sv
@@ -144,7 +144,7 @@
   logic               cfg_ack;
   logic               stat_req;
   logic               stat_ack;
-  logic [32:0]        stat_snapshot;
+  logic [45:0]        stat_snapshot;
   config_t            proc_config;
   /* verilator lint_off UNUSEDSIGNAL */
   logic               core_default;  // reaches the ring in the status snapshot
@@ -182,6 +182,8 @@
     .wr_bank(wr_bank),
     .meas_done(meas_done),
     .frame_error_pulse(frame_error_pulse),
+    .proc_noise_sum(proc_stats.noise_sum),
+    .proc_seq(proc_seq),
     .proc_config(proc_config),
     .ingest_noise_window(ingest_noise_window),
     .core_default(core_default)
diff -ruN a/rtl/aoa_config_cdc.sv b/rtl/aoa_config_cdc.sv
--- a/rtl/aoa_config_cdc.sv
+++ b/rtl/aoa_config_cdc.sv
@@ -11,13 +11,15 @@
   output logic        cfg_ack,
   input  logic        stat_req,
   output logic        stat_ack,
-  output logic [32:0] stat_snapshot,  // core_default, frames, frame errors
+  output logic [45:0] stat_snapshot,  // noise, core_default, frames, frame errors
   input  logic        copy_load,
   input  logic        copy_bank,
   input  logic        proc_bank,
   input  logic        wr_bank,
   input  logic        meas_done,
   input  logic        frame_error_pulse,
+  input  logic [31:0] proc_noise_sum,
+  input  logic [3:0]  proc_seq,
   output config_t     proc_config,
   output logic [1:0]  ingest_noise_window,
   output logic        core_default
@@ -43,6 +45,18 @@
   logic [3:0]  status_holdoff;
   logic        snapshot_capture;
 
+  logic [31:0] noise_sum;
+  logic [34:0] noise_energy;    // 5 noise_sum
+  logic [36:0] noise_padded;
+  logic [5:0]  noise_length_next;
+  logic [1:0]  noise_fraction_next;
+  logic [5:0]  noise_length;
+  logic [1:0]  noise_fraction;
+  logic [7:0]  noise_code_next;
+  logic        noise_good;
+  logic [7:0]  noise_code;
+  logic [3:0]  noise_seq;
+
   // REQUEST
   // The request is a level of the four-phase configuration handshake.
   aoa_sync u_cfg_req_sync (
@@ -156,6 +170,48 @@
     end
   end
 
+  // NOISE CODE
+  // The statistics and the bank copy of a measurement hold from its start to its fourth report word, so the code is
+  // formed over three register stages, which add no latency.
+  always_ff @(posedge clk) begin
+    noise_sum <= proc_noise_sum;
+    noise_energy <= {1'b0, noise_sum, 2'b00} + {3'b000, noise_sum};
+    noise_length <= noise_length_next;
+    noise_fraction <= noise_fraction_next;
+  end
+
+  assign noise_padded = {noise_energy, 2'b00};
+
+  always_comb begin
+    noise_length_next = '0;
+    noise_fraction_next = '0;
+    for (int i = 0; i < 35; i++) begin
+      if (noise_energy[i]) begin
+        noise_length_next = 6'(i + 1);
+        noise_fraction_next = noise_padded[i +: 2];
+      end
+    end
+  end
+
+  // Five taps of the noise mean at the input scale are 5 noise_sum 2^(10 - k), with 2^10 from the 12-bit samples and
+  // the power's shift, so the length gains 10 - k = 5 - noise_window.
+  assign noise_code_next = (noise_length == 6'd0) ? 8'd0 :
+                           {noise_length + 6'd5 - 6'(proc_config.noise_window), noise_fraction};
+
+  // NOISE REGISTER
+  // A bad frame leaves the register as it is.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      noise_good <= 1'b0;
+      noise_code <= '0;
+      noise_seq <= '0;
+    end else if (meas_done && !frame_error_pulse) begin
+      noise_good <= 1'b1;
+      noise_code <= noise_code_next;
+      noise_seq <= proc_seq;
+    end
+  end
+
   // STATUS TRANSFER
   // The status request is a level of the second four-phase handshake.
   aoa_sync u_stat_req_sync (
@@ -186,7 +242,7 @@
 
   always_ff @(posedge clk) begin
     if (snapshot_capture) begin
-      stat_snapshot <= {core_default, frames, frame_errors};
+      stat_snapshot <= {noise_good, noise_seq, noise_code, core_default, frames, frame_errors};
     end
   end
 
diff -ruN a/rtl/aoa_ring_node.sv b/rtl/aoa_ring_node.sv
--- a/rtl/aoa_ring_node.sv
+++ b/rtl/aoa_ring_node.sv
@@ -13,7 +13,7 @@
   input  logic        cfg_ack,
   output logic        stat_req,
   input  logic        stat_ack,
-  input  logic [32:0] stat_snapshot  // core_default, frames, frame errors
+  input  logic [45:0] stat_snapshot  // noise, core_default, frames, frame errors
 );
 
   // REGISTER MAP
@@ -22,6 +22,7 @@
   localparam logic [7:0] ADDRESS_STATUS = 8'h02;
   localparam logic [7:0] ADDRESS_FRAMES = 8'h03;
   localparam logic [7:0] ADDRESS_FRAME_ERRORS = 8'h04;
+  localparam logic [7:0] ADDRESS_NOISE = 8'h05;
   localparam logic [7:0] ADDRESS_THRESHOLD = 8'h08;
   localparam logic [7:0] ADDRESS_OFFSET = 8'h0C;
   localparam logic [7:0] ADDRESS_CAL = 8'h10;
@@ -53,6 +54,7 @@
   logic                status_hit;
   logic                frames_hit;
   logic                frame_errors_hit;
+  logic                noise_hit;
   logic                threshold_hit;
   logic [ANTENNAS-1:0] offset_hit;
   logic [ANTENNAS-1:0] cal_re_hit;
@@ -76,6 +78,7 @@
   logic                core_default_shadow;
   logic [15:0]         frames_shadow;
   logic [15:0]         frame_errors_shadow;
+  logic [12:0]         noise_shadow;
 
   // HEADER
   assign header_valid = ring_in_valid & ~data_phase;
@@ -117,6 +120,7 @@
     status_hit = access_address == ADDRESS_STATUS;
     frames_hit = access_address == ADDRESS_FRAMES;
     frame_errors_hit = access_address == ADDRESS_FRAME_ERRORS;
+    noise_hit = access_address == ADDRESS_NOISE;
     threshold_hit = access_address == ADDRESS_THRESHOLD;
     for (int a = 0; a < ANTENNAS; a++) begin
       offset_hit[a] = access_address == ADDRESS_OFFSET + 8'(a);
@@ -216,12 +220,14 @@
       core_default_shadow <= 1'b0;
       frames_shadow <= '0;
       frame_errors_shadow <= '0;
+      noise_shadow <= '0;
     end else begin
       stat_req <= ~stat_ack_seen;
       if (stat_req & stat_ack_seen) begin
         core_default_shadow <= stat_snapshot[32];
         frames_shadow <= stat_snapshot[31:16];
         frame_errors_shadow <= stat_snapshot[15:0];
+        noise_shadow <= stat_snapshot[45:33];
       end
     end
   end
@@ -233,6 +239,7 @@
     read_value |= {16{status_hit}} & {12'd0, core_default_shadow, write_refused, apply_deferred, apply_busy | apply_deferred};
     read_value |= {16{frames_hit}} & frames_shadow;
     read_value |= {16{frame_errors_hit}} & frame_errors_shadow;
+    read_value |= {16{noise_hit}} & {3'd0, noise_shadow};
     read_value |= {16{threshold_hit}} & {2'd0, staging.noise_window, staging.peak_shift, staging.noise_factor};
     for (int a = 0; a < ANTENNAS; a++) begin
       read_value |= {16{offset_hit[a]}} & {10'd0, staging.offset[a]};
