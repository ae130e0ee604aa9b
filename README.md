# Viseu-AOA

Viseu-AOA is the downlink angle-of-arrival processor for NR positioning reference signals in a four-antenna handset
modem. It takes the 512-tap channel impulse responses of four antennas, finds the first path and the three strongest
later peaks, and reports delay, azimuth, elevation, power and quality for each. It is one flat block on ASAP7 with about
56,000 placed cells besides its spares and eight 256x64 SRAMs, with `clk` at 0.833 ns (1.2 GHz) at SS since release
1.5. Two layouts of release 1.5's function are live, each now with a metal-only change that holds the status
transfer off for 31 `clk` cycles after a core reset, where 15 could let the ring copy the status snapshot while the
core reloaded it: release 1.7.1 on release 1.7's layout for the first chip, on the wide outline with both buses on the
south long edge and the ring on the west edge, in which each SRAM is clocked only in the cycles of its accesses and
`REVISION` reads 0x0131, and release 1.6.1 on release 1.6's layout for a second chip whose slot stands upright, on a
tall outline of 1:1.4 width to height at the same die area, with `REVISION` at 0x0121.

![release 1.7.1](runs/layout.png)

The picture shows release 1.7.1, whose cells and places are release 1.7's. Release 1.6's layout is in
[runs/layout_1_6.png](runs/layout_1_6.png) and release 1.5's in [runs/layout_1_5.png](runs/layout_1_5.png). The spare
clusters alone, with the spares that release 1.7.1 uses, are in [runs/spares.png](runs/spares.png), release 1.6's in
[runs/spares_1_6.png](runs/spares_1_6.png), and the global routes' congestion in
[runs/congestion.png](runs/congestion.png) and [runs/congestion_1_6.png](runs/congestion_1_6.png).

## Targets and results

