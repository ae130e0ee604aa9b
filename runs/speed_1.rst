Release 1.5: the speed grade
============================

Release 1.5 takes release 1.4's function to ``clk`` at 0.833 ns at SS on the same outline, pins, macro places and
grid. The runs below went from release 1.4's source at the new period to the layout that was signed off. Every flow
run was a whole flow from synthesis or from the clock tree, on 8 threads, and took about three minutes.

Where the time goes (speed-1)
-----------------------------

Release 1.4's source, synthesized at 0.833 ns, went through the whole flow with the scan flip-flops, clock gates, the
5% derates and the 30 ps uncertainty in (``build/base15``). ``flow/unit_slacks.tcl`` classes every end by the
register it ends on, or by its port, and gives the worst setup slack of each class at SS. The same script on release
1.3's routed layout gives the classes at 1.0 GHz and, timed at 0.833 ns, the netlist that synthesis made for 1.0 GHz.
The columns at 0.833 ns are timed with release 1.5's constraints.

.. list-table:: Worst setup slack at SS by class (ps)
   :header-rows: 1

   * - class
     - release 1.3 layout at 1.0 ns
     - release 1.3 layout at 0.833 ns
     - speed-1 placed, ideal clocks
     - speed-1 routed, extracted
   * - solver ``niwi_lower`` (weight products)
     - +28.0
     - -139.0
     - +25.7
     - +38.2
   * - solver ``niwr_lower``
     - +33.6
     - -133.4
     - +23.0
     - +44.2
   * - solver ``v_lower`` (fit)
     - +39.0
     - -128.0
     - +26.7
     - +25.5
   * - solver ``square_u`` (square roots)
     - +42.0
     - -125.0
     - +20.7
     - +24.3
   * - CORDIC ``y`` and ``x``
     - +36.2 and +69.4
     - -130.8 and -97.6
     - +18.8 and +19.8
     - +36.2 and +37.2
   * - covariance ``upper_product`` and ``lower_product``
     - +37.4 and +40.4
     - -129.6 and -126.6
     - +14.6 and +15.7
     - +32.6 and +33.8
   * - search ``antenna_power`` and ``noise_level``
     - +41.2 and +42.1
     - -125.8 and -124.9
     - +16.5 and +18.4
     - +37.5 and +43.9
   * - ingest ``stage2_power`` and ``stage1_magnitude``
     - +57.1 and +144.0
     - -109.9 and -23.0
     - +20.2 and +20.1
     - +42.3 and +88.9
   * - port ``cir_ready`` (and ``cir_last`` into it)
     - +165.1 (+167.5)
     - -1.9 (+0.5)
     - +168.9 (+180.5)
     - +120.3 (+79.2)
   * - port ``rpt_data``
     - +190.7
     - +23.7
     - +187.4
     - +133.3
   * - port ``rst_n`` into its synchronizer
     - +70.2
     - -21.7
     - not timed (ideal clocks)
     - +81.1
   * - ports ``scan_out`` in function mode
     - +61.1
     - -39.1
     - not in the 200 ps list
     - +145.0

Release 1.3's netlist misses by up to 139 ps at 0.833 ns, in the classes that the plan lists, as it predicted. The
netlist that synthesis makes for 0.833 ns meets every class after the placement's repair, with 14.6 ps at least on
ideal clocks and 24.3 ps after routing, by mapping and threshold voltage alone (21% LVT and 7% SLVT cells against 11%
and 6%). No class calls for a register stage, so release 1.5 adds none: its RTL change is ``REVISION``'s value alone,
the latency stays at 432 cycles, and the sorter, the accumulators and every rate stay as they are. The port paths keep
79 ps or more, since their budgets count from the registers' mean.

The one path that failed was ``rst_n``: with the 1.0 GHz port budget of 450 ps its one-period bound left 5.9 ps of
setup, and the hold repair could not add the 13.2 ps that FF wanted. The specification gives ports without a budget of
their own 45% of the period on inputs and 40% on outputs, so ``rst_n``, ``scan_en`` and the core's scan ports now take
374.85 ps and 333.2 ps from the period setting.

