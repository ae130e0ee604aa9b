# Viseu-AOA

Viseu-AOA is the downlink angle-of-arrival processor for NR positioning reference signals in a four-antenna handset
modem. It takes the 512-tap channel impulse responses of four antennas, finds the first path and the three strongest
later peaks, and reports delay, azimuth, elevation, power and quality for each. It is one flat block on ASAP7 with about
55,000 placed cells besides its spares and eight 256x64 SRAMs, at 1.0 GHz at SS up to release 1.4 and at 1.2 GHz in
release 1.5. Release 1.1 added the register `NOISE`, the noise code of the latest good frame, as a functional ECO on
release 1.0's routed database. Release 1.2 is a new layout of release 1.1's RTL that recovers the cells of the hold
repair and the skew of the clock tree. Release 1.3 is a new layout of the same source with 1,974 spare cells in 81
clusters, for logic fixes made in metal alone. Release 1.4 is the first such fix: 27 spares wired into release 1.3's
routed layout add `long_frame`, the kind of a frame error, and the register `REVISION`, and only six metal and via
masks change. Release 1.5 is the 1.2 GHz speed grade, a new layout of release 1.4's function on the same outline and
pins, with `REVISION` at 0x0110.

![layout](runs/layout.png)

All six releases give SIGNOFF PASS in whole runs of the sign-off command with the three technology rules in force,
and the project's own checks pass on every layout. The RTL and the outline were frozen at commit 0e6dcf2; the
specification lists the RTL changes made since. Release 1.1's change is a patch in [eco/](eco/release_1_1.rst), which
releases 1.2 to 1.5 keep, release 1.4's change is a patch after it ([eco/release_1_4.rst](eco/release_1_4.rst)), and
release 1.5's patches follow release 1.4's. The picture shows release 1.5, and [runs/spares.png](runs/spares.png) its
spare clusters alone.

## Targets and results