| target | specification | release 1.7.1 (first chip) | release 1.6.1 (second chip) |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, 1.2 GHz from release 1.5 | 0.833 ns (1.2 GHz): setup slack +20.7 ps, extracted | 0.833 ns (1.2 GHz): setup slack +36.2 ps, extracted |
| hold at SS and FF | closed | +27.6 ps at SS, +10.8 ps at FF | +43.6 ps at SS, +18.2 ps at FF |
| scan shift at 100 MHz | closed | setup +604 ps, hold +10.8 ps | setup +611 ps, hold +18.2 ps |
| throughput | 512 cycles per measurement | 512 | 512 |
| latency, last tap to last report word | at most 600 cycles | 432 | 432 |
| placed cells | about 50,000 | 58,544, of which 2,100 spares, 14 now used | 57,871, of which 2,086 spares, 18 now used |
| outline | 1.4:1 from 52%, fixed at RTL freeze (1:1.4 at the same die area for release 1.6) | 198.234 x 142.290 um die (1.4:1), 28,207 um2, 53.7% routed | 142.290 x 198.236 um die (1:1.4), core 140.130 x 196.020 um, 28,207 um2, 53.7% routed |
| pin edges | both buses on the south long edge, ring on the west edge (first chip); release 1.6's slot: buses on the south edge, ring and scan on the north edge | south and west, as the statement of work | both buses on the south edge, ring and scan on the north edge, as release 1.6's pin requirements |
| scan chains | at most 600 flip-flops | 24 chains, at most 512, all flushed; 239 spare flip-flops on none | 24 chains, at most 512, all flushed; 239 spare flip-flops on none |
| SLVT share | at most 25% of cells | 7.6% | 7.9% |
| static drop | at most 2% per rail | 0.36% (2.54 mV) at the workload's power; 0.47% with 3.6 mW per SRAM in the own check | 0.62% (4.3 mV) at the workload's power; 0.43% with 3.6 mW per SRAM in the own check |
| status copy after a minimum-length core reset | a whole snapshot, never one that the core is reloading | `copy_window`: 0 of 168 trials with the ring's copy edge within a `clk` period after a reload, the closest 20.0 ns after | the same, 0 of 168 |
| metal-only change | every cell, place and layer from V4 up kept | 14 spares wired in, 45 nets on M2 to M4, masks M2 to M4 and V1 to V3 changed; no cell added, removed, moved or resized | 18 spares, 54 nets, the same masks; no cell added, removed, moved or resized |
| technology rules in the routed database | zero violations | 0 on each rule | 0 on each rule |
| SRAM clock offset, within the window of the SRAM paths | derived on the layout (estimates) | 71.0 to 80.0 ps at SS, 33.3 to 40.1 ps at FF, in a window of -20 to 145 and 25 to 160 ps derived again with the gates | 79.6 to 83.2 ps at SS, 40.7 to 44.0 ps at FF, in a window of 0 to 150 and 30 to 160 ps derived again |
| DRC and LVS | no error beyond a stock block's | DRC 0, LVS clean | DRC 0, LVS clean |
| coverage and mutants | 90%, 85% and 70% | 99.6% lines, 98.6% branches, mutants 100% and 100% | 99.6% lines, 98.6% branches, mutants 100% and 100% |
| timing views against flat timing | within 5 ps at every port | within 0.86 ps at SS and 0.50 ps at FF | within 0.98 ps at SS and 0.54 ps at FF |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, nothing open | SIGNOFF PASS with the release bars, nothing open |
| hold repair cells, counted by `make hold-cells` | at most 1,500 | 1,094 | 1,130 |
| of which lead to scan inputs | at most 600 | 574 | 487 |
| skew of `clk` over all registers at SS, by `make clock-figures` | at most 25 ps | 19.6 ps | 16.2 ps |
| energy per cycle on the workload at TT | at most 36.5 pJ in releases 1.7 and 1.7.1, 57.5 pJ in releases 1.5, 1.6 and 1.6.1 | 41.72 mW at 1.2 GHz, 34.76 pJ a cycle | 60.96 mW at 1.2 GHz, 50.78 pJ a cycle |
| SRAM clock toggle rate against twice the clock rate times its chip enable's duty, by `make sram-activity` | within 1% (release 1.7) | every SRAM within 0.01%, at 26.3% to 26.5% duty | not gated |
| slew at every SRAM clock pin, by `make clock-figures` | at most 60 ps (release 1.7) | 48.9 to 51.4 ps at SS | not measured |
| distance from a functional cell to a complete spare cluster, by `make spare-check` | at most 25 um before a metal-only change, a figure after it | 41.3 um (19.9 um in release 1.7); 52 of 60 clusters left complete | 30.3 um (21.9 um in release 1.6); 55 of 60 left complete |
| spare flip-flops and gates within 25 um of every functional cell | at least 8 and 40 before a metal-only change | 7 and 35 (8 and 40 in release 1.7) | 7 and 38 (8 and 40 in release 1.6) |

The last eight rows are goals of releases 1.2, 1.3, 1.5 and 1.7 and are not part of the locked limits; the two rows
after the static drop are those of releases 1.6.1 and 1.7.1. Release 1.7.1's figures come from sign-off run
signoff-18 and the own checks of checks-6 on the layout of run metal-2 (routed DEF sha256 966177f1...), made by the
metal-only stage at commit 825431d on release 1.7's layout (DEF sha256 0517bff4...), and its views from views-5. Its
unused spares cost 2,086 cells (3.6% of placed cells), 265.5 um2 of cell area (2.9%) and 0.63 uW of leakage at TT.
Run release-9 applied the release bars to that layout, and rebuild-22 rebuilt it from its release commit 825431d.
Release 1.6.1's figures come from sign-off run signoff-17 and the own checks of checks-7 on the layout of run metal-3
(DEF sha256 6e0f4fd0...) at commit 92bc689, on release 1.6's layout (DEF sha256 78817a4e...); run release-10 applied
the release bars and rebuild-23 rebuilt it. [runs/metal_2.rst](runs/metal_2.rst) records the runs that decided the
change and [runs/release_9.rst](runs/release_9.rst) the release runs. The figures that the change leaves as they were
(outline, pins, SLVT share, SRAM offsets, hold cells, skew) are those of releases 1.7 and 1.6, which
[runs/gate_1.rst](runs/gate_1.rst) and [runs/tall_1.rst](runs/tall_1.rst) record; the own checks measured them again
on the changed layouts.

