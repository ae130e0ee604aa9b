// Reset synchronizer from an asynchronous active-low reset to an active-high one.
module aoa_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic sync_stage1;
  logic sync_stage2;

  // The scan flip-flops of the kit have no asynchronous reset, so both edges of rst_n are synchronized.
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n;
    sync_stage2 <= sync_stage1;
  end

  assign rst = ~sync_stage2;

endmodule