| target | specification | release 1.0 | release 1.1 | release 1.2 | release 1.3 | release 1.4 | release 1.5 |
|---|---|---|---|---|---|---| --- |
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, 1.2 GHz for release 1.5 | setup slack +31.9 ps, extracted | setup slack +30.2 ps, extracted | setup slack +40.9 ps, extracted | setup slack +40.1 ps, extracted | setup slack +40.1 ps, extracted | 0.833 ns (1.2 GHz): setup slack +2.4 ps on the reset's bound and +38.6 ps between registers, extracted |
| hold at SS and FF | closed | +27.2 ps at SS, +13.1 ps at FF | +25.5 ps at SS, +12.9 ps at FF | +23.5 ps at SS, +12.0 ps at FF | +43.0 ps at SS, +11.3 ps at FF | +43.0 ps at SS, +11.4 ps at FF | +31.2 ps at SS, +10.6 ps at FF |
| scan shift at 100 MHz | closed | setup +809 ps, hold +13.1 ps | setup +704 ps, hold +12.9 ps | setup +790 ps, hold +12.0 ps | setup +772 ps, hold +11.3 ps | setup +772 ps, hold +11.4 ps | setup +612 ps, hold +10.6 ps |
| throughput | 512 cycles per measurement | 512 | 512 | 512 | 512 | 512 | 512 |
| latency, last tap to last report word | at most 600 cycles | 432 | 432 | 432 | 432 | 432 | 432 |
| placed cells | about 50,000 | 54,978 | 55,642 (637 added by the ECO) | 53,312 | 55,957, of which 1,974 spares | 55,957, the same cells, 27 spares now in use | 57,243, of which 2,128 spares |
| outline | 1.4:1 from 52%, fixed at RTL freeze | frozen 196.074 x 140.130 um core, die 28,207 um2, 52.1% routed | the same outline, 52.4% routed | the same outline, 51.7% routed | the same outline, 52.8% routed | the same outline and placement, 52.8% routed | the same outline, 53.4% routed |
| scan chains | at most 600 flip-flops | 24 chains, at most 505, all flushed | 24 chains, at most 600, all flushed | 24 chains, at most 511, all flushed | 24 chains, at most 511, all flushed; 240 spare flip-flops on none | 24 chains, at most 516, all flushed; 7 spare flip-flops stitched in | 24 chains, at most 511, all flushed; 240 spare flip-flops on none |
| SLVT share | at most 25% of cells | 3.9% | 3.9% | 6.2% | 4.4% | 4.4% | 7.3% |
| static drop | at most 2% per rail | 0.53% (3.7 mV) at the workload's power | 0.53% (3.7 mV) at the workload's power | 0.53% (3.7 mV) at the workload's power | 0.53% (3.7 mV) at the workload's power | 0.53% (3.7 mV) at the workload's power | 0.58% (4.0 mV) at the workload's power; 0.47% with 3.6 mW per SRAM in the own check |
| technology rules in the routed database | zero violations | 0 on each rule | 0 on each rule | 0 on each rule | 0 on each rule | 0 on each rule | 0 on each rule |
| SRAM clock offset, within the window of the SRAM paths | 0 to 150 ps at SS, 35 to 165 ps at FF (estimates) | 96.5 to 112.9 ps at SS, 47.9 to 53.2 ps at FF | 97.3 to 113.2 ps at SS, 48.3 to 53.3 ps at FF | 92.6 to 148.3 ps at SS, 40.4 to 76.7 ps at FF | 98.2 to 104.2 ps at SS, 42.8 to 48.3 ps at FF | 98.2 to 104.3 ps at SS, 42.9 to 48.3 ps at FF | 97.6 to 132.1 ps at SS, 42.1 to 69.3 ps at FF, in a window of 0 to 150 and 35 to 160 ps derived again |
| DRC and LVS | no error beyond a stock block's | DRC 0, LVS clean | DRC 0, LVS clean | DRC 0, LVS clean | DRC 0, LVS clean | DRC 0, LVS clean | DRC 0, LVS clean |
| coverage and mutants | 90%, 85% and 70% | 99.6% lines, 98.6% branches, mutants 100% and 100% | 99.6% lines, 98.6% branches, mutants 100% and 100% | 99.6% lines, 98.6% branches, mutants 100% and 100% | 99.6% lines, 98.6% branches, mutants 100% and 100% | 99.6% lines, 98.6% branches, mutants 100% and 100% | 99.6% lines, 98.6% branches, mutants 100% and 100% |
| timing views against flat timing | within 5 ps at every port | within 1.06 ps at SS and 0.56 ps at FF | within 1.05 ps at SS and 0.56 ps at FF | within 0.99 ps at SS and 0.61 ps at FF | within 0.95 ps at SS and 0.54 ps at FF | within 0.94 ps at SS and 0.54 ps at FF | within 0.96 ps at SS and 0.54 ps at FF |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, nothing open | SIGNOFF PASS with the release bars, nothing open | SIGNOFF PASS with the release bars, nothing open | SIGNOFF PASS with the release bars, nothing open | SIGNOFF PASS with the release bars, nothing open | SIGNOFF PASS with the release bars, nothing open |

Release 1.2's own goals, which releases 1.3 to 1.5 keep, and release 1.3's spare bounds, which become figures of the
spares that remain after release 1.4's change and bounds again in release 1.5, none of them part of the locked
limits. Release 1.5 bounds the energy per cycle in place of the power:

