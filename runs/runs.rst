Runs
====

One row for each run that decided something. Timing is at the SS corner in function mode. Placement figures use
ideal clocks and estimated wires. Area is the standard-cell area without the macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - stub-placement
     - before the first commit
     - detailed placement of a 19,600-cell stand-in
     - +35
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - `power grid <power_grid.rst>`_
   * - placement-1
     - b538e32
     - detailed placement, scan stitched
     - +27.7
     - 0
     - not run
     - 0 (trial global route)
     - not run
     - 8,679 (scan cells, padded)
     - `first placement <placement_1.rst>`_
   * - route-7
     - 6a07881
     - detailed route, extracted, GDS
     - +28.0
     - 0
     - +7.3
     - 0
     - 0 (router)
     - 8,533
     - `clock tree and routing <route_1.rst>`_
   * - signoff-1
     - 6a07881 less its grid and slew fixes
     - whole sign-off, failed
     - +35.4
     - 0
     - +7.7
     - 0
     - 178 (V7.M7.EN.1)
     - 8,557
     - `first sign-off runs <signoff_1.rst>`_
   * - signoff-3
     - 6a07881
     - whole sign-off, SIGNOFF PASS
     - +32.4
     - 0
     - +7.2
     - 0
     - 0
     - 8,533
     - `first sign-off runs <signoff_1.rst>`_
   * - signoff-4
     - 156e005
     - whole sign-off, SIGNOFF PASS
     - +28.6
     - 0
     - +9.9
     - 0
     - 0
     - 8,617
     - `spacing to the reserved tracks <reserved_spacing.rst>`_
   * - rebuild-1
     - 9c3d622
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +28.6
     - 0
     - +9.9
     - 0
     - 0
     - 8,617
     - `spacing to the reserved tracks <reserved_spacing.rst>`_
   * - eco-1
     - d53d108
     - ECO stage at the flow's margins, GDS
     - +27.5
     - 0
     - +6.0
     - 0
     - 0 (router)
     - not recorded
     - `closure of the first-path netlist <closure_1.rst>`_
   * - eco-2
     - 1ec48c8
     - ECO stage with 12 ps of hold, GDS
     - +27.5
     - 0
     - +13.0
     - 0
     - 0 (router)
     - not recorded
     - `closure of the first-path netlist <closure_1.rst>`_
   * - clocks-1
     - 2e38c2d
     - GDS, clock figures failed (SRAM offset 164 ps)
     - +26.3
     - 0
     - +13.2
     - 0
     - 0 (router)
     - not recorded
     - `closure of the first-path netlist <closure_1.rst>`_
   * - signoff-5
     - 1854eb5
     - whole sign-off, SIGNOFF PASS
     - +31.9
     - 0
     - +13.1
     - 0
     - 0
     - 8,626
     - `closure of the first-path netlist <closure_1.rst>`_
   * - signoff-6
     - f03d63a
     - whole sign-off with the new mutant tests, SIGNOFF PASS
     - +31.9
     - 0
     - +13.1
     - 0
     - 0
     - 8,626
     - `closure of the first-path netlist <closure_1.rst>`_
   * - rebuild-2
     - f75852b
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +31.9
     - 0
     - +13.1
     - 0
     - 0
     - 8,626
     - `closure of the first-path netlist <closure_1.rst>`_
   * - rebuild-3
     - a541370
     - ``make signoff`` from a clean checkout, with the views, SIGNOFF PASS
     - +31.9
     - 0
     - +13.1
     - 0
     - 0
     - 8,626
     - `release 1.0 <release_1.rst>`_
   * - release-1
     - a541370
     - whole sign-off with the release bars, SIGNOFF PASS
     - +31.9
     - 0
     - +13.1
     - 0
     - 0
     - 8,626
     - `release 1.0 <release_1.rst>`_
   * - eco-2
     - working tree before 994010f
     - functional ECO, code in one stage, flow timing
     - -58.2
     - -987.5
     - +14.0
     - not read
     - 0 (router)
     - not recorded
     - `functional ECO of release 1.1 <functional_eco_1.rst>`_
   * - eco-5
     - working tree before 994010f
     - functional ECO, sign-off of the layout checks failed on scan enable slew
     - +24.7 (flow)
     - 0
     - +12.8 (flow)
     - not read
     - 0 (router)
     - not recorded
     - `functional ECO of release 1.1 <functional_eco_1.rst>`_
   * - eco-6
     - 994010f
     - functional ECO, sign-off of timing and the layout checks
     - +31.9
     - 0
     - +9.1
     - not read
     - 0 (router)
     - not recorded
     - `functional ECO of release 1.1 <functional_eco_1.rst>`_
   * - eco-7
     - 2cbb3f4
     - functional ECO, whole sign-off with --record, SIGNOFF PASS
     - +30.6
     - 0
     - +11.7
     - not read
     - 0
     - 8,727
     - `functional ECO of release 1.1 <functional_eco_1.rst>`_
   * - eco-8
     - 463ea60
     - functional ECO, sign-off of timing, electrical and frozen
     - +30.2
     - 0
     - +12.9
     - not read
     - 0 (router)
     - 8,727
     - `functional ECO of release 1.1 <functional_eco_1.rst>`_
   * - rebuild-4
     - 87f9963
     - ``make signoff`` from a clean checkout, both releases with their views, SIGNOFF PASS on both
     - +31.9 and +30.2
     - 0
     - +13.1 and +12.9
     - not read
     - 0
     - 8,626 and 8,727
     - `release 1.1 <release_2.rst>`_
   * - release-2
     - 87f9963
     - whole sign-off of release 1.1 with the release bars, SIGNOFF PASS
     - +30.2
     - 0
     - +12.9
     - not read
     - 0
     - 8,727
     - `release 1.1 <release_2.rst>`_
   * - tree-1
     - working tree of 61f7124
     - clock tree and its repair, three tree settings
     - +9.8, +22.7 and +21.6 (tree stage)
     - 0
     - +6.4, +6.1 and +7.3 (tree stage)
     - not recorded
     - not recorded
     - not recorded
     - `hold and clock recovery <recovery_1.rst>`_
   * - layout-1
     - working tree of 61f7124
     - ECO stage, hold margin 17, estimates without the extraction rules
     - +16.6 (flow)
     - 0
     - +12.3 (flow)
     - not recorded
     - not recorded
     - not recorded
     - `hold and clock recovery <recovery_1.rst>`_
   * - rules-1
     - working tree of 61f7124
     - ECO stage, estimates by the extraction rules
     - +19.4 (flow)
     - 0
     - +13.4 (flow)
     - 0
     - 0 (router)
     - not recorded
     - `hold and clock recovery <recovery_1.rst>`_
   * - margin-32
     - working tree of 61f7124
     - ECO stage, hold margin 32, rejected at 9,983 hold cells
     - +13.1 (flow)
     - 0
     - +14.9 (flow)
     - 0
     - 0 (router)
     - not recorded
     - `hold and clock recovery <recovery_1.rst>`_
   * - wire-40
     - working tree of 61f7124
     - ECO stage, nets over 40 um buffered behind the tree
     - +18.7 (flow)
     - 0
     - +14.4 (flow)
     - 0
     - 0 (router)
     - not recorded
     - `hold and clock recovery <recovery_1.rst>`_
   * - setup-20
     - working tree of 61f7124
     - ECO stage, setup margin 20 in every stage, hold fall 21.2 ps
     - +40.8 (flow)
     - 0
     - +12.9 (flow)
     - 0
     - 0 (router)
     - not recorded
     - `hold and clock recovery <recovery_1.rst>`_
   * - cts-setup-20
     - working tree of 61f7124
     - ECO stage, setup margin 20 behind the tree, after a first try stopped at the second stitch
     - +24.8 (flow)
     - 0
     - +14.7 (flow)
     - 0
     - 0 (router)
     - not recorded
     - `hold and clock recovery <recovery_1.rst>`_
   * - layout-2
     - working tree of 61f7124
     - ECO stage, hold margin 18, hold fall 7.1 ps over the 6 ps it left
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - `hold and clock recovery <recovery_1.rst>`_
   * - layout-3
     - e58c9fe
     - ECO stage, hold margin 20, hold cell count and hold fall checks passed
     - +26.3 (flow)
     - 0
     - +15.7 (flow)
     - 0
     - 0 (router)
     - not recorded
     - `hold and clock recovery <recovery_1.rst>`_
   * - rebuild-5
     - 87f9963, by ``make release RELEASE=1.1``
     - ``make signoff`` of release 1.1's commit in its own build folder, both routed DEFs as released, SIGNOFF PASS on
       both
     - +31.9 and +30.2
     - 0
     - +13.1 and +12.9
     - not read
     - 0
     - 8,626 and 8,727
     - `release 1.2 <release_3.rst>`_
   * - signoff-7
     - 8cebc71
     - whole sign-off of layout-3, failed on the record alone (no row for the new configuration)
     - +40.9
     - 0
     - +12.0
     - not read
     - 0
     - 8,521
     - `release 1.2 <release_3.rst>`_
   * - signoff-8
     - 8cebc71
     - whole sign-off of layout-3 with ``--record``, SIGNOFF PASS
     - +40.9
     - 0
     - +12.0
     - not read
     - 0
     - 8,521
     - `release 1.2 <release_3.rst>`_
   * - rebuild-6
     - 5fcfc31
     - ``make signoff`` from a clean checkout with an empty home folder, 25 min 30 s, routed DEF as layout-3,
       SIGNOFF PASS and every own check passed
     - +40.9
     - 0
     - +12.0
     - not read
     - 0
     - 8,521
     - `release 1.2 <release_3.rst>`_
   * - release-3
     - 5fcfc31
     - whole sign-off of rebuild-6's layout with the release bars, SIGNOFF PASS, nothing open
     - +40.9
     - 0
     - +12.0
     - not read
     - 0
     - 8,521
     - `release 1.2 <release_3.rst>`_
   * - seed-2 to seed-8
     - 5fcfc31
     - sign-off's DRC alone on rebuild-6's layout with seeds 2 to 8, each passed; 190 of 300 windows read with
       release-3's draw
     - not run
     - not run
     - not run
     - not run
     - 0
     - not run
     - `release 1.2 <release_3.rst>`_
   * - rebuild-7
     - 5fcfc31, by ``make release RELEASE=1.2`` at 2e0da96
     - ``make signoff`` of release 1.2's commit in its own build folder, 28 min 20 s, routed DEF as released,
       SIGNOFF PASS
     - +40.9
     - 0
     - +12.0
     - not read
     - 0
     - 8,521
     - `release 1.2 <release_3.rst>`_
   * - rebuild-8
     - 5fcfc31, by ``make release RELEASE=1.2`` at c28c775
     - ``make signoff`` of release 1.2's commit in its own build folder, 27 min 43 s, routed DEF as released, SIGNOFF PASS
     - +40.9
     - 0
     - +12.0
     - not read
     - 0
     - 8,521
     - `release 1.3 <release_4.rst>`_
   * - reach-1
     - working tree before a78cca0, on rebuild-8's layout
     - one spare stage's delay at 5 to 25 um and the tight endpoints, ``make spare-reach``
     - +33.7
     - 0
     - not read
     - not run
     - not run
     - 8,521
     - `release 1.3 <release_4.rst>`_
   * - spares-1
     - working tree before a78cca0
     - final; 1,708 spares on a lattice inset 5 um; tree built around the tied spare flip-flops; hold fall 9.9 ps and spare reach fail
     - +32.8
     - 0
     - +16.5
     - not read
     - 0
     - 8,760
     - `release 1.3 <release_4.rst>`_
   * - partial-1
     - the layout of spares-1
     - sign-off's structure, equivalence, placement, crossings, electrical, slack, routing, power (54.685 mW) and clocks, all passed
     - +37.4
     - 0
     - +16.2
     - not read
     - not run
     - 8,760
     - `release 1.3 <release_4.rst>`_
   * - spares-2
     - working tree before a78cca0
     - final; lattice inset 2 um, 21 LVT gate clusters; skew 37.1 ps fails
     - +32.3
     - 0
     - +13.9
     - not read
     - 0
     - not read
     - `release 1.3 <release_4.rst>`_
   * - spares-3
     - working tree before a78cca0
     - final; tree balanced after the SRAM leaves, skew 16.6 ps; hold fall 22.2 ps fails
     - not read
     - 0
     - not read
     - not read
     - 0
     - not read
     - `release 1.3 <release_4.rst>`_
   * - spares-4
     - working tree before a78cca0
     - final; long-wire buffers kept through setup repair, hold fall 5.4 ps, 909 hold cells; power-1 54.803 mW fails the goal
     - +36.8
     - 0
     - +13.1
     - not read
     - 0
     - not read
     - `release 1.3 <release_4.rst>`_
   * - spares-5
     - a78cca0
     - final; scan wires buffered again, every own check passes, power-2 54.704 mW
     - +32.3
     - 0
     - +13.7
     - not read
     - 0
     - 8,836
     - `release 1.3 <release_4.rst>`_
   * - signoff-9
     - a78cca0, the layout of spares-5
     - whole sign-off with ``--record``, 15 min 9 s, SIGNOFF PASS aoa_1_3, 28 passed
     - +40.1
     - 0
     - +11.3
     - not read
     - 0
     - 8,836
     - `release 1.3 <release_4.rst>`_
   * - rebuild-9
     - f0c45a3, clean clone
     - ``make signoff`` with an empty home folder, 35 min 17 s, routed DEF as spares-5, SIGNOFF PASS aoa_1_3, 29 passed, every own check passed
     - +40.1
     - 0
     - +11.3
     - not read
     - 0
     - 8,836
     - `release 1.3 <release_4.rst>`_
   * - ci-2
     - a66df23, clean clone
     - ``.ci/run`` with an empty home folder, 14 min 7 s, passed
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - `release 1.3 <release_4.rst>`_
   * - release-4
     - f0c45a3, the layout of rebuild-9
     - whole sign-off with ``--release``, 13 min 46 s, SIGNOFF PASS aoa_1_3, 29 passed, nothing open
     - +40.1
     - 0
     - +11.3
     - not read
     - 0
     - 8,836
     - `release 1.3 <release_4.rst>`_
   * - rebuild-10
     - f0c45a3, by ``make release RELEASE=1.3`` at 4ca8039
     - ``make signoff`` of release 1.3's commit in its own build folder, 32 min 34 s, routed DEF as released, SIGNOFF PASS
     - +40.1
     - 0
     - +11.3
     - not read
     - 0
     - 8,836
     - `release 1.3 <release_4.rst>`_
   * - metal-1
     - 9ae0b14, then 4655e23 (same DEF)
     - release 1.4's metal-only change on release 1.3's routed layout: 27 spares, 65 changed nets, spliced DEF
       sha256 828a4234...; the flow's own timer after extraction
     - +28.0
     - 0
     - +16.9
     - not read
     - 0 router markers
     - 8,836
     - `release 1.4 <release_5.rst>`_
   * - partial-2
     - 9ae0b14, the layout of metal-1
     - sign-off's structure, equivalence, frozen, slack, clocks, routing and rtl checks, all passed
     - +40.1
     - 0
     - +11.4
     - not read
     - not run
     - 8,836
     - `release 1.4 <release_5.rst>`_
   * - checks-1
     - 4655e23, the layout of metal-1
     - every own check of release 1.4's layout and source, and their fault runs, passed
     - not read
     - not read
     - not read
     - not read
     - 0 on each rule
     - 8,836
     - `release 1.4 <release_5.rst>`_
   * - signoff-10
     - df675c1, the layout of metal-1
     - whole sign-off with ``--record``, 14 min 39 s, SIGNOFF PASS aoa_1_4, 29 passed
     - +40.1
     - 0
     - +11.4
     - not read
     - 0
     - 8,836
     - `release 1.4 <release_5.rst>`_
   * - draws-1
     - df675c1, the layout of metal-1
     - sign-off's DRC alone at seeds 2 to 24, each passed; with signoff-10's draw, 25 of the 26 windows that hold
       changed wiring read
     - not run
     - not run
     - not run
     - not read
     - 0
     - not read
     - `release 1.4 <release_5.rst>`_
   * - rebuild-11
     - 47ec01d, by ``make release RELEASE=1.4`` at 2251d3a
     - ``make signoff`` of the first release candidate in its own build folder, 31 min 19 s, both routed DEFs as
       released, SIGNOFF PASS; the candidate's ``make signoff`` did not compare the masks
     - +40.1
     - 0
     - +11.4
     - not read
     - 0
     - 8,836
     - `release 1.4 <release_5.rst>`_
   * - release-5
     - cab5357, the layout of rebuild-11 and rebuild-12
     - whole sign-off with ``--release``, 16 min 7 s, SIGNOFF PASS aoa_1_4, 30 passed, nothing open
     - +40.1
     - 0
     - +11.4
     - not read
     - 0
     - 8,836
     - `release 1.4 <release_5.rst>`_
   * - rebuild-12
     - cab5357, by ``make release RELEASE=1.4`` at edaeee7
     - ``make signoff`` of release 1.4's commit in its own build folder, 43 min 17 s, both routed DEFs as released,
       the masks compared, SIGNOFF PASS
     - +40.1
     - 0
     - +11.4
     - not read
     - 0
     - 8,836
     - `release 1.4 <release_5.rst>`_
   * - ci-3
     - edaeee7, clean clone
     - ``.ci/run`` with an empty home folder, 12 min 38 s, passed
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - `release 1.4 <release_5.rst>`_
   * - ci-4
     - 7f3b725, clean clone
     - ``.ci/run`` with an empty home folder, 11 min 20 s, passed
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - `release 1.4 <release_5.rst>`_
   * - speed-1
     - 40f0ad6 with release 1.4's source and the 1.0 GHz port budgets
     - whole flow at 0.833 ns, extracted
     - +5.9 (``rst_n``), +24.3 between registers
     - 0
     - -13.2 (``rst_n``)
     - 0
     - 0 (router)
     - not read
     - `release 1.5 <speed_1.rst>`_
   * - speed-2
     - 40f0ad6
     - whole flow of release 1.5's source, extracted; 612 hold cells to scan inputs
     - +6.0
     - 0
     - +15.7
     - 0
     - 0 (router)
     - 8,978
     - `release 1.5 <speed_1.rst>`_
   * - signoff-11
     - 40f0ad6, speed-2's layout
     - whole sign-off, failed only its record (no row yet)
     - +2.1
     - 0
     - +16.6
     - 0
     - 0
     - 8,978
     - `release 1.5 <speed_1.rst>`_
   * - speed-3
     - trial on 40f0ad6, not kept
     - repair behind the tree with fast scan-hop launches sent back to RVT; 672 hold cells to scan inputs
     - +33.7 (after the tree's repair)
     - 0
     - -1.6
     - not run
     - not run
     - not read
     - `release 1.5 <speed_1.rst>`_
   * - speed-4
     - trial on 40f0ad6, kept in c3f3363
     - whole flow with no SLVT flip-flop in the repairs; 435 hold cells to scan inputs, skew 25.9 ps
     - +8.4
     - 0
     - +11.9
     - 0
     - 0 (router)
     - not read
     - `release 1.5 <speed_1.rst>`_
   * - reach-2
     - 40f0ad6, speed-2's layout
     - one spare stage at 5 to 25 um on 100 flip-flops at 0.833 ns, 32 lattice cells for LVT gate clusters
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - `release 1.5 <speed_1.rst>`_
   * - speed-5
     - c3f3363
     - whole flow with the LVT gate clusters in 32 cells; skew 28.9 ps, three SRAM clocks outside the window
     - +9.2
     - 0
     - +11.1
     - 0
     - 0 (router)
     - not read
     - `release 1.5 <speed_1.rst>`_
   * - signoff-12
     - c3f3363, speed-5's layout
     - whole sign-off, SIGNOFF PASS
     - +8.7
     - 0
     - +10.9
     - 0
     - 0
     - not read
     - `release 1.5 <speed_1.rst>`_
   * - speed-6
     - trial on c7add25, kept in 2a3b799
     - tree stage with balance buffers kept only within 6 ps of the mean; skew 25.6 ps
     - +13.0
     - 0
     - +5.8
     - 0
     - 0 (router)
     - not read
     - `release 1.5 <speed_1.rst>`_
   * - speed-7
     - trial on c7add25, kept in 2a3b799
     - tree stage with leaf buffers sized to the registers' mean; skew 23.4 ps, one SRAM clock 0.8 ps outside
     - +6.7
     - 0
     - +14.5
     - 0
     - 0 (router)
     - not read
     - `release 1.5 <speed_1.rst>`_
   * - speed-8
     - trial on c7add25, not kept
     - SRAM aim of 75 ps; skew 51.0 ps, every SRAM clock under 35 ps at FF
     - +31.8
     - 0
     - +15.9
     - 0
     - 0 (router)
     - not read
     - `release 1.5 <speed_1.rst>`_
   * - speed-9
     - 2a3b799
     - whole flow with delay buffers ahead of early SRAM leaves; release 1.5's layout, DEF sha256 8f94c01c...
     - +6.8
     - 0
     - +12.1
     - 0
     - 0 (router)
     - 9,000
     - `release 1.5 <speed_1.rst>`_
   * - checks-2
     - 2a3b799, speed-9's layout
     - every own check of ``make signoff`` and its fault runs, the drop at the workload's power, views-2's views
     - +8.1 (slack by mode)
     - 0
     - +12.1
     - 0
     - not run
     - 9,000
     - `release 1.5 <speed_1.rst>`_
   * - signoff-13
     - 2a3b799, speed-9's layout
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +2.4 (``rst_n``), +38.6 between registers
     - 0
     - +10.6
     - 0
     - 0
     - 9,000
     - `release 1.5 <speed_1.rst>`_
   * - sram-1
     - 43e7adb, speed-9's layout
     - the SRAM window's terms at SS and FF, window -5 to 150 ps and 35 to 160 ps, every offset inside
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - `release 1.5 <speed_1.rst>`_
   * - rebuild-13
     - 70b69bb, by ``make release RELEASE=1.5`` at cc4e1ed
     - ``make signoff`` of release 1.5's commit in its own build folder, 34 min 38 s, the routed DEF as released, SIGNOFF PASS
     - +2.4
     - 0
     - +10.6
     - 0
     - 0
     - 9,000
     - `release 1.5 sign-off <release_6.rst>`_
   * - rebuild-14
     - cab5357, by ``make release RELEASE=1.4`` at cc4e1ed
     - ``make signoff`` of release 1.4's commit in its own build folder, 42 min 9 s, both routed DEFs as released, SIGNOFF PASS
     - +40.1
     - 0
     - +11.4
     - not read
     - 0
     - 8,836
     - `release 1.5 sign-off <release_6.rst>`_
   * - release-6
     - cc4e1ed, speed-9's layout (the DEF of 70b69bb)
     - whole sign-off with ``--release``, SIGNOFF PASS, nothing open, lock and record passed
     - +2.4
     - 0
     - +10.6
     - 0
     - 0
     - 9,000
     - `release 1.5 sign-off <release_6.rst>`_
   * - ci-5
     - cc4e1ed, clean clone
     - ``.ci/run`` with an empty home folder, 15 min 21 s, passed
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - `release 1.5 sign-off <release_6.rst>`_
   * - draws-2
     - cc4e1ed, speed-9's layout
     - 20 seeded draws of sign-off's DRC beside signoff-13's, all clean, 214 of the 300 windows read
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
     - `release 1.5 sign-off <release_6.rst>`_
   * - tall-1
     - e36dbe0
     - whole flow on the tall outline, SRAM leaves at the first chip's channel mouths; fill removed the column
       keep-outs, SRAM offsets at FF down to 4.2 ps
     - +9.0
     - 0
     - +14.4
     - 0
     - 0 (router)
     - not read
     - `release 1.6 <tall_1.rst>`_
   * - tall-2
     - after e36dbe0, not committed
     - SRAM leaves at their pins on register tree nets near them; skew 51.7 ps
     - +9.4
     - 0
     - +17.8
     - 0
     - 0 (router)
     - not read
     - `release 1.6 <tall_1.rst>`_
   * - tall-3
     - after e36dbe0, not committed
     - SRAM leaves on nets that drive buffers alone; half the tree up to 38 ps late, second stitch stopped on a hop
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not read
     - `release 1.6 <tall_1.rst>`_
   * - tall-4
     - after e36dbe0, not committed
     - tree stage alone, SRAMs on a tree of their own behind the register tree's root, 61 to 64 ps before the mean
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not read
     - `release 1.6 <tall_1.rst>`_
   * - tall-5
     - before 49f0eb2, not committed
     - SRAM tree rooted on the clock port's net; every own check passed, skew 19.0 ps
     - +28.7
     - 0
     - +12.4
     - 0
     - 0 (router)
     - not read
     - `release 1.6 <tall_1.rst>`_
   * - reach-3
     - before 49f0eb2, tall-5's layout
     - ``make spare-reach``: 801 endpoints under 104.4 ps, 29 lattice cells for the LVT gate clusters
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - `release 1.6 <tall_1.rst>`_
   * - tall-6
     - 49f0eb2
     - LVT gate clusters at reach-3's cells; rule check failed on a via stack 0.32 um off its pin, then skew 26.2 ps
     - +10.4
     - 0
     - +14.4
     - 0
     - 0 (router)
     - not read
     - `release 1.6 <tall_1.rst>`_
   * - tall-7
     - 5fd9028
     - late branches balanced; skew 18.6 ps, hold fall 8.1 ps over the 8 ps allowed
     - +23.7
     - 0
     - +13.2
     - 0
     - 0 (router)
     - not read
     - `release 1.6 <tall_1.rst>`_
   * - tall-8
     - 90919e6
     - hold margin 23 ps behind the tree: 2,775 hold cells, 2,048 to scan inputs, both over their bounds; 21 ps in a
       scratch folder gave 1,003 and 611
     - not read
     - not read
     - not read
     - 0
     - 0 (router)
     - not read
     - `release 1.6 <tall_1.rst>`_
   * - tall-9
     - 55d87b2
     - port registers held at their pins, hold margin 20 ps; every own check passed; release 1.6's layout, DEF sha256
       78817a4e...
     - +32.1
     - 0
     - +18.4
     - 0
     - 0 (router)
     - 9,043
     - `release 1.6 <tall_1.rst>`_
   * - checks-3
     - 55d87b2, tall-9's layout
     - every own check of ``make signoff`` and its fault runs, the drop at the workload's power; stopped at sign-off's
       record check, which had no row yet
     - +32.7 (slack by mode)
     - 0
     - +18.5
     - 0
     - not run
     - 9,043
     - `release 1.6 <tall_1.rst>`_
   * - signoff-14
     - 5e65357, tall-9's layout
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +36.2
     - 0
     - +18.2
     - 0
     - 0 (60 windows)
     - 9,043
     - `release 1.6 <tall_1.rst>`_
   * - reach-4
     - 5e65357, tall-9's layout
     - ``make spare-reach``: 768 endpoints under 104.4 ps, 537 in the gate clusters' cells, 134 beyond any spare stage
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - `release 1.6 <tall_1.rst>`_
   * - views-3
     - release 1.6's record, tall-9's layout
     - hand-off views and their checks; timing views within 0.98 ps at SS and 0.54 ps at FF
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - `release 1.6 <tall_1.rst>`_
   * - release-7
     - f287361, tall-9's layout
     - whole sign-off with ``--release``, SIGNOFF PASS, nothing open
     - +36.2
     - 0
     - +18.2
     - 0
     - 0 (60 windows)
     - 9,043
     - `release 1.6 sign-off <release_7.rst>`_
   * - rebuild-15
     - 70b69bb in its own build folder
     - ``make release RELEASE=1.5``: release 1.5's DEF as released, SIGNOFF PASS aoa_1_5
     - +2.4
     - 0
     - +10.6
     - 0
     - 0
     - 9,000
     - `release 1.6 sign-off <release_7.rst>`_
   * - rebuild-16
     - f287361 in its own build folder
     - ``make release RELEASE=1.6``: release 1.6's DEF as released, SIGNOFF PASS aoa_1_6
     - +36.2
     - 0
     - +18.2
     - 0
     - 0
     - 9,043
     - `release 1.6 sign-off <release_7.rst>`_
   * - draws-3
     - 012368c, tall-9's layout
     - 20 seeded draws of sign-off's DRC beside signoff-14's, all clean, 227 of the 300 windows read
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
     - `release 1.6 sign-off <release_7.rst>`_
   * - ci-6
     - 012368c, clean clone
     - .ci/run with an empty ``HOME``: source checks, flow, equivalence, early sign-off, layout checks and fault runs,
       passed in 18 min 46 s
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - `release 1.6 sign-off <release_7.rst>`_
   * - gate-1
     - working tree of 0dde35a
     - whole flow to detailed route, the first gated layout; skew 33.4 ps with the read lane of antenna 3 25.7 ps late;
       SRAM offsets at FF 23.5 to 32.6 ps, five under the flow's 30 ps
     - not recorded
     - not recorded
     - not recorded
     - 0, after an extra iteration of the router
     - not recorded
     - not recorded
     - `release 1.7 <gate_1.rst>`_
   * - tree-1 to tree-13 (release 1.7)
     - gate-1's placement
     - SRAM tree variants at the clock tree stage, estimates; none gained more than 3 ps. Not release 1.2's tree-1
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - `release 1.7 <gate_1.rst>`_
   * - gate-2
     - working tree of 0dde35a
     - layout with the register tree's delay buffer; SRAMs 75.5 to 87.4 ps before the mean at SS and 35.2 to 43.4 ps at
       FF; skew 28.7 ps with the statistics branches 16.8 and 17.5 ps late
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - `release 1.7 <gate_1.rst>`_
   * - balance-1 to balance-3
     - gate-2's placement
     - balance variants at the clock tree stage, not kept
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - `release 1.7 <gate_1.rst>`_
   * - balance-4
     - gate-2's placement
     - the late-branch mend at the clock tree stage, a balance buffer left late by later raises resized or taken out;
       kept
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - `release 1.7 <gate_1.rst>`_
   * - gate-3
     - f483e89
     - whole flow with balance-4's mend; skew 18.6 ps; 1,227 hold cells, 468 of them to scan inputs
     - +27.3
     - 0
     - +18.3
     - not recorded
     - not recorded
     - not recorded
     - `release 1.7 <gate_1.rst>`_
   * - power-3
     - gate-3's layout
     - ``signoff run --only power``: 41.76 mW, 34.79 pJ a cycle
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - `release 1.7 <gate_1.rst>`_
   * - reach-5
     - gate-3's layout
     - ``make spare-reach``: one RVT spare stage at 20 um costs 116.6 ps at the 90th percentile, 1,253 endpoints under
       it, 1,208 of them in the 30 lattice cells of the LVT gate clusters
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - `release 1.7 <gate_1.rst>`_
   * - gate-4
     - e7de94e, the layout that release commit 386c5ef rebuilds
     - whole flow with the 30 LVT gate clusters; skew 19.2 ps; release 1.7's layout, DEF sha256 14b7f018...
     - +10.2
     - 0
     - +17.3
     - 0
     - not recorded
     - 9,082
     - `release 1.7 <gate_1.rst>`_
   * - slack-4
     - gate-4's layout
     - ``signoff run --only slack,electrical,clocks``
     - +15.3
     - 0
     - +9.1
     - not run
     - not run
     - not recorded
     - `release 1.7 <gate_1.rst>`_
   * - reach-6
     - gate-4's layout
     - ``make spare-reach``: the 30 LVT gate clusters' cells hold 1,300 of the 1,396 tight endpoints
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - `release 1.7 <gate_1.rst>`_
   * - signoff-15
     - e75a23e, gate-4's layout
     - whole sign-off with ``--record``, SIGNOFF PASS aoa_1_7, 28 checks passed; 34.74 pJ a cycle
     - +15.3
     - 0
     - +9.1
     - 0
     - 0 (60 windows)
     - 9,082
     - `release 1.7 <gate_1.rst>`_
   * - rebuild-17
     - 386c5ef, gate-4's layout
     - ``make release RELEASE=1.7``: the routed DEF as released, then stopped in the SRAM window's fault run, whose damaged copy missed the offset column
     - not read
     - not read
     - not read
     - 0
     - not run
     - 9,082
     - `release 1.7 <gate_1.rst>`_
   * - checks-4
     - rebuild-17's folder
     - the rest of ``make signoff``'s own checks: the hold fall check failed, 18.9 ps at a scan input over the 8 ps allowed
     - not read
     - not read
     - not read
     - not run
     - not run
     - not recorded
     - `release 1.7 <gate_1.rst>`_
   * - fall-1
     - gate-4's placement
     - global route on with the flip-flops' sizes kept: worst hold fall 5.6 ps
     - +15.4
     - 0
     - +12.1
     - 0
     - not run
     - not recorded
     - `release 1.7 <gate_1.rst>`_
   * - gate-5
     - d79f2ac
     - whole flow with the flip-flops' sizes kept through global route's setup repair; skew 19.6 ps, 1,094 hold cells (574 to scan inputs); release 1.7's layout, DEF sha256 0517bff4...
     - +15.4
     - 0
     - +12.1
     - 0
     - not run
     - 9,089
     - `release 1.7 <gate_1.rst>`_
   * - signoff-16
     - d79f2ac, gate-5's layout
     - whole sign-off with ``--record``, SIGNOFF PASS aoa_1_7, 28 checks passed; 34.75 pJ a cycle
     - +20.7
     - 0
     - +10.9
     - 0
     - 0 (60 windows)
     - 9,089
     - `release 1.7 <gate_1.rst>`_
   * - release-8
     - edc895d, gate-5's layout
     - ``signoff run --release``: SIGNOFF PASS aoa_1_7, 29 checks passed, record and lock passed, nothing open
     - +20.7
     - 0
     - +10.9
     - 0
     - 0 (60 windows)
     - 9,089
     - `release 1.7 sign-off <release_8.rst>`_
   * - rebuild-18
     - d3610c0, gate-5's layout
     - ``make release RELEASE=1.7``: the routed DEF as released, then stopped in the layout check's fault run, which expected the tall outline
     - not read
     - not read
     - not read
     - 0
     - not run
     - 9,089
     - `release 1.7 sign-off <release_8.rst>`_
   * - checks-5, views-4
     - rebuild-18's folder
     - the rest of ``make signoff``'s own checks and fault runs, and the views with their checks, all passed; views within 0.86 ps at SS and 0.50 ps at FF
     - not read
     - not read
     - not read
     - not run
     - not run
     - not recorded
     - `release 1.7 sign-off <release_8.rst>`_
   * - rebuild-19
     - 70b69bb, release 1.5
     - ``make release RELEASE=1.5``: SIGNOFF PASS aoa_1_5, the routed DEF as released, 47 min 42 s
     - not read
     - not read
     - not read
     - not read
     - 0 (60 windows)
     - not recorded
     - `release 1.7 sign-off <release_8.rst>`_
   * - rebuild-20
     - 07c2df1, gate-5's layout
     - ``make release RELEASE=1.7``: SIGNOFF PASS aoa_1_7, the routed DEF as released, every own check and view check passed, 55 min 49 s
     - +20.7
     - 0
     - +10.9
     - 0
     - 0 (60 windows)
     - 9,089
     - `release 1.7 sign-off <release_8.rst>`_
   * - draws-4
     - gate-5's layout
     - signoff-16 and seeded draws 2 to 21 of sign-off's DRC: all clean, 219 of 300 windows read
     - not run
     - not run
     - not run
     - not run
     - 0
     - not recorded
     - `release 1.7 sign-off <release_8.rst>`_
   * - rebuild-21
     - f287361, release 1.6
     - ``make release RELEASE=1.6`` with main's settings cleared: SIGNOFF PASS aoa_1_6, the routed DEF as released
     - not read
     - not read
     - not read
     - not read
     - 0 (60 windows)
     - not recorded
     - `release 1.7 sign-off <release_8.rst>`_
   * - ci-8
     - 214fb16
     - .ci/run on a clean clone with an empty HOME: passed in 16 min 32 s, the clone left clean
     - not read
     - not read
     - not read
     - 0
     - not run
     - not recorded
     - `release 1.7 sign-off <release_8.rst>`_
   * - window-1
     - 234d495 with the copy window test
     - ``copy_window`` from the ports on four copies: releases 1.7 and 1.6 with the hold-off of 15 failed 14 of 168 trials each (the closest copy 28 ps after a reload), and with 31 passed all (the closest 20.044 ns after)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - `metal-only changes <metal_2.rst>`_
   * - metal-2
     - 56db223, on release 1.7's layout (gate-5)
     - release 1.7.1's metal-only change: 14 spares, 45 nets routed anew on M2 to M4, spliced DEF sha256 966177f1...; three earlier edits stopped on held nets and a stitch (the record); the flow's own timer after extraction
     - +15.4
     - 0
     - +12.1
     - not read
     - 0 router markers
     - 9,089
     - `metal-only changes <metal_2.rst>`_
   * - metal-3
     - 815d556, on release 1.6's layout (tall-9)
     - release 1.6.1's metal-only change: 18 spares, 54 nets routed anew on M2 to M4, spliced DEF sha256 6e0f4fd0...; three earlier edits stopped on the capture's reading of a counter output, an unknown cell and held nets
     - not read
     - not read
     - not read
     - not read
     - 0 router markers
     - 9,043
     - `metal-only changes <metal_2.rst>`_
   * - partial-3
     - 56db223, the layout of metal-2
     - sign-off's equivalence, RTL, frozen, structure, crossings, slack, clocks, electrical, placement and routing checks, all passed
     - +20.7
     - 0
     - +10.8
     - not read
     - not run
     - 9,089
     - `metal-only changes <metal_2.rst>`_
   * - partial-4
     - 815d556, the layout of metal-3
     - the same checks on release 1.6.1, all passed
     - +36.2
     - 0
     - +18.2
     - not read
     - not run
     - 9,043
     - `metal-only changes <metal_2.rst>`_
   * - signoff-17
     - 815d556, the layout of metal-3
     - whole sign-off of release 1.6.1 with ``--record``, SIGNOFF PASS aoa_1_6_1, 28 passed
     - +36.2
     - 0
     - +18.2
     - not read
     - 0 (60 windows)
     - 9,043
     - `release 1.7.1 and 1.6.1 <release_9.rst>`_
   * - function-1
     - 00eb272, the layout of metal-3
     - sign-off's design, bench, gate simulation, coverage and mutants on release 1.6.1 with the copy window test, all passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - `release 1.7.1 and 1.6.1 <release_9.rst>`_
   * - signoff-18
     - 5182cf3, the layout of metal-2
     - whole sign-off of release 1.7.1 with ``--record``, SIGNOFF PASS aoa_1_7_1, 29 passed
     - +20.7
     - 0
     - +10.8
     - not read
     - 0 (60 windows)
     - 9,089
     - `release 1.7.1 and 1.6.1 <release_9.rst>`_
   * - checks-6, views-5
     - 825431d, the layout of metal-2
     - every own check of ``make signoff`` on release 1.7.1 with its fault run, and the views with their checks, all passed; views within 0.86 ps at SS and 0.50 ps at FF
     - not read
     - not read
     - not read
     - not run
     - 0 on each rule
     - 9,089
     - `release 1.7.1 and 1.6.1 <release_9.rst>`_
   * - checks-7, views-6
     - 92bc689, the layout of metal-3
     - the same on release 1.6.1, all passed; views within 0.98 ps at SS and 0.54 ps at FF
     - not read
     - not read
     - not read
     - not run
     - 0 on each rule
     - 9,043
     - `release 1.7.1 and 1.6.1 <release_9.rst>`_
   * - release-9
     - 825431d, the layout of metal-2
     - ``--release`` on release 1.7.1: SIGNOFF PASS, 30 passed, lock and record passed, nothing open
     - +20.7
     - 0
     - +10.8
     - not read
     - 0 (60 windows)
     - 9,089
     - `release 1.7.1 and 1.6.1 <release_9.rst>`_
   * - release-10
     - 92bc689, the layout of metal-3
     - ``--release`` on release 1.6.1: SIGNOFF PASS, 30 passed, lock and record passed, nothing open
     - +36.2
     - 0
     - +18.2
     - not read
     - 0 (60 windows)
     - 9,043
     - `release 1.7.1 and 1.6.1 <release_9.rst>`_
   * - draws-5
     - 825431d, the layout of metal-2
     - sign-off's DRC alone at seeds 2 to 13, each passed; with signoff-18's and release-9's draws, 28 of the 30 windows that hold changed wiring read
     - not run
     - not run
     - not run
     - not run
     - 0
     - not recorded
     - `release 1.7.1 and 1.6.1 <release_9.rst>`_
   * - rebuild-22
     - 825431d, by ``make release RELEASE=1.7.1``
     - ``make signoff`` of release 1.7.1 in its own build folder: both routed DEFs as released, every own check and view check passed, SIGNOFF PASS aoa_1_7_1, 40 min 25 s
     - +20.7
     - 0
     - +10.8
     - not read
     - 0 (60 windows)
     - 9,089
     - `release 1.7.1 and 1.6.1 <release_9.rst>`_
   * - rebuild-23
     - 92bc689, by ``make release RELEASE=1.6.1``
     - the same for release 1.6.1: both routed DEFs as released, SIGNOFF PASS aoa_1_6_1, 41 min 19 s
     - +36.2
     - 0
     - +18.2
     - not read
     - 0 (60 windows)
     - 9,043
     - `release 1.7.1 and 1.6.1 <release_9.rst>`_
   * - draws-6
     - 92bc689, the layout of metal-3
     - sign-off's DRC alone at seeds 2 to 10, each passed; with signoff-17's and release-10's draws, 19 of the 25 windows that hold changed wiring read
     - not run
     - not run
     - not run
     - not run
     - 0
     - not recorded
     - `release 1.7.1 and 1.6.1 <release_9.rst>`_
   * - ci-9
     - 241afe2
     - .ci/run on a clean clone with an empty HOME: passed in 962 s; its pictures of release 1.7's layout changed the committed spare picture, so CI now draws none
     - not read
     - not read
     - not read
     - 0
     - not run
     - not recorded
     - `release 1.7.1 and 1.6.1 <release_9.rst>`_
   * - ci-10
     - 01612b4
     - .ci/run on a clean clone with an empty HOME: passed in 896 s, the clone left clean
     - not read
     - not read
     - not read
     - 0
     - not run
     - not recorded
     - `release 1.7.1 and 1.6.1 <release_9.rst>`_
