/^  aoa_clock_gate u_clock_gate (/,/^  );/s/(rst)/(1'b1)/