| goal | bound | release 1.0 | release 1.1 | release 1.2 | release 1.3 | release 1.4 | release 1.5 |
|---|---|---|---|---|---|---| --- |
| hold repair cells, counted by `make hold-cells` | at most 1,500 | 3,393 | 3,399 | 574 | 794 | 794, none added | 886 |
| of which lead to scan inputs | at most 600 | 2,807 | 2,808 | 248 | 366 | 366 | 475 |
| skew of `clk` over all registers at SS, by `make clock-figures` | at most 25 ps | 43.8 ps | 54.3 ps | 19.9 ps | 16.3 ps | 16.3 ps | 23.3 ps |
| power on the workload at TT (without the SRAMs) | at most 54.8 mW | 54.63 mW (7.94) | 54.78 mW (8.10) | 54.78 mW (8.10) | 54.70 mW (8.02) | 54.71 mW (8.03) | 60.54 mW (9.56) at 1.2 GHz, 50.43 pJ a cycle against the release's bound of 57.5 pJ |
| distance from a functional cell to a complete spare cluster, by `make spare-check` | at most 25 um | none | none | none | 20.0 um | 30.6 um, a figure after the change | 20.0 um |
| spare flip-flops and gates within 25 um of every functional cell | at least 8 and 40 | none | none | none | 8 and 40 | 1 and 30, figures after the change | 8 and 40 |

The spares cost 1,974 cells (3.5% of placed cells), 255.8 um2 of cell area (2.9%) and 0.50 uW of leakage at TT by
Liberty. Against release 1.2 the layout has 2,645 more placed cells, 315 um2 more cell area, utilization 52.8% against
51.7%, and 4,585 um more wire, and it takes 0.08 mW less power.

Release 1.0's figures come from run release-1 (commit a541370) and, for the placed cells, outline, chains, SLVT share,
rules, SRAM offsets and views, from run rebuild-3 at the same commit. Release 1.1's come from run release-2 (commit
87f9963) and, for the own checks, from run rebuild-4 (commit 87f9963). Their hold cell counts, clock figures and power
come from run rebuild-5, which rebuilt both from 87f9963 by `make release RELEASE=1.1`. Release 1.2's come from run
signoff-8 and the own checks of layout-3 (commit 8cebc71); run rebuild-6 rebuilt it from a clean checkout of its
release commit 5fcfc31 to the same routed DEF, the same sign-off figures and the same own checks, and run release-3
applied the release bars to that layout. [runs/release_3.rst](runs/release_3.rst) records them.
Release 1.3's figures come from run signoff-9 and the own checks of run spares-5, both of the flow at commit a78cca0;
run rebuild-9 rebuilt it from a clean checkout of its release commit f0c45a3 to the same routed DEF, the same sign-off
figures and the same own checks, and run release-4 applied the release bars to that layout.
[runs/release_4.rst](runs/release_4.rst) records them.
Release 1.4's figures come from run signoff-10 and the own checks of run checks-1, both on the layout of run metal-1
(DEF sha256 828a4234...) made by the flow at commit 4655e23; run rebuild-12 rebuilt it from a clean checkout of its
release commit cab5357 to the same routed DEF, the same sign-off figures and the same own checks, and run release-5
applied the release bars to that layout. [runs/release_5.rst](runs/release_5.rst) records them.
Release 1.5's figures come from run signoff-13 and the own checks of run checks-2, both on the layout of run speed-9
(DEF sha256 8f94c01c...) made by the flow at commit 2a3b799, and its views from views-2. Its spares cost 2,128 cells
(3.7% of placed cells), 269.8 um2 of cell area (3.0%) and 0.66 uW of leakage at TT by Liberty. Run rebuild-13 rebuilt it
from a clean checkout of its release commit 70b69bb to the same routed DEF, the same sign-off figures and the same own
checks, and run release-6 applied the release bars to that layout. [runs/release_6.rst](runs/release_6.rst) records
them, and [runs/speed_1.rst](runs/speed_1.rst) the runs that decided it.
The run table and the records are in [runs/](runs/runs.rst), and `runs/signoff.csv` holds the recorded figures.

## Releases

