// Path search over one bank: aligned power, threshold, local-maximum test and path list.
module aoa_search
  import aoa_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  logic                            search_start,
  input  logic [ANTENNAS-1:0][5:0]        offset,
  input  logic [7:0]                      noise_factor,
  input  logic [3:0]                      peak_shift,
  input  logic [1:0]                      noise_window,
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_stats_t                    stats,         // peak_power and noise_sum only
  input  logic [ANTENNAS-1:0][63:0]       rd_data,       // low four bits of each sample unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [ANTENNAS-1:0]             rd_valid,
  output logic [ANTENNAS-1:0]             rd_en,
  output logic [ANTENNAS-1:0][7:0]        rd_addr,
  output logic                            search_done,
  output path_t [ENTRIES-1:0]             paths
);

  // Pipeline stages after a read request, counted in cycles.
  localparam int WINDOW = READ_LATENCY + 1;
  localparam int SQUARE = WINDOW + 1;
  localparam int POWER = SQUARE + 1;
  localparam int COMPARE = POWER + 1;

  logic        search_clk;
  logic        busy;
  logic        finishing;

  // CLOCK GATE
  aoa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (search_start | busy),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (search_start) begin
      busy <= 1'b1;
    end else if (finishing) begin
      busy <= 1'b0;
    end
  end

  // READ SEQUENCE
  // The pass makes 257 requests per antenna. Request i reads word i - 1 + ceil(d / 2), so that an even offset
  // gets pair i - 1 whole from its own word, and an odd offset joins tap 1 of the previous word with tap 0 of
  // this one.
  logic                       reading;
  logic [8:0]                 read_count;
  logic                       read_end;
  logic signed [9:0]          word [ANTENNAS];

  assign read_end = read_count == 9'(WORDS);

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else if (search_start) begin
      reading <= 1'b1;
    end else if (read_end) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      read_count <= '0;
    end else if (reading) begin
      read_count <= read_count + 9'd1;
    end
  end

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_address
    logic signed [4:0] half_offset;

    assign half_offset = offset[a][5:1];

    always_ff @(posedge clk) begin
      if (search_start) begin
        word[a] <= 10'(half_offset) - 10'(!offset[a][0]);
      end else if (reading) begin
        word[a] <= word[a] + 10'sd1;
      end
    end

    // Words outside the bank are not requested, and the request lines stay 0 while idle, since the read
    // port is shared by an OR with the covariance requests.
    assign rd_en[a] = reading & (word[a][9:8] == 2'b00);
    assign rd_addr[a] = word[a][7:0] & {8{rd_en[a]}};
  end

  // STAGE FLAGS
  logic [COMPARE:1]  stage_valid;
  logic [POWER:1]    stage_first;
  logic [COMPARE:1]  stage_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[COMPARE-1:1], reading & (read_count != 9'd0)};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[POWER-1:1], read_count == 9'd1};
    stage_last <= {stage_last[COMPARE-1:1], read_end};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      finishing <= 1'b0;
      search_done <= 1'b0;
    end else begin
      finishing <= stage_valid[COMPARE] & stage_last[COMPARE];
      search_done <= finishing;
    end
  end

  // THRESHOLD
  logic [23:0]  noise_mean;
  logic [7:0]   noise_scale;
  logic [23:0]  peak_level;
  logic [28:0]  noise_level;
  logic [23:0]  noise_clamped;
  logic [23:0]  threshold;

  always_ff @(posedge search_clk) begin
    case (noise_window)
      2'd0: noise_mean <= stats.noise_sum[28:5];
      2'd1: noise_mean <= stats.noise_sum[29:6];
      2'd2: noise_mean <= stats.noise_sum[30:7];
      default: noise_mean <= stats.noise_sum[31:8];
    endcase
    noise_scale <= noise_factor;
    peak_level <= stats.peak_power >> peak_shift;
  end

  always_ff @(posedge search_clk) begin
    noise_level <= 29'((32'(noise_mean) * 32'(noise_scale)) >> 3);
  end

  assign noise_clamped = (noise_level[28:24] != 5'd0) ? 24'hFFFFFF : noise_level[23:0];

  always_ff @(posedge search_clk) begin
    threshold <= (noise_clamped > peak_level) ? noise_clamped : peak_level;
  end

  // WINDOW
  // Samples keep their 12 high bits, the only ones the power needs. A word that was not read is zero.
  logic signed [11:0]  returned [ANTENNAS][2][2];   // antenna, tap, I and Q
  logic signed [11:0]  previous [ANTENNAS][2];
  logic signed [11:0]  window [ANTENNAS][2][2];

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_window
    for (genvar t = 0; t < 2; t++) begin : g_tap
      for (genvar c = 0; c < 2; c++) begin : g_part
        assign returned[a][t][c] = rd_data[a][32*t+16*c+4 +: 12] & {12{rd_valid[a]}};
      end
    end

    always_ff @(posedge search_clk) begin
      previous[a] <= returned[a][1];
      window[a][0] <= offset[a][0] ? previous[a] : returned[a][0];
      window[a][1] <= offset[a][0] ? returned[a][0] : returned[a][1];
    end
  end

  // SQUARES
  logic [23:0]  antenna_power [2][ANTENNAS];

  for (genvar t = 0; t < 2; t++) begin : g_square_tap
    for (genvar a = 0; a < ANTENNAS; a++) begin : g_square_antenna
      always_ff @(posedge search_clk) begin
        antenna_power[t][a] <= 24'(window[a][t][0] * window[a][t][0] + window[a][t][1] * window[a][t][1]);
      end
    end
  end

  // ALIGNED POWER
  logic [23:0]  power [2];

  for (genvar t = 0; t < 2; t++) begin : g_power
    always_ff @(posedge search_clk) begin
      power[t] <= 24'((26'(antenna_power[t][0]) + 26'(antenna_power[t][1]) + 26'(antenna_power[t][2])
                       + 26'(antenna_power[t][3])) >> 2);
    end
  end

  // LOCAL MAXIMUM
  // The pair in COMPARE holds taps 2w and 2w+1, and POWER already holds tap 2w+2. One compare against it
  // gives both the fall after tap 2w+1 and the rise into tap 2w+2. A[-1] and A[512] are zero, so the fall
  // after tap 511 always holds, and the rise into tap 0 holds wherever the threshold test does.
  logic [23:0]  compare_power [2];
  logic         compare_level;   // A[2w] >= A[2w+1]
  logic         compare_rise;    // A[2w] > A[2w-1]
  logic [1:0]   compare_above;
  logic         rising;
  logic         falling;
  logic [7:0]   pair_index;

  assign rising = power[0] > compare_power[1];
  assign falling = stage_last[COMPARE] | ~rising;

  always_ff @(posedge search_clk) begin
    compare_power <= power;
    compare_level <= power[0] >= power[1];
    compare_rise <= stage_first[POWER] | rising;
    compare_above[0] <= power[0] > threshold;
    compare_above[1] <= power[1] > threshold;
  end

  always_ff @(posedge search_clk) begin
    if (search_start) begin
      pair_index <= '0;
    end else if (stage_valid[COMPARE]) begin
      pair_index <= pair_index + 8'd1;
    end
  end

  // CROSSING
  // The first path is the earliest tap above the threshold. No candidate lies before it, since a candidate is
  // above the threshold too.
  logic         above_seen;   // an earlier pair had a tap above the threshold
  logic         crossing;
  logic         first_valid;
  logic [8:0]   first_delay;
  logic [23:0]  first_power;
  path_t        first;

  assign crossing = stage_valid[COMPARE] & ~above_seen & (compare_above[0] | compare_above[1]);

  always_ff @(posedge search_clk) begin
    if (search_start) begin
      above_seen <= 1'b0;
    end else if (stage_valid[COMPARE] & (compare_above[0] | compare_above[1])) begin
      above_seen <= 1'b1;
    end
  end

  always_ff @(posedge search_clk) begin
    if (rst) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= crossing;
    end
  end

  always_ff @(posedge search_clk) begin
    first_delay <= {pair_index, ~compare_above[0]};
    first_power <= compare_above[0] ? compare_power[0] : compare_power[1];
  end

  assign first.valid = first_valid;
  assign first.delay = first_delay;
  assign first.power = first_power;

  // CANDIDATE
  // Neighbouring taps are never both local maxima, so a pair gives at most one candidate: tap 2w when
  // A[2w] >= A[2w+1], else tap 2w+1. The sorter therefore takes one candidate per cycle. Only candidates after
  // the crossing count, and in the crossing's own pair that is tap 2w+1 with the crossing at tap 2w.
  logic         candidate_valid;
  logic [8:0]   candidate_delay;
  logic [23:0]  candidate_power;
  path_t        candidate;

  always_ff @(posedge search_clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end else if (compare_level) begin
      candidate_valid <= stage_valid[COMPARE] & compare_above[0] & compare_rise & above_seen;
    end else begin
      candidate_valid <= stage_valid[COMPARE] & compare_above[1] & falling & (above_seen | compare_above[0]);
    end
  end

  always_ff @(posedge search_clk) begin
    candidate_delay <= {pair_index, ~compare_level};
    candidate_power <= compare_level ? compare_power[0] : compare_power[1];
  end

  assign candidate.valid = candidate_valid;
  assign candidate.delay = candidate_delay;
  assign candidate.power = candidate_power;

  // PATH LIST
  aoa_path_sorter u_path_sorter (
    .clk       (search_clk),
    .rst       (rst),
    .clear     (search_start),
    .first     (first),
    .candidate (candidate),
    .paths     (paths)
  );

  // CHECKS
  // The check starts at the first reset, since the state before it is arbitrary.
`ifndef SYNTHESIS
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      start_when_idle : assert (!(search_start && busy));
    end
  end
`endif

endmodule
