Release notes
=============

Releases 1.7.1 and 1.6.1
------------------------

Releases 1.7.1 and 1.6.1 are metal-only changes on releases 1.7 and 1.6, for the first and the second chip. After a
core reset the core holds the status transfer off for 31 ``clk`` cycles instead of 15, so that the ring can no
longer copy the status snapshot while the core reloads it. At 1.2 GHz the old count let the ring's copy edge come up
to 0.8 ns after the reload, so a read of ``STATUS``, ``FRAMES``, ``FRAME_ERRORS`` or ``NOISE`` could return a value
that never existed. ``REVISION`` reads 0x0131 and 0x0121 (metal revision 1). No other port, register or latency
changes, and every cell, filler and place of the base layout is kept. They are judged by ``signoff/aoa_1_7_1.toml``
and ``signoff/aoa_1_6_1.toml``, whose [frozen] tables hold the base's ports, placement, base layers, pins, pin order,
outline and clock tree and its layers from V4 up, with the base release's goals.

Building
~~~~~~~~

``make signoff`` on main rebuilds release 1.7's layout, checks its DEF against the released one, runs the change
(``make metal-eco``) and signs off release 1.7.1. Release 1.6.1's commit does the same on release 1.6's layout; it
lies on a branch from release 1.6's commit, since release 1.6's flow is not main's. The sources are patched copies,
``build/eco171/src`` and ``build/eco161/src``, with ``eco/rtl_holdoff.patch``, ``eco/tb_copy_window.patch`` and the
revision's patches after the base release's. The specification's section Releases 1.6.1 and 1.7.1 describes the
stage and the edit, and ``runs/metal_2.rst`` the runs that decided them.

The change
~~~~~~~~~~

- Function: ``status_holdoff`` has five bits and is loaded with 31 in reset, and ``REVISION``'s metal field is 1.
- Spares: one ``SDFHx1`` becomes ``status_holdoff[4]``, on a clock leaf below V4 whose spread its arrival keeps, and
  joins one chain, which grows by one stage. 13 gates in release 1.7.1 and 17 in release 1.6.1 make the count's
  wrap, the capture's view of a nonzero count while the fifth bit is set, and the read of 0x06.
- Wiring: 45 and 54 nets are routed anew on M2 to M4. No net whose wiring reaches V4 gains or loses a pin.
- Masks: M2, M3, M4, V1, V2 and V3 change (``make masks``); M1, every layer from V4 up and every base layer are the
  base release's.
- Bench: ``copy_window`` sweeps minimum-length core resets over the ring cycle after a status acknowledge at 14 ring
  phases and fails when the ring's copy edge comes less than one ``clk`` period after the core's last load. It failed
  14 of 168 trials on the RTL of releases 1.6 and 1.7 and passes on the mended RTL.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7.1
     - release 1.6.1
   * - sign-off with the release bars
     - SIGNOFF PASS, 30 passed, nothing open (release-9)
     - SIGNOFF PASS, 30 passed, nothing open (release-10)
   * - setup at SS, hold at SS and FF
     - +20.7 ps, +27.6 ps and +10.8 ps
     - +36.2 ps, +43.6 ps and +18.2 ps
   * - power and energy per cycle on the workload at TT
     - 41.72 mW, 34.76 pJ
     - 60.96 mW, 50.78 pJ
   * - drop at sign-off, and own with 3.6 mW per SRAM
     - 0.36%, and 0.47% / 0.33%
     - 0.62%, and 0.40% / 0.43%
   * - coverage, mutants
     - 99.6% and 98.6%, 30 of 30 and 20 of 20
     - 99.6% and 98.6%, 30 of 30 and 20 of 20
   * - cells added, removed, resized and moved; masks changed
     - none; M2 to M4 and V1 to V3
     - none; M2 to M4 and V1 to V3
   * - longest scan chain
     - 512
     - 512
   * - timing views against flat timing
     - within 0.86 ps at SS and 0.50 ps at FF
     - within 0.98 ps at SS and 0.54 ps at FF

The spare bounds of release 1.3 hold as figures after a metal-only change, since a used spare leaves its cluster
incomplete: 41.3 um to a complete cluster, 7 flip-flops and 35 gates within 25 um at the worst cell in release 1.7.1,
and 30.3 um, 7 and 38 in release 1.6.1.

Release 1.7.1 is commit 825431d and release 1.6.1 commit 92bc689. ``make release RELEASE=1.7.1`` rebuilt release
1.7.1 from its commit in an empty folder to both released routed DEFs with SIGNOFF PASS and every own check passing
(rebuild-22, 40 min 25 s), and ``make release RELEASE=1.6.1`` did the same for release 1.6.1 (rebuild-23, 41 min
19 s). Releases 1.7 and 1.6 stay rebuildable from their own commits, and their layouts are the starts of these
changes.

Release 1.7
-----------

Release 1.7 is a new layout of release 1.5's function for the first chip, on the wide outline of releases 1.0 to 1.5:
a die of 198.234 x 142.290 um with a core of 196.074 x 140.130 um from (1.080, 1.080) um, the SRAM row along the north
edge, both buses on the south long edge and the ring and scan ports on the west edge, as the pin list's first sections
give them. Each of the eight SRAM macros is clocked through a gate of its own, which opens only in the cycles of that
macro's accesses. No other port, register or latency changes, and the report words are bit-exact with release 1.5's.
``REVISION`` reads 0x0130. It is judged by ``signoff/aoa_1_7.toml``, whose goals are a period of at most 0.8334 ns
and at most 36.5 pJ a cycle on the workload. Release 1.6 stays the second chip's layout.

Building
~~~~~~~~

Release 1.7's ``make signoff`` builds and signs off release 1.7 on the wide outline (``OUTLINE=wide``, the flow's
default), and main's builds it as the base of release 1.7.1. Its sources are a patched copy, ``build/eco17/src``, which ``make eco17-src`` writes from ``rtl/``, ``tb/`` and
``tests/cases`` with the patches of releases 1.1, 1.4, 1.5 and 1.6 and then ``eco/rtl_1_7.patch`` and
``eco/tb_1_7.patch``. The testbench reads release 1.5's cases from ``build/eco15/src/tests/cases``, which the same
target builds. After the sign-off command ``make signoff`` runs the SRAM clock activity check with its fault run and
writes the power table by group, since both read the sign-off run's folder.

Release 1.7 is commit 07c2df1, and ``make release RELEASE=1.7`` rebuilds it from there and checks its routed DEF
against gate-5's. Releases 1.5 (70b69bb) and 1.6 (f287361) are rebuilt from their own commits by ``make release
RELEASE=1.5`` and ``make release RELEASE=1.6``.

The change
~~~~~~~~~~

Against release 1.5:

- Clock gates: ``eco/rtl_1_7.patch`` adds ``rtl/aoa_sram_clock_gate.sv``, a wrapper around ``ICGx1_ASAP7_75t_R`` with
  its scan enable tied low, and eight instances ``u_tap_store.u_clock_gate_b<bank>_a<antenna>``. A gate's enable is
  its macro's ``request_ce`` alone, with no reset, scan or test term, and the macro's chip enable pin keeps
  ``request_ce & ~scan_en``. A scan term at the gate would stop all eight macro clocks in shift mode, where
  ``scan_en`` is 1 by case analysis.
- Assertions: the tap store checks in function mode that each macro takes an edge exactly in the cycles with its chip
  enable high, and that each read lane's data register loads only in the cycle after a clocked read. Each assertion
  was seen failing on a damaged copy.
- SRAM clock tree: the SRAMs keep their own tree from a root buffer beside the register tree's root on the ``clk``
  port's net. Each gate stands in the rows at the mouth of its macro's pin channel, next to the macro's leaf buffer
  (``BUFx12f``), which drives the clock pin over about 47 um on M7. The nets into the gates and from each gate to its
  leaf are clock trunk nets on M5 to M7.