Hold cells and flip-flop flavours (speed-2 to speed-4)
------------------------------------------------------

Release 1.5's source through the flow (speed-2) met timing, and sign-off passed on it (signoff-11, setup +2.1 ps,
hold +16.6 ps at FF), but the hold repair put 612 cells in front of scan inputs against the bound of 600 (1,131 in all).
The repairs had taken 550 SLVT flip-flops for setup (185 after synthesis), and a fast flip-flop that launches a scan
hop leaves the hop short of hold at FF: 521 of the 594 scan inputs under the margin had an LVT or SLVT launch.

- speed-3 sent each such launch back to RVT ahead of the repair, where its own setup allowed. The repair then put 672
  cells in front of scan inputs, so the change was dropped.
- speed-4 bars SLVT flip-flops from the repairs (``PNR_DONT_USE``). The repair behind the tree then put 435 cells in
  front of scan inputs (790 in all), and the flow's setup stayed positive.

The spares (speed-5)
--------------------

``make spare-reach`` on speed-2's layout measured one spare stage at 0.833 ns (reach-2, below), and 32 lattice cells
hold at least 10 endpoints under one RVT stage at 20 um (104.4 ps), against 21 at 1.0 GHz. The LVT gate clusters moved
to those 32 cells (speed-5). That layout gave SIGNOFF PASS (signoff-12), but the skew of ``clk`` at SS was 28.9 ps
against the bound of 25 ps, and three SRAM clocks lay up to 9.2 ps outside the window at SS.

.. list-table:: One spare stage at SS at 0.833 ns, and the endpoints with less setup slack than its 90th percentile (reach-2)
   :header-rows: 1

   * - distance
     - RVT mean / p90
     - endpoints under the RVT p90
     - LVT mean / p90
     - endpoints under the LVT p90
   * - 5 um
     - 38.7 / 55.5 ps
     - 300
     - 32.0 / 48.8 ps
     - 221
   * - 10 um
     - 53.2 / 71.1 ps
     - 460
     - 44.8 / 61.9 ps
     - 371
   * - 15 um
     - 68.4 / 90.2 ps
     - 676
     - 58.2 / 78.9 ps
     - 530
   * - 20 um
     - 83.6 / 104.4 ps
     - 948
     - 71.6 / 92.2 ps
     - 705
   * - 25 um
     - 99.0 / 121.7 ps
     - 1,455
     - 85.4 / 107.5 ps
     - 1,008

221 endpoints have less setup slack than one LVT stage at 5 um (119 in the solver, 47 in search, 45 in covariance, 9
in ingest, 1 in the core reset synchronizer), so no spare stage can reach them.

The clock tree (speed-6 to speed-9)
-----------------------------------

The tree stage's balance step gave a branch a buffer when that brought its mean nearer the registers' mean at all.
At 0.833 ns the covariance branch came 8.1 ps early on the tree's estimates, and its buffer left it 7.9 ps late, which
the routed layout kept (+8.0 ps, the latest branch). Each attempt ran from the tree stage:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - skew of ``clk`` at SS
     - SRAM offsets at SS
   * - speed-5
     - as before
     - 28.9 ps
     - up to 159.2 ps, three outside
   * - speed-6
     - a balance buffer stays only where the branch lands within 6 ps of the mean
     - 25.6 ps
     - up to 154.2 ps, two outside
   * - trials on speed-6
     - sink clusters of 20; clusters of at most 25 um; clock gate copies allowed
     - 52.5 ps; the second stitch stopped on a hop 24.7 ps short of hold; the same tree
     - not run
   * - speed-7
     - each leaf buffer, behind the gates too, sized to bring its registers' mean nearest the mean
     - 23.4 ps
     - up to 150.8 ps, one outside
   * - speed-8
     - SRAM aim of 75 ps in place of 100
     - 51.0 ps, the SRAM leaves on register leaves
     - all eight under 35 ps at FF
   * - speed-9
     - aim of 100 ps, and a delay buffer ahead of an SRAM leaf that comes more than 15 ps early
     - 23.3 ps
     - 97.6 to 132.1 ps at SS, 42.1 to 69.3 ps at FF

