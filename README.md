# Viseu-AOA

Viseu-AOA is the downlink angle-of-arrival processor for NR positioning reference signals in a four-antenna handset
modem. It takes the 512-tap channel impulse responses of four antennas, finds the first path and the three strongest
later peaks, and reports delay, azimuth, elevation and quality for each. It is one flat block on ASAP7 at 1.0 GHz at
SS, with about 51,000 placed cells and eight 256x64 SRAMs.

![layout](runs/layout.png)

The block is not signed off yet. The layout has been taken through placement with scan; the clock tree, routing and
sign-off runs are the open work, listed below.

## Targets and results

| target | specification | measured | run (commit) |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 GHz | placed WNS +27.7 ps, ideal clocks | placement-1 (b538e32) |
| throughput | 512 cycles per measurement | 512 | bench workload (0e6dcf2) |
| latency, last tap to last report word | at most 600 cycles | 432 | bench workload (0e6dcf2) |
| placed cells | about 50,000 | 51,217 | placement-1 (b538e32) |
| outline | 1.4:1 from 52% | 196.18 x 140.13 um, 52.0% | placement-1 (b538e32) |
| scan chains | at most 600 flip-flops | 24 chains, at most 505 | placement-1 (b538e32) |
| SLVT share | at most 25% of cells | 4.5% | placement-1 (b538e32) |
| static drop | at most 2% per rail | 0.92% VDD, 0.77% VSS (flow estimate, placed) | placement-1 (b538e32) |
| hold at SS and FF | closed | not run | |
| technology rules in the routed database | zero violations | not run | |
| sign-off | SIGNOFF PASS | not run | |

The run records are in [runs/](runs/runs.rst).

## Contents

| folder | what |
|---|---|
| `doc/` | specification, interface specification, pin list, integration notes, design review |
| `rtl/` | SystemVerilog of the block, one module per file |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/` | model tests and the generated cases (`tests/cases/`) |
| `tb/` | self-checking testbench and the four-state reset bench |
| `constraints/` | SDC for the function and scan shift modes |
| `flow/` | layout stages (OpenROAD commands) and their settings |
| `scripts/` | the project's own layout and scan checks |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `tools/` | the synthesis, layout, simulation and equivalence tools: commands, scripts and versions |
| `runs/` | run table, run records and the layout picture |

## Building and testing

The machine needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Verilator, Python 3.11 with
NumPy, the tools listed in [tools/README.rst](tools/README.rst), and the `signoff` command, which is the project's
sign-off.

- `make ci` is the test command. It runs the sign-off source checks (lock, design, bench and mutants), the flow through
  placement with its stage checks, the equivalence proof of the placed netlist, the early sign-off on the placed
  design and the layout check. `.ci/run` installs what it needs and calls it.
- `make place_detail` builds the layout through placement in `build/flow`.
- `python3 model/gen_cases.py` regenerates `tests/cases/`, and
  `python3 -m unittest discover -s tests -p 'test_model_*.py'` runs the model tests.

`build/` may be a link to a cache folder. Every stage is redone when the content of its inputs changes.

## Open items

- Clock tree, hold repair at SS and FF, routing, GDS and the hand-off views are not built yet.
- No whole sign-off run has been made, so timing with extracted parasitics, DRC, LVS and the drop at the workload's
  power are unmeasured.
- RTL freeze is not declared; coverage joins CI at RTL freeze.
