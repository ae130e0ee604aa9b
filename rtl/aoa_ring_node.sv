// Register ring node with the staging, committed and status registers.
module aoa_ring_node
  import aoa_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        cfg_req,
  output config_t     committed,
  input  logic        cfg_ack,
  output logic        stat_req,
  input  logic        stat_ack,
  input  logic [32:0] stat_snapshot  // core_default, frames, frame errors
);

  // REGISTER MAP
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_APPLY = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_FRAMES = 8'h03;
  localparam logic [7:0] ADDRESS_FRAME_ERRORS = 8'h04;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h08;
  localparam logic [7:0] ADDRESS_OFFSET = 8'h0C;
  localparam logic [7:0] ADDRESS_CAL = 8'h10;
  localparam logic [7:0] ADDRESS_GEOM_U = 8'h20;
  localparam logic [7:0] ADDRESS_GEOM_V = 8'h26;
  localparam logic [15:0] BLOCK_ID = 16'hA0A4;

  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_READ = 2'd2;

  logic                data_phase;  // the next valid word is the data word of an access
  logic                header_valid;
  logic                data_valid;
  logic [1:0]          command;
  logic                done;
  logic [4:0]          hop;
  logic                passing;
  logic                addressed;
  logic                read_pending;
  logic                write_pending;
  logic [7:0]          access_address;
  logic                read_select;
  logic                write_strobe;
  logic [15:0]         read_value;
  logic [15:0]         ring_out_next;

  logic                id_hit;
  logic                apply_hit;
  logic                status_hit;
  logic                frames_hit;
  logic                frame_errors_hit;
  logic                threshold_hit;
  logic [ANTENNAS-1:0] offset_hit;
  logic [ANTENNAS-1:0] cal_re_hit;
  logic [ANTENNAS-1:0] cal_im_hit;
  logic [PAIRS-1:0]    geom_u_hit;
  logic [PAIRS-1:0]    geom_v_hit;
  logic                staging_hit;

  config_t             staging;
  logic                cfg_ack_seen;
  logic                apply_busy;
  logic                apply_deferred;
  logic                apply_write;
  logic                commit;
  logic                staging_write;
  logic                write_refusal;
  logic                write_refused;
  logic                status_clear;

  logic                stat_ack_seen;
  logic                core_default_shadow;
  logic [15:0]         frames_shadow;
  logic [15:0]         frame_errors_shadow;

  // HEADER
  assign header_valid = ring_in_valid & ~data_phase;
  assign data_valid = ring_in_valid & data_phase;
  assign command = ring_in_data[15:14];
  assign done = ring_in_data[13];
  assign hop = ring_in_data[12:8];
  assign passing = header_valid & ~done & (hop != 5'd0);
  assign addressed = header_valid & ~done & (hop == 5'd0) & ((command == COMMAND_WRITE) | (command == COMMAND_READ));

  // WORD COUNTER AND PENDING ACCESS
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      data_phase <= 1'b0;
      read_pending <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      data_phase <= data_phase ^ ring_in_valid;
      if (header_valid) begin
        read_pending <= addressed & (command == COMMAND_READ);
        write_pending <= addressed & (command == COMMAND_WRITE);
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header_valid) begin
      access_address <= ring_in_data[7:0];
    end
  end

  assign read_select = data_valid & read_pending;
  assign write_strobe = data_valid & write_pending;

  // ADDRESS DECODE
  always_comb begin
    id_hit = access_address == ADDRESS_ID;
    apply_hit = access_address == ADDRESS_APPLY;
    status_hit = access_address == ADDRESS_STATUS;
    frames_hit = access_address == ADDRESS_FRAMES;
    frame_errors_hit = access_address == ADDRESS_FRAME_ERRORS;
    threshold_hit = access_address == ADDRESS_THRESHOLD;
    for (int a = 0; a < ANTENNAS; a++) begin
      offset_hit[a] = access_address == ADDRESS_OFFSET + 8'(a);
      cal_re_hit[a] = access_address == ADDRESS_CAL + 8'(2 * a);
      cal_im_hit[a] = access_address == ADDRESS_CAL + 8'(2 * a + 1);
    end
    for (int k = 0; k < PAIRS; k++) begin
      geom_u_hit[k] = access_address == ADDRESS_GEOM_U + 8'(k);
      geom_v_hit[k] = access_address == ADDRESS_GEOM_V + 8'(k);
    end
  end

  assign staging_hit = threshold_hit | (|offset_hit) | (|cal_re_hit) | (|cal_im_hit) | (|geom_u_hit) | (|geom_v_hit);

  // APPLY
  assign apply_busy = cfg_req | cfg_ack_seen;
  assign apply_write = write_strobe & apply_hit & ring_in_data[0];
  assign commit = ~apply_busy & (apply_write | apply_deferred);
  assign staging_write = write_strobe & staging_hit & ~apply_deferred;
  assign write_refusal = write_strobe & staging_hit & apply_deferred;
  assign status_clear = write_strobe & status_hit & ring_in_data[2];

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      cfg_req <= 1'b0;
      apply_deferred <= 1'b0;
      write_refused <= 1'b0;
    end else begin
      cfg_req <= commit | (cfg_req & ~cfg_ack_seen);
      apply_deferred <= ~commit & (apply_deferred | apply_write);
      write_refused <= write_refusal | (write_refused & ~status_clear);
    end
  end

  // The acknowledge is a level of the four-phase configuration handshake.
  aoa_sync u_cfg_ack_sync (
    .clk(ring_clk),
    .d(cfg_ack),
    .q(cfg_ack_seen)
  );

  // STAGING REGISTERS
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      staging <= CONFIG_RESET;
    end else if (staging_write) begin
      if (threshold_hit) begin
        staging.noise_factor <= ring_in_data[7:0];
        staging.peak_shift <= ring_in_data[11:8];
        staging.noise_window <= ring_in_data[13:12];
      end
      for (int a = 0; a < ANTENNAS; a++) begin
        if (offset_hit[a]) begin
          staging.offset[a] <= ring_in_data[5:0];
        end
        if (cal_re_hit[a]) begin
          staging.cal_re[a] <= ring_in_data[11:0];
        end
        if (cal_im_hit[a]) begin
          staging.cal_im[a] <= ring_in_data[11:0];
        end
      end
      for (int k = 0; k < PAIRS; k++) begin
        if (geom_u_hit[k]) begin
          staging.geom_u[k] <= ring_in_data;
        end
        if (geom_v_hit[k]) begin
          staging.geom_v[k] <= ring_in_data;
        end
      end
    end
  end

  // COMMITTED REGISTERS
  // The core samples these without a synchronizer. They change only as the request rises, and stay put until the
  // acknowledge has been seen low.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      committed <= CONFIG_RESET;
    end else if (commit) begin
      committed <= staging;
    end
  end

  // STATUS TRANSFER
  // The status acknowledge is a level of the second four-phase handshake.
  aoa_sync u_stat_ack_sync (
    .clk(ring_clk),
    .d(stat_ack),
    .q(stat_ack_seen)
  );

  // The core holds its snapshot while its acknowledge is high, and the copy waits for the synchronized acknowledge.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      stat_req <= 1'b0;
      core_default_shadow <= 1'b0;
      frames_shadow <= '0;
      frame_errors_shadow <= '0;
    end else begin
      stat_req <= ~stat_ack_seen;
      if (stat_req & stat_ack_seen) begin
        core_default_shadow <= stat_snapshot[32];
        frames_shadow <= stat_snapshot[31:16];
        frame_errors_shadow <= stat_snapshot[15:0];
      end
    end
  end

  // READ DATA
  always_comb begin
    read_value = {16{id_hit}} & BLOCK_ID;
    // A deferred apply counts as busy, so software that waits for busy to clear also waits for it
    read_value |= {16{status_hit}} & {12'd0, core_default_shadow, write_refused, apply_deferred, apply_busy | apply_deferred};
    read_value |= {16{frames_hit}} & frames_shadow;
    read_value |= {16{frame_errors_hit}} & frame_errors_shadow;
    read_value |= {16{threshold_hit}} & {2'd0, staging.noise_window, staging.peak_shift, staging.noise_factor};
    for (int a = 0; a < ANTENNAS; a++) begin
      read_value |= {16{offset_hit[a]}} & {10'd0, staging.offset[a]};
      read_value |= {16{cal_re_hit[a]}} & {4'd0, staging.cal_re[a]};
      read_value |= {16{cal_im_hit[a]}} & {4'd0, staging.cal_im[a]};
    end
    for (int k = 0; k < PAIRS; k++) begin
      read_value |= {16{geom_u_hit[k]}} & staging.geom_u[k];
      read_value |= {16{geom_v_hit[k]}} & staging.geom_v[k];
    end
  end

  // RING OUTPUT
  always_comb begin
    ring_out_next = ring_in_data;
    if (passing) begin
      ring_out_next[12:8] = hop - 5'd1;
    end
    if (addressed) begin
      ring_out_next[13] = 1'b1;
    end
    if (read_select) begin
      ring_out_next = read_value;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= ring_out_next;
  end

endmodule
