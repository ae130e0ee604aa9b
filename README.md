# Viseu-AOA

Viseu-AOA is the downlink angle-of-arrival processor for NR positioning reference signals in a four-antenna handset
modem. It takes the 512-tap channel impulse responses of four antennas, finds the first path and the three strongest
later peaks, and reports delay, azimuth, elevation, power and quality for each. It is one flat block on ASAP7 at
1.0 GHz at SS, with about 55,000 placed cells and eight 256x64 SRAMs.

![layout](runs/layout.png)

The routed block gives SIGNOFF PASS in a whole run of the sign-off command with the three technology rules in force,
and the project's own checks pass on it. The RTL and the outline were frozen at commit 0e6dcf2, and the specification
lists the RTL changes made since, with their reasons.

## Targets and results

| target | specification | measured | run (commit) |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 GHz | setup slack +31.9 ps, extracted | release-1 (a541370) |
| hold at SS and FF | closed | +27.2 ps at SS, +13.1 ps at FF | release-1 (a541370) |
| scan shift at 100 MHz | closed | setup +809 ps, hold +13.1 ps | release-1 (a541370) |
| throughput | 512 cycles per measurement | 512 | release-1 bench (a541370) |
| latency, last tap to last report word | at most 600 cycles | 432 | release-1 bench (a541370) |
| placed cells | about 50,000 | 54,978 | check-rules in rebuild-3 (a541370) |
| outline | 1.4:1 from 52%, fixed at RTL freeze | frozen 196.074 x 140.130 um core, die 28,207 um2, 52.1% routed | release-1 goals and check-layout in rebuild-3 (a541370) |
| scan chains | at most 600 flip-flops | 24 chains, at most 505, all flushed | scan-sim in rebuild-3 (a541370) |
| SLVT share | at most 25% of cells | 3.9% | check-rules in rebuild-3 (a541370) |
| static drop | at most 2% per rail | 0.53% (3.7 mV) at the workload's power | release-1 (a541370) |
| technology rules in the routed database | zero violations | 0 on each rule | check-rules in rebuild-3 (a541370) |
| SRAM clock offset, within the window of the SRAM paths | 0 to 150 ps at SS, 35 to 165 ps at FF (estimates) | 96.5 to 112.9 ps at SS, 47.9 to 53.2 ps at FF | clock-figures in rebuild-3 (a541370) |
| DRC and LVS | no error beyond a stock block's | DRC 0, LVS clean | release-1 (a541370) |
| coverage and mutants | 90%, 85% and 70% | 99.6% lines, 98.6% branches, mutants 100% and 100% | release-1 (a541370) |
| timing views against flat timing | within 5 ps at every port | within 1.06 ps at SS and 0.56 ps at FF | check-views-timing in rebuild-3 (a541370) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, nothing open | release-1 (a541370) |

The run table and the records are in [runs/](runs/runs.rst), and `runs/signoff.csv` holds the recorded figures.

## Release 1.0

Release 1.0 is made from commit a541370. Its figures come from run release-1, the whole sign-off run with the release
bars, which gave SIGNOFF PASS with nothing open, and from run rebuild-3, `make signoff` in a clean checkout with an
empty build folder, which rebuilt the same layout and passed every own check. The hand-off, how each part is built,
the known limits and the changes since RTL freeze are in the [release notes](doc/release_notes.rst), and the
[integration notes](doc/integration.rst) give what the chip must provide.

Every target in the table above is met. These remain open, none of them a target of the specification:

- The SRAM has a typical timing view only, so every figure on an SRAM path is an estimate with a 10% derate, and so
  is the window of SRAM clock offsets. The SRAMs have no layout, so DRC and LVS stop at their pins.
- Sign-off's DRC reads 60 of the die's 300 windows a run. Seven further draws on the release layout read 183 windows
  in all, without a violation, and the other 117 were not read.
- The drop was analysed with ideal sources at bumps 50 um apart.
- The timing views cannot carry the delay bounds of the two resets, which the chip applies itself.
- Six mutants of two extra mutant draws show at no port by reading of the RTL; no proof was run for them.

## Contents

| folder | what |
|---|---|
| `doc/` | specification, interface specification, pin list, integration notes, design review, verification, release notes |
| `rtl/` | SystemVerilog of the block, one module per file |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/` | model tests and the generated cases (`tests/cases/`) |
| `tb/` | self-checking testbench, the four-state reset bench and the scan shift bench |
| `constraints/` | SDC for the function and scan shift modes |
| `flow/` | layout stages (OpenROAD commands) and their settings |
| `scripts/` | the project's own layout, rule, scan and view checks |
| `signoff/` | sign-off configuration and the locked limits |
| `tools/` | the synthesis, layout, simulation and equivalence tools: commands, scripts and versions |
| `runs/` | run table, run records, recorded sign-off figures and the layout picture |

## Building and testing

The machine needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout with its Python module
(`$PYTHON_EXE`), Verilator, Python 3.11 with NumPy, the tools listed in [tools/README.rst](tools/README.rst), and the
`signoff` command, which is the project's sign-off.

- `make ci` is the test command, and `.ci/run` installs what it needs and calls it. It runs the sign-off source checks
  (lock, design, bench, coverage and mutants), the flow with its stage checks, the equivalence proof of the placed
  netlist with the RTL, the early sign-off on the placed design, and the layout and rule checks with their fault runs.
- `make signoff` builds the block to GDS and its hand-off views, runs every own check, and runs the sign-off command
  on every check, and then builds and checks the views. It runs outside CI and takes about 22 minutes on 8 threads.
- `make eco` runs the ECO stage, the last repair on the routed database with its incremental route, fill and
  extraction, which writes the database that sign-off reads and lists its changes in
  `build/flow/reports/eco_changes.txt`.
- `make views` writes the hand-off views into `build/views/`: LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and GDS,
  with a record of their source. `make check-views-lef` and `make check-views-timing` check the abstract and the
  timing models against the routed layout.
- `python3 model/gen_cases.py` regenerates `tests/cases/`, and
  `python3 -m unittest discover -s tests -p 'test_model_*.py'` runs the model tests.

`build/` may be a link to a cache folder. Every stage is redone when the content of its inputs changes, so an empty
build folder rebuilds every result from the committed files.
