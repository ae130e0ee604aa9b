/^    if (error_push) begin$/{
N
s/^    if (error_push) begin\n      push_long <= proc_long;$/    if (1'b1) begin\n      push_long <= proc_long;/
}
