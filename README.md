# Viseu-AOA

Viseu-AOA is the downlink angle-of-arrival processor for NR positioning reference signals in a four-antenna handset
modem. It takes the 512-tap channel impulse responses of four antennas, finds the first path and the three strongest
later peaks, and reports delay, azimuth, elevation, power and quality for each. It is one flat block on ASAP7 with about
55,000 placed cells besides its spares and eight 256x64 SRAMs, with `clk` at 0.833 ns (1.2 GHz) at SS since release
1.5. Two layouts of release 1.5's function are live: release 1.5 for the first chip, on the wide outline with both
buses on the south long edge and the ring on the west edge, and release 1.6 for a second chip whose slot stands
upright, with the same die area on a tall outline of 1:1.4 width to height, both wide buses on the south edge (now the
short one), the ring and scan ports on the north edge, and `REVISION` at 0x0120.

This commit is release 1.6.1, a metal-only change on release 1.6's routed layout for the second chip. After a core
reset the core holds the status transfer off for 31 `clk` cycles instead of 15, so that the ring can no longer copy
the status snapshot while the core reloads it, and `REVISION` reads 0x0121. `make signoff` rebuilds release 1.6's
layout, checks its routed DEF against the released one, wires the change into its spares (`make metal-eco`, 18
spares, 54 nets on M2 to M4) and signs off release 1.6.1 with `signoff/aoa_1_6_1.toml`, whose [frozen] table holds
every cell and the layers from V4 up. Sign-off run signoff-17 gave SIGNOFF PASS aoa_1_6_1 on that layout (routed DEF
sha256 6e0f4fd0...), with the figures of release 1.6 in the table below; the spare bounds after the change are
figures (30.3 um, 7 flip-flops and 38 gates at the worst cell), and one chain is 512 stages long.

![release 1.6](runs/layout.png)

The picture shows release 1.6. Release 1.5's layout is in [runs/layout_1_5.png](runs/layout_1_5.png), and the spare
clusters alone are in [runs/spares.png](runs/spares.png) for release 1.6 and
[runs/spares_1_5.png](runs/spares_1_5.png) for release 1.5.

## Targets and results

| target | specification | release 1.5 (first chip) | release 1.6 (second chip) |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, 1.2 GHz from release 1.5 | 0.833 ns (1.2 GHz): setup slack +2.4 ps on the reset's bound and +38.6 ps between registers, extracted | @R16@ |
| hold at SS and FF | closed | +31.2 ps at SS, +10.6 ps at FF | @R16@ |
| scan shift at 100 MHz | closed | setup +612 ps, hold +10.6 ps | @R16@ |
| throughput | 512 cycles per measurement | 512 | @R16@ |
| latency, last tap to last report word | at most 600 cycles | 432 | @R16@ |
| placed cells | about 50,000 | 57,243, of which 2,128 spares | @R16@ |
| outline | 1.4:1 from 52%, fixed at RTL freeze (1:1.4 at the same die area for release 1.6) | the same outline, 53.4% routed | @R16@ |
| pin edges | both buses on the south long edge, ring on the west edge (first chip); release 1.6's slot: buses on the south edge, ring and scan on the north edge | south and west, as the statement of work | @R16@ |
| scan chains | at most 600 flip-flops | 24 chains, at most 511, all flushed; 240 spare flip-flops on none | @R16@ |
| SLVT share | at most 25% of cells | 7.3% | @R16@ |
| static drop | at most 2% per rail | 0.58% (4.0 mV) at the workload's power; 0.47% with 3.6 mW per SRAM in the own check | @R16@ |
| technology rules in the routed database | zero violations | 0 on each rule | @R16@ |
| SRAM clock offset, within the window of the SRAM paths | 0 to 150 ps at SS, 35 to 165 ps at FF (estimates) | 97.6 to 132.1 ps at SS, 42.1 to 69.3 ps at FF, in a window of 0 to 150 and 35 to 160 ps derived again | @R16@ |
| DRC and LVS | no error beyond a stock block's | DRC 0, LVS clean | @R16@ |
| coverage and mutants | 90%, 85% and 70% | 99.6% lines, 98.6% branches, mutants 100% and 100% | @R16@ |
| timing views against flat timing | within 5 ps at every port | within 0.96 ps at SS and 0.54 ps at FF | @R16@ |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, nothing open | @R16@ |
| hold repair cells, counted by `make hold-cells` | at most 1,500 | 886 | @R16@ |
| of which lead to scan inputs | at most 600 | 475 | @R16@ |
| skew of `clk` over all registers at SS, by `make clock-figures` | at most 25 ps | 23.3 ps | @R16@ |
| energy per cycle on the workload at TT (power without the SRAMs) | at most 57.5 pJ from release 1.5, 54.8 mW before | 60.54 mW (9.56) at 1.2 GHz, 50.43 pJ a cycle against the release's bound of 57.5 pJ | @R16@ |
| distance from a functional cell to a complete spare cluster, by `make spare-check` | at most 25 um | 20.0 um | @R16@ |
| spare flip-flops and gates within 25 um of every functional cell | at least 8 and 40 | 8 and 40 | @R16@ |

The last six rows are goals of releases 1.2, 1.3 and 1.5 and are not part of the locked limits. Release 1.5's figures
come from sign-off run signoff-13 and the own checks of run checks-2, both on the layout of run speed-9 (DEF sha256
8f94c01c...) made by the flow at commit 2a3b799, and its views from views-2. Its spares cost 2,128 cells (3.7% of
placed cells), 269.8 um2 of cell area (3.0%) and 0.66 uW of leakage at TT by Liberty. Run rebuild-13 rebuilt it from
its release commit to the same routed DEF and figures, and run release-6 applied the release bars to that layout.
[runs/release_6.rst](runs/release_6.rst) records them, and [runs/speed_1.rst](runs/speed_1.rst) the runs that decided
the release.

