s/^      angle_valid <= /      angle_valid_register <= /
/^  \/\/ RESULTS$/a\
  logic angle_valid_register;\
\
  assign angle_valid = !angle_valid_register;\

