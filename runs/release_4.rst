Release 1.3
===========

Release 1.3 adds spare cells to a new layout of release 1.2's source. The runs below took the spare stage from its
first lattice to the layout that was signed off, all on 8 threads. Each decided something, and the failed ones are
kept with their cause.

The timing budget
-----------------

Run reach-1 measured one spare stage on release 1.2's routed layout, as rebuilt by rebuild-8
(``make spare-reach REACH_B=build/release-1.2/src/build/flow``). For 101 sampled flip-flops a ``NAND2x1`` was wired
between the data input and its net at 5 to 25 um, and the setup slack at SS compared before and after::

    gate                     distance_um  mean_ps   p90_ps   max_ps
    NAND2x1_ASAP7_75t_R          20.0     83.8    113.2    187.0
    NAND2x1_ASAP7_75t_R          25.0     99.7    129.6    235.0
    NAND2x1_ASAP7_75t_L           5.0     31.6     52.0     69.4
    NAND2x1_ASAP7_75t_L          10.0     44.3     66.1    102.5
    lattice pitch 21.34 x 18.59 um, endpoints under 113.2 ps: 471
    cells with at least 10 endpoints: 21, holding 414 of 471

The specification's section on release 1.3 gives the whole table and the reach, threshold voltages and unreachable
paths derived from it.

First lattice (spares-1)
------------------------

The first spare stage put 60 full clusters of four rows on a 10 by 6 lattice inset 5 um, with two LVT gate clusters
as placeholders: 1,708 spares. It was also the trial of the plan's open question. The spare flip-flops went in with
the gates before global placement, tied, fixed and dont_touch, and the tree builder built both trees around them
without a message. Every stage check found all 1,708 spares unchanged. Three things failed:

- The stage's first blockage covered the whole cluster, and detailed placement's check then rejected every spare as a
  fixed cell under a blockage (DPL-9532). The blockages now cover only the free sites between the spares.
- The spare check found too few spares within 25 um at the die's edges and corners, 7 flip-flops at (131.2, 97.9)
  and 26 gates at (1.3, 95.4), since a cell there reaches only one cluster.
- The hold fall failed at 9.9 ps against the 8 ps that the margin leaves, on the chain head of ``scan_in[15]``::

     drop_ps  estimate_ps  routed_ps  corner end
         9.9         39.7       29.8  ff u_covariance.window_i[3][0][1]$_DFFE_PP_/SI

  The port is on the west edge and the head 170 um east, behind two 85 um wires. Repair behind the tree had put
  buffers every 40 um on that net, and its setup repair then took 1,141 buffers out again, these among them.

The rest of the layout passed a partial sign-off (partial-1: structure, equivalence, placement, crossings, electrical,
slack, routing, power and clocks), with 54.685 mW on the workload, so the spares themselves cost no power.

Trials on that layout of the repair behind the tree, before the lattice changed: a hold margin of 22 ps put the same
head at a fall of 16.2 ps, so the margin was not the lever; keeping the long-wire buffers through setup repair gave
6.8 ps, and a second pass of the wire-length limit after the repair gave 7.5 ps.

Final lattice (spares-2)
------------------------

The lattice went to a 2 um inset with clusters of six rows, about 3 um wide, and the LVT gate clusters to the lattice
cells that reach-1 selects. With 22 gate clusters from a first count, the hold fall was 5.1 ps and the spare check
passed at its bounds (20.0 um, 8 flip-flops, 40 gates). The committed generator gives 21 cells, and with those the
clock figures failed::

    fault: func ss: the skew of clk over all registers is 37.1 ps, over the bound of 25 ps
    u_angle_solver.u_clock_gate.u_icg                 2848      237.9      233.8      243.7      -16.2

Right after the tree the solver's branch was 1.5 ps early by the flow's estimates. The SRAM clock leaves, hung on the
free tree's nets near the macro strip, then slowed everything below those nets, and the solver's branch at the south
edge was left 17.7 ps early, with two free leaves beside it.

