/: g_diagonal$/,/: g_cross$/s/if (product_valid && product_first) begin/if ((k == 0) ? !(product_valid \&\& product_first) : (product_valid \&\& product_first)) begin/