- Register tree delay: the register tree's root takes its clock through a buffer of its own (``register_clock_delay``,
  ``BUFx16f``), which delays every register by about 20 ps at SS. Without it the SRAM offsets at FF were 23.5 to
  32.6 ps, five of them under the flow's 30 ps (gate-1), and no variant of the SRAM tree gained more than 3 ps at the
  worst SRAM (tree-1 to tree-13). With it the SRAMs stand 71.0 to 80.0 ps before the registers' mean at SS and 33.3
  to 40.1 ps at FF (gate-5).
- Balance: a raised branch keeps its raise where that leaves it nearer the mean, and a balance buffer whose branch was
  left late by later raises is resized or taken out (balance-4). The skew of ``clk`` at SS fell from 33.4 ps (gate-1)
  to 18.6 ps (gate-3), and is 19.6 ps on the final layout (gate-5).
- Global route's setup repair keeps the flip-flops' sizes. On gate-4 it had sized a launch and a capture flop and
  taken 18.9 ps of hold from a scan input after the hold repair behind the tree, which the hold fall check failed.
- Spares: release 1.5's lattice of 10 by 6 full clusters, with 30 LVT gate clusters in the lattice cells that held the
  tight endpoints of gate-3's layout (reach-5, where one RVT spare stage at 20 um costs 116.6 ps). On gate-4's layout,
  whose placement gate-5 keeps, they hold 1,300 of its 1,396 tight endpoints (reach-6).
- SRAM window: derived again with the gate in each macro's clock path, its enable's setup and hold among the bounds
  (``make sram-window`` on gate-4 and gate-5): -20 to 145 ps at SS and 25 to 160 ps at FF. The flow keeps 0 to 145 ps and 30 to
  160 ps.
- Own checks: the clock figures hold the slew at every SRAM clock pin to 60 ps at each corner, and ``make
  sram-activity`` holds each macro's clock toggle rate in sign-off's workload activity to twice the clock rate times
  its chip enable's duty, within 1%.
- ``REVISION`` reads 0x0130 (function level 1, layout revision 3, metal revision 0), the one changed expectation of
  ``eco/tb_1_7.patch``.

Hand-off
~~~~~~~~

``make signoff`` writes release 1.7's views into ``build/views/`` from ``build/flow/``, for 0.833 ns: the LEF, the
Liberty at SS, TT and FF, the routed netlist, the SPEF, the SDC of both modes and the GDS. The outline, pins and pin
order are release 1.5's. The chip takes the new views, balances its clock to release 1.7's mean insertion delay
(264.8 ps at SS, which the Liberty carries), and makes its scan patterns again from
``build/flow/reports/scan_chains_cts.tsv``. The integration notes' section Release 1.7 lists what the chip sees
change.

Sign-off
~~~~~~~~

Run signoff-16 (``signoff run signoff/aoa_1_7.toml --record``) judged gate-5's layout (DEF sha256 0517bff4...) at
commit d79f2ac, the layout that the release commit 07c2df1 rebuilds. It gave SIGNOFF PASS aoa_1_7 with 28 checks
passed. An earlier layout (gate-4) had passed sign-off too (signoff-15), but failed the hold fall check of ``make
signoff`` in its rebuild, since global route's setup repair had resized flip-flops; that repair now keeps them.

.. list-table::
   :header-rows: 1

   * - figure
     - goal or bound
     - release 1.7
   * - setup slack at SS, 0.833 ns
     - period at most 0.8334 ns
     - +20.7 ps, ``u_search.window[1][0][1][1]`` to ``u_search.antenna_power[0][1][20]``
   * - hold slack at SS and FF
     - closed
     - +27.2 ps and +10.9 ps, ``cir_valid`` to ``u_ctrl.last_taken`` in both modes
   * - setup slack in scan shift
     - closed
     - +603.6 ps
   * - clock gating checks at the gates' ``ENA`` pins, setup at SS and hold at FF
     - closed
     - 357.8 to 404.8 ps and 129.8 to 150.5 ps
   * - cycles per measurement and latency
     - 512 and at most 600
     - 512 and 432
   * - energy per cycle on the workload at TT
     - at most 36.5 pJ
     - 34.75 pJ (41.72 mW at 1.2 GHz), against 50.43 pJ in release 1.5 and 50.78 pJ in release 1.6
   * - static drop with 3 mW a macro
     - at most 2% a rail
     - 0.36% of VDD and 0.35% of VSS, worst at ``u_tap_store.u_sram_b0_a0.u_macro``
   * - DRC and LVS
     - 0 and clean
     - 0 and clean
   * - coverage
     - sign-off's bars
     - 99.6% of lines (1,123 of 1,127), 98.6% of branches (426 of 432)
   * - mutants killed, all modules and control logic
     - sign-off's bars
     - 30 of 30 and 20 of 20
   * - skew at the port registers
     - at most 41.65 ps
     - 5.8 ps
   * - wire length and synthesized cells
     -
     - 302,969 um and 51,095
   * - skew of ``clk`` at SS (clock figures of gate-5)
     - at most 25 ps
     - 19.6 ps
   * - slew at the SRAM clock pins at SS, TT and FF (clock figures of gate-5)
     - at most 60 ps
     - 48.9 to 51.4 ps, 42.1 to 44.8 ps and 38.8 to 41.5 ps
   * - SRAM clock toggle rate against the chip enable's duty (``make sram-activity``)
     - within 1%
     - every macro within 0.01%, at a duty of 26.3% to 26.5%
   * - spares within 25 um of every functional cell (``make spare-check``)
     - 8 flip-flops and 40 gates
     - held
   * - hold repair cells, of which to scan inputs
     - at most 1,500 and 600
     - 1,094 and 574
   * - ``REVISION``
     - 0x0130
     - 0x0130

On release 1.6's activity, which has no gates, the activity check fails with the macros +277% to +280% off. The
specification's section Release 1.7 tables the power by group before and after. The macros' clock pins fall from
25.80 mW on release 1.5's layout (the sign-off run of rebuild-15) to about 6.8 mW, beside the 24.00 mW of fixed SRAM
power that sign-off adds in both. The flow's own analysis of a steady window (``make ir-workload``, eight
back-to-back measurements from the third frame, at SS) reads 14.42 mW of SRAM Liberty power for the clock and other
pins, at a duty near 51%, and 11.16 mW of logic, and with 3.6 mW a macro a drop of 0.47% of VDD and 0.33% of VSS.

Known limits
~~~~~~~~~~~~

- The saving is an estimate. It rests on the kit's SRAM view, which is typical-only and charges an edge with the chip
  enable low like an enabled one, so a production macro that spends less on a disabled edge saves less behind a gate.
- The hold at FF is +10.9 ps, on ``cir_valid``'s port path into ``u_ctrl.last_taken`` in both modes, thinner than
  release 1.6's +18.2 ps.
- The setup slack at SS is +20.7 ps, in the search's power sums.
- Twenty-one draws of sign-off's DRC (signoff-16 and seeds 2 to 21) read 219 of the die's 300 windows, all clean.
  69 of the 81 unread lie over the SRAM strip and 12 over standard-cell rows (``runs/release_8.rst`` lists them).
- No mutant can show the gates' saving at the macros. A gate held open changes no report word, and sign-off's mutants
  run without assertions, so the tap store's assertions on the RTL and the activity check on the routed netlist stand
  in for one.

Release 1.6
-----------

Release 1.6 is a second layout of release 1.5's function, for a chip whose slot for the block stands upright. The die
keeps the locked area on an outline of 1:1.4, width to height, with both wide buses on the south edge, now the short
one, and the ring and the scan ports on the north edge. Everything else of release 1.5 stands: ``clk`` at 0.833 ns at
SS, the ring and scan shift at 100 MHz, the port budgets, the three rules, the locked limits, 512 cycles per
measurement and 432 cycles of latency. The RTL change is ``eco/rtl_1_6.patch``, after release 1.5's patches:
``REVISION`` reads 0x0120. It is judged by ``signoff/aoa_1_6.toml``, which keeps the goals of release 1.5. Release 1.5
stays the layout of the first chip.