Balancing the tree (spares-3)
-----------------------------

The tree stage now times each clock gate and each free leaf after the SRAM leaves and puts a buffer ahead of any whose
registers arrive over 6 ps before the mean (``CTS_BALANCE``). Placed ahead of the SRAM leaves, the step found nothing
to do. After them, one ``BUFx4`` each went ahead of the solver's gate, the third lane's read gate and two free leaves,
and the skew came to 24.5 ps, with the solver 7.5 ps late. Trying ``BUFx2``, ``BUFx3`` and ``BUFx4`` and keeping the
nearest gave 16.6 ps. The hold fall then failed again at 22.2 ps, on the head of chain 14 (``scan_in[14]`` to
``u_covariance.product[13][19]``), for the same cause as in spares-1.

A second pass of the wire-length limit after the repair moved the failure instead of mending it: the worst falls were
15.7 to 20.8 ps on the CORDIC's registers, whose new buffers setup repair at global routing took out again.

Power against the hold fall (spares-4, spares-5)
------------------------------------------------

Keeping every buffer through setup repair (spares-4) passed the hold fall at 5.4 ps and the skew at 18.2 ps, but
made 909 hold cells and 54.803 mW (power-1), over the goal of 54.8 mW. Release 1.3 instead lets setup repair take
buffers out as before, and then puts buffers back every 40 um on nets that feed one scan input alone, which setup
never binds (spares-5). That took 13 buffers, and every goal and check passed:

.. list-table::
   :header-rows: 1

   * - run
     - skew of ``clk`` at SS
     - worst hold fall
     - hold cells, to scan inputs
     - power at TT
   * - spares-1
     - 23.3 ps
     - 9.9 ps (fails)
     - 707, 309
     - 54.685 mW
   * - spares-2
     - 37.1 ps (fails)
     - 5.1 ps
     - 643
     - not run
   * - spares-3
     - 16.6 ps
     - 22.2 ps (fails)
     - not read
     - not run
   * - spares-4
     - 18.2 ps
     - 5.4 ps
     - 909, 485
     - 54.803 mW (fails)
   * - spares-5
     - 16.3 ps
     - 4.9 ps
     - 794, 366
     - 54.704 mW

Spares-5 took 13 scan-wire buffers and 4 balancing buffers. Its own checks all passed, each fault run failed as it
must, and the early sign-off on the placed DEF passed. Its spare check::

    complete full clusters: 60 of 60, gate clusters: 21, largest tie fanout: 20
    largest distance to a complete cluster: 20.0 um, hold8655 at (13.7, 49.5) to c20
    fewest unused spare flip-flops within reach: 8 (at least 8), _054645_ at (155.2, 11.7)
    fewest unused spare gates within reach: 40 (at least 40), _054645_ at (155.2, 11.7)
    cells: 1974 of 55957 placed standard cells (3.53%), fillers and taps excluded
    area: 255.8 um2 of 8836.4 um2 standard-cell area (2.90%)
    leakage at TT: 0.503 uW (library unit 1pW; mean over leakage states)
    STATES: 1974 spare-named cells, 1974 unused (282 of them tie cells), 0 used, 0 broken
    SPARE CHECK PASSED

Its fault run, with ``spare_c00_dff0`` wired in off every chain::

    FAIL: used spare flip-flop spare_c00_dff0 is on no scan chain: SI on tie net spare_c00_tielo0_net, SE on tie net spare_c00_tielo0_net

Sign-off
--------