The figures of releases 1.0 to 1.5 are in the [release notes](doc/release_notes.rst), and those of releases 1.5, 1.6
and 1.7 in the specification's goals of each release. The run table and the records are in [runs/](runs/runs.rst), and
`runs/signoff.csv` holds the recorded figures.

## Releases

| release | commit | what | sign-off | rebuilt by |
|---|---|---|---|---|
| 1.0 | a541370 | the block | release-1, SIGNOFF PASS with the release bars | `make release RELEASE=1.0` |
| 1.1 | 87f9963 | `NOISE` at 0x05, as a functional ECO on release 1.0's routed database | release-2, SIGNOFF PASS with the release bars, nothing open | `make release RELEASE=1.1` |
| 1.2 | 5fcfc31 | a new layout of release 1.1's RTL, with the hold repair and clock tree recovered | release-3, SIGNOFF PASS with the release bars, nothing open | `make release RELEASE=1.2` |
| 1.3 | f0c45a3 | a new layout of the same source with spare cells for metal-only changes | release-4, SIGNOFF PASS with the release bars, nothing open | `make release RELEASE=1.3` |
| 1.4 | cab5357 | `long_frame` and `REVISION` at 0x06, as a metal-only change on release 1.3's routed layout | release-5, SIGNOFF PASS with the release bars, nothing open | `make release RELEASE=1.4` |
| 1.5 | 70b69bb | the 1.2 GHz speed grade, a new layout of release 1.4's function with `REVISION` at 0x0110 | release-6, SIGNOFF PASS with the release bars, nothing open | `make release RELEASE=1.5` |
| 1.6 | f287361 | a second layout of release 1.5's function on a tall outline for a second chip, `REVISION` 0x0120 | release-7, SIGNOFF PASS with the release bars, nothing open | `make release RELEASE=1.6` |
| 1.7 | 07c2df1 | a new layout of release 1.5's function for the first chip, with a clock gate at each SRAM, `REVISION` 0x0130 | release-8, SIGNOFF PASS with the release bars, nothing open | `make release RELEASE=1.7` |
| 1.6.1 | 92bc689 | the status hold-off of 31 cycles as a metal-only change on release 1.6's routed layout, `REVISION` 0x0121 | release-10, SIGNOFF PASS with the release bars, nothing open | `make release RELEASE=1.6.1` |
| 1.7.1 | 825431d | the status hold-off of 31 cycles as a metal-only change on release 1.7's routed layout, `REVISION` 0x0131 | release-9, SIGNOFF PASS with the release bars, nothing open | `make release RELEASE=1.7.1`, or `make signoff` on main |

`make signoff` on main builds release 1.7's layout and signs off release 1.7.1 on it, and the other releases are rebuilt
from their own commits by `make release RELEASE=NAME`. Release 1.6.1's commit lies on a branch from release 1.6's,
whose flow it keeps, and main's history records that branch. `make release RELEASE=NAME` checks that release's commit out into `build/release-NAME/src`, runs
its own `make signoff` there, and fails unless its routed DEFs are the released ones. The [release
notes](doc/release_notes.rst) give each release's hand-off, changes, known limits and rebuilds, and the [integration
notes](doc/integration.rst) give what the chip must provide.

## Building and testing

The machine needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout with its Python module
(`$PYTHON_EXE`), Verilator, Python 3.11 with NumPy, and the synthesis, layout, simulation and equivalence tools listed
in [tools/README.rst](tools/README.rst). It also needs the installed `signoff` command, which is the project's
sign-off: a layout counts as signed off only when that command gives SIGNOFF PASS.