| release | commit | what | sign-off | rebuilt by |
|---|---|---|---|---|
| 1.0 | a541370 | the block | release-1, SIGNOFF PASS with the release bars | `make release RELEASE=1.0` |
| 1.1 | 87f9963 | `NOISE` at 0x05, as a functional ECO on release 1.0's routed database | release-2, SIGNOFF PASS with the release bars, nothing open | `make release RELEASE=1.1` |
| 1.2 | 5fcfc31 | a new layout of release 1.1's RTL, with the hold repair and clock tree recovered | release-3, SIGNOFF PASS with the release bars, nothing open | `make release RELEASE=1.2` |
| 1.3 | f0c45a3 | a new layout of the same source with spare cells for metal-only changes | release-4, SIGNOFF PASS with the release bars, nothing open | `make release RELEASE=1.3` |
| 1.4 | cab5357 | `long_frame` and `REVISION` at 0x06, as a metal-only change on release 1.3's routed layout | release-5, SIGNOFF PASS with the release bars, nothing open | `make release RELEASE=1.4` |
| 1.5 | 70b69bb | the 1.2 GHz speed grade, a new layout of release 1.4's function with `REVISION` at 0x0110 | release-6, SIGNOFF PASS with the release bars, nothing open | `make release RELEASE=1.5`, or `make signoff` on main |

`make release RELEASE=1.0` to `RELEASE=1.5` checks that release's commit out into `build/release-NAME/src`, runs its own
`make signoff` there, and fails unless its routed DEFs are the released ones. Run rebuild-5 rebuilt release 1.1 so in 45
minutes on 8 threads: release 1.0's DEF came out as sha256 9f47717e..., release 1.1's as 7576216c..., and both
configurations gave SIGNOFF PASS. Run rebuild-7 rebuilt release 1.2 so in 28 minutes, and run rebuild-8 again from main
at c28c775 in 27 min 43 s: its DEF came out as sha256 6efe64b3... both times, and its configuration gave SIGNOFF PASS.
Run rebuild-10 rebuilt release 1.3 so in 33 minutes: its DEF came out as sha256 88d86f77..., and its configuration gave
SIGNOFF PASS. Run rebuild-12 rebuilt release 1.4 so in 43 minutes: release 1.3's DEF came out as released and release
1.4's as sha256 828a4234..., and its configuration gave SIGNOFF PASS; run rebuild-14 did so again from main at cc4e1ed
in 42 minutes. Run rebuild-13 rebuilt release 1.5 so in 35 minutes: its DEF came out as sha256 8f94c01c..., and its
configuration gave SIGNOFF PASS. Main's make no longer runs release 1.4's metal-only stage, which works on release 1.3's
routed layout; its scripts stay in `flow/` and `scripts/` for a later metal-only change, and release 1.4's commit runs
them. Main keeps no layout script of release 1.1's functional ECO, because release 1.2 is laid out from the start and
that ECO works on release 1.0's routed database, which main no longer builds; release 1.1's commit keeps them. The
hand-off of each release, how each part is built, the known limits and the changes are in the [release
notes](doc/release_notes.rst), and the [integration notes](doc/integration.rst) give what the chip must provide.

Every target in the first table is met by all six releases. These remain open, none of them a target of the
specification:

- The SRAM has a typical timing view only, so every figure on an SRAM path is an estimate with a 10% derate, and so
  is the window of SRAM clock offsets. The SRAMs have no layout, so DRC and LVS stop at their pins.
- Sign-off's DRC reads 60 of the die's 300 windows a run. On release 1.0, eight draws read 183 windows in all, without
  a violation, and the other 117 were not read. Release 1.1's layout was read in its sign-off runs' draws only. On
  release 1.2, eight draws (release-3 and seeds 2 to 8) read 190 windows, counted by `scripts/drc_windows.py`, without
  a violation, and the other 110 were not read.
- The drop was analysed with ideal sources at bumps 50 um apart.
- The timing views cannot carry the delay bounds of the two resets, which the chip applies itself.
- Of six mutants of two extra mutant draws on release 1.0 that show at no port by reading of the RTL, `make proofs`
  proves three equivalent (one of them only from a reset that is not repeated), and three stay undecided: the
  solver's clock gate held open, `angle_valid` inverted and the covariance's `busy` stuck at 1, whose proofs need the
  whole core, which the prover did not finish. These three are misses.
