s/^    if (fit_valid) begin$/    if (1'b1) begin/
