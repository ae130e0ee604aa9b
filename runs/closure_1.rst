Closure of the first-path netlist
=================================

These runs took the RTL with the first path as the earliest tap above the threshold through the flow with the frozen
outline, the new ECO stage and the bounded SRAM clock offset, to a whole sign-off run. Every layout run used 8 threads
and went from synthesis to GDS in two to three minutes.

ECO stage at the flow's margins (eco-1, d53d108)
------------------------------------------------

The first run through the separate ECO stage repaired with the flow's own margins of 5 ps. The global route stage had
already left hold at FF above that margin, so the ECO stage changed nothing::

    cells added                        0
    corner   check     before_ps   after_ps
    ff       hold            6.0        6.0

A hold of 6 ps in the flow's timing would have read below the +9.9 ps of signoff-4 in sign-off, and the chip's flat
timing reads hold inside a block a few picoseconds worse than the block alone. The ECO stage now has margins of its
own, 5 ps of setup and 12 ps of hold (eco-2, 1ec48c8)::

    cells added                        1053
      BUFx2_ASAP7_75t_R                                    1053
    cells resized                      204
    nets rerouted                      2396
    corner   check     before_ps   after_ps
    ss       setup          27.5       27.5
    ss       hold           21.8       27.2
    ff       hold            6.0       13.0

Sign-off's slack and electrical checks on that layout read setup +31.4 ps and hold +12.7 ps.

SRAM clock offset outside its window (clocks-1, 2e38c2d)
--------------------------------------------------------

With the window of the SRAM paths in force, the clock figures failed on the first-path layout::

    u_tap_store.u_sram_b1_a3.u_macro/clk               114.0      132.0      123.0        164.1 outside
    fault: func ss: 1 SRAM clocks lie outside the offset window of -20 to 155 ps: u_tap_store.u_sram_b1_a3.u_macro/clk (164.1 ps)

The leaf of ``u_sram_b1_a3`` had been moved up the tree until it came no later than its target. Each level moves a
leaf by about 40 ps, so the last move overshot, and it ended on a net of the first tree level. The leaf now keeps the
level nearest its target of those it tried, and the aim moved from 80 to 100 ps before the registers' mean, the middle
of what the window allows once the FF offset (about half the SS one) is held above 30 ps (clocks-2, 4c5a39a).

.. list-table:: SRAM clock offsets (ps before the registers' mean)
   :header-rows: 1

   * - run
     - SS
     - FF
     - window SS
     - window FF
   * - signoff-4 layout
     - 82.7 to 122.8
     - 40.2 to 61.5
     - -20 to 155
     - 30 to 165
   * - clocks-1
     - 71.3 to 164.1
     - 37.7 to 84.1
     - -20 to 155
     - 30 to 165
   * - clocks-2
     - 96.5 to 112.9
     - 47.9 to 53.2
     - -20 to 155
     - 30 to 165

Whole sign-off (signoff-5, 1854eb5)
-----------------------------------

The whole sign-off run with ``--record`` on the layout of clocks-2 gave SIGNOFF PASS::

    PASS  slack        36 of 36 items passed, 159 s
    PASS  ir           2 of 2 items passed, 664 s
    PASS  drc          3 of 3 items passed, 508 s
            note: the deck ran on 60 of the die's 300 windows; --seed draws others
    figures: ... die_area_um2=28207 core_area_um2=19005 cell_area_um2=8626.1 ... setup_slack_ns=0.031899 hold_slack_ns=0.013074
    SIGNOFF PASS aoa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4 (156e005)
     - signoff-5 (1854eb5)
   * - setup, func, SS
     - +28.6 ps
     - +31.9 ps (``second_im[7]`` to ``ri_upper[17]``)
   * - hold, FF
     - +9.9 ps
     - +13.1 ps (a scan input in the search window)
   * - setup, shift, SS
     - +790 ps
     - +809 ps
   * - port skew of clk at SS
     - not recorded here
     - 20.3 ps of 50
   * - static drop VDD and VSS
     - 0.53%
     - 0.53% and 0.51%
   * - cell area
     - 8,617 um2
     - 8,626 um2
   * - die area
     - 28,207 um2
     - 28,207 um2 (the frozen outline)
   * - coverage, lines and branches
     - 99.6% and 98.5%
     - 99.6% and 98.6%
   * - mutants, all and control
     - 100% and 100%
     - 100% and 100%
   * - DRC markers beyond a stock block's, LVS
     - 0, clean
     - 0, clean

The clock figures script, now timing every register in both modes, reads a skew of 43.8 ps for ``clk`` at SS over all
10,100 registers (30.5 ps on the signoff-4 layout, measured there over the same registers in function mode). The
registers sit in 29 branches, 28 behind clock gates and one of 1,023 on the ungated tree. The registers of each gated
branch lie within 9 ps of each other, and those of the ungated tree within 20 ps. The spread is between the branches, which the tree builder balances coarsely:
the angle solver's 2,848 registers arrive at 281 ps on average (late arrival at SS), the other branches between 302
and 323 ps, with the report rows last. Setup,
hold and the port skew that sign-off bounds all improved, so the tree was left as it is.

Tests for the mutant draws (signoff-6, f03d63a)
-----------------------------------------------

Two extra mutant draws, at seeds 2 and 3, left survivors outside the first-path change. Four of them got tests that
catch them, and the verification notes give the reason why the other six show at no port. The whole sign-off run with
the new cases and ``--record`` gave SIGNOFF PASS with the same figures as signoff-5, since the layout did not change.

Clean rebuild (rebuild-2, f75852b)
----------------------------------

``make signoff`` in a clean checkout with an empty build folder rebuilt the block in 22 minutes on 8 threads and gave
SIGNOFF PASS with every recorded figure equal::

    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=8626.1 ... setup_slack_ns=0.031899 hold_slack_ns=0.013074 ...
    SIGNOFF PASS aoa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The routed DEF had the same hash as the one that signoff-5 read. The own checks passed in the same run, the timing
views among them: the models agree with flat timing within 1.06 ps at SS and 0.56 ps at FF.

Worst paths
-----------

At SS in function mode the worst setup path in sign-off is an angle solver product (``second_im[7]`` to
``ri_upper[17]``, +31.9 ps). The flow's own report lists the search's squares, the solver's products and the covariance
products within 7 ps of its worst path, so no one unit limits the clock. At FF the worst hold is a scan
input in the search window (+13.1 ps), and in function mode the worst hold at SS is a scan input of the solver's
square root (+27.2 ps). In shift mode the worst setup is +809 ps, from the ring's status copy to its shadow register.
The layout picture shows the eight SRAMs along the north edge and the logic filling the core below them, with rows
of fill between the larger units.

Not checked here: the DRC windows beyond the 60 that sign-off drew, and SRAM paths beyond the typical-only view with
its 10% derate.