Building
~~~~~~~~

Release 1.6 is commit f287361. ``make release RELEASE=1.6`` rebuilds it from there and checks its routed DEF against
the released one, and ``make release RELEASE=1.5`` does the same for release 1.5 from its commit, 70b69bb. At
f287361 ``make signoff`` builds and signs off release 1.6. Its sources are a patched copy, ``build/eco16/src``, which
``make eco16-src`` writes from ``rtl/``, ``tb/`` and ``tests/cases`` with the patches of releases 1.1, 1.4 and 1.5 and
then ``eco/rtl_1_6.patch`` and ``eco/tb_1_6.patch``, and every step of the flow reads that copy.

The change
~~~~~~~~~~

- Outline: the core is 140.130 x 196.020 um (2,595 sites by 726 rows) from (1.080, 1.080) um, and the die is
  142.290 x 198.236 um, 28,207.0 um2, against release 1.5's 198.234 x 142.290 um. The 0.056 um that the area leaves
  above the row grid goes to the north margin (1.136 um). One setting (``OUTLINE``) draws either outline with the same
  scripts, and the layout check takes its figures from it and fails on the other outline's.
- Macros: the eight SRAMs stand in two columns of four against the north edge of the core, with their pins facing the
  core. The west column (x = 1.536 um, MY) holds antennas 0 and 1 and the east column (x = 124.416 um, R0) antennas 2
  and 3, each antenna's two banks next to each other. Each column is a keep-out with no rows, and below the columns a
  band of 69 rows runs across the whole core for the interface registers.
- Pins: the pin list's sections of release 1.6. The ingest pins, ``rst_n`` and ``clk``, and the report pins are on the
  south edge on M5, and the ingest pitch falls from about 0.90 to about 0.642 um. The scan ports and the ring are on
  the north edge between the columns, on M5 but for ``ring_clk``, which is on M7 off the reserved tracks, since a
  north-edge pin needs a vertical layer. The abstract's hole around ``ring_clk`` moves to M7.
- SRAM clock tree: the SRAMs are clocked by a tree of their own, from a root buffer (``sram_clock_root``) beside the
  register tree's root at the ``clk`` pin, with a leaf buffer in the rows at each SRAM's clock pin. Leaves taken from
  the register tree near the macros, as on the first chip, loaded nets that also clock gates and registers, and along
  the tall columns that left half the tree late. The farthest SRAM clock pin, at the top of the west column, is about
  273 um from the ``clk`` pin. The SRAM offset window was derived again on the tall layout (``make sram-window``).
- Constraints: release 1.5's, apart from ``rst_n``, which is now timed as a core input, with its budget of 45% of the
  period after the registers' mean arrival and one period to its synchronizer's first stage, counting the clock's
  latency at both ends. Release 1.5's plain bound (``set_max_delay -ignore_clock_latency``) counted the insertion
  delay at launch through the budget's reference pin and took it off the capture side, so release 1.5's worst setup
  path, on that bound, was not a real path. The SDC gives the reason, and the chip no longer applies a bound of its
  own on ``rst_n``.
- Spares: 60 full clusters as before, on a lattice of 7 by 8 between the columns from (21.278, 3.080) um, 16.685 um
  apart along the rows and 27.431 um across them, and two more in each end of the south band below a column, at
  (6.0, 5.5), (12.0, 14.5), (136.29, 5.5) and (130.29, 14.5) um. A plain 6 by 10 lattice between the columns left
  the interface registers at both ends of the band with one full cluster within reach. The 29 LVT gate clusters
  stand in the lattice cells that hold the tight endpoints of the tall placement.
- Scan: 24 chains of at most 600 flip-flops, stitched by place. All scan ports lie on the north edge at one height,
  so the stitch orders them from west to east and starts each domain's walk at its westernmost port.
- Power grid: release 1.5's grid drawn again on the tall outline, with the bump model's 48 pads (6 by 8) written by
  ``make bumps`` into ``signoff/aoa_bumps_tall.toml``.
- ``REVISION`` reads 0x0120: function level 1, layout revision 2 and metal revision 0.
- Testbench: ``eco/tb_1_6.patch`` changes the expected ``REVISION``, its one changed expectation, and adds
  ``status_holdoff``. The test runs after ``handshake_sweep`` and sweeps core resets over a status transfer, checking
  that the ring keeps its status copy until the first snapshot after the hold-off can arrive. The bench reads release
  1.5's cases, and the report words are bit-exact with release 1.5's on every case.

Hand-off
~~~~~~~~

``make signoff`` writes release 1.6's views into ``build/views/`` from ``build/flow/``, for 0.833 ns. The abstract is
new: the tall outline, the pin edges and layers, and the hole around ``ring_clk`` on M7. The chip takes the GDS,
netlist, SPEF, timing views and abstract, balances its clock to release 1.6's mean insertion delay, and makes its scan
patterns from ``build/flow/reports/scan_chains_cts.tsv``. The integration notes' section Release 1.6 lists what the
second chip must do.

Sign-off
~~~~~~~~

Release 1.6's measured figures are in the README's table of targets and in the specification's section Goals of
release 1.6.

Release 1.5
-----------

Release 1.5 is the block's 1.2 GHz speed grade: a new layout of release 1.4's function with ``clk`` at 0.833 ns at SS,
on release 1.4's outline, pins, pin order, macro places, power grid, rules and locked limits. The RTL change is
``eco/rtl_1_5.patch``, after release 1.4's patches: ``REVISION`` reads 0x0110. No register stage was added, because
release 1.4's source synthesized at 0.833 ns met every path class after placement (run speed-1). The testbench and case
patches of release 1.5 change the expected ``REVISION`` value and add tests. It is judged by ``signoff/aoa_1_5.toml``.
Release 1.5 is commit 70b69bb, and ``make release RELEASE=1.5`` rebuilds it from its commit (``make signoff`` on
main built it until release 1.6). A clean checkout of 70b69bb gave SIGNOFF PASS in ``make signoff`` with every own check
passing and the routed DEF as released (rebuild-13), and SIGNOFF PASS with the release bars, nothing open, on the same
layout (release-6).

The change
~~~~~~~~~~

- Constraints: the period of ``clk`` comes from one setting (``constraints/aoa_period.sdc``, 833 ps). The stream and
  ring budgets stay absolute, the other core ports take 45% and 40% of the period, and the bound from ``rst_n`` and
  the crossing bounds are one core period.
- Flow: the repairs take no SLVT flip-flop, which keeps the hold cells at scan inputs under 600. The tree stage keeps a
  balance buffer only where it lands its branch within 6 ps of the mean, sizes each leaf buffer to its registers' mean
  and puts a delay buffer ahead of an SRAM leaf that comes early, which brings the skew of ``clk`` to 23.3 ps.
- Spares: release 1.3's 60 full clusters, with the LVT gate clusters moved to the 32 lattice cells that hold the tight
  endpoints at 0.833 ns (2,128 spare cells).
- Checks: ``make ir-workload`` runs the flow's drop analysis at the workload's power with 3.6 mW per SRAM and fails
  above 2%. ``make drc-windows`` lists the windows that no draw read.

Hand-off
~~~~~~~~

``make signoff`` writes release 1.5's views into ``build/views/`` from ``build/flow/``, for 0.833 ns. The outline, pins,
pin order and the abstract are release 1.4's. The chip takes the new GDS, netlist, SPEF and timing views, balances its
clock to the new mean insertion delay (277.0 ps at SS), and makes its scan patterns again from
``build/flow/reports/scan_chains_cts.tsv``. The integration notes list what the chip sees change.

