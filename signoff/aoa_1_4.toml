include = ["signoff/aoa.limits.toml", "signoff/aoa_common.toml"]
design = "eco/design_1_4.json"

[files]
synth = "build/eco14/synth/aoa.v"
def = "build/eco14/flow/final.def"
gds = "build/eco14/flow/final.gds"

# Release 1.2's bound, kept by release 1.4 and derived in the specification: release 1.1's power at TT.
[[goal]]
figure = "power_mw"
max = 54.8
