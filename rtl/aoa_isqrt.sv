// Integer square root (floor) that finds one root bit per step.
module aoa_isqrt (
  input  logic        clk,
  input  logic        load,
  input  logic        step,
  input  logic [28:0] radicand,
  output logic [14:0] root
);

  logic [29:0] digits;     // radicand bit pairs, next pair on top
  logic [15:0] remainder;  // at most twice the partial root
  logic [17:0] partial;
  logic [17:0] trial;
  logic        fits;

  assign partial = {remainder, digits[29:28]};
  assign trial = {1'b0, root, 2'b01};
  assign fits = partial >= trial;

  always_ff @(posedge clk) begin
    if (load) begin
      digits <= {1'b0, radicand};
      remainder <= '0;
      root <= '0;
    end else if (step) begin
      digits <= {digits[27:0], 2'b00};
      if (fits) begin
        remainder <= partial[15:0] - trial[15:0];
        root <= {root[13:0], 1'b1};
      end else begin
        remainder <= partial[15:0];
        root <= {root[13:0], 1'b0};
      end
    end
  end

endmodule