Sign-off
~~~~~~~~

The figures are those of sign-off run signoff-13 and of the own checks of checks-2 on speed-9's layout
(``runs/speed_1.rst``); the specification's section Goals of release 1.5 lists them against release 1.4.

Known limits
~~~~~~~~~~~~

- The worst setup slack at SS is +2.4 ps, on ``rst_n``'s bound of one core period into its synchronizer's first
  stage; between registers it is +38.6 ps at sign-off.
- The hold at FF is +10.6 ps, 0.8 ps under release 1.4's.
- The spare bounds are met exactly again (8 flip-flops and 40 gates within reach at one point near the east edge).
  221 endpoints have less setup slack than any spare stage.
- The skew of ``clk`` at SS is 23.3 ps against the bound of 25 ps, with less in hand than release 1.4's 16.3 ps.
- 21 draws of sign-off's DRC (signoff-13 and seeds 2 to 21) read 214 of the die's 300 windows, all clean, short of
  the 240 aimed at; 69 of the 86 left lie over the SRAM strip (``runs/release_6.rst`` lists them).
- Figures on SRAM paths remain estimates from the typical-only view. The SRAM offset window was derived again on
  release 1.5's layout (``make sram-window``), and its FF end moved from 165 to 160 ps.

Release 1.4
-----------

Release 1.4 is a metal-only change on release 1.3's routed layout. It adds ``long_frame`` in bit 0 of frame-error
words and the read-only ``REVISION`` register at 0x06, which reads 1. Every cell, filler and place of release 1.3 is
kept, and 27 of its spare cells are wired in. The RTL change is ``eco/rtl_1_4.patch``, applied after release 1.1's
patches with the testbench and case patches of release 1.4 (``eco/release_1_4.rst``). It is judged by
``signoff/aoa_1_4.toml``, whose [frozen] table holds release 1.3's ports, placement, base layers, pins, pin order,
outline and clock tree and the layers from V4 up. Release 1.4 is commit cab5357. ``make signoff`` on main rebuilds
release 1.3's layout, checks its DEF against the released one, runs the change and signs off release 1.4, and ``make
release RELEASE=1.4`` rebuilds it from its commit. A clean checkout of cab5357 gave SIGNOFF PASS in ``make signoff``
with every own check passing and both routed DEFs as released (rebuild-12), and SIGNOFF PASS with the release bars,
nothing open, on the same layout (release-5).

The change
~~~~~~~~~~

- Function: seven flip-flops carry ``long_frame`` from the ingest's tap index to the report word (three ingest
  stages, the frame register, one statistics copy a bank, the push register), and the ring node decodes 0x06 into
  bit 0 of its read data under the read select. The interface specification defines both.
- Spares used: 7 ``SDFHx1``, 5 ``INVx1``, 3 ``NOR2x1``, 3 ``OR2x2``, 2 ``NAND2x1``, and one each of ``OAI21x1``,
  ``AOI21x1``, ``AO22x1``, ``BUFx2``, ``NAND3x1``, ``NOR3x1`` and ``AND2x2``, in clusters c17, c23, c25, c30, c33, c34 and
  c43. The specification lists each spare's role; ``reports/metal_eco.txt`` lists its nets and distance.
- Clock and scan: each new flip-flop is on a leaf of its neighbour's source and gate, with its arrival on placement
  estimates inside that leaf's spread, and is stitched into that leaf's chain. Chains 2 and 3 grow to 512 and 516
  stages.
- Wiring: 65 nets change. 64 are routed anew on M1 to M4, and one, the bank 1 leaf, keeps its M5 wiring and gains a
  branch on M1 to M4. Every other net keeps its release 1.3 wiring.

Changed masks
~~~~~~~~~~~~~

``make masks`` compares the GDS of releases 1.3 and 1.4 layer by layer:

.. list-table::
   :header-rows: 1

   * - layers
     - changed
   * - M2, M3, M4, V1, V2, V3
     - yes, the changed nets' wiring
   * - M1
     - no: the new wiring reaches the pins through V1, and every M1 shape is release 1.3's
   * - V4 to V8, M5 to M9
     - no, and sign-off's [frozen] layers hold them
   * - every base layer (wells, diffusion, gate, contacts, cell boundaries)
     - no

Six masks change, within the aim of seven.

Hand-off
~~~~~~~~

``make signoff`` writes release 1.4's views into ``build/eco14/views/`` from ``build/eco14/flow/``. The outline, pins,
pin order and the abstract are release 1.3's. The chip must take the new GDS, netlist, SPEF and timing views, and make
its scan patterns again from ``build/eco14/flow/reports/scan_chains_cts.tsv``, since chains 2 and 3 gained the seven
used spare flip-flops. The timing views match flat timing within 0.94 ps at SS and 0.54 ps at FF.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.3
   * - cells added, removed, resized and moved against release 1.3
     - 0, 0, 0, 0
     - none
   * - nets rerouted, masks changed
     - 65, 6
     - none
   * - hold repair cells, to scan inputs
     - 794, 366
     - 794, 366
   * - skew of ``clk`` over all registers at SS and FF
     - 16.3 ps and 25.8 ps
     - 16.3 ps and 25.8 ps
   * - power on the workload at TT, and without the SRAMs
     - 54.71 mW, 8.03 mW
     - 54.70 mW, 8.02 mW
   * - setup slack, function and scan shift, SS
     - +40.1 ps and +772 ps
     - +40.1 ps and +772 ps
   * - hold slack at SS and FF
     - +43.0 ps and +11.4 ps
     - +43.0 ps and +11.3 ps
   * - worst slack of a new path, setup at SS and hold at FF
     - +253.8 ps and +22.5 ps
     - none
   * - spares unused, their farthest functional cell
     - 1,947, 30.6 um
     - 1,974, 20.0 um
   * - wire length
     - 293,120 um
     - 292,480 um

Release 1.4's figures are those of its sign-off run signoff-10 and of the own checks of checks-1 on the layout of
metal-1 (runs/release_5.rst).

Known limits
~~~~~~~~~~~~

- The limits of release 1.3 still hold. The hold at FF is +11.4 ps, on ``cir_data[55]`` into ingest as before.
- The spares left near the ingest and controller are fewer: one unused spare flip-flop and 30 gates within 25 um of
  the cells near (67, 67) um, and 843 functional cells lie over 25 um from a complete cluster. A later metal-only fix
  there has less to draw on.
- The two ``long_frame`` registers that load on an enable, ``frame_long`` and ``push_long``, survive as mutants that
  load every cycle. By reading of the RTL neither shows at a port, since each is read only while it equals what it
  was loaded with. No proof was run for them in release 1.4, and no test left exactly 512 taps after a core reset.
  Release 1.5's proofs and bench cover both on its source.
- 24 draws of sign-off's DRC (signoff-10 and seeds 2 to 24) read 25 of the 26 windows of about 10 um that hold
  changed wiring, all clean, and 222 of the die's 300 windows. One window on the word bit's crossing, x = 99 to 109 um
  and y = 38 to 47 um, was not read. ``runs/release_5.rst`` lists the windows.

Release 1.3
-----------

Release 1.3 is a new layout of release 1.2's source with spare cells for metal-only changes. The RTL, the testbench,
the floorplan, the outline, the pins and their order, the macro places, the power grid, the constraints and the
locked limits are those of release 1.2. It is judged by ``signoff/aoa_1_3.toml``, which keeps release 1.2's power
goal. Release 1.3 is commit f0c45a3. ``make signoff`` on main builds its layout as the start of release 1.4, ``make
release RELEASE=1.3`` rebuilds and signs it off from its commit, and ``make release RELEASE=1.2`` (and 1.0, 1.1) rebuilds the earlier releases from
theirs. A clean checkout of f0c45a3 gave SIGNOFF PASS in ``make signoff`` with every own check passing (rebuild-9), and
SIGNOFF PASS with the release bars, nothing open, on the same layout (release-4).