- `make ci` is the test command, which `.ci/run` calls after installing what it needs. It patches the sources, runs
  the sign-off source checks (lock, design, bench, coverage and mutants) on release 1.7.1's patched copy, runs the
  flow of release 1.7's layout to a placed design with the equivalence proof and the early sign-off, and runs the
  layout checks and the checks seen failing.
- `make signoff` builds release 1.7's layout with the own checks that only it can take, runs release 1.7.1's
  metal-only change on it (`make metal-eco`, with the net check, the mask comparison, the hold cells and their fault
  runs), then every own check of the changed layout and sources with its fault run (rules, layout, clock figures with
  the skew bound, the SRAM clock pins' slew and the SRAM window, slack by mode, spares, the drop at the workload's
  power with 3.6 mW per SRAM, scan shift, reset and random-start runs), the sign-off command on every check, the SRAM
  clock activity check on sign-off's activity and the power table by group, and builds and checks the hand-off views
  in `build/eco171/views/`. It runs outside CI.
- `make release RELEASE=NAME` rebuilds a released layout from its own commit, for 1.0 to 1.7, 1.6.1 and 1.7.1.
- `make views` writes the hand-off views of the layout in `B` into `VIEWS` (`build/flow` into `build/views/` by
  default): LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and GDS, with a record of their source.
- `make eco17-src` applies the patches of releases 1.1, 1.4, 1.5, 1.6 and 1.7 from `eco/` to a copy of `rtl/`, `tb/`
  and `tests/cases` in `build/eco17/src`, which the flow of release 1.7's layout reads, and `make eco171-src` adds
  release 1.7.1's patches in `build/eco171/src`, which the checks of the changed layout and sign-off read.
  `flow/metal_eco.tcl` is release 1.4's edit, kept for the record; it runs only from release 1.4's commit cab5357,
  outside main's build and CI. `OUTLINE=tall` in `flow/config.mk` draws the
  second chip's outline. `make proofs` runs the mutant proofs. The other targets run single stages and checks.
- `python3 model/gen_cases.py` regenerates `tests/cases/`, and the model tests run by
  `python3 -m unittest discover -s tests -p 'test_model_*.py'`.

The RTL is in `rtl/`, as frozen for release 1.0, with the later changes as patches in `eco/`. The testbench is in
`tb/`, the constraints in `constraints/`, the layout stages and their settings in `flow/`, the project's own checks in
`scripts/`, the sign-off configurations in `signoff/`, the reference model in `model/`, its tests and the cases in
`tests/`, the documents in `doc/` and the runs in `runs/`. Everything that names the synthesis, layout, simulation and
equivalence tools is in `tools/`. `build/` may be a link to a cache folder. Every stage is redone when the content of
its inputs changes, so an empty build folder rebuilds every result from the committed files.

## Open items

None of these is a target of the specification.

- The SRAM has a typical timing view only, so every figure on an SRAM path and the window of SRAM clock offsets are
  estimates with a 10% derate. The SRAMs have no layout, so DRC and LVS stop at their pins.
- The drop was analysed with ideal sources at bumps 50 um apart, and the timing views cannot carry the delay bounds of
  the two resets, which the chip applies itself.
- Release 1.0's three undecided mutants remain misses: the solver's clock gate held open, `angle_valid` inverted and
  the covariance's `busy` stuck at 1, which survive sign-off's draw at seed 3 (and the first at seed 2). None changes
  a port. `make proofs` now proves the protocol they rest on as three lemmas, but the mutants' own proofs that assume
  them gave no verdict in 1,000 to 1,500 s, and a proof of release 1.5 (`push_long_always`) was stopped unfinished
  after 50 minutes on the loaded machine. `make proofs` is not part of CI or `make signoff`. Releases 1.0 to 1.4 were
  not rebuilt from their commits in release 1.7's work.

In releases 1.7.1 and 1.6.1:

- The copy window test sees the ports only. It infers the core's hold-off count from when the reset core's status
  first reaches a read, and takes the transfer's timing from the specification; it judges edge order at zero delay,
  with one `clk` period standing for the snapshot's path to the ring. Every trial starts from a ring reset, so other
  states of the transfer are swept only by `status_holdoff`. The copy window closes while `clk` runs less than 18 times
  as fast as `ring_clk` (specification, Configuration transfer); no clock ratio near that bound was simulated.
