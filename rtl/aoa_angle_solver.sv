// Calibrated phases, least-squares fit and angles of each kept path.
module aoa_angle_solver
  import aoa_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             solver_start,
  input  logic             cov_valid,
  input  logic [1:0]       cov_entry,
  input  covariance_t      cov,
  input  logic             cov_done,
  input  logic [16:0]      peak_mag,
  input  logic [3:0][11:0] cal_re,
  input  logic [3:0][11:0] cal_im,
  input  logic [5:0][15:0] geom_u,
  input  logic [5:0][15:0] geom_v,
  output logic             angle_valid,
  output logic [1:0]       angle_entry,
  output angles_t          angles,
  output logic             solver_done
);

  // Cross terms enter in the order 01 12 23 02 13 03, so that each long baseline meets the
  // closure sum of the short ones already seen.
  localparam int FEED_PAIR [PAIRS] = '{0, 3, 5, 1, 4, 2};
  localparam int PAIR_FIRST [PAIRS] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_SECOND [PAIRS] = '{1, 2, 3, 2, 3, 3};

  logic gated_clk;
  logic busy;

  // CLOCK GATE
  aoa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (solver_start | busy),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (gated_clk)
  );

  // CROSS TERM FEED
  logic signed [27:0] feed_re [PAIRS];
  logic signed [27:0] feed_im [PAIRS];
  logic               feed_valid;
  logic [2:0]         feed_position;
  logic [1:0]         feed_entry;
  logic [2:0]         feed_position_next;

  assign feed_position_next = cov_valid ? 3'd0 : feed_position + 3'd1;

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < PAIRS; n++) begin
      if (cov_valid) begin
        feed_re[n] <= cov.cross_re[FEED_PAIR[n]];
        feed_im[n] <= cov.cross_im[FEED_PAIR[n]];
      end else if (n < PAIRS - 1) begin
        feed_re[n] <= feed_re[n+1];
        feed_im[n] <= feed_im[n+1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      feed_valid <= 1'b0;
      feed_position <= '0;
      feed_entry <= '0;
    end else if (cov_valid) begin
      feed_valid <= 1'b1;
      feed_position <= feed_position_next;
      feed_entry <= cov_entry;
    end else if (feed_valid) begin
      feed_valid <= feed_position != 3'(PAIRS - 1);
      feed_position <= feed_position_next;
    end
  end

  // NORMALIZATION
  logic [27:0]        magnitude_re;
  logic [27:0]        magnitude_im;
  logic [27:0]        span;
  logic signed [27:0] wide_re;
  logic signed [27:0] wide_im;
  logic [3:0]         shift;
  logic signed [15:0] norm_re;
  logic signed [15:0] norm_im;
  logic               wide_valid;
  logic [2:0]         wide_position;
  logic [1:0]         wide_entry;
  logic               norm_valid;
  logic [2:0]         norm_position;
  logic [1:0]         norm_entry;

  assign magnitude_re = (feed_re[0] < 0) ? 28'(-feed_re[0]) : 28'(feed_re[0]);
  assign magnitude_im = (feed_im[0] < 0) ? 28'(-feed_im[0]) : 28'(feed_im[0]);

  always_ff @(posedge gated_clk) begin
    span <= magnitude_re | magnitude_im;
    wide_re <= feed_re[0];
    wide_im <= feed_im[0];
  end

  always_comb begin
    shift = '0;
    for (int b = 15; b < 28; b++) begin
      if (span[b]) begin
        shift = 4'(b - 14);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    norm_re <= 16'(wide_re >>> shift);
    norm_im <= 16'(wide_im >>> shift);
  end

  // CALIBRATION WEIGHT
  // c_i conj(c_j) from two-stage products, split like the terms below on the second operand.
  logic signed [11:0] first_re;
  logic signed [11:0] first_im;
  logic signed [11:0] second_re;
  logic signed [11:0] second_im;
  logic signed [5:0]  second_re_upper;
  logic signed [5:0]  second_im_upper;
  logic signed [6:0]  second_re_lower;
  logic signed [6:0]  second_im_lower;
  logic signed [17:0] rr_upper;
  logic signed [17:0] rr_lower;
  logic signed [17:0] ii_upper;
  logic signed [17:0] ii_lower;
  logic signed [17:0] ir_upper;
  logic signed [17:0] ir_lower;
  logic signed [17:0] ri_upper;
  logic signed [17:0] ri_lower;
  logic signed [24:0] weight_re_sum;
  logic signed [24:0] weight_im_sum;
  logic signed [14:0] weight_re;
  logic signed [14:0] weight_im;

  // The corrections of a pair are picked one cycle ahead, as the pair comes to the head of the feed.
  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < PAIRS; n++) begin
      if (feed_position_next == 3'(n)) begin
        first_re <= cal_re[PAIR_FIRST[FEED_PAIR[n]]];
        first_im <= cal_im[PAIR_FIRST[FEED_PAIR[n]]];
        second_re <= cal_re[PAIR_SECOND[FEED_PAIR[n]]];
        second_im <= cal_im[PAIR_SECOND[FEED_PAIR[n]]];
      end
    end
  end

  assign second_re_upper = second_re[11:6];
  assign second_im_upper = second_im[11:6];
  assign second_re_lower = {1'b0, second_re[5:0]};
  assign second_im_lower = {1'b0, second_im[5:0]};

  always_ff @(posedge gated_clk) begin
    rr_upper <= first_re * second_re_upper;
    rr_lower <= first_re * second_re_lower;
    ii_upper <= first_im * second_im_upper;
    ii_lower <= first_im * second_im_lower;
    ir_upper <= first_im * second_re_upper;
    ir_lower <= first_im * second_re_lower;
    ri_upper <= first_re * second_im_upper;
    ri_lower <= first_re * second_im_lower;
  end

  assign weight_re_sum = {19'(rr_upper) + 19'(ii_upper), 6'b000000} + 25'(rr_lower) + 25'(ii_lower);
  assign weight_im_sum = {19'(ir_upper) - 19'(ri_upper), 6'b000000} + 25'(ir_lower) - 25'(ri_lower);

  always_ff @(posedge gated_clk) begin
    weight_re <= 15'(weight_re_sum >>> 10);
    weight_im <= 15'(weight_im_sum >>> 10);
  end

  // CALIBRATED TERM
  logic signed [6:0]  weight_re_upper;
  logic signed [6:0]  weight_im_upper;
  logic signed [8:0]  weight_re_lower;
  logic signed [8:0]  weight_im_lower;
  logic signed [22:0] nrwr_upper;
  logic signed [23:0] nrwr_lower;
  logic signed [22:0] niwi_upper;
  logic signed [23:0] niwi_lower;
  logic signed [22:0] nrwi_upper;
  logic signed [23:0] nrwi_lower;
  logic signed [22:0] niwr_upper;
  logic signed [23:0] niwr_lower;
  logic signed [30:0] term_re_sum;
  logic signed [30:0] term_im_sum;
  logic signed [18:0] term_re;
  logic signed [18:0] term_im;
  logic               split_valid;
  logic [2:0]         split_position;
  logic [1:0]         split_entry;
  logic               term_valid;
  logic [2:0]         term_position;
  logic [1:0]         term_entry;

  assign weight_re_upper = weight_re[14:8];
  assign weight_im_upper = weight_im[14:8];
  assign weight_re_lower = {1'b0, weight_re[7:0]};
  assign weight_im_lower = {1'b0, weight_im[7:0]};

  always_ff @(posedge gated_clk) begin
    nrwr_upper <= norm_re * weight_re_upper;
    nrwr_lower <= norm_re * weight_re_lower;
    niwi_upper <= norm_im * weight_im_upper;
    niwi_lower <= norm_im * weight_im_lower;
    nrwi_upper <= norm_re * weight_im_upper;
    nrwi_lower <= norm_re * weight_im_lower;
    niwr_upper <= norm_im * weight_re_upper;
    niwr_lower <= norm_im * weight_re_lower;
  end

  assign term_re_sum = {nrwr_upper - niwi_upper, 8'h00} + 31'(nrwr_lower) - 31'(niwi_lower);
  assign term_im_sum = {nrwi_upper + niwr_upper, 8'h00} + 31'(nrwi_lower) + 31'(niwr_lower);

  always_ff @(posedge gated_clk) begin
    term_re <= 19'(term_re_sum >>> 12);
    term_im <= 19'(term_im_sum >>> 12);
  end

  // TERM CONTROL
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      wide_valid <= 1'b0;
      norm_valid <= 1'b0;
      split_valid <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      wide_valid <= feed_valid;
      norm_valid <= wide_valid;
      split_valid <= norm_valid;
      term_valid <= split_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    wide_position <= feed_position;
    wide_entry <= feed_entry;
    norm_position <= wide_position;
    norm_entry <= wide_entry;
    split_position <= norm_position;
    split_entry <= norm_entry;
    term_position <= split_position;
    term_entry <= split_entry;
  end

  // CORDIC
  // Tag: request (azimuth or elevation), position (of a cross term) or elevation flag, entry.
  typedef struct packed {
    logic       request;
    logic [2:0] position;
    logic [1:0] entry;
  } tag_t;

  typedef enum logic [2:0] {
    ROOT_IDLE,
    ROOT_SQUARE,
    ROOT_LOAD,
    ROOT_RUN,
    ROOT_AZIMUTH,
    ROOT_ELEVATION
  } root_state_t;

  root_state_t        root_state;
  logic [1:0]         root_entry;
  logic signed [15:0] root_u;
  logic signed [15:0] root_v;
  logic [14:0]        cosine;
  logic [14:0]        normal;
  logic signed [15:0] u_store [ENTRIES];
  logic signed [15:0] v_store [ENTRIES];
  logic               request_pending;
  logic               request_issue;
  logic               cordic_in_valid;
  logic signed [18:0] cordic_in_x;
  logic signed [18:0] cordic_in_y;
  tag_t               cordic_in_tag;
  logic               cordic_out_valid;
  logic [15:0]        cordic_out_angle;
  tag_t               cordic_out_tag;

  // Cross terms take the CORDIC whenever they come, and the angle requests wait for a free cycle.
  assign request_pending = (root_state == ROOT_AZIMUTH) || (root_state == ROOT_ELEVATION);
  assign request_issue = request_pending && !term_valid;
  assign cordic_in_valid = term_valid || request_issue;

  always_comb begin
    if (term_valid) begin
      cordic_in_x = term_re;
      cordic_in_y = term_im;
      cordic_in_tag = '{request: 1'b0, position: term_position, entry: term_entry};
    end else if (root_state == ROOT_AZIMUTH) begin
      cordic_in_x = 19'(normal);
      cordic_in_y = 19'(root_u);
      cordic_in_tag = '{request: 1'b1, position: 3'd0, entry: root_entry};
    end else begin
      cordic_in_x = 19'(cosine);
      cordic_in_y = 19'(root_v);
      cordic_in_tag = '{request: 1'b1, position: 3'd1, entry: root_entry};
    end
  end

  aoa_cordic #(
    .IN_WIDTH  (19),
    .TAG_WIDTH ($bits(tag_t))
  ) u_cordic (
    .clk       (gated_clk),
    .rst       (rst),
    .in_valid  (cordic_in_valid),
    .in_x      (cordic_in_x),
    .in_y      (cordic_in_y),
    .in_tag    (cordic_in_tag),
    .out_valid (cordic_out_valid),
    .out_angle (cordic_out_angle),
    .out_tag   (cordic_out_tag)
  );

  // PHASE UNWRAPPING
  logic               phase_valid;
  logic signed [15:0] phase;
  logic signed [15:0] phase01;
  logic signed [15:0] phase12;
  logic signed [17:0] closure02;
  logic signed [17:0] closure13;
  logic signed [17:0] closure03;
  logic signed [17:0] reference;
  logic               wrap_valid;
  logic [2:0]         wrap_position;
  logic [1:0]         wrap_entry;
  logic signed [17:0] wrap_reference;
  logic signed [15:0] wrap_error;
  logic [15:0]        error_magnitude;
  logic [15:0]        residual;
  logic [15:0]        residual_next;
  logic [15:0]        residual_store [ENTRIES];
  logic               unwrap_valid;
  logic [2:0]         unwrap_position;
  logic [1:0]         unwrap_entry;
  logic signed [17:0] unwrapped;

  assign phase_valid = cordic_out_valid && !cordic_out_tag.request;
  assign phase = cordic_out_angle;

  always_comb begin
    case (cordic_out_tag.position)
      3'd3: reference = closure02;
      3'd4: reference = closure13;
      3'd5: reference = closure03;
      default: reference = '0;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (phase_valid && cordic_out_tag.position == 3'd0) begin
      phase01 <= phase;
    end
    if (phase_valid && cordic_out_tag.position == 3'd1) begin
      phase12 <= phase;
      closure02 <= 18'(phase01) + 18'(phase);
    end
    if (phase_valid && cordic_out_tag.position == 3'd2) begin
      closure13 <= 18'(phase12) + 18'(phase);
      closure03 <= closure02 + 18'(phase);
    end
    wrap_position <= cordic_out_tag.position;
    wrap_entry <= cordic_out_tag.entry;
    wrap_reference <= reference;
    wrap_error <= phase - reference[15:0];
  end

  // The closure residual counts the three long baselines only.
  assign error_magnitude = (wrap_error < 0) ? 16'(-wrap_error) : 16'(wrap_error);

  always_comb begin
    residual_next = (wrap_position == 3'd0) ? 16'd0 : residual;
    if (wrap_position >= 3'd3 && error_magnitude > residual_next) begin
      residual_next = error_magnitude;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (wrap_valid) begin
      residual <= residual_next;
    end
    if (wrap_valid && wrap_position == 3'(PAIRS - 1)) begin
      residual_store[wrap_entry] <= residual_next;
    end
    unwrap_position <= wrap_position;
    unwrap_entry <= wrap_entry;
    unwrapped <= wrap_reference + 18'(wrap_error);
  end

  // LEAST-SQUARES FIT
  // Each geometry product is split on the unwrapped phase into a signed upper and an unsigned
  // lower nine bits, whose partial products are added into the sum one stage later.
  logic signed [15:0] geometry_u;
  logic signed [15:0] geometry_v;
  logic signed [8:0]  unwrapped_upper;
  logic signed [9:0]  unwrapped_lower;
  logic signed [24:0] u_upper;
  logic signed [24:0] u_lower;
  logic signed [24:0] v_upper;
  logic signed [24:0] v_lower;
  logic               fit_valid;
  logic               fit_first;
  logic               fit_last;
  logic [1:0]         fit_entry;
  logic signed [35:0] u_sum;
  logic signed [35:0] v_sum;
  logic signed [35:0] u_base;
  logic signed [35:0] v_base;
  logic               sum_done;
  logic [1:0]         sum_entry;
  logic signed [19:0] u_scaled;
  logic signed [19:0] v_scaled;
  logic signed [15:0] u_clamped;
  logic signed [15:0] v_clamped;

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < PAIRS; n++) begin
      if (wrap_position == 3'(n)) begin
        geometry_u <= geom_u[FEED_PAIR[n]];
        geometry_v <= geom_v[FEED_PAIR[n]];
      end
    end
  end

  assign unwrapped_upper = unwrapped[17:9];
  assign unwrapped_lower = {1'b0, unwrapped[8:0]};

  always_ff @(posedge gated_clk) begin
    u_upper <= geometry_u * unwrapped_upper;
    u_lower <= geometry_u * unwrapped_lower;
    v_upper <= geometry_v * unwrapped_upper;
    v_lower <= geometry_v * unwrapped_lower;
    fit_first <= unwrap_position == 3'd0;
    fit_last <= unwrap_position == 3'(PAIRS - 1);
    fit_entry <= unwrap_entry;
  end

  assign u_base = fit_first ? 36'sd0 : u_sum;
  assign v_base = fit_first ? 36'sd0 : v_sum;

  always_ff @(posedge gated_clk) begin
    if (fit_valid) begin
      u_sum <= u_base + (36'(u_upper) <<< 9) + 36'(u_lower);
      v_sum <= v_base + (36'(v_upper) <<< 9) + 36'(v_lower);
    end
    sum_entry <= fit_entry;
  end

  assign u_scaled = 20'(u_sum >>> 16);
  assign v_scaled = 20'(v_sum >>> 16);

  always_comb begin
    if (u_scaled > 20'sd16384) begin
      u_clamped = 16'sd16384;
    end else if (u_scaled < -20'sd16384) begin
      u_clamped = -16'sd16384;
    end else begin
      u_clamped = 16'(u_scaled);
    end
    if (v_scaled > 20'sd16384) begin
      v_clamped = 16'sd16384;
    end else if (v_scaled < -20'sd16384) begin
      v_clamped = -16'sd16384;
    end else begin
      v_clamped = 16'(v_scaled);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (sum_done) begin
      u_store[sum_entry] <= u_clamped;
      v_store[sum_entry] <= v_clamped;
    end
  end

  // SQUARE ROOTS
  // Entries wait in the stores and take the two roots in entry order.
  logic [3:0]         root_ready;
  logic [3:0]         root_ready_next;
  logic [3:0]         root_count;
  logic [28:0]        square_u;
  logic [28:0]        square_v;
  logic [28:0]        cosine_radicand;
  logic signed [29:0] normal_difference;
  logic [28:0]        normal_radicand;
  logic [1:0]         oldest_ready;
  logic               root_load;
  logic               root_step;

  always_comb begin
    oldest_ready = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (root_ready[e]) begin
        oldest_ready = 2'(e);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (root_state == ROOT_IDLE) begin
      root_u <= u_store[oldest_ready];
      root_v <= v_store[oldest_ready];
    end
  end

  always_ff @(posedge gated_clk) begin
    square_u <= root_u * root_u;
    square_v <= root_v * root_v;
  end

  assign cosine_radicand = 29'h1000_0000 - square_v;
  assign normal_difference = 30'(cosine_radicand) - 30'(square_u);
  assign normal_radicand = normal_difference[29] ? 29'd0 : normal_difference[28:0];
  assign root_load = root_state == ROOT_LOAD;
  assign root_step = root_state == ROOT_RUN;

  aoa_isqrt u_cosine_root (
    .clk      (gated_clk),
    .load     (root_load),
    .step     (root_step),
    .radicand (cosine_radicand),
    .root     (cosine)
  );

  aoa_isqrt u_normal_root (
    .clk      (gated_clk),
    .load     (root_load),
    .step     (root_step),
    .radicand (normal_radicand),
    .root     (normal)
  );

  always_comb begin
    root_ready_next = root_ready;
    if (root_state == ROOT_IDLE && root_ready != '0) begin
      root_ready_next[oldest_ready] = 1'b0;
    end
    if (sum_done) begin
      root_ready_next[sum_entry] = 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst || solver_start) begin
      root_state <= ROOT_IDLE;
      root_ready <= '0;
      root_entry <= '0;
      root_count <= '0;
    end else begin
      root_ready <= root_ready_next;
      case (root_state)
        ROOT_IDLE: begin
          if (root_ready != '0) begin
            root_entry <= oldest_ready;
            root_state <= ROOT_SQUARE;
          end
        end
        ROOT_SQUARE: begin
          root_state <= ROOT_LOAD;
        end
        ROOT_LOAD: begin
          root_count <= '0;
          root_state <= ROOT_RUN;
        end
        ROOT_RUN: begin
          root_count <= root_count + 4'd1;
          if (root_count == 4'd14) begin
            root_state <= ROOT_AZIMUTH;
          end
        end
        ROOT_AZIMUTH: begin
          if (request_issue) begin
            root_state <= ROOT_ELEVATION;
          end
        end
        default: begin
          if (request_issue) begin
            root_state <= ROOT_IDLE;
          end
        end
      endcase
    end
  end

  // FIT CONTROL
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      wrap_valid <= 1'b0;
      unwrap_valid <= 1'b0;
      fit_valid <= 1'b0;
      sum_done <= 1'b0;
    end else begin
      wrap_valid <= phase_valid;
      unwrap_valid <= wrap_valid;
      fit_valid <= unwrap_valid;
      sum_done <= fit_valid && fit_last;
    end
  end

  // ENERGY CODE
  // An entry's code is stored four cycles after its covariance, long before its angles leave the CORDIC.
  logic [2:0]  scale;
  logic [2:0]  scale_next;
  logic [26:0] energy_low;
  logic [26:0] energy_high;
  logic [27:0] energy;
  logic [29:0] energy_padded;
  logic [4:0]  length_next;
  logic [1:0]  fraction_next;
  logic [4:0]  energy_length;
  logic [1:0]  energy_fraction;
  logic [5:0]  power_exponent;
  logic [7:0]  power_store [ENTRIES];
  logic        half_valid;
  logic        energy_valid;
  logic        length_valid;
  logic [1:0]  half_entry;
  logic [1:0]  energy_entry;
  logic [1:0]  length_entry;

  always_comb begin
    scale_next = '0;
    for (int b = 11; b <= 16; b++) begin
      if (peak_mag[b]) begin
        scale_next = 3'(b - 10);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (solver_start) begin
      scale <= scale_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (cov_valid) begin
      energy_low <= 27'(cov.diag[0]) + 27'(cov.diag[1]);
      energy_high <= 27'(cov.diag[2]) + 27'(cov.diag[3]);
    end
    if (half_valid) begin
      energy <= 28'(energy_low) + 28'(energy_high);
    end
  end

  // Leading one and the two bits after it
  assign energy_padded = {energy, 2'b00};

  always_comb begin
    length_next = '0;
    fraction_next = '0;
    for (int b = 0; b < 28; b++) begin
      if (energy[b]) begin
        length_next = 5'(b + 1);
        fraction_next = energy_padded[b +: 2];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (energy_valid) begin
      energy_length <= length_next;
      energy_fraction <= fraction_next;
    end
  end

  assign power_exponent = 6'(energy_length) + 6'({scale, 1'b0});

  always_ff @(posedge gated_clk) begin
    if (length_valid) begin
      power_store[length_entry] <= (energy_length == '0) ? 8'd0 : {power_exponent, energy_fraction};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      half_valid <= 1'b0;
      energy_valid <= 1'b0;
      length_valid <= 1'b0;
    end else begin
      half_valid <= cov_valid;
      energy_valid <= half_valid;
      length_valid <= energy_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    half_entry <= cov_entry;
    energy_entry <= half_entry;
    length_entry <= energy_entry;
  end

  // RESULTS
  logic [15:0] azimuth;
  logic        elevation_done;
  logic [2:0]  entries_in;
  logic [2:0]  entries_out;
  logic        cov_finished;

  assign elevation_done = cordic_out_valid && cordic_out_tag.request && cordic_out_tag.position[0];

  always_ff @(posedge gated_clk) begin
    if (cordic_out_valid && cordic_out_tag.request && !cordic_out_tag.position[0]) begin
      azimuth <= cordic_out_angle;
    end
    if (elevation_done) begin
      angle_entry <= cordic_out_tag.entry;
      angles.azimuth <= azimuth;
      angles.elevation <= cordic_out_angle;
      angles.residual <= residual_store[cordic_out_tag.entry];
      angles.power <= power_store[cordic_out_tag.entry];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
      angle_valid <= 1'b0;
      solver_done <= 1'b0;
      entries_in <= '0;
      entries_out <= '0;
      cov_finished <= 1'b0;
    end else begin
      angle_valid <= elevation_done;
      if (solver_start) begin
        busy <= 1'b1;
        entries_in <= '0;
        entries_out <= '0;
        cov_finished <= 1'b0;
        solver_done <= 1'b0;
      end else begin
        if (solver_done) begin
          busy <= 1'b0;
        end
        if (cov_valid) begin
          entries_in <= entries_in + 3'd1;
        end
        if (elevation_done) begin
          entries_out <= entries_out + 3'd1;
        end
        if (cov_done) begin
          cov_finished <= 1'b1;
        end else if (solver_done) begin
          cov_finished <= 1'b0;
        end
        solver_done <= cov_finished && !solver_done && (entries_in == entries_out);
      end
    end
  end

  // CHECKS
  // A new entry may only come once the previous one has left the feed. The checks start at the first reset,
  // since the state before it is arbitrary.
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
      start_when_idle : assert (!(solver_start && busy));
    end
    if (reset_seen && !rst && cov_valid) begin
      entry_after_feed : assert (busy && (!feed_valid || feed_position == 3'(PAIRS - 1)));
    end
  end
`endif

endmodule
