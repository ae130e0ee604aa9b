include = ["signoff/aoa.limits.toml", "signoff/aoa_common.toml", "signoff/aoa_bumps_tall.toml"]
design = "eco/design_1_6_1.json"

[files]
synth = "build/eco161/synth/aoa.v"
def = "build/eco161/flow/final.def"
gds = "build/eco161/flow/final.gds"

# The speed grade of release 1.5: clk at 0.833 ns at SS.
[[goal]]
figure = "period_ns"
max = 0.8334

# Energy per cycle on the workload at TT (pJ), release 1.5's bound, derived in the specification.
[[goal]]
figure = "energy_per_cycle_pj"
value = "power_mw * period_ns"
max = 57.5

# A metal-only change: release 1.6's routed layout keeps every cell, fill cell and place, and its layers from V4 up.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_c39_dff0"]
reason = "the spare flip-flop that release 1.6.1 wires in as the fifth bit of the status hold-off becomes a sink of a clock leaf that release 1.6 built"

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
