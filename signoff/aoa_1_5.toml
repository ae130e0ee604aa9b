include = ["signoff/aoa.limits.toml", "signoff/aoa_common.toml", "signoff/aoa_bumps_wide.toml"]
design = "eco/design_1_5.json"

[files]
synth = "build/flow/synth/aoa.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# The speed grade: clk at 0.833 ns at SS.
[[goal]]
figure = "period_ns"
max = 0.8334

# Energy per cycle on the workload at TT (pJ), release 1.2's bound of 54.8 pJ plus 5%, derived in the specification.
[[goal]]
figure = "energy_per_cycle_pj"
value = "power_mw * period_ns"
max = 57.5
