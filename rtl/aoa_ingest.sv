// Tap ingest with word pairing, framing check and power statistics.
module aoa_ingest
  import aoa_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [127:0]        cir_data,
  input  logic                cir_valid,
  input  logic                cir_last,
  input  logic                cir_ready,
  input  logic [1:0]          noise_window,
  output logic                frame_start,
  output logic                wr_en,
  output logic [7:0]          wr_addr,
  output logic [3:0][63:0]    wr_data,
  output logic                frame_end,
  output frame_stats_t        stats
);

  // INPUT REGISTERS
  logic                 tap_accepted;
  logic                 tap_last;
  logic [3:0][31:0]     tap_data;

  // cir_ready is held low through a reset, so tap_accepted needs no reset of its own and cir_valid reaches it
  // through one gate.
  always_ff @(posedge clk) begin
    tap_accepted <= cir_valid & cir_ready;
    tap_last <= cir_last;
    tap_data <= cir_data;
  end

  // TAP COUNTER
  // The index of the tap in the input registers. It stops at 512, which marks taps to discard until cir_last.
  logic [9:0] tap_index;
  logic       tap_stored;

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_index <= '0;
    end else if (tap_accepted) begin
      if (tap_last) begin
        tap_index <= '0;
      end else if (!tap_index[9]) begin
        tap_index <= tap_index + 10'd1;
      end
    end
  end

  assign tap_stored = tap_accepted & ~tap_index[9];
  assign frame_start = tap_accepted & (tap_index == 10'd0);

  // WORD PAIRING
  logic             pair_clk;
  logic [3:0][31:0] pair_low;

  aoa_clock_gate u_pair_gate (
    .clk(clk),
    .enable(tap_stored & ~tap_index[0]),
    .test_enable(scan_en),
    .reset(rst),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_low <= tap_data;
  end

  assign wr_en = tap_stored & tap_index[0];
  assign wr_addr = tap_index[8:1];

  always_comb begin
    for (int a = 0; a < ANTENNAS; a++) begin
      wr_data[a] = {tap_data[a], pair_low[a]};
    end
  end

  // NOISE WINDOW
  // The window is the last 2^(5 + noise_window) taps of the 512.
  logic in_window;

  always_comb begin
    case (noise_window)
      2'd0: in_window = &tap_index[8:5];
      2'd1: in_window = &tap_index[8:6];
      2'd2: in_window = &tap_index[8:7];
      default: in_window = tap_index[8];
    endcase
  end

  // STAGE 1: SQUARE PARTS AND MAGNITUDES
  // Each 12-bit sample x = 64 xh + xl is squared as 4096 xh^2 + 128 xh xl + xl^2 over two stages.
  logic                   stage1_valid;
  logic                   stage1_end;
  logic                   stage1_first;
  logic                   stage1_window;
  logic                   stage1_error;
  logic [3:0][1:0][22:0]  stage1_outer;  // xh^2 above xl^2, per antenna and part
  logic [3:0][1:0][11:0]  stage1_cross;  // xh xl, signed
  logic [3:0][16:0]       stage1_magnitude;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_end <= 1'b0;
    end else begin
      stage1_valid <= tap_stored;
      stage1_end <= tap_accepted & tap_last;
    end
  end

  always_ff @(posedge clk) begin
    stage1_first <= tap_index == 10'd0;
    stage1_window <= in_window;
    stage1_error <= tap_index != 10'(TAPS - 1);
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int p = 0; p < 2; p++) begin
        logic signed [5:0]  high;
        logic        [5:0]  low;
        logic signed [11:0] sample;
        sample = tap_data[a][16*p+4 +: 12];
        high = sample[11:6];
        low = sample[5:0];
        stage1_outer[a][p] <= {11'(high * high), 12'(low * low)};
        stage1_cross[a][p] <= 12'(high * $signed({1'b0, low}));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < ANTENNAS; a++) begin
      logic [16:0] magnitude_i;
      logic [16:0] magnitude_q;
      magnitude_i = tap_data[a][15] ? 17'(-$signed(tap_data[a][15:0])) : 17'(tap_data[a][15:0]);
      magnitude_q = tap_data[a][31] ? 17'(-$signed(tap_data[a][31:16])) : 17'(tap_data[a][31:16]);
      stage1_magnitude[a] <= (magnitude_i > magnitude_q) ? magnitude_i : magnitude_q;
    end
  end

  // STAGE 2: ANTENNA POWER
  logic                stage2_valid;
  logic                stage2_end;
  logic                stage2_first;
  logic                stage2_window;
  logic                stage2_error;
  logic [3:0][23:0]    stage2_power;
  logic [1:0][16:0]    stage2_magnitude;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage2_end <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_end <= stage1_end;
    end
  end

  always_ff @(posedge clk) begin
    stage2_first <= stage1_first;
    stage2_window <= stage1_window;
    stage2_error <= stage1_error;
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < ANTENNAS; a++) begin
      logic signed [24:0] sum;
      sum = 25'(stage1_outer[a][0]) + 25'(stage1_outer[a][1]);
      sum = sum + 25'(signed'(stage1_cross[a][0]) * 25'sd128) + 25'(signed'(stage1_cross[a][1]) * 25'sd128);
      stage2_power[a] <= sum[23:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      stage2_magnitude[h] <= (stage1_magnitude[2*h] > stage1_magnitude[2*h+1]) ? stage1_magnitude[2*h]
                                                                               : stage1_magnitude[2*h+1];
    end
  end

  // STAGE 3: TAP POWER
  logic        stage3_valid;
  logic        stage3_end;
  logic        stage3_first;
  logic        stage3_window;
  logic        stage3_error;
  logic [23:0] stage3_power;
  logic [16:0] stage3_magnitude;
  logic [23:0] tap_power;

  assign tap_power = 24'((26'(stage2_power[0]) + 26'(stage2_power[1]) + 26'(stage2_power[2])
                          + 26'(stage2_power[3])) >> 2);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
      stage3_end <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_end <= stage2_end;
    end
  end

  always_ff @(posedge clk) begin
    stage3_first <= stage2_first;
    stage3_window <= stage2_window;
    stage3_error <= stage2_error;
    stage3_power <= tap_power;
    stage3_magnitude <= (stage2_magnitude[0] > stage2_magnitude[1]) ? stage2_magnitude[0] : stage2_magnitude[1];
  end

  // STAGE 4: FRAME STATISTICS
  // The statistics are final while frame_end is high. The next frame's first tap may replace them on the edge
  // that ends it, so the controller takes its copy on that edge.
  logic        stats_clk;
  logic [23:0] peak_power;
  logic [31:0] noise_sum;
  logic [16:0] peak_mag;
  logic        frame_error;

  aoa_clock_gate u_stats_gate (
    .clk(clk),
    .enable(stage3_valid),
    .test_enable(scan_en),
    .reset(rst),
    .gated_clk(stats_clk)
  );

  always_ff @(posedge stats_clk) begin
    if (stage3_first || stage3_power > peak_power) begin
      peak_power <= stage3_power;
    end
    if (stage3_first) begin
      noise_sum <= stage3_window ? 32'(stage3_power) : 32'd0;
    end else if (stage3_window) begin
      noise_sum <= noise_sum + 32'(stage3_power);
    end
    if (stage3_first || stage3_magnitude > peak_mag) begin
      peak_mag <= stage3_magnitude;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_end <= 1'b0;
    end else begin
      frame_end <= stage3_end;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_end) begin
      frame_error <= stage3_error;
    end
  end

  assign stats.peak_power = peak_power;
  assign stats.noise_sum = noise_sum;
  assign stats.peak_mag = peak_mag;
  assign stats.frame_error = frame_error;

endmodule