Inside a branch the leaves had spread by up to 16 ps, which a whole buffer on the branch cannot mend, so speed-7 sizes
each leaf buffer within ``CTS_LEAF_SIZES`` where its registers' clock slew stays under 50 ps (160 leaves resized).
The bank 1 SRAMs hung on the root net, about 124 ps before the registers' mean on estimates, which the routed layout
moved to 151 to 159 ps; a BUFx2 or BUFx3 ahead of their leaves now brings them to 96 to 101 ps on estimates.
Speed-9 is release 1.5's layout.

Sign-off of speed-9 (signoff-13)
--------------------------------

The whole sign-off ran on speed-9's layout with ``--record``, which wrote release 1.5's row of ``runs/signoff.csv``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 35 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    6 of 6 items passed, 47 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  parasitics   3 of 3 items passed, 180 s
    PASS  electrical   13 of 13 items passed, 180 s
    PASS  slack        36 of 36 items passed, 185 s
    PASS  corners      11 of 11 items passed, 186 s
    PASS  lvs          7 of 7 items passed, 232 s
    PASS  crossings    6 of 6 items passed, 249 s
    PASS  equiv        6 of 6 items passed, 515 s
    PASS  clocks       16 of 16 items passed, 644 s
    PASS  constrained  19 of 19 items passed, 644 s
    PASS  exceptions   3 of 3 items passed, 644 s
    PASS  sdc          21 of 21 items passed, 644 s
    PASS  bench        16 of 16 items passed, 657 s
    PASS  routing      6 of 6 items passed, 673 s
    PASS  grid         7 of 7 items passed, 712 s
    PASS  coverage     3 of 3 items passed, 784 s
    PASS  rtl          7 of 7 items passed, 797 s
    PASS  power        4 of 4 items passed, 820 s
    PASS  macros       7 of 7 items passed, 826 s
    PASS  gatesim      24 of 24 items passed, 926 s
    PASS  drc          3 of 3 items passed, 989 s
    PASS  ir           2 of 2 items passed, 1013 s
    PASS  mutants      2 of 2 items passed, 1027 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS aoa_1_5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS is ``rst_n`` into ``u_core_reset_sync.sync_stage1`` under its bound of one core period
(+2.4 ps); the worst between registers is +38.6 ps, from the status snapshot into the ring's shadow registers. Power on
the workload at TT is 60.54 mW, 50.98 mW of it in the SRAMs, so the energy per cycle is 50.43 pJ.

Own checks (checks-2)
---------------------

On the same layout every own check of ``make signoff`` passed with its fault run: the rules (SLVT 7.3%, utilization
53.4%), the layout checks, the clock figures (skew 23.3 ps at SS, SRAM offsets 97.6 to 132.1 ps at SS and 42.1 to 69.3
ps at FF), the hold cells (886, 475 to scan inputs), the hold fall (6.5 ps at most, within the 8 ps left), slack by mode
(+8.1 ps setup and +12.1 ps hold at FF on the flow's extraction), the spare check (20.0 um, 8 flip-flops and 40 gates),
the drop at the workload's power with 3.6 mW per SRAM (0.47% on VDD, 0.34% on VSS, with 10.98 mW of logic at SS), the
scan shift through all 24 chains, the four-state reset bench and the random starts. The views (views-2) match flat
timing within 0.96 ps at SS and 0.54 ps at FF.

The SRAM window's terms, read again on this layout by ``make sram-window`` (sram-1), give -5 to 150 ps at SS and 35 to
160 ps at FF. The FF end comes 5 ps inside release 1.2's 165 ps, from a read hold of 160.9 ps, and the flow's window
now ends there. The address of ``u_sram_b0_a0`` runs 507 ps at SS through six buffers, so input setup allows only
194.4 ps, still 44 ps beyond read hold.
