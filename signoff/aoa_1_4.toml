include = ["signoff/aoa.limits.toml", "signoff/aoa_common.toml", "signoff/aoa_bumps_wide.toml"]
design = "eco/design_1_4.json"

[files]
synth = "build/eco14/synth/aoa.v"
def = "build/eco14/flow/final.def"
gds = "build/eco14/flow/final.gds"

# Release 1.2's bound, kept by release 1.4 and derived in the specification: release 1.1's power at TT.
[[goal]]
figure = "power_mw"
max = 54.8

# A metal-only change: release 1.3's routed layout keeps every cell, fill cell and place, and its layers from V4 up.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_c33_dff0", "spare_c33_dff2", "spare_c33_dff3", "spare_c43_dff0", "spare_c43_dff1", "spare_c43_dff2",
  "spare_c43_dff3"]
reason = "the spare flip-flops that release 1.4 wires in become sinks of clock leaves that release 1.3 built"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
