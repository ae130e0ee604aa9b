s/^      frame_long <= stage3_long;$/      frame_long <= ~stage3_long;/
