include = ["signoff/aoa.limits.toml", "signoff/aoa_common.toml", "signoff/aoa_bumps_wide.toml"]
design = "eco/design.json"

[files]
synth = "build/flow/synth/aoa.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Bound derived in the specification's section on release 1.2: release 1.1's power on the workload at TT.
[[goal]]
figure = "power_mw"
max = 54.8
