// Spatial covariance of the five taps around each kept path.
module aoa_covariance
  import aoa_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             cov_start,
  input  path_t [3:0]      paths,
  input  logic [3:0][5:0]  offset,
  input  logic [16:0]      peak_mag,
  input  logic [3:0][63:0] rd_data,
  input  logic [3:0]       rd_valid,
  output logic [3:0]       rd_en,
  output logic [3:0][7:0]  rd_addr,
  output logic             cov_valid,
  output logic [1:0]       cov_entry,
  output covariance_t      cov,
  output logic             cov_done
);

  // Each tap gives 32 real products, two for each of the 16 accumulators. Product q feeds
  // accumulator q / 2: diagonal terms 0 to 3, real parts 4 to 9, imaginary parts 10 to 15.
  localparam int PHASES = 32 / COV_MULTIPLIERS;
  localparam int PHASE_WIDTH = (PHASES > 2) ? 2 : 1;
  localparam int TAP_CYCLES = 5 * PHASES;
  // An entry slot lasts at least six cycles, since the solver takes six cross terms per entry.
  localparam int SLOT_CYCLES = (TAP_CYCLES > 6) ? TAP_CYCLES : 6;
  localparam int PAIR_FIRST [PAIRS] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_SECOND [PAIRS] = '{1, 2, 3, 2, 3, 3};

  // Samples are numbered 2a for I and 2a + 1 for Q of antenna a.
  function automatic int first_operand(int q);
    int k;
    int h;
    k = q / 2;
    h = q % 2;
    if (k < 4) begin
      return 2 * k + h;
    end else if (k < 10) begin
      return 2 * PAIR_FIRST[k-4] + h;
    end else begin
      return 2 * PAIR_FIRST[k-10] + 1 - h;
    end
  endfunction

  function automatic int second_operand(int q);
    int k;
    int h;
    k = q / 2;
    h = q % 2;
    if (k < 4) begin
      return 2 * k + h;
    end else if (k < 10) begin
      return 2 * PAIR_SECOND[k-4] + h;
    end else begin
      return 2 * PAIR_SECOND[k-10] + h;
    end
  endfunction

  logic gated_clk;
  logic busy;

  // CLOCK GATE
  aoa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (cov_start | busy),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (gated_clk)
  );

  // SCALE SHIFT
  logic [2:0] scale;
  logic [2:0] scale_next;

  always_comb begin
    scale_next = '0;
    for (int b = 11; b <= 16; b++) begin
      if (peak_mag[b]) begin
        scale_next = 3'(b - 10);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (cov_start) begin
      scale <= scale_next;
    end
  end

  // ENTRY SLOTS
  logic [3:0] entry_valid;
  logic [3:0] pending;
  logic [3:0] waiting;
  logic [3:0] taken;
  logic [1:0] next_entry;
  logic       slot_active;
  logic       slot_last;
  logic [1:0] slot_entry;
  logic [4:0] slot_count;
  logic [8:0] slot_delay;
  logic       slot_end;
  logic       slot_begin;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_valid[e] = paths[e].valid;
    end
  end

  assign waiting = cov_start ? entry_valid : pending;
  assign slot_end = slot_active && (slot_count == 5'(SLOT_CYCLES - 1));
  assign slot_begin = (!slot_active || slot_end) && (waiting != '0);

  always_comb begin
    next_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (waiting[e]) begin
        next_entry = 2'(e);
      end
    end
  end

  assign taken = slot_begin ? (4'b0001 << next_entry) : 4'b0000;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
      pending <= '0;
      slot_active <= 1'b0;
      slot_last <= 1'b0;
      slot_entry <= '0;
      slot_delay <= '0;
      slot_count <= '0;
    end else begin
      if (cov_start) begin
        busy <= 1'b1;
      end else if (cov_done) begin
        busy <= 1'b0;
      end
      pending <= waiting & ~taken;
      if (slot_begin) begin
        slot_active <= 1'b1;
        slot_last <= (waiting & ~taken) == '0;
        slot_entry <= next_entry;
        slot_delay <= paths[next_entry].delay;
        slot_count <= '0;
      end else if (slot_end) begin
        slot_active <= 1'b0;
      end else if (slot_active) begin
        slot_count <= slot_count + 5'd1;
      end
    end
  end

  // SLOT DELAY LINE
  // Requests go out one cycle behind the slot count, read data of slot cycle n is captured
  // n + 5 cycles later, and the window is read from n + 6 on.
  typedef struct packed {
    logic       active;
    logic       last;
    logic [1:0] entry;
    logic [4:0] count;
  } slot_t;

  localparam int CAPTURE_DELAY = READ_LATENCY + 2;
  localparam int SAMPLE_DELAY = READ_LATENCY + 3;

  slot_t delayed [1:SAMPLE_DELAY];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      delayed[1] <= '0;
    end else begin
      delayed[1] <= '{active: slot_active, last: slot_last, entry: slot_entry, count: slot_count};
    end
  end

  for (genvar d = 2; d <= SAMPLE_DELAY; d++) begin : g_delay
    always_ff @(posedge gated_clk) begin
      if (rst) begin
        delayed[d] <= '0;
      end else begin
        delayed[d] <= delayed[d-1];
      end
    end
  end

  // READ REQUESTS
  // Words first_word to first_word + 2 of antenna a hold source taps p - 2 + d_a to p + 2 + d_a.
  logic       request_slot;
  logic [1:0] request_count;

  assign request_slot = delayed[1].active && (delayed[1].count < 5'd3);
  assign request_count = delayed[1].count[1:0];

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_request
    logic signed [5:0]  offset_signed;
    logic signed [10:0] first_tap;
    logic signed [9:0]  first_word;
    logic signed [9:0]  word;
    logic               in_range;

    assign offset_signed = offset[a];
    assign first_tap = 11'(slot_delay) + 11'(offset_signed) - 11'sd2;

    always_ff @(posedge gated_clk) begin
      first_word <= 10'(first_tap >>> 1);
    end

    assign word = first_word + 10'(request_count);
    assign in_range = request_slot && (word[9:8] == 2'b00);

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        rd_en[a] <= 1'b0;
        rd_addr[a] <= '0;
      end else begin
        rd_en[a] <= in_range;
        rd_addr[a] <= in_range ? word[7:0] : 8'd0;
      end
    end
  end

  // TAP WINDOW
  // Six scaled taps per antenna. A word that was not read gives two zero taps.
  logic signed [11:0] window_i [ANTENNAS][6];
  logic signed [11:0] window_q [ANTENNAS][6];
  logic               capture_active;
  logic [4:0]         capture_count;

  assign capture_active = delayed[CAPTURE_DELAY].active;
  assign capture_count = delayed[CAPTURE_DELAY].count;

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_window
    for (genvar t = 0; t < 6; t++) begin : g_tap
      logic signed [15:0] raw_i;
      logic signed [15:0] raw_q;
      logic signed [11:0] scaled_i;
      logic signed [11:0] scaled_q;

      assign raw_i = rd_data[a][32*(t%2)+15 -: 16];
      assign raw_q = rd_data[a][32*(t%2)+31 -: 16];
      assign scaled_i = 12'(raw_i >>> scale);
      assign scaled_q = 12'(raw_q >>> scale);

      always_ff @(posedge gated_clk) begin
        if (capture_active && (capture_count == 5'(t / 2))) begin
          window_i[a][t] <= rd_valid[a] ? scaled_i : 12'sd0;
          window_q[a][t] <= rd_valid[a] ? scaled_q : 12'sd0;
        end
      end
    end
  end

  // OPERAND SELECTION
  slot_t              sample_slot;
  logic [8:0]         sample_delay;
  logic [2:0]         tap;
  logic [9:0]         aligned;
  logic               tap_inside;
  logic signed [11:0] selected [2*ANTENNAS];
  logic signed [11:0] operand_a [COV_MULTIPLIERS];
  logic signed [11:0] operand_b [COV_MULTIPLIERS];
  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic               operand_entry_last;
  logic [1:0]         operand_entry;

  assign sample_slot = delayed[SAMPLE_DELAY];
  assign sample_delay = paths[sample_slot.entry].delay;
  assign tap = 3'(sample_slot.count / PHASES);
  assign aligned = 10'(sample_delay) + 10'(tap);
  assign tap_inside = (aligned >= 10'd2) && (aligned <= 10'd513);

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_select
    logic       odd;
    logic [2:0] position;

    logic       present;

    // Slots past the fifth tap carry no products, and their positions would index past the window
    assign odd = sample_delay[0] ^ offset[a][0];
    assign position = tap + 3'(odd);
    assign present = tap_inside & (position <= 3'd5);
    assign selected[2*a] = present ? window_i[a][position] : 12'sd0;
    assign selected[2*a+1] = present ? window_q[a][position] : 12'sd0;
  end

  // PHASE
  // A phase is one cycle of a tap, in which each multiplier takes one of its products.
  if (PHASES > 1) begin : g_phase
    logic [PHASE_WIDTH-1:0] current;
    logic [PHASE_WIDTH-1:0] operand;
    logic [PHASE_WIDTH-1:0] partial;
    logic [PHASE_WIDTH-1:0] product;

    assign current = PHASE_WIDTH'(sample_slot.count % PHASES);

    always_ff @(posedge gated_clk) begin
      operand <= current;
      partial <= operand;
      product <= partial;
    end
  end

  // With one phase every multiplier keeps its operands, so the samples are registered once.
  if (PHASES == 1) begin : g_direct
    logic signed [11:0] sample [2*ANTENNAS];

    always_ff @(posedge gated_clk) begin
      for (int n = 0; n < 2 * ANTENNAS; n++) begin
        sample[n] <= selected[n];
      end
    end

    for (genvar m = 0; m < COV_MULTIPLIERS; m++) begin : g_operand
      assign operand_a[m] = sample[first_operand(m)];
      assign operand_b[m] = sample[second_operand(m)];
    end
  end else begin : g_phased
    for (genvar m = 0; m < COV_MULTIPLIERS; m++) begin : g_operand
      always_ff @(posedge gated_clk) begin
        operand_a[m] <= selected[first_operand(m * PHASES)];
        operand_b[m] <= selected[second_operand(m * PHASES)];
        for (int c = 1; c < PHASES; c++) begin
          if (g_phase.current == PHASE_WIDTH'(c)) begin
            operand_a[m] <= selected[first_operand(m * PHASES + c)];
            operand_b[m] <= selected[second_operand(m * PHASES + c)];
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= sample_slot.active && (sample_slot.count < 5'(TAP_CYCLES));
    end
  end

  always_ff @(posedge gated_clk) begin
    operand_first <= sample_slot.count == 5'd0;
    operand_last <= sample_slot.count == 5'(TAP_CYCLES - 1);
    operand_entry_last <= sample_slot.last;
    operand_entry <= sample_slot.entry;
  end

  // MULTIPLIERS
  // Each 12x12 product is split on the second operand into a signed upper and an unsigned lower
  // six bits, whose partial products are added one stage later.
  logic signed [17:0] upper_product [COV_MULTIPLIERS];
  logic signed [17:0] lower_product [COV_MULTIPLIERS];
  logic signed [23:0] product [COV_MULTIPLIERS];
  logic               partial_valid;
  logic               partial_first;
  logic               partial_last;
  logic               partial_entry_last;
  logic [1:0]         partial_entry;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               product_entry_last;
  logic [1:0]         product_entry;

  for (genvar m = 0; m < COV_MULTIPLIERS; m++) begin : g_multiplier
    logic signed [5:0] upper_b;
    logic signed [6:0] lower_b;

    assign upper_b = operand_b[m][11:6];
    assign lower_b = {1'b0, operand_b[m][5:0]};

    always_ff @(posedge gated_clk) begin
      upper_product[m] <= operand_a[m] * upper_b;
      lower_product[m] <= operand_a[m] * lower_b;
    end

    always_ff @(posedge gated_clk) begin
      product[m] <= {upper_product[m], 6'b000000} + 24'(lower_product[m]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    partial_first <= operand_first;
    partial_last <= operand_last;
    partial_entry_last <= operand_entry_last;
    partial_entry <= operand_entry;
    product_first <= partial_first;
    product_last <= partial_last;
    product_entry_last <= partial_entry_last;
    product_entry <= partial_entry;
  end

  // ACCUMULATORS
  // The first product of an entry loads its accumulator, so an entry's sums stay readable for
  // the one cycle between its last product and the next entry's first.
  for (genvar k = 0; k < 16; k++) begin : g_accumulator
    localparam int Q0 = 2 * k;
    localparam int Q1 = 2 * k + 1;
    localparam bit SUBTRACT = k >= 10;

    if (k < 4) begin : g_diagonal
      logic [25:0] sum;
      logic [25:0] base;

      assign base = product_first ? 26'd0 : sum;

      if (PHASES == 1) begin : g_both
        always_ff @(posedge gated_clk) begin
          if (product_valid) begin
            sum <= base + 26'(product[Q0]) + 26'(product[Q1]);
          end
        end
      end else begin : g_one
        always_ff @(posedge gated_clk) begin
          if (product_valid && (g_phase.product == PHASE_WIDTH'(Q0 % PHASES) || g_phase.product == PHASE_WIDTH'(Q1 % PHASES))) begin
            sum <= base + 26'(product[Q0 / PHASES]);
          end else if (product_valid && product_first) begin
            sum <= '0;
          end
        end
      end

      assign cov.diag[k] = sum;
    end else begin : g_cross
      logic signed [27:0] sum;
      logic signed [27:0] base;

      assign base = product_first ? 28'sd0 : sum;

      if (PHASES == 1) begin : g_both
        always_ff @(posedge gated_clk) begin
          if (product_valid) begin
            if (SUBTRACT) begin
              sum <= base + 28'(product[Q0]) - 28'(product[Q1]);
            end else begin
              sum <= base + 28'(product[Q0]) + 28'(product[Q1]);
            end
          end
        end
      end else begin : g_one
        always_ff @(posedge gated_clk) begin
          if (product_valid && g_phase.product == PHASE_WIDTH'(Q0 % PHASES)) begin
            sum <= base + 28'(product[Q0 / PHASES]);
          end else if (product_valid && g_phase.product == PHASE_WIDTH'(Q1 % PHASES)) begin
            if (SUBTRACT) begin
              sum <= base - 28'(product[Q1 / PHASES]);
            end else begin
              sum <= base + 28'(product[Q1 / PHASES]);
            end
          end else if (product_valid && product_first) begin
            sum <= '0;
          end
        end
      end

      if (k < 10) begin : g_real
        assign cov.cross_re[k-4] = sum;
      end else begin : g_imaginary
        assign cov.cross_im[k-10] = sum;
      end
    end
  end

  // RESULTS
  logic cov_last;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      cov_valid <= 1'b0;
      cov_last <= 1'b0;
      cov_entry <= '0;
      cov_done <= 1'b0;
    end else begin
      cov_valid <= product_valid && product_last;
      cov_last <= product_valid && product_last && product_entry_last;
      if (product_valid && product_last) begin
        cov_entry <= product_entry;
      end
      cov_done <= cov_last || (cov_start && entry_valid == '0);
    end
  end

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
      start_when_idle : assert (!(cov_start && busy));
    end
  end
`endif

endmodule
