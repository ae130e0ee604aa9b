include = ["signoff/aoa.limits.toml", "signoff/aoa_common.toml", "signoff/aoa_bumps_wide.toml"]
design = "eco/design_1_7_1.json"

[files]
synth = "build/eco171/synth/aoa.v"
def = "build/eco171/flow/final.def"
gds = "build/eco171/flow/final.gds"

# The speed grade of release 1.5: clk at 0.833 ns at SS.
[[goal]]
figure = "period_ns"
max = 0.8334

# Release 1.7's bound on the energy per cycle on the workload at TT (pJ), kept by the metal-only change.
[[goal]]
figure = "energy_per_cycle_pj"
value = "power_mw * period_ns"
max = 36.5
