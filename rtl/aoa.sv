// Angle-of-arrival processor for four antennas.
module aoa
  import aoa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [127:0]            cir_data,
  input  logic                    cir_valid,
  input  logic                    cir_last,
  output logic                    cir_ready,
  output logic [63:0]             rpt_data,
  output logic                    rpt_valid,
  output logic                    rpt_last,
  input  logic                    rpt_ready,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    ring_in_valid,
  input  logic [15:0]             ring_in_data,
  output logic                    ring_out_valid,
  output logic [15:0]             ring_out_data,
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]  scan_in,  // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // RESETS
  // The synchronizer outputs force the port handshakes low one cycle before the reset registers reset the logic.
  logic core_reset_sync;
  logic core_reset;
  logic ring_reset_sync;
  logic ring_reset;
  logic ring_reset_core;

  aoa_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst(core_reset_sync)
  );

  always_ff @(posedge clk) begin
    core_reset <= core_reset_sync;
  end

  aoa_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .rst(ring_reset_sync)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset <= ring_reset_sync;
  end

  aoa_reset_sync u_ring_reset_core_sync (
    .clk(clk),
    .rst_n(ring_rst_n),
    .rst(ring_reset_core)
  );

  // PORT HANDSHAKES
  logic ingest_ready;
  logic report_valid;
  logic ring_valid;

  assign cir_ready = ingest_ready & ~core_reset_sync;
  assign rpt_valid = report_valid & ~core_reset_sync;
  assign ring_out_valid = ring_valid & ~ring_reset_sync;

  assign scan_out = '0;

  // INGEST
  logic               frame_start;
  logic               wr_en;
  logic [7:0]         wr_addr;
  logic [3:0][63:0]   wr_data;
  logic               frame_end;
  frame_stats_t       stats;
  logic [1:0]         ingest_noise_window;

  aoa_ingest u_ingest (
    .clk(clk),
    .rst(core_reset),
    .scan_en(scan_en),
    .cir_data(cir_data),
    .cir_valid(cir_valid),
    .cir_last(cir_last),
    .cir_ready(cir_ready),
    .noise_window(ingest_noise_window),
    .frame_start(frame_start),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .frame_end(frame_end),
    .stats(stats)
  );

  // CONTROL
  logic               search_done;
  logic               report_room;
  logic               meas_done;
  logic               wr_bank;
  logic               copy_load;
  logic               copy_bank;
  logic               proc_bank;
  frame_stats_t       proc_stats;
  logic [3:0]         proc_seq;
  logic               search_start;
  logic               cov_start;
  logic               solver_start;
  logic               error_push;
  logic               frame_error_pulse;

  aoa_ctrl u_ctrl (
    .clk(clk),
    .rst(core_reset),
    .scan_en(scan_en),
    .cir_valid(cir_valid),
    .cir_last(cir_last),
    .cir_ready(ingest_ready),
    .frame_start(frame_start),
    .frame_end(frame_end),
    .stats(stats),
    .search_done(search_done),
    .report_room(report_room),
    .meas_done(meas_done),
    .wr_bank(wr_bank),
    .copy_load(copy_load),
    .copy_bank(copy_bank),
    .proc_bank(proc_bank),
    .proc_stats(proc_stats),
    .proc_seq(proc_seq),
    .search_start(search_start),
    .cov_start(cov_start),
    .solver_start(solver_start),
    .error_push(error_push),
    .frame_error_pulse(frame_error_pulse)
  );

  // CONFIGURATION
  logic               cfg_req;
  config_t            committed;
  logic               cfg_ack;
  logic               stat_req;
  logic               stat_ack;
  logic [32:0]        stat_snapshot;
  config_t            proc_config;
  /* verilator lint_off UNUSEDSIGNAL */
  logic               core_default;  // reaches the ring in the status snapshot
  /* verilator lint_on UNUSEDSIGNAL */

  aoa_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst(ring_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_valid),
    .ring_out_data(ring_out_data),
    .cfg_req(cfg_req),
    .committed(committed),
    .cfg_ack(cfg_ack),
    .stat_req(stat_req),
    .stat_ack(stat_ack),
    .stat_snapshot(stat_snapshot)
  );

  aoa_config_cdc u_config_cdc (
    .clk(clk),
    .rst(core_reset),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .committed(committed),
    .ring_reset_core(ring_reset_core),
    .cfg_ack(cfg_ack),
    .stat_req(stat_req),
    .stat_ack(stat_ack),
    .stat_snapshot(stat_snapshot),
    .copy_load(copy_load),
    .copy_bank(copy_bank),
    .proc_bank(proc_bank),
    .wr_bank(wr_bank),
    .meas_done(meas_done),
    .frame_error_pulse(frame_error_pulse),
    .proc_config(proc_config),
    .ingest_noise_window(ingest_noise_window),
    .core_default(core_default)
  );

  // TAP STORE
  // Search and covariance never read at once, and each drives zeros while idle, so their requests are ORed.
  logic [3:0]         search_rd_en;
  logic [3:0][7:0]    search_rd_addr;
  logic [3:0]         cov_rd_en;
  logic [3:0][7:0]    cov_rd_addr;
  logic [3:0][63:0]   rd_data;
  logic [3:0]         rd_valid;

  aoa_tap_store u_tap_store (
    .clk(clk),
    .rst(core_reset),
    .scan_en(scan_en),
    .wr_bank(wr_bank),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_bank(proc_bank),
    .rd_en(search_rd_en | cov_rd_en),
    .rd_addr(search_rd_addr | cov_rd_addr),
    .rd_data(rd_data),
    .rd_valid(rd_valid)
  );

  // SEARCH
  path_t [3:0]        paths;

  aoa_search u_search (
    .clk(clk),
    .rst(core_reset),
    .scan_en(scan_en),
    .search_start(search_start),
    .offset(proc_config.offset),
    .noise_factor(proc_config.noise_factor),
    .peak_shift(proc_config.peak_shift),
    .noise_window(proc_config.noise_window),
    .stats(proc_stats),
    .rd_data(rd_data),
    .rd_valid(rd_valid),
    .rd_en(search_rd_en),
    .rd_addr(search_rd_addr),
    .search_done(search_done),
    .paths(paths)
  );

  // COVARIANCE
  logic               cov_valid;
  logic [1:0]         cov_entry;
  covariance_t        cov;
  logic               cov_done;

  aoa_covariance u_covariance (
    .clk(clk),
    .rst(core_reset),
    .scan_en(scan_en),
    .cov_start(cov_start),
    .paths(paths),
    .offset(proc_config.offset),
    .peak_mag(proc_stats.peak_mag),
    .rd_data(rd_data),
    .rd_valid(rd_valid),
    .rd_en(cov_rd_en),
    .rd_addr(cov_rd_addr),
    .cov_valid(cov_valid),
    .cov_entry(cov_entry),
    .cov(cov),
    .cov_done(cov_done)
  );

  // ANGLE SOLVER
  logic               angle_valid;
  logic [1:0]         angle_entry;
  angles_t            angles;
  logic               solver_done;

  aoa_angle_solver u_angle_solver (
    .clk(clk),
    .rst(core_reset),
    .scan_en(scan_en),
    .solver_start(solver_start),
    .cov_valid(cov_valid),
    .cov_entry(cov_entry),
    .cov(cov),
    .cov_done(cov_done),
    .peak_mag(proc_stats.peak_mag),
    .cal_re(proc_config.cal_re),
    .cal_im(proc_config.cal_im),
    .geom_u(proc_config.geom_u),
    .geom_v(proc_config.geom_v),
    .angle_valid(angle_valid),
    .angle_entry(angle_entry),
    .angles(angles),
    .solver_done(solver_done)
  );

  // REPORT
  logic [3:0]         path_valid;
  logic [3:0][8:0]    path_delay;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_path
    assign path_valid[e] = paths[e].valid;
    assign path_delay[e] = paths[e].delay;
  end

  aoa_report u_report (
    .clk(clk),
    .rst(core_reset),
    .scan_en(scan_en),
    .angle_valid(angle_valid),
    .angle_entry(angle_entry),
    .angles(angles),
    .path_valid(path_valid),
    .path_delay(path_delay),
    .proc_seq(proc_seq),
    .solver_done(solver_done),
    .error_push(error_push),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .rpt_valid(report_valid),
    .rpt_last(rpt_last),
    .report_room(report_room),
    .meas_done(meas_done)
  );

  // CHECKS
  // No port completes a transfer while the logic behind it is in reset. The checks start at the edge after the
  // domain's reset register is first seen high, since before that the state is arbitrary. The flags are sampled with
  // the rest of the expression, as a disable iff would read them after their own edge.
`ifndef SYNTHESIS
  logic core_reset_seen;
  logic ring_reset_seen;

  initial core_reset_seen = 1'b0;
  initial ring_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_reset === 1'b1) begin
      core_reset_seen <= 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_reset === 1'b1) begin
      ring_reset_seen <= 1'b1;
    end
  end

  a_ingest_quiet_in_reset : assert property (@(posedge clk)
    !(core_reset_seen && core_reset && cir_valid && cir_ready));
  a_report_quiet_in_reset : assert property (@(posedge clk)
    !(core_reset_seen && core_reset && rpt_valid && rpt_ready));
  a_ring_quiet_in_reset : assert property (@(posedge ring_clk)
    !(ring_reset_seen && ring_reset && ring_out_valid));
`endif

endmodule
