s/^      push_long <= proc_long;$/      push_long <= ~proc_long;/
