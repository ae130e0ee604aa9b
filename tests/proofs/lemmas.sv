// Invariants that make the mutant proofs inductive, checked with them in the same run.

// The six cross terms of an entry leave the feed in consecutive cycles from position 0, and no stage between the
// feed and the fit holds a later term without the term before it one stage further on. So the u and v sums of
// both copies agree whenever the fit adds a term after the first, and when the stores take them.
module proof_fit_lemmas (
  input logic         feed_valid,
  input logic [2:0]   feed_position,
  input logic         wide_valid,
  input logic [2:0]   wide_position,
  input logic         norm_valid,
  input logic [2:0]   norm_position,
  input logic         split_valid,
  input logic [2:0]   split_position,
  input logic         term_valid,
  input logic [2:0]   term_position,
  input logic [16:0]  cordic_valid,   // stage i at bit 16 - i
  input logic [101:0] cordic_tag,     // stage i at bits 6 (16 - i) and up: request, position, entry
  input logic         wrap_valid,
  input logic [2:0]   wrap_position,
  input logic         unwrap_valid,
  input logic [2:0]   unwrap_position,
  input logic         fit_valid,
  input logic         fit_first,
  input logic         sum_done,
  input logic [35:0]  u_sum_gold,
  input logic [35:0]  u_sum_gate,
  input logic [35:0]  v_sum_gold,
  input logic [35:0]  v_sum_gate
);

  logic       stage_term [17];
  logic [2:0] stage_position [17];

  always_comb begin
    for (int i = 0; i <= 16; i++) begin
      stage_term[i] = cordic_valid[16 - i] && !cordic_tag[6 * (16 - i) + 5];
      stage_position[i] = cordic_tag[6 * (16 - i) + 2 +: 3];
    end
  end

  always_comb begin
    if (feed_valid && feed_position != 3'd0) begin
      feed_order : assert (wide_valid && wide_position == feed_position - 3'd1);
    end
    if (wide_valid && wide_position != 3'd0) begin
      wide_order : assert (norm_valid && norm_position == wide_position - 3'd1);
    end
    if (norm_valid && norm_position != 3'd0) begin
      norm_order : assert (split_valid && split_position == norm_position - 3'd1);
    end
    if (split_valid && split_position != 3'd0) begin
      split_order : assert (term_valid && term_position == split_position - 3'd1);
    end
    if (term_valid && term_position != 3'd0) begin
      term_order : assert (stage_term[0] && stage_position[0] == term_position - 3'd1);
    end
    for (int i = 0; i < 16; i++) begin
      if (stage_term[i] && stage_position[i] != 3'd0) begin
        assert (stage_term[i + 1] && stage_position[i + 1] == stage_position[i] - 3'd1);
      end
    end
    if (stage_term[16] && stage_position[16] != 3'd0) begin
      phase_order : assert (wrap_valid && wrap_position == stage_position[16] - 3'd1);
    end
    if (wrap_valid && wrap_position != 3'd0) begin
      wrap_order : assert (unwrap_valid && unwrap_position == wrap_position - 3'd1);
    end
    if (unwrap_valid && unwrap_position != 3'd0) begin
      unwrap_order : assert (fit_valid);
    end
    if ((fit_valid && !fit_first) || sum_done) begin
      sums_agree : assert (u_sum_gold == u_sum_gate && v_sum_gold == v_sum_gate);
    end
  end

endmodule

// The ten products of an entry reach the accumulators in consecutive cycles from the first, and no pipeline stage
// holds a later product without the product before it one stage further on. So the sums of R_00 in both copies
// agree whenever a product after the first is added, and in the cycle in which the solver takes them.
module proof_r00_lemmas (
  input logic        slot_active,
  input logic [4:0]  slot_count,
  input logic [53:0] delayed,          // delay d at bits 9 (6 - d) and up: active, last, entry, count
  input logic        operand_valid,
  input logic        operand_first,
  input logic        partial_valid,
  input logic        partial_first,
  input logic        product_valid,
  input logic        product_first,
  input logic        cov_valid,
  input logic [25:0] sum_gold,
  input logic [25:0] sum_gate
);

  logic       delay_active [1:6];
  logic [4:0] delay_count [1:6];

  always_comb begin
    for (int d = 1; d <= 6; d++) begin
      delay_active[d] = delayed[9 * (6 - d) + 8];
      delay_count[d] = delayed[9 * (6 - d) +: 5];
    end
  end

  always_comb begin
    if (slot_active && slot_count != 5'd0) begin
      slot_order : assert (delay_active[1] && delay_count[1] == slot_count - 5'd1);
    end
    for (int d = 1; d < 6; d++) begin
      if (delay_active[d] && delay_count[d] != 5'd0) begin
        assert (delay_active[d + 1] && delay_count[d + 1] == delay_count[d] - 5'd1);
      end
    end
    if (delay_active[6] && delay_count[6] != 5'd0 && delay_count[6] < 5'd10) begin
      sample_order : assert (operand_valid);
    end
    if (operand_valid && !operand_first) begin
      operand_order : assert (partial_valid);
    end
    if (partial_valid && !partial_first) begin
      partial_order : assert (product_valid);
    end
    if ((product_valid && !product_first) || cov_valid) begin
      sums_agree : assert (sum_gold == sum_gate);
    end
  end

endmodule