The whole run of ``signoff/aoa_1_3.toml`` with ``--record`` (signoff-9) took 15 min 9 s. No check needed an entry for
the spares: structure, equivalence, crossings, gate simulation, placement, DRC and LVS all passed with them in::

    PASS  structure    6 of 6 items passed, 57 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  crossings    6 of 6 items passed, 187 s
    PASS  slack        36 of 36 items passed, 215 s
    PASS  lvs          7 of 7 items passed, 298 s
    PASS  drc          3 of 3 items passed, 653 s
    PASS  gatesim      24 of 24 items passed, 672 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... cell_area_um2=8836.4 wire_length_um=2.9248e+05 power_mw=54.704 period_ns=1
      setup_slack_ns=0.040139 hold_slack_ns=0.011283 ...
    SIGNOFF PASS aoa_1_3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst hold at FF is ``cir_data[55]`` into ``u_ingest.tap_data[55]``, +11.3 ps, the ingest input ports as in
release 1.2 (+12.0 ps there).

The release commit
------------------

Release 1.3 is commit f0c45a3, whose flow is a78cca0's; the commits after a78cca0 change only records and documents.
Run rebuild-9 cloned it afresh into an empty build folder and ran ``make signoff`` with an empty home folder, on 8
threads. It ended with exit status 0 in 35 min 17 s, after every own check, its fault runs and the views::

    LAYOUT CHECK PASSED
    RULE CHECK PASSED
    HOLD CELLS PASSED: at most 1500 in all and 600 to scan inputs
    HOLD FALL PASSED: at most 4.9 ps, within the 8 ps that the margin leaves
    SPARE CHECK PASSED
    SIGNOFF PASS aoa_1_3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ss: 1129 flat and 1129 model figures on 283 ports, 0 failures at a limit of 5 ps
    ff: 1129 flat and 1129 model figures on 283 ports, 0 failures at a limit of 5 ps

Its routed DEF is spares-5's, sha256 88d86f77d6134e7918f51bc376fe6260fb8d9213a702c5593d4244bf4fe59c0e, and sign-off's
record check passed against the rows that signoff-9 wrote.

On that layout the release bars were applied in a whole run of their own (release-4,
``signoff run signoff/aoa_1_3.toml --release``), in 13 min 46 s::

    PASS  slack        36 of 36 items passed, 219 s
    PASS  lvs          7 of 7 items passed, 306 s
    PASS  gatesim      24 of 24 items passed, 641 s
    PASS  drc          3 of 3 items passed, 646 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS aoa_1_3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing is open, and the project keeps no pending list.

CI (``.ci/run``) passed on a clean clone of a66df23 with an empty home folder in 14 min 7 s, and left the clone clean.

Run rebuild-10 then rebuilt the release by ``make release RELEASE=1.3`` from main at 4ca8039, which checked f0c45a3
out into ``build/release-1.3/src`` and ran its ``make signoff`` there, with an empty home folder, in 32 min 34 s::

    SIGNOFF PASS aoa_1_3: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    build/flow/final.def is the released layout, sha256 88d86f77d6134e7918f51bc376fe6260fb8d9213a702c5593d4244bf4fe59c0e
    release 1.3 rebuilt from f0c45a3291fab83673d6c626273af6611fd79d13 in build/release-1.3

The lock is not applicable in that folder, which has no locked files beside it; rebuild-9 and release-4 compared it.

Release 1.2 rebuilt
-------------------

Run rebuild-8 ran ``make release RELEASE=1.2`` from main at c28c775 with an empty home folder, in 27 min 43 s::

    SIGNOFF PASS aoa_1_2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    build/flow/final.def is the released layout, sha256 6efe64b34cbe12734985d8e3e46a1d7f74fbe28090429d35d61c592ff9147c4b
    release 1.2 rebuilt from 5fcfc31513c5998c39434bb812dd5472a647e876 in build/release-1.2

Not run
-------

- Sign-off's DRC read the layout only in the draws of release 1.3's own sign-off runs (signoff-9, rebuild-9,
  release-4), which draw the same windows; no further seeds were drawn.
- No metal-only change has used a spare, so equivalence, crossings and the chain rules on a used spare (findings S2
  and S3 of the design review) wait for the first such change.