- In release 1.1 the hold at FF is 0.2 ps under release 1.0's, the skew of `clk` over all registers rose from 43.8 to
  54.3 ps at SS, and the netlist update rewired 65 pins of released gates where the patched netlist's synthesis
  differs. [runs/functional_eco_1.rst](runs/functional_eco_1.rst) gives the causes. Its ECO added 637 cells by sign-off's
  count of its `[frozen]` table (`cells_added`), fillers aside.
- In release 1.2 power did not fall: the logic outside the SRAMs takes 8.10 mW, as in release 1.1, and the goal is met
  by 0.02 mW. The hold at FF is 12.0 ps, 0.9 ps under release 1.1's, on the ingest input ports. The clock gates were not
  moved to their sinks, and no lockup latch was needed or written. [runs/release_3.rst](runs/release_3.rst) gives the
  causes.

- In release 1.3 the hold at FF is 11.3 ps at sign-off, 0.7 ps under release 1.2's, on the same ingest input ports,
  and the skew of `clk` at FF is 25.8 ps, against 21.1 ps (there is no bound at FF). The spare bounds are met exactly
  (8 flip-flops and 40 gates within reach near the south edge at x = 155 um). The spares are 3.5% of placed cells
  rather than the plan's 2%, because cells at the die's edges must reach two clusters. 101 endpoints have less setup
  slack than any spare gate stage, so a metal-only fix cannot add a gate to their paths. No metal-only change used a
  spare before release 1.4. The tree stage gained a balancing step and the repair behind it buffers long scan wires
  again, beyond release 1.2's flow; [runs/release_4.rst](runs/release_4.rst) gives why.
- In release 1.4, 24 draws of sign-off's DRC (signoff-10 and seeds 2 to 24) read 25 of the 26 windows that hold the
  change's wiring, without a violation, and 222 of the die's 300 windows. The one left, x = 99 to 109 um and y = 38 to
  47 um, holds one net of the word bit's crossing to the FIFO rows; [runs/release_5.rst](runs/release_5.rst) lists
  them. After the change, 1,947 spares remain unused, and the farthest functional cell lies 30.6 um from a complete
  cluster near the ingest and controller (a figure, no longer a bound). Two hand-made mutants of the new logic,
  `frame_long` and `push_long` loaded every cycle, survive the bench and show at no port by reading of the RTL; no
  proof was run for them in that release, and no test left exactly 512 taps after a core reset; release 1.5's
  proofs and bench cover both on its source.
- In release 1.5 the worst setup slack at SS is +2.4 ps, on `rst_n`'s bound of one core period into its synchronizer;
  between registers it is +38.6 ps at sign-off. The hold at FF is +10.6 ps. The skew of `clk` at SS is 23.3 ps, with
  1.7 ps left under the bound. The spare bounds are met exactly again (8 flip-flops and 40 gates within reach near the
  east edge), and 221 endpoints have less setup slack than any spare stage. No register stage was added, since every
  path class met after placement at 0.833 ns, so the latency bound from the bank's release (83 cycles more) is derived
  but not used. The SRAM window's terms were read again on release 1.5's layout (`make sram-window`, run sram-1), which ends the
  FF window at 160 ps in place of 165.
  `make proofs` proves release 1.4's two surviving mutants equivalent, in about half an hour; the three undecided
  mutants of release 1.0 remain, and a mutant of release 1.1's status snapshot capture survives sign-off's draw at
  seed 2. Releases 1.0 to 1.3 were not rebuilt from their commits in release 1.5's work.
- In release 1.5, 21 draws of sign-off's DRC read 214 of the die's 300 windows, all clean, short of the 240
  aimed at: the draws keep coming back to the same windows, and 69 of the 86 left lie over the SRAM strip,
  where the SRAMs have no layout. [runs/release_6.rst](runs/release_6.rst) lists them.

## Contents