- After the change the spare bounds hold as figures, since used spares leave clusters incomplete: 41.3 um, 7
  flip-flops and 35 gates at the worst cell in release 1.7.1, 30.3 um, 7 and 38 in release 1.6.1.
- Sign-off's DRC reads 60 of the 300 windows a run. On release 1.7.1, signoff-18, release-9 and seeded draws 2 to 13
  (draws-5) were all clean and read 28 of the 30 windows that hold changed wiring, leaving (15,10) and (17,10); on
  release 1.6.1, signoff-17, release-10 and draws 2 to 10 (draws-6) read 19 of 25, leaving (8,11), (8,19),
  (9,19), (10,17), (10,18) and (10,19), by column and row of 9.91 x 9.49 um windows from the die's origin. The
  router's own check of each whole changed layout found no marker.
- The interface specification now gives about 70 ns after `rst_n` rises in which a read can return the status from
  before the reset: 34 `clk` cycles (28.3 ns) until the core's next snapshot and up to four `ring_clk` cycles until a
  read shows it.

In release 1.7:

- The saving at the SRAMs' clock pins rests on the kit's SRAM view, which is typical-only and charges an edge with the
  chip enable low like an enabled one, so 34.75 pJ a cycle is an estimate of that view.
- The hold at FF is +10.9 ps, on `cir_valid`'s port path into the controller, and 574 of the 600 hold cells allowed
  to scan inputs are used. The setup at SS is +20.7 ps, in the search's power sums.
- The SRAMs stand about 75 ps before the registers' mean at SS, short of the 100 ps aim, and at FF their offsets
  (33.3 to 40.1 ps) leave 8.3 ps over the window's 25 ps. That needs the register tree's own delay buffer, which adds
  about 20 ps to the block's clock insertion delay.
- A gate held open changes no report word, so the testbench cannot see it. Only the tap store's assertions on the RTL
  and the activity check on the routed netlist do, and sign-off's mutant draw at seed 3 sets such a mutant aside.
- The LVT gate clusters stand at the tight endpoints of gate-3's layout and hold 1,300 of the 1,396 of gate-4's, whose
  placement gate-5 keeps (reach-6). No further logic saving was tried.
- Twenty-one draws of sign-off's DRC (signoff-16 and seeds 2 to 21, draws-4) read 219 of the die's 300 windows, all
  clean. Of the 81 unread, 69 lie over the SRAM strip, where the SRAMs have no layout, and 12 over standard-cell rows:
  (0,1), (1,1), (19,3), (13,7), (14,8) and (18,9) inside the rows, and (1,10), (4,10), (8,10), (14,10), (15,10) and
  (19,10) on the strip's south edge, by column and row of 9.91 x 9.49 um windows from the die's origin
  ([runs/release_8.rst](runs/release_8.rst)).

In release 1.6:

- The worst setup at SS is +36.2 ps, in the solver's CORDIC, and the hold at FF +18.2 ps. The SRAMs' own clock tree
  sets their offset at about 80 ps before the registers' mean at SS, short of the 100 ps aim, and at FF the offsets
  (40.7 to 44.0 ps) leave 10.7 ps over the window's 30 ps; both rest on the typical-only SRAM view.
- The spare bounds are met exactly (8 flip-flops and 40 gates). The LVT gate clusters stand at the tight endpoints of
  an earlier placement (tall-5), and hold 537 of the 768 tight endpoints of the final one, where a refit would hold
  744. 134 endpoints have less setup slack than any spare stage.
- Twenty-one draws of sign-off's DRC read 227 of the die's 300 windows, all clean. 15 grid cells over standard-cell
  rows and 67 over the SRAM columns hold no read window ([runs/release_7.rst](runs/release_7.rst) lists them).
- The congestion map's capacity leaves out the supply straps and pins, so it is a guide and not the router's figure.
