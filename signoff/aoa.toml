include = ["signoff/aoa.limits.toml", "signoff/aoa_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/aoa.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
