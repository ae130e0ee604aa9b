// Clock gate with test enable around the kit's integrated gating cell.
module aoa_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset,
  output logic gated_clk
);

  // Reset opens the gate, so that the flip-flops behind it see their synchronous reset.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable | reset),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