Spare cells
~~~~~~~~~~~

- Where: 60 full clusters on a lattice of 10 by 6 points over the standard-cell rows, 21.34 um apart along the rows
  and 18.59 um across them, inset 2 um from the rows' edges, and 21 LVT gate clusters at the centres of the lattice
  cells that hold the tight endpoints of the angle solver, covariance and search, 81 clusters in all.
  ``runs/spares.png`` shows them alone with the macros and taps. Each cluster spans six rows, about 3 um wide.
- Mix: a full cluster holds 4 ``SDFHx1`` scan flip-flops, 4 ``AO22x1`` for enable muxes and 16 other gates
  (``INVx1`` and ``BUFx2``, ``NAND2x1`` and ``NOR2x1`` two each; ``NAND3x1``, ``NOR3x1``, ``AND2x2``, ``OR2x2``,
  ``XOR2x1``, ``XNOR2x1``, ``AOI21x1``, ``OAI21x1`` one each), all RVT, with one tie-high and three tie-low cells. An
  LVT gate cluster holds 12 LVT gates and two ties. Two full clusters make the fix class, an 8-bit register with its
  load enable and about 40 gates, and every functional cell has at least two within 25 um.
- State: every spare input is on a tie net of its cluster, no output is connected, and spares, ties and tie nets are
  FIXED and dont_touch. A spare is unused when all its inputs are tied and no output is loaded, and every check reads
  that from the wiring. ``make spare-check`` reports them by type, threshold voltage, cluster and state.
- Use: a metal-only change unties the inputs it needs, leaves the unused inputs of a used gate on their ties (high for
  NAND and AND inputs, low for the others), and wires the outputs. A used flip-flop takes the leaf of the nearest
  flip-flop with the same clock source and clock gate, not merely the nearest leaf, and is stitched into a chain of
  its own domain next to a flip-flop on that leaf, with ``SE`` on the scan enable. The specification lists the leaves
  within reach of each cluster and the paths that no metal-only fix can reach.

Hand-off
~~~~~~~~

The views are those of release 1.2 in kind, built by ``make signoff`` (or ``make views``) into ``build/views/`` from
``build/flow/``. The outline, pins and pin order are those of releases 1.0 to 1.2. The chains keep their ports,
domains, count and lengths with a new order, so the chip's scan patterns must be made again from
``build/flow/reports/scan_chains_cts.tsv``. The spares are in the netlist, the DEF and the GDS, and the integration
notes say what the chip must leave alone. The timing views match flat timing within 0.95 ps at SS and 0.54 ps at FF.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - A spare stage after the power grid places, ties and fixes the clusters, and every stage check counts the spares
       against its record.
     - A logic fix after the base layers are fixed needs spares, and no repair may merge, split, resize or remove them.
   * - The stitches, the stage checks, the layout check and the clock figures leave unused spares out by their wiring.
     - Their clock pins are tied and they belong in no chain until a change uses them.
   * - After the SRAM leaves are hung on the tree, each clock gate and free leaf whose registers arrive over 6 ps early
       at SS gets a clock buffer ahead of it (``CTS_BALANCE``).
     - The SRAM leaves load the free tree's nets near the macro strip, and with the spares in place the angle solver's
       branch came out 16 ps early, 37.1 ps of skew against the bound of 25 ps (run spares-2).
   * - The repair behind the tree keeps the buffers that the limit on wire length put in (``-skip_buffer_removal``).
     - Setup repair took them out again, and the 85 um wires it left from ``scan_in`` ports to far chain heads read up
       to 22 ps more hold slack in the estimates than in the extraction, over the 8 ps that the hold margin allows.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.2
   * - hold repair cells, to scan inputs
     - 794, 366
     - 574, 248
   * - skew of ``clk`` over all registers at SS and FF
     - 16.3 ps and 25.8 ps
     - 19.9 ps and 21.1 ps
   * - power on the workload at TT, and without the SRAMs
     - 54.70 mW, 8.02 mW
     - 54.78 mW, 8.10 mW
   * - setup slack, function, SS
     - +40.1 ps
     - +40.9 ps
   * - hold slack at SS and FF
     - +43.0 ps and +11.3 ps
     - +23.5 ps and +12.0 ps
   * - setup slack, scan shift, SS
     - +772 ps
     - +790 ps
   * - placed cells, cell area, utilization
     - 55,957, 8,836 um2, 52.8%
     - 53,312, 8,521 um2, 51.7%
   * - spare cells, their area and leakage at TT
     - 1,974, 255.8 um2, 0.50 uW
     - none
   * - wire length
     - 292,480 um
     - 287,896 um

The spares take 3.5% of placed cells and 2.9% of cell area. Against release 1.2 the layout has 2,645 more placed
cells, 315 um2 more cell area and 4,585 um more wire, and it takes 0.08 mW less power.

Release 1.3's figures are those of its sign-off run signoff-9 and of the own checks of spares-5, which rebuild-9
reproduced from the release commit (runs/release_4.rst);
release 1.2's are those of its release runs (runs/release_3.rst).

Known limits
~~~~~~~~~~~~

- The limits of release 1.2 still hold, apart from its power and hold items below.
- The hold at FF is +11.3 ps at sign-off, 0.7 ps under release 1.2's, on ``cir_data[55]`` into ingest, the same
  ports as in release 1.2, whose input delay counts from the registers' mean arrival while the ingest leaf arrives
  later.
- The skew of ``clk`` at FF is 25.8 ps against release 1.2's 21.1 ps. There is no bound at FF.
- The spare bounds are met exactly: 8 flip-flops and 40 gates within 25 um of the cells near (155, 12) um, close to
  the south edge.
- The spares are 3.5% of placed cells rather than the plan's 2%, because cells at the die's edges must reach two
  clusters.
- 101 endpoints have less setup slack at SS than one LVT spare gate 5 um away, so no metal-only fix can add a gate to
  their paths. The specification lists what else a metal-only fix cannot reach.
- No metal-only change has used a spare yet, so the rules for a used spare are tested only by the spare check's and
  the scan table's fault runs.
- Sign-off's DRC read release 1.3's layout in the draws of its sign-off runs only.

Release 1.2
-----------

Release 1.2 is a new layout of release 1.1's RTL, built from synthesis on with release 1.1's floorplan, outline, pins,
macro places, power grid, constraints and locked limits. The RTL, the testbench and its patch are unchanged. The
layout recovers the cells that the hold repair spent on the scan chains and the skew that the repairs spent between
the gated branches of ``clk``. It is judged by ``signoff/aoa_1_2.toml``, which includes the locked limits and adds the
release's power goal. Release 1.2 is commit 5fcfc31, and ``make release RELEASE=1.2`` rebuilds it from that commit,
as ``make release RELEASE=1.0`` and ``make release RELEASE=1.1`` rebuild releases 1.0 and 1.1 from theirs. ``make
signoff`` on main builds and signs off the same layout.

Hand-off
~~~~~~~~

