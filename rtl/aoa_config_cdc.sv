// Core side of the configuration and status transfers, with the active set and the bank copies.
module aoa_config_cdc
  import aoa_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        cfg_req,
  input  config_t     committed,
  input  logic        ring_reset_core,
  output logic        cfg_ack,
  input  logic        stat_req,
  output logic        stat_ack,
  output logic [32:0] stat_snapshot,  // core_default, frames, frame errors
  input  logic        copy_load,
  input  logic        copy_bank,
  input  logic        proc_bank,
  input  logic        wr_bank,
  input  logic        meas_done,
  input  logic        frame_error_pulse,
  output config_t     proc_config,
  output logic [1:0]  ingest_noise_window,
  output logic        core_default
);

  logic        cfg_req_seen;
  logic        request_valid;
  logic        capture;
  logic [3:0]  confirm_stage;  // one-hot, cycles since the copy edge
  logic        confirmed;
  logic        holding_clk;
  config_t     holding;
  logic        active_clk;
  config_t     active;
  logic        bank0_clk;
  config_t     bank0_config;
  logic        bank1_clk;
  config_t     bank1_config;

  logic [15:0] frames;
  logic [15:0] frame_errors;
  logic        stat_req_seen;
  logic [3:0]  status_holdoff;
  logic        snapshot_capture;

  // REQUEST
  // The request is a level of the four-phase configuration handshake.
  aoa_sync u_cfg_req_sync (
    .clk(clk),
    .d(cfg_req),
    .q(cfg_req_seen)
  );

  assign request_valid = cfg_req_seen & ~ring_reset_core;
  assign capture = request_valid & ~cfg_ack & ~(|confirm_stage);
  assign confirmed = request_valid & confirm_stage[3];

  // CONFIRMATION
  // The copy is kept only if the request stays up for four cycles after it, longer than the synchronizer takes to
  // show a request that a ring reset cleared at the copy edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      confirm_stage <= '0;
    end else if (request_valid) begin
      confirm_stage <= {confirm_stage[2:0], capture};
    end else begin
      confirm_stage <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
      core_default <= 1'b1;
    end else begin
      cfg_ack <= confirmed | (cfg_ack & cfg_req_seen);
      core_default <= core_default & ~confirmed;
    end
  end

  // HOLDING REGISTER
  aoa_clock_gate u_holding_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .reset(rst),
    .gated_clk(holding_clk)
  );

  // The committed registers come from the ring clock, and the synchronized request qualifies this copy.
  always_ff @(posedge holding_clk) begin
    holding <= committed;
  end

  // ACTIVE SET
  aoa_clock_gate u_active_gate (
    .clk(clk),
    .enable(confirmed),
    .test_enable(scan_en),
    .reset(rst),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      active <= CONFIG_RESET;
    end else begin
      active <= holding;
    end
  end

  // BANK COPIES
  aoa_clock_gate u_bank0_gate (
    .clk(clk),
    .enable(copy_load & ~copy_bank),
    .test_enable(scan_en),
    .reset(rst),
    .gated_clk(bank0_clk)
  );

  aoa_clock_gate u_bank1_gate (
    .clk(clk),
    .enable(copy_load & copy_bank),
    .test_enable(scan_en),
    .reset(rst),
    .gated_clk(bank1_clk)
  );

  always_ff @(posedge bank0_clk) begin
    if (rst) begin
      bank0_config <= CONFIG_RESET;
    end else begin
      bank0_config <= active;
    end
  end

  always_ff @(posedge bank1_clk) begin
    if (rst) begin
      bank1_config <= CONFIG_RESET;
    end else begin
      bank1_config <= active;
    end
  end

  assign proc_config = proc_bank ? bank1_config : bank0_config;
  assign ingest_noise_window = wr_bank ? bank1_config.noise_window : bank0_config.noise_window;

  // FRAME COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      frames <= '0;
      frame_errors <= '0;
    end else begin
      frames <= frames + 16'(meas_done);
      frame_errors <= frame_errors + 16'(frame_error_pulse);
    end
  end

  // STATUS TRANSFER
  // The status request is a level of the second four-phase handshake.
  aoa_sync u_stat_req_sync (
    .clk(clk),
    .d(stat_req),
    .q(stat_req_seen)
  );

  // After a core reset the acknowledge stays low for 15 more cycles, more than a ring cycle, so that the ring sees
  // it fall before a new snapshot is taken. A shorter gap could let the ring copy the snapshot as it changes.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_holdoff <= 4'd15;
    end else if (status_holdoff != 4'd0) begin
      status_holdoff <= status_holdoff - 4'd1;
    end
  end

  assign snapshot_capture = stat_req_seen & ~stat_ack & (status_holdoff == 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_ack <= 1'b0;
    end else begin
      stat_ack <= snapshot_capture | (stat_ack & stat_req_seen);
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_capture) begin
      stat_snapshot <= {core_default, frames, frame_errors};
    end
  end

endmodule
