Release runs of releases 1.7.1 and 1.6.1
========================================

Releases 1.7.1 and 1.6.1 are the metal-only changes of ``runs/metal_2.rst`` on the released layouts of releases 1.7
and 1.6. Each was signed off with ``--record``, every own check of its ``make signoff`` was run on the changed layout,
the release bars were applied to the same layout, and the release was rebuilt from its commit in an empty folder.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - what
     - verdict
   * - signoff-17
     - ``signoff run signoff/aoa_1_6_1.toml --record`` on metal-3's layout, before the copy window test joined the bench
     - SIGNOFF PASS aoa_1_6_1, 28 passed; lock not applicable in that worktree
   * - function-1
     - ``--only design,bench,gatesim,coverage,mutants`` on release 1.6.1 with the copy window test
     - bench 16 of 16, gate simulation 24 of 24, coverage 99.6% and 98.6%, mutants 30 of 30 and 20 of 20
   * - signoff-18
     - ``signoff run signoff/aoa_1_7_1.toml --record`` on metal-2's layout
     - SIGNOFF PASS aoa_1_7_1, 29 passed
   * - release-9
     - ``signoff run signoff/aoa_1_7_1.toml --release`` at 825431d
     - SIGNOFF PASS aoa_1_7_1, 30 passed, lock and record passed, nothing open
   * - release-10
     - ``signoff run signoff/aoa_1_6_1.toml --release`` at 92bc689, in a worktree beside the project
     - SIGNOFF PASS aoa_1_6_1, 30 passed, lock and record passed, nothing open

Lines of release-9's report:

.. code-block:: text

   PASS  frozen       18 of 18 items passed, 288 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=41.723 period_ns=0.833 setup_slack_ns=0.020666 hold_slack_ns=0.010764 ...
            energy_per_cycle_pj=34.755
   SIGNOFF PASS aoa_1_7_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table:: Figures of the changed layouts against their bases
   :header-rows: 1

   * - figure
     - release 1.7.1 (signoff-18)
     - release 1.7 (signoff-16)
     - release 1.6.1 (signoff-17)
     - release 1.6 (signoff-14)
   * - setup at SS
     - +20.7 ps
     - +20.7 ps
     - +36.2 ps
     - +36.2 ps
   * - hold at SS and FF
     - +27.6 ps, +10.8 ps
     - +27.2 ps, +10.9 ps
     - +43.6 ps, +18.2 ps
     - +43.6 ps, +18.2 ps
   * - power on the workload at TT, energy per cycle
     - 41.72 mW, 34.76 pJ
     - 41.72 mW, 34.75 pJ
     - 60.96 mW, 50.78 pJ
     - 60.96 mW, 50.78 pJ
   * - drop at sign-off
     - 0.36%
     - 0.36%
     - 0.62%
     - 0.62%
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - new layout
     - 0, 0, 0, 0
     - new layout

Own checks
----------

checks-6 ran every own check of main's ``make signoff`` on release 1.7.1 and checks-7 those of release 1.6.1's commit,
with each fault run, and views-5 and views-6 wrote and checked the hand-off views. All passed. The figures that they
measure again on the changed layouts:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.7.1
     - release 1.6.1
   * - layout and rules
     - passed; 24 chains, the longest 512; SLVT 7.6%
     - passed; 24 chains, the longest 512; SLVT 7.9%
   * - skew of ``clk`` over all registers at SS and FF
     - 19.6 ps and 17.5 ps
     - 16.2 ps and 16.1 ps
   * - hold cells, to scan inputs
     - 1,094, 574, none added
     - 1,130, 487, none added
   * - drop at the workload's power, 3.6 mW per SRAM
     - 0.47% on VDD, 0.33% on VSS
     - 0.40% on VDD, 0.43% on VSS
   * - SRAM clock toggle rate
     - every SRAM within 0.01% of twice the clock rate times its duty
     - not gated
   * - spares after the change, as figures
     - 52 of 60 clusters complete; 41.3 um, 7 flip-flops and 35 gates at the worst cell
     - 55 of 60; 30.3 um, 7 and 38
   * - timing views against flat timing
     - within 0.86 ps at SS and 0.50 ps at FF
     - within 0.98 ps at SS and 0.54 ps at FF

DRC windows
-----------

Sign-off's DRC reads 60 of the die's 300 windows a run. For release 1.7.1, signoff-18, release-9 and seeded draws 2 to
13 of the DRC alone (draws-5) were all clean and read 28 of the 30 windows that hold changed wiring
(``scripts/drc_windows.py`` with the change's wiring from ``eco_nets.py wiring``). The two not read are (15,10) and
(17,10), by column and row of 9.91 x 9.49 um windows from the die's origin. For release 1.6.1, signoff-17,
release-10 and draws 2 to 10 (draws-6) were all clean and read 19 of the 25 such windows; (8,11), (8,19), (9,19),
(10,17), (10,18) and (10,19) were not read, and draws 8 to 10 added none. The draws return to the same windows.

Rebuilds
--------

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - rebuild-22
     - ``make release RELEASE=1.7.1``: commit 825431d checked out in ``build/release-1.7.1/src``, its own ``make
       signoff`` from an empty build folder
     - both routed DEFs as released (0517bff4... and 966177f1...), every own check and fault run passed, SIGNOFF PASS
       aoa_1_7_1 (29 passed, lock not applicable in that folder), views checked, 40 min 25 s
   * - rebuild-23
     - ``make release RELEASE=1.6.1``: commit 92bc689 in ``build/release-1.6.1/src``
     - both routed DEFs as released (78817a4e... and 6e0f4fd0...), every own check and fault run passed, SIGNOFF
       PASS aoa_1_6_1 (29 passed), views checked, 41 min 19 s
   * - ci-9
     - ``.ci/run`` on a clean clone of 241afe2 with an empty HOME
     - passed in 962 s, but the run's pictures of release 1.7's layout changed the committed ``runs/spares.png``,
       which is release 1.7.1's; CI now draws no pictures (1df16f7)
   * - ci-10
     - ``.ci/run`` on a clean clone of 01612b4 with an empty HOME
     - passed in 896 s, the clone left clean; later commits change documents and records only

The router's own check of the whole routed layout found no marker and no wiring fault on either changed layout, and
the mask comparison found only M2 to M4 and V1 to V3 changed.
