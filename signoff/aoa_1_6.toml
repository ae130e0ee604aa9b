include = ["signoff/aoa.limits.toml", "signoff/aoa_common.toml", "signoff/aoa_bumps_tall.toml"]
design = "eco/design_1_6.json"

[files]
synth = "build/flow/synth/aoa.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# The speed grade of release 1.5: clk at 0.833 ns at SS.
[[goal]]
figure = "period_ns"
max = 0.8334

# Energy per cycle on the workload at TT (pJ), release 1.5's bound, derived in the specification.
[[goal]]
figure = "energy_per_cycle_pj"
value = "power_mw * period_ns"
max = 57.5