The views are those of release 1.1 in kind, built by ``make signoff`` (or ``make views``) into ``build/views/`` from
``build/flow/``: ``aoa.lef``, ``aoa_ss.lib``, ``aoa_tt.lib``, ``aoa_ff.lib``, ``aoa_routed.v``, ``aoa_nominal.spef``,
``aoa_func.sdc``, ``aoa_shift.sdc``, ``aoa.gds`` and ``aoa_views.txt``. The outline, pins and pin order are those of
releases 1.0 and 1.1. The placement, the clock tree and the scan chains are new: the chains keep their ports, domains
and count, but not their members or order, so the chip's scan patterns must be made again from the chain record
``build/flow/reports/scan_chains_cts.tsv``. The clock insertion delay and skew that the chip sees are in the
integration notes.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The clock tree is built with no skew on purpose, and no stage changes it afterwards.
     - The tree builder and the repair behind it spent skew on setup slack, which spread the gated branches over 44 ps
       at SS in release 1.0.
   * - The chains are stitched a second time on the built tree, by gated branch, leaf and place.
     - Stitched by place before the tree, 2,549 hops crossed between gated branches, and 1,210 of them missed the
       hold margin before repair.
   * - Hold is repaired once, behind the tree, to 20 ps, and after routing only ends that miss 12 ps are padded.
     - Repairs at three stages, the last of them also padding ends that already met its margin, put in 3,393 hold
       cells in release 1.0.
   * - Estimates use the extraction rules, and nets over 40 um are buffered behind the tree.
     - One repair before routing needs estimates that the extraction bears out, and the estimates of long nets read up
       to 20 ps more hold slack than their extraction.
   * - Main holds release 1.2's flow only, and ``make release`` rebuilds a named release from its commit.
     - The functional ECO of release 1.1 starts from release 1.0's routed database, which main no longer builds.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.1
     - release 1.0
   * - hold repair cells, to scan inputs
     - 574, 248
     - 3,399, 2,808
     - 3,393, 2,807
   * - lockup latches
     - 0
     - 0
     - 0
   * - skew of ``clk`` over all registers at SS
     - 19.9 ps
     - 54.3 ps
     - 43.8 ps
   * - power on the workload at TT, and without the SRAMs
     - 54.78 mW, 8.10 mW
     - 54.78 mW, 8.10 mW
     - 54.63 mW, 7.94 mW
   * - setup slack, function, SS
     - +40.9 ps
     - +30.2 ps
     - +31.9 ps
   * - hold slack at SS and FF
     - +23.5 ps and +12.0 ps
     - +25.5 ps and +12.9 ps
     - +27.2 ps and +13.1 ps
   * - setup slack, scan shift, SS
     - +790 ps
     - +704 ps
     - +809 ps
   * - placed cells, cell area
     - 53,312, 8,521 um2
     - 55,642, 8,727 um2
     - 55,005, 8,626 um2

The figures of release 1.2 are those of its sign-off runs (runs/release_3.rst): a clean checkout of 5fcfc31 gave
SIGNOFF PASS in ``make signoff`` (rebuild-6), and SIGNOFF PASS with the release bars, nothing open, on the same layout
(release-3). Those of releases 1.0 and 1.1 come from their rebuild by ``make release RELEASE=1.1`` (run rebuild-5).

Known limits
~~~~~~~~~~~~

- The limits of releases 1.0 and 1.1 below still hold, apart from the hold and skew items of release 1.1.
- Power did not fall. The 2,825 hold cells that went were mostly on scan inputs, where they switched only with the
  flip-flop behind them, while the second stitch's hops, the scan ports' wires to chain heads anywhere on the die and
  the buffers on long nets added about 8,400 um of wire and 0.1 mW of logic power. The goal, no more than release
  1.1's 54.8 mW, is met by 0.02 mW.
- The hold at FF is +12.0 ps at sign-off, 0.9 ps under release 1.1's, on the ingest input ports. The flow's own
  extraction read +15.7 ps after its last repair, which pads to 12 ps in its own timing.
- The clock gates stay where placement put them, and no lockup latch was written, as the specification's section on
  release 1.2 gives. ``runs/release_3.rst`` gives the causes of these limits.
- Sign-off's DRC read 190 of the die's 300 windows of release 1.2's layout in eight draws (release-3 and seeds 2 to
  8, counted by ``scripts/drc_windows.py``), with no marker beyond a stock block's. The other 110 were not read.

Release 1.1
-----------

Release 1.1 adds the ring register ``NOISE`` (0x05), which gives the noise code of the latest good frame, its
sequence number and a valid bit. It is a functional ECO on release 1.0's routed database: the frozen RTL, testbench
and cases are patched in a copy (``eco/``), the changed layout is built by ``make functional-eco``, and it is judged
by ``signoff/aoa_1_1.toml`` with the same locked limits and a ``[frozen]`` table against release 1.0's routed DEF.
Release 1.0 still builds as it was, to the same routed DEF. Release 1.1 is made from commit 87f9963. A
``make signoff`` in a clean checkout of that commit built both releases and their views with every own check
passing and both configurations at SIGNOFF PASS (run rebuild-4), and a whole sign-off run of release 1.1 with the
release bars gave SIGNOFF PASS with nothing open on that layout (run release-2).

Hand-off
~~~~~~~~

The views are those of release 1.0 in kind, built by ``make signoff`` (or ``make functional-eco`` and the views
targets with the ECO's folders) into ``build/eco/views/`` from ``build/eco/flow/``: ``aoa.lef``, ``aoa_ss.lib``,
``aoa_tt.lib``, ``aoa_ff.lib``, ``aoa_routed.v``, ``aoa_nominal.spef``, ``aoa_func.sdc``, ``aoa_shift.sdc``,
``aoa.gds`` and ``aoa_views.txt``. The outline, the pins, the pin order and every released cell's place are those of
release 1.0. The scan chains changed length, and chains 12 and 14 now hold an even number of stages.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - ``NOISE`` at 0x05: the noise code of the latest good frame, its sequence number and a valid bit, carried to
       the ring in the status snapshot (``eco/rtl.patch``).
     - Firmware gives each reported path a quality from its energy over the noise, and the noise floor that set the
       threshold stayed inside the block.
   * - The testbench checks ``NOISE`` in its existing runs, and the cases carry each frame's expected code, with a new
       case ``noise`` (``eco/tb.patch``, ``eco/cases.patch``).
     - The register is verified as every other one, against the model.
   * - The layout is release 1.0's routed database changed by the functional ECO: 637 cells added, 1,329 nets
       rewired, no released cell moved or removed, 93 released gates kept in place with open outputs.
     - Release 1.0 is signed off and handed off, so its layout changes only by an ECO.
   * - The sign-off configuration is split: ``signoff/aoa_common.toml`` holds release 1.0's modes, crossings and power
       sources, and both configurations include it.
     - Release 1.1's configuration shares them, and may not override an included file.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - verdict, release bars
     - SIGNOFF PASS, nothing open, ``[frozen]`` passing against release 1.0's routed DEF
   * - setup slack, function, SS
     - +30.2 ps
   * - hold slack at SS and FF
     - +25.5 ps and +12.9 ps
   * - setup slack, scan shift, SS
     - +704 ps
   * - cells added, moved and removed; nets rerouted
     - 637, 0 and 0; 1,329, against goals of 700 and 1,500
   * - throughput and latency
     - 512 cycles per measurement, 432 cycles
   * - placed cells, SLVT share
     - 55,642, 3.9%
   * - static drop
     - 0.53% on each rail
   * - DRC and LVS
     - no error beyond a stock block's on the 60 windows read, LVS clean
   * - coverage and mutants, patched copy
     - 99.6% of lines, 98.6% of branches, 100% and 100% of mutants
   * - timing views against flat timing
     - within 1.1 ps at SS and 0.6 ps at FF on every compared port

The 637 added cells are sign-off's count in the ``[frozen]`` table (``cells_added``), fillers aside.

Known limits
~~~~~~~~~~~~

- The limits of release 1.0 below hold for release 1.1 too.
- The hold at FF is +12.9 ps, 0.2 ps under release 1.0's, on new paths into the copy of ``noise_sum``, and the skew
  of ``clk`` over all registers rose from 43.8 to 54.3 ps at SS, since the new snapshot flip-flops hang on leaves 40
  to 45 um from their buffers.
- The netlist update rewired 65 pins of released gates in the ingest adders and the read multiplexer, where the
  patched netlist's synthesis differs; the equivalence proof covers the result. The worst setup at SS, +30.2 ps, is
  now on such a rewired path in the ingest squarers, 1.7 ps under release 1.0's worst. ``runs/functional_eco_1.rst``
  gives the causes of the hold, the skew and the rewiring.
- Sign-off's DRC read release 1.1's layout only in the windows that its runs drew.
- Of the six mutants of release 1.0's extra draws that show at no port, ``make proofs`` proves three equivalent (one
  of them only from a reset that is not repeated). Three stay undecided, because their proofs need the whole core,
  which the prover did not finish: the solver's clock gate held open, ``angle_valid`` inverted and the covariance's
  ``busy`` stuck at 1. These three are misses.


