# Viseu-AOA

Viseu-AOA is the downlink angle-of-arrival processor for NR positioning reference signals in a four-antenna handset
modem. It takes the 512-tap channel impulse responses of four antennas, finds the first path and the three strongest
later peaks, and reports delay, azimuth, elevation, power and quality for each. It is one flat block on ASAP7 at
1.0 GHz at SS, with about 55,000 placed cells and eight 256x64 SRAMs. Release 1.1 adds the register `NOISE`, the
noise code of the latest good frame, as a functional ECO on release 1.0's routed database.

![layout](runs/layout.png)

Both releases give SIGNOFF PASS in whole runs of the sign-off command with the three technology rules in force, and
the project's own checks pass on both layouts. The RTL and the outline were frozen at commit 0e6dcf2; the
specification lists the RTL changes made since, and release 1.1's change is a patch in [eco/](eco/release_1_1.rst).
The picture shows release 1.0; release 1.1 differs by 637 cells in free sites.

## Targets and results

| target | specification | release 1.0 | release 1.1 |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 GHz | setup slack +31.9 ps, extracted | setup slack +30.2 ps, extracted |
| hold at SS and FF | closed | +27.2 ps at SS, +13.1 ps at FF | +25.5 ps at SS, +12.9 ps at FF |
| scan shift at 100 MHz | closed | setup +809 ps, hold +13.1 ps | setup +704 ps, hold +12.9 ps |
| throughput | 512 cycles per measurement | 512 | 512 |
| latency, last tap to last report word | at most 600 cycles | 432 | 432 |
| placed cells | about 50,000 | 54,978 | 55,642 (637 added by the ECO) |
| outline | 1.4:1 from 52%, fixed at RTL freeze | frozen 196.074 x 140.130 um core, die 28,207 um2, 52.1% routed | the same outline, 52.4% routed |
| scan chains | at most 600 flip-flops | 24 chains, at most 505, all flushed | 24 chains, at most 600, all flushed |
| SLVT share | at most 25% of cells | 3.9% | 3.9% |
| static drop | at most 2% per rail | 0.53% (3.7 mV) at the workload's power | 0.53% (3.7 mV) at the workload's power |
| technology rules in the routed database | zero violations | 0 on each rule | 0 on each rule |
| SRAM clock offset, within the window of the SRAM paths | 0 to 150 ps at SS, 35 to 165 ps at FF (estimates) | 96.5 to 112.9 ps at SS, 47.9 to 53.2 ps at FF | 97.3 to 113.2 ps at SS, 48.3 to 53.3 ps at FF |
| DRC and LVS | no error beyond a stock block's | DRC 0, LVS clean | DRC 0, LVS clean |
| coverage and mutants | 90%, 85% and 70% | 99.6% lines, 98.6% branches, mutants 100% and 100% | 99.6% lines, 98.6% branches, mutants 100% and 100% |
| timing views against flat timing | within 5 ps at every port | within 1.06 ps at SS and 0.56 ps at FF | within 1.05 ps at SS and 0.56 ps at FF |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, nothing open | SIGNOFF PASS with the release bars, nothing open |

Release 1.0's figures come from run release-1 (commit a541370) and, for the placed cells, outline, chains, SLVT share,
rules, SRAM offsets and views, from run rebuild-3 at the same commit. Release 1.1's come from run release-2 (commit
87f9963) and, for the own checks, from run rebuild-4 (commit 87f9963). The run table and the records are in
[runs/](runs/runs.rst), and `runs/signoff.csv` holds the recorded figures.

## Releases

| release | commit | what | sign-off |
|---|---|---|---|
| 1.0 | a541370 | the block | release-1, SIGNOFF PASS with the release bars |
| 1.1 | 87f9963 | `NOISE` at 0x05, as a functional ECO on release 1.0's routed database | release-2, SIGNOFF PASS with the release bars, nothing open |

Release 1.1 was built from release 1.0's routed database, which `make signoff` still rebuilds to the same DEF
(sha256 9f47717e...), and release 1.0's configuration still gives SIGNOFF PASS on it (rebuild-4). The ECO added 636
cells and rewired 1,329 nets, and moved and removed no released cell. The hand-off of each release, how each part is
built, the known limits and the changes are in the [release notes](doc/release_notes.rst), and the
[integration notes](doc/integration.rst) give what the chip must provide.

Every target in the table above is met by both releases. These remain open, none of them a target of the
specification:

- The SRAM has a typical timing view only, so every figure on an SRAM path is an estimate with a 10% derate, and so
  is the window of SRAM clock offsets. The SRAMs have no layout, so DRC and LVS stop at their pins.
- Sign-off's DRC reads 60 of the die's 300 windows a run. On release 1.0, eight draws read 183 windows in all, without
  a violation, and the other 117 were not read. Release 1.1's layout was read in its sign-off runs' draws only.
- The drop was analysed with ideal sources at bumps 50 um apart.
- The timing views cannot carry the delay bounds of the two resets, which the chip applies itself.
- Of six mutants of two extra mutant draws on release 1.0 that show at no port by reading of the RTL, `make proofs`
  proves three equivalent (one of them only from a reset that is not repeated), and three stay undecided: the
  solver's clock gate held open, `angle_valid` inverted and the covariance's `busy` stuck at 1, whose proofs need the
  whole core, which the prover did not finish. These three are misses.
- In release 1.1 the hold at FF is 0.2 ps under release 1.0's, the skew of `clk` over all registers rose from 43.8 to
  54.3 ps at SS, and the netlist update rewired 65 pins of released gates where the patched netlist's synthesis
  differs. [runs/functional_eco_1.rst](runs/functional_eco_1.rst) gives the causes.

## Contents

| folder | what |
|---|---|
| `doc/` | specification, interface specification, pin list, integration notes, design review, verification, release notes |
| `rtl/` | SystemVerilog of the block, one module per file, as released in 1.0 |
| `eco/` | release 1.1's patches of the RTL, the testbench and the cases, and its design description |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/` | model tests, the generated cases (`tests/cases/`) and the mutant proofs (`tests/proofs/`) |
| `tb/` | self-checking testbench, the four-state reset bench and the scan shift bench |
| `constraints/` | SDC for the function and scan shift modes |
| `flow/` | layout stages (OpenROAD commands) and their settings, with release 1.1's functional ECO |
| `scripts/` | the project's own layout, rule, scan and view checks |
| `signoff/` | sign-off configurations of both releases, their shared part and the locked limits |
| `tools/` | the synthesis, layout, simulation and equivalence tools: commands, scripts and versions |
| `runs/` | run table, run records, recorded sign-off figures and the layout picture |

## Building and testing

The machine needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout with its Python module
(`$PYTHON_EXE`), Verilator, Python 3.11 with NumPy, the tools listed in [tools/README.rst](tools/README.rst), and the
`signoff` command, which is the project's sign-off.

- `make ci` is the test command, and `.ci/run` installs what it needs and calls it. It runs the sign-off source checks
  (lock, design, bench, coverage and mutants), the flow with its stage checks, the equivalence proof of the placed
  netlist with the RTL, the early sign-off on the placed design, and the layout and rule checks with their fault runs.
  It then runs the same source checks on release 1.1's patched copy, and proves release 1.1's changed layout equal to
  the patched RTL, with its layout and rule checks.
- `make signoff` builds release 1.0 to GDS and its hand-off views, runs every own check and the sign-off command on
  every check, builds and checks the views, and then does the same for release 1.1. It runs outside CI. On 8
  threads, release 1.0's part took 22 to 49 minutes on machines of this kind, and the whole of it took 48 minutes in rebuild-4.
- `make eco` runs release 1.0's ECO stage, the last repair on the routed database with its incremental route, fill
  and extraction, which lists its changes in `build/flow/reports/eco_changes.txt`.
- `make eco-src` patches a copy of the RTL, testbench and cases in `build/eco/src`, and `make functional-eco` builds
  release 1.1's layout in `build/eco/flow` from release 1.0's, listing its changes in
  `build/eco/flow/reports/function_eco_changes.txt`. `make eco-checks`, `eco-check-rules`, `eco-check-layout` and
  `eco-equivalence` run the own checks and the proof on it, and `make eco-cases` writes `eco/cases.patch` again.
- `make views` writes release 1.0's hand-off views into `build/views/`: LEF, Liberty at SS, TT and FF, netlist, SPEF,
  SDC and GDS, with a record of their source. `make signoff` writes release 1.1's into `build/eco/views/`.
  `make check-views-lef` and `make check-views-timing` check the abstract and the timing models against the routed
  layout.
- `python3 model/gen_cases.py` regenerates `tests/cases/`, and
  `python3 -m unittest discover -s tests -p 'test_model_*.py'` runs the model tests.

`build/` may be a link to a cache folder. Every stage is redone when the content of its inputs changes, so an empty
build folder rebuilds every result from the committed files.
