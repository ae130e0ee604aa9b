s/^      angle_valid <= elevation_done;$/      angle_valid <= 1'b0;/
