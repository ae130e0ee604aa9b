include = ["signoff/aoa.limits.toml", "signoff/aoa_common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/aoa.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# The functional ECO of release 1.1 starts from release 1.0's routed database.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# Bounds derived in the specification's section on the functional ECO of release 1.1.
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "nets_rerouted"
max = 1500