| folder | what |
|---|---|
| `doc/` | specification, interface specification, pin list, integration notes, design review, verification, release notes |
| `rtl/` | SystemVerilog of the block, one module per file, as frozen for release 1.0 |
| `eco/` | release 1.1's patches of the RTL, the testbench and the cases, which releases 1.1 to 1.3 are built from, release 1.4's and release 1.5's patches after them, and their design descriptions |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/` | model tests, the generated cases (`tests/cases/`) and the mutant proofs (`tests/proofs/`) |
| `tb/` | self-checking testbench, the four-state reset bench and the scan shift bench |
| `constraints/` | SDC for the function and scan shift modes, and the period setting that both source |
| `flow/` | layout stages (OpenROAD commands) and their settings |
| `scripts/` | the project's own layout, rule, scan, hold cell, clock and view checks |
| `signoff/` | the sign-off configurations of releases 1.5, 1.4, 1.3 and 1.2, their shared part and the locked limits |
| `tools/` | the synthesis, layout, simulation and equivalence tools: commands, scripts and versions |
| `runs/` | run table, run records, recorded sign-off figures and the layout picture |

## Building and testing

The machine needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout with its Python module
(`$PYTHON_EXE`), Verilator, Python 3.11 with NumPy, the tools listed in [tools/README.rst](tools/README.rst), and the
`signoff` command, which is the project's sign-off.

- `make ci` is the test command, and `.ci/run` installs what it needs and calls it. It patches the sources, runs the
  sign-off source checks on release 1.5's patched copy (lock, design, bench, coverage and mutants), the flow with its
  stage checks, the equivalence proof of the placed netlist with the RTL, the early sign-off on the placed design, the
  layout check of the placed design, the checks seen failing, and the layout check of the routed layout and chains.
- `make signoff` builds release 1.5's layout, runs every own check (rules, layout, clock figures with the skew bound
  and the SRAM window, hold cells, the hold fall from estimate to extraction, slack by mode, the spare check, the drop
  at the workload's power with 3.6 mW per SRAM, scan shift, reset and random-start runs, and the fault run of each)
  and the sign-off command on every check of release 1.5, and builds and checks release 1.5's views in
  `build/views/`. It runs outside CI.
- `make eco` runs the ECO stage, the last repair on the routed database with its incremental route, fill and
  extraction, which lists its changes in `build/flow/reports/eco_changes.txt`. `make cts`, `scan_order` and
  `cts_repair` are the tree, the second stitch of the chains and the repair behind them.
- `make eco15-src` patches release 1.5's copy of the RTL, testbench and cases into `build/eco15/src`, which every
  later step reads; `make eco-src` and `make eco14-src` write release 1.1's and release 1.4's copies, and `make
  eco-cases`, `eco14-cases` and `eco15-cases` write the case patches again.
- `make release RELEASE=1.0` to `RELEASE=1.5` rebuilds a released layout from its own commit.
- `make ir-workload` runs the flow's drop analysis at the workload's power with 3.6 mW per SRAM. `make drc-draws
  DRC_SEEDS="..."` runs seeded draws of sign-off's DRC, and `make drc-windows` counts the windows that the draws read
  and lists the rest.
- `make spares` is the spare stage, `make spare-check` the spare check, `make spare-reach REACH_B=FOLDER` the timing
  budget of a spare stage on a routed layout, and `make spare-leaves` the table of clock leaves by spare cluster.
- `make views` writes the hand-off views of the layout in `B` into `VIEWS` (release 1.5's from `build/flow` into
  `build/views/` by default): LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and GDS, with a record of their source. `make check-views-lef` and `make check-views-timing` check the abstract
  and the timing models against the routed layout.
- `python3 model/gen_cases.py` regenerates `tests/cases/`, and
  `python3 -m unittest discover -s tests -p 'test_model_*.py'` runs the model tests.

`build/` may be a link to a cache folder. Every stage is redone when the content of its inputs changes, so an empty
build folder rebuilds every result from the committed files.