@R16SOURCE@

The figures of releases 1.0 to 1.4 are in the [release notes](doc/release_notes.rst). The run table and the records
are in [runs/](runs/runs.rst), and `runs/signoff.csv` holds the recorded figures.

## Releases

| release | commit | what | sign-off | rebuilt by |
|---|---|---|---|---|
| 1.0 | a541370 | the block | release-1, SIGNOFF PASS with the release bars | `make release RELEASE=1.0` |
| 1.1 | 87f9963 | `NOISE` at 0x05, as a functional ECO on release 1.0's routed database | release-2, SIGNOFF PASS with the release bars, nothing open | `make release RELEASE=1.1` |
| 1.2 | 5fcfc31 | a new layout of release 1.1's RTL, with the hold repair and clock tree recovered | release-3, SIGNOFF PASS with the release bars, nothing open | `make release RELEASE=1.2` |
| 1.3 | f0c45a3 | a new layout of the same source with spare cells for metal-only changes | release-4, SIGNOFF PASS with the release bars, nothing open | `make release RELEASE=1.3` |
| 1.4 | cab5357 | `long_frame` and `REVISION` at 0x06, as a metal-only change on release 1.3's routed layout | release-5, SIGNOFF PASS with the release bars, nothing open | `make release RELEASE=1.4` |
| 1.5 | 70b69bb | the 1.2 GHz speed grade, a new layout of release 1.4's function with `REVISION` at 0x0110 | release-6, SIGNOFF PASS with the release bars, nothing open | `make release RELEASE=1.5` |
| 1.6 | @R16COMMIT@ | a second layout of release 1.5's function on a tall outline for a second chip, `REVISION` 0x0120 | @R16SIGNOFF@ | `make release RELEASE=1.6`, or `make signoff` on main |

`make signoff` on main builds and signs off release 1.6, and release 1.5 is rebuilt from its own commit by `make
release RELEASE=1.5`. `make release RELEASE=NAME` checks that release's commit out into `build/release-NAME/src`, runs
its own `make signoff` there, and fails unless its routed DEFs are the released ones. The [release
notes](doc/release_notes.rst) give each release's hand-off, changes, known limits and rebuilds, and the [integration
notes](doc/integration.rst) give what the chip must provide.

## Building and testing

The machine needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout with its Python module
(`$PYTHON_EXE`), Verilator, Python 3.11 with NumPy, and the synthesis, layout, simulation and equivalence tools listed
in [tools/README.rst](tools/README.rst). It also needs the installed `signoff` command, which is the project's
sign-off: a layout counts as signed off only when that command gives SIGNOFF PASS.

- `make ci` is the test command, which `.ci/run` calls after installing what it needs. It patches the sources, runs
  the sign-off source checks (lock, design, bench, coverage and mutants) on release 1.6's patched copy, runs the flow
  to a placed design with the equivalence proof and the early sign-off, and runs the layout checks and the checks seen
  failing.
- `make signoff` builds release 1.6's layout, runs every own check with its fault run (rules, layout, clock figures
  with the skew bound and the SRAM window, hold cells and their fall from estimate to extraction, slack by mode,
  spares, the drop at the workload's power with 3.6 mW per SRAM, scan shift, reset and random-start runs) and the
  sign-off command on every check, and builds and checks the hand-off views. It runs outside CI.
- `make release RELEASE=1.0` to `RELEASE=1.6` rebuilds a released layout from its own commit.
- `make views` writes the hand-off views of the layout in `B` into `VIEWS` (`build/flow` into `build/views/` by
  default): LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and GDS, with a record of their source.
- `make eco16-src` applies the patches of releases 1.1, 1.4, 1.5 and 1.6 from `eco/` to a copy of `rtl/`, `tb/` and
  `tests/cases` in `build/eco16/src`, which every later step reads. The other targets run single stages and checks.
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
- In release 1.5 the worst setup slack at SS is +2.4 ps, on `rst_n`'s bound of one core period into its synchronizer,
  and +38.6 ps between registers. The hold at FF is +10.6 ps, and the skew of `clk` at SS is 23.3 ps, 1.7 ps under
  the bound.
- Release 1.5 meets the spare bounds exactly (8 flip-flops and 40 gates within reach near the east edge), and 221
  endpoints have less setup slack than any spare stage.
- No register stage was added in release 1.5, because every path class met after placement at 0.833 ns, so the
  latency bound from the bank's release (83 cycles more) is derived but not used. The SRAM window's terms were read
  again on its layout (run sram-1), which ends the FF window at 160 ps in place of 165.
- `make proofs` proves release 1.4's two surviving mutants equivalent in about half an hour. Release 1.0's three
  undecided mutants remain misses, and a mutant of release 1.1's status snapshot capture survives sign-off's draw at
  seed 2. Releases 1.0 to 1.3 were not rebuilt from their commits in release 1.5's work.
- On release 1.5, 21 draws of sign-off's DRC read 214 of the die's 300 windows, all clean, short of the 240 aimed
  at. The draws keep coming back to the same windows, and 69 of the 86 left lie over the SRAM strip, where the SRAMs
  have no layout ([runs/release_6.rst](runs/release_6.rst) lists them).

@R16OPEN@
