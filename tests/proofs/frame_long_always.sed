/^      frame_long <= stage3_long;$/d
/^  assign stats.peak_power = peak_power;$/i\
  always_ff @(posedge clk) begin\
    frame_long <= stage3_long;\
  end\