Release 1.0
-----------

Release 1.0 is the angle-of-arrival processor ``aoa`` on ASAP7 at 1.0 GHz at SS, routed with the three technology
rules in force. It is made from commit a541370. A ``make signoff`` in a clean checkout of that commit built the
block and its views with every own check passing (run rebuild-3), and a whole sign-off run with the release bars gave
SIGNOFF PASS with nothing open on that layout (run release-1).

Hand-off
~~~~~~~~

Nothing below is committed. Each file is built from the checkout, and ``make signoff`` builds all of them.

.. list-table::
   :header-rows: 1

   * - item
     - file
     - built by
   * - GDS, with the SRAMs as empty cells
     - ``build/flow/final.gds``, copied to ``build/views/aoa.gds``
     - ``make gds``
   * - routed database and DEF
     - ``build/flow/final.odb``, ``build/flow/final.def``
     - ``make eco``
   * - routed netlist with scan stitched
     - ``build/views/aoa_routed.v``
     - ``make views``
   * - parasitics, nominal extraction
     - ``build/views/aoa_nominal.spef``
     - ``make views``
   * - abstract with the reserved tracks free and the M9 pins open
     - ``build/views/aoa.lef``
     - ``make views``, checked by ``make check-views-lef``
   * - timing models at SS, TT and FF
     - ``build/views/aoa_ss.lib``, ``aoa_tt.lib``, ``aoa_ff.lib``
     - ``make views``, checked against flat timing by ``make check-views-timing``
   * - constraints by mode
     - ``build/views/aoa_func.sdc``, ``aoa_shift.sdc`` (from ``constraints/``)
     - ``make views``
   * - record of the views' source
     - ``build/views/aoa_views.txt``: commit, hashes of the routed files and the sign-off run that judged them
     - ``make views``
   * - pin list, rule scripts, integration notes
     - ``doc/pin_list.rst``, ``scripts/check_rules.py``, ``doc/integration.rst``
     - committed

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - verdict, release bars
     - SIGNOFF PASS, nothing open
   * - setup slack, function, SS
     - +31.9 ps
   * - hold slack at SS and FF
     - +27.2 ps and +13.1 ps
   * - setup slack, scan shift, SS
     - +809 ps
   * - throughput and latency
     - 512 cycles per measurement, 432 cycles
   * - placed cells, SLVT share
     - 54,978, 3.9%
   * - die
     - 198.234 x 142.290 um, the outline frozen with the RTL
   * - static drop
     - 0.53% on VDD and 0.51% on VSS
   * - DRC and LVS
     - no error beyond a stock block's on the 60 windows read, LVS clean
   * - coverage and mutants
     - 99.6% of lines, 98.6% of branches, 100% and 100% of mutants
   * - timing views against flat timing
     - within 1.1 ps at SS and 0.6 ps at FF on every compared port

Known limits
~~~~~~~~~~~~

- The SRAMs have a typical-only timing view, so every SRAM path figure and the window of SRAM clock offsets are
  estimates with a 10% derate. They have no layout, and DRC and LVS stop at their LEF pins.
- Sign-off's DRC reads 60 of the die's 300 windows a run. With seven further draws on the same layout it read 183 of
  them, all clean, and the other 117 were not read.
- The drop was analysed with ideal sources at bumps modelled 50 um apart, not with the chip's package or grid.
- The timing views cannot carry the ``set_max_delay`` bounds of ``rst_n`` and ``ring_rst_n``. The chip applies them
  at its own level, as the integration notes say.
- Six mutants of the extra mutant draws change no port in any cycle by reading of the RTL. No proof was run for them
  in release 1.0; release 1.1's known limits give the proofs since.
- The skew of ``clk`` over all registers is 43.8 ps at SS, against 30.5 ps in the layout before the first-path change.
  It lies between the tree's 29 branches (28 behind clock gates), which the tree builder balances coarsely, and the
  angle solver's branch comes about 20 ps before the others, while the registers of each gated branch lie within
  9 ps. The port skew that sign-off bounds is
  20.3 ps of 50.

Changes since RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL and the outline were frozen at commit 0e6dcf2, and the specification lists the RTL changes made since.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The first path is the earliest tap above the threshold, and entries 1 to 3 the strongest candidates after it
       (search and path sorter).
     - The statement of work's search keeps the earliest tap above the threshold. The frozen rule, the earliest
       candidate, reported the example of the specification's Path detection two taps late.
   * - The RTL's own checks start at the first reset of their domain.
     - From a random start state they fired before any reset had acted.
   * - The flow draws the frozen outline and the layout check fails on any other.
     - The core was sized again from each netlist's cell count, which would have moved the die of the abstract.
   * - The repair on the routed database is a stage of its own, with 12 ps of hold in hand.
     - The statement of work asks for ECO scripts, and the chip's flat timing reads hold inside a block worse than
       the block alone.
   * - The SRAM clock leaves aim at 100 ps before the registers' mean and keep the tree level nearest the aim, inside
       a window derived from the SRAM paths.
     - One leaf overshot to 164 ps at SS on the first-path netlist, outside the window that the read hold allows.
   * - The clock figures time every register in both modes.
     - In shift mode the registers behind clock gates had no clock edge.
   * - The abstract leaves the M9 supply pins open.
     - With M9 obstructed whole, a chip router may refuse to land on them.
   * - The timing views time each gate input on its own.
     - The layout tool's timer counts two inputs on one net as switching together, which made a hold arc of
       ``ring_in_data`` 16 ps more pessimistic than flat timing.

Figures of releases 1.0 to 1.4
------------------------------

Targets and goals
~~~~~~~~~~~~~~~~~

Every release from 1.0 to 1.4 gave SIGNOFF PASS in whole runs of the sign-off command with the three technology rules
in force, and the project's own checks passed on every layout. The last six rows are release 1.2's own goals, which
releases 1.3 to 1.5 keep, and release 1.3's spare bounds, which become figures of the spares that remain after
release 1.4's change and bounds again in release 1.5. Release 1.5 bounds the energy per cycle in place of the power.
None of them is part of the locked limits.

