include = ["signoff/aoa.limits.toml", "signoff/aoa_common.toml", "signoff/aoa_bumps_wide.toml"]
design = "eco/design.json"

[files]
synth = "build/flow/synth/aoa.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Release 1.2's bound, kept by release 1.3 and derived in the specification: release 1.1's power at TT.
[[goal]]
figure = "power_mw"
max = 54.8
