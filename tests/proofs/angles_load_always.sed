/^  always_ff @(posedge gated_clk) begin$/,/^  end$/s/^    if (elevation_done) begin$/    if (1'b1) begin/