.. list-table::
   :header-rows: 1

   * - target
     - specification or goal
     - release 1.0
     - release 1.1
     - release 1.2
     - release 1.3
     - release 1.4
   * - core clock at SS, 0.63 V, 100 C
     - 1.0 GHz
     - setup slack +31.9 ps, extracted
     - setup slack +30.2 ps, extracted
     - setup slack +40.9 ps, extracted
     - setup slack +40.1 ps, extracted
     - setup slack +40.1 ps, extracted
   * - hold at SS and FF
     - closed
     - +27.2 ps at SS, +13.1 ps at FF
     - +25.5 ps at SS, +12.9 ps at FF
     - +23.5 ps at SS, +12.0 ps at FF
     - +43.0 ps at SS, +11.3 ps at FF
     - +43.0 ps at SS, +11.4 ps at FF
   * - scan shift at 100 MHz
     - closed
     - setup +809 ps, hold +13.1 ps
     - setup +704 ps, hold +12.9 ps
     - setup +790 ps, hold +12.0 ps
     - setup +772 ps, hold +11.3 ps
     - setup +772 ps, hold +11.4 ps
   * - throughput
     - 512 cycles per measurement
     - 512
     - 512
     - 512
     - 512
     - 512
   * - latency, last tap to last report word
     - at most 600 cycles
     - 432
     - 432
     - 432
     - 432
     - 432
   * - placed cells
     - about 50,000
     - 54,978
     - 55,642 (637 added by the ECO)
     - 53,312
     - 55,957, of which 1,974 spares
     - 55,957, the same cells, 27 spares now in use
   * - outline
     - 1.4:1 from 52%, fixed at RTL freeze
     - frozen 196.074 x 140.130 um core, die 28,207 um2, 52.1% routed
     - the same outline, 52.4% routed
     - the same outline, 51.7% routed
     - the same outline, 52.8% routed
     - the same outline and placement, 52.8% routed
   * - scan chains
     - at most 600 flip-flops
     - 24 chains, at most 505, all flushed
     - 24 chains, at most 600, all flushed
     - 24 chains, at most 511, all flushed
     - 24 chains, at most 511, all flushed; 240 spare flip-flops on none
     - 24 chains, at most 516, all flushed; 7 spare flip-flops stitched in
   * - SLVT share
     - at most 25% of cells
     - 3.9%
     - 3.9%
     - 6.2%
     - 4.4%
     - 4.4%
   * - static drop
     - at most 2% per rail
     - 0.53% (3.7 mV) at the workload's power
     - 0.53% (3.7 mV) at the workload's power
     - 0.53% (3.7 mV) at the workload's power
     - 0.53% (3.7 mV) at the workload's power
     - 0.53% (3.7 mV) at the workload's power
   * - technology rules in the routed database
     - zero violations
     - 0 on each rule
     - 0 on each rule
     - 0 on each rule
     - 0 on each rule
     - 0 on each rule
   * - SRAM clock offset, within the window of the SRAM paths
     - 0 to 150 ps at SS, 35 to 165 ps at FF (estimates)
     - 96.5 to 112.9 ps at SS, 47.9 to 53.2 ps at FF
     - 97.3 to 113.2 ps at SS, 48.3 to 53.3 ps at FF
     - 92.6 to 148.3 ps at SS, 40.4 to 76.7 ps at FF
     - 98.2 to 104.2 ps at SS, 42.8 to 48.3 ps at FF
     - 98.2 to 104.3 ps at SS, 42.9 to 48.3 ps at FF
   * - DRC and LVS
     - no error beyond a stock block's
     - DRC 0, LVS clean
     - DRC 0, LVS clean
     - DRC 0, LVS clean
     - DRC 0, LVS clean
     - DRC 0, LVS clean
   * - coverage and mutants
     - 90%, 85% and 70%
     - 99.6% lines, 98.6% branches, mutants 100% and 100%
     - 99.6% lines, 98.6% branches, mutants 100% and 100%
     - 99.6% lines, 98.6% branches, mutants 100% and 100%
     - 99.6% lines, 98.6% branches, mutants 100% and 100%
     - 99.6% lines, 98.6% branches, mutants 100% and 100%
   * - timing views against flat timing
     - within 5 ps at every port
     - within 1.06 ps at SS and 0.56 ps at FF
     - within 1.05 ps at SS and 0.56 ps at FF
     - within 0.99 ps at SS and 0.61 ps at FF
     - within 0.95 ps at SS and 0.54 ps at FF
     - within 0.94 ps at SS and 0.54 ps at FF
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS with the release bars, nothing open
     - SIGNOFF PASS with the release bars, nothing open
     - SIGNOFF PASS with the release bars, nothing open
     - SIGNOFF PASS with the release bars, nothing open
     - SIGNOFF PASS with the release bars, nothing open
   * - hold repair cells, counted by ``make hold-cells``
     - at most 1,500
     - 3,393
     - 3,399
     - 574
     - 794
     - 794, none added
   * - of which lead to scan inputs
     - at most 600
     - 2,807
     - 2,808
     - 248
     - 366
     - 366
   * - skew of ``clk`` over all registers at SS, by ``make clock-figures``
     - at most 25 ps
     - 43.8 ps
     - 54.3 ps
     - 19.9 ps
     - 16.3 ps
     - 16.3 ps
   * - power on the workload at TT (without the SRAMs)
     - at most 54.8 mW
     - 54.63 mW (7.94)
     - 54.78 mW (8.10)
     - 54.78 mW (8.10)
     - 54.70 mW (8.02)
     - 54.71 mW (8.03)
   * - distance from a functional cell to a complete spare cluster, by ``make spare-check``
     - at most 25 um
     - none
     - none
     - none
     - 20.0 um
     - 30.6 um, a figure after the change
   * - spare flip-flops and gates within 25 um of every functional cell
     - at least 8 and 40
     - none
     - none
     - none
     - 8 and 40
     - 1 and 30, figures after the change

Where the figures come from
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Release 1.0: run release-1 (commit a541370), and run rebuild-3 at the same commit for the placed cells, outline,
  chains, SLVT share, rules, SRAM offsets and views.
- Release 1.1: run release-2 (commit 87f9963), and run rebuild-4 (commit 87f9963) for the own checks.
- Releases 1.0 and 1.1: the hold cell counts, clock figures and power come from run rebuild-5, which rebuilt both from
  87f9963 by ``make release RELEASE=1.1``.
- Release 1.2: run signoff-8 and the own checks of layout-3 (commit 8cebc71). Run rebuild-6 rebuilt it from a clean
  checkout of its release commit 5fcfc31 to the same routed DEF, the same sign-off figures and the same own checks,
  and run release-3 applied the release bars to that layout (``runs/release_3.rst``).
- Release 1.3: run signoff-9 and the own checks of run spares-5, both of the flow at commit a78cca0. Run rebuild-9
  rebuilt it from a clean checkout of its release commit f0c45a3 to the same routed DEF, the same sign-off figures and
  the same own checks, and run release-4 applied the release bars to that layout (``runs/release_4.rst``).
- Release 1.4: run signoff-10 and the own checks of run checks-1, both on the layout of run metal-1 (DEF sha256
  828a4234...) made by the flow at commit 4655e23. Run rebuild-12 rebuilt it from a clean checkout of its release
  commit cab5357 to the same routed DEF, the same sign-off figures and the same own checks, and run release-5 applied
  the release bars to that layout (``runs/release_5.rst``).

Rebuilds
~~~~~~~~

``make release RELEASE=NAME`` checks the release commit out into ``build/release-NAME/src``, runs its own ``make
signoff`` there and fails unless the routed DEFs are the released ones. Each rebuild below gave SIGNOFF PASS on every
configuration that it signed off.

.. list-table::
   :header-rows: 1

   * - run
     - release
     - from
     - time
     - routed DEF
   * - rebuild-5
     - 1.0 and 1.1
     - 87f9963, by ``make release RELEASE=1.1``
     - 45 minutes on 8 threads
     - release 1.0's sha256 9f47717e..., release 1.1's 7576216c...
   * - rebuild-7
     - 1.2
     - 5fcfc31
     - 28 minutes
     - sha256 6efe64b3...
   * - rebuild-8
     - 1.2
     - 5fcfc31, again from main at c28c775
     - 27 min 43 s
     - sha256 6efe64b3...
   * - rebuild-10
     - 1.3
     - f0c45a3
     - 33 minutes
     - sha256 88d86f77...
   * - rebuild-12
     - 1.4
     - cab5357
     - 43 minutes
     - release 1.3's as released, release 1.4's sha256 828a4234...
   * - rebuild-14
     - 1.4
     - cab5357, again from main at cc4e1ed
     - 42 minutes
     - both as released
   * - rebuild-13
     - 1.5
     - 70b69bb
     - 35 minutes
     - sha256 8f94c01c...

Main's make no longer runs release 1.4's metal-only stage, which works on release 1.3's routed layout. Its scripts
stay in ``flow/`` and ``scripts/`` for a later metal-only change, and release 1.4's commit runs them. Main keeps no
layout script of release 1.1's functional ECO, because release 1.2 is laid out from the start and that ECO works on
release 1.0's routed database, which main no longer builds. Release 1.1's commit keeps them.
