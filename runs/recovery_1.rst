Hold and clock recovery of release 1.2
======================================

Release 1.2 lays out release 1.1's RTL, the frozen RTL with the ``NOISE`` patch, again from synthesis, with release
1.0's floorplan, outline, pins, macro places, power grid and limits. These runs set the tree, the second stitch of the
chains and the hold margin, to win back the cells that the hold repair and the clock tree spent. Each run is named by
what it tried. tree-1 and the runs from rules-1 to cts-setup-20 used 4 threads, and layout-1 to layout-3 used 8. All
ran in the working tree of 61f7124, except layout-3, whose settings are those of e58c9fe. Timing is the flow's own after
the ECO stage, setup at SS and hold at FF in function mode, unless a figure says otherwise.

What releases 1.0 and 1.1 spent
-------------------------------

The hold cell count classifies each cell that the hold repair inserted by the end that its string of cells leads
to. On the final netlists of the release rebuilds (rebuild-4 and rebuild-5) it reads:

.. list-table:: Hold cells and skew of the released layouts
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - hold cells leading to scan inputs
     - 2,807, at 2,275 scan inputs (1,883 behind one cell, 226 behind two, 160 behind three, 6 behind four)
     - 2,808
   * - hold cells leading to data inputs
     - 453, at 365 ends
     - 454
   * - hold cells leading to SRAM pins
     - 0
     - 0
   * - other hold cells
     - 133, at 99 ends
     - 137
   * - hold cells in all
     - 3,393 (6.2% of 54,978 cells)
     - 3,399
   * - skew of ``clk`` over all registers, SS
     - 43.8 ps
     - 54.3 ps
   * - skew of ``clk`` over all registers, FF
     - 22.5 ps
     - 26.0 ps

Both releases built the tree with a skew limit of 30 ps. The tree builder spends skew on timing up to its limit, and
the repairs behind it spend more. In release 1.0 the tree of ``clk`` came out at 12.8 ps by the builder's own count.
At the end of the tree stage's repair, on placement estimates, the branch means lay 44 ps apart, from 292.8 ps on the
angle solver's branch to 337 ps on the report rows. The routed extraction moved all branches by about the same
14 ps, so the routed skew of 43.8 ps is what the repair left. Each of the 28 gated branches holds its registers within
9 ps, and the skew lies between the branches.

The chains were stitched by place after global placement, before the tree existed. A hop from ``QN`` to the next
``SI`` has almost no data delay, so the skew between the two flip-flops, the 5% derate on the clock path that they do
not share, the 8 ps uncertainty and the repair margin all turn into buffers. A clock gate sits about 190 ps ahead of
its registers at SS, so a hop between two gated branches pays the derate on that length even at zero skew. On the
tree of layout-1 the chains of the first stitch crossed between gated branches in 2,549 hops, and 1,210 of those were
under the post-route margin of 12 ps before repair, against 5 hops within one leaf and 24 within one branch. The flow
then repaired hold with 5 ps of margin after the tree and at global route, and with 12 ps in the ECO stage, which
also padded ends that already met it (1,053 buffers in release 1.0, in the record Closure of the first-path netlist).

Tree setting (tree-1)
---------------------

tree-1 built the tree of release 1.1's RTL with three settings, each followed by the tree stage's repair as release
1.0 ran it (5 ps of hold margin), and stopped there. The figures are on placement estimates, over all registers of
``clk`` at SS, from each build's branch table and stage timing.

.. list-table:: Tree settings, tree stage and its repair (ps)
   :header-rows: 1

   * - setting
     - skew before repair
     - skew after repair
     - setup WNS
     - hold WNS
   * - skew limit of 30 ps, as in releases 1.0 and 1.1
     - 30.0
     - 30.2
     - +9.8
     - +6.4
   * - skew limit of 0
     - 13.9
     - 13.9
     - +22.7
     - +6.1
   * - the builder without its timing-driven steps
     - 25.7
     - 25.7
     - +21.6
     - +7.3

At 30 ps the builder's own count read 17.0 ps, but by the timer the registers already spread over 30 ps before the
repair. The search, the ingest pairing and the tap store's write data came about 20 ps after the solver and the free
tree (reports/branches_after_repair_v1.txt, a few rows)::

    branch                                              sinks   ss_min  ss_mean   ss_max   ff_min   ff_max
    ungated                                              1124    328.0    333.5    352.7    165.6    190.5
    u_angle_solver.u_clock_gate.u_icg                    2848    327.3    333.9    339.6    161.3    170.5
    u_covariance.u_clock_gate.u_icg                      2542    339.2    341.4    343.5    170.0    175.0
    u_ingest.u_pair_gate.u_icg                            128    350.1    353.2    357.6    181.1    187.0
    u_search.u_clock_gate.u_icg                           854    351.6    352.8    355.1    180.9    185.9
    u_tap_store.u_wdata_gate.u_icg                        256    353.1    355.4    356.9    183.1    187.2
    all clk registers: ss 327.3 to 357.6, skew 30.2

Its worst setup path then ran from ``rst_n`` through four hold buffers into the core's reset synchronizer (+9.8 ps).
With a limit of 0 the same branches lie within a few picoseconds of each other (reports/branches_after_repair_v2.txt)::

    branch                                              sinks   ss_min  ss_mean   ss_max   ff_min   ff_max
    ungated                                              1124    308.9    312.3    315.6    167.3    174.8
    u_angle_solver.u_clock_gate.u_icg                    2848    307.9    315.7    320.6    162.0    171.3
    u_covariance.u_clock_gate.u_icg                      2542    310.1    314.2    318.6    162.3    169.2
    u_ingest.u_pair_gate.u_icg                            128    311.2    314.0    319.7    165.9    172.7
    u_search.u_clock_gate.u_icg                           854    309.8    312.7    317.0    164.5    170.2
    u_tap_store.u_wdata_gate.u_icg                        256    310.7    314.1    317.3    165.7    171.6
    all clk registers: ss 307.9 to 321.8, skew 13.9

We took the tree builder's skew limit of 0, which asks for no skew on purpose. The builder then has no skew to trade,
and the repairs behind it keep the tree as built. It gave the least skew and the best setup of the three. The clock
gates stay where placement put them and were not moved to their sinks, because the branches met the bound of 25 ps
without it.

Second stitch
-------------

The chains are now stitched a second time, after the tree and before its repair, into the record
reports/scan_chains_cts.tsv. Each domain's flip-flops are ordered branch by branch (the first clock gate above the
leaf, or the free tree), leaf by leaf within a branch, and from each flip-flop to the nearest next within a leaf. The
order is cut into chains of equal length, which take the domain's scan ports from the south up. The 24 chains keep
their ports and one clock domain each (20 on ``clk``, chains 10 to 13 on ``ring_clk``), and the longest has 511
flip-flops. No chain ends on a synchronizer's first stage. The buffers of the old hops go, while the port buffers stay
as the heads and tails of the new chains.

The stage reports each hop's hold slack at SS and FF before repair, with the derates, the uncertainty and common-path
pessimism removal of the constraints, for the first stitch on the new tree (reports/scan_hops_placement.txt) and for
the second (reports/scan_hops.txt). Each hop counts at the lower of its two slacks. On layout-3::

    class              hops   worst_ps    mean_ps  under 12 ps
    same leaf          6732       10.5       29.0            4
    same branch        1610       -2.2       24.8           28
    across branches    2582       -7.0       12.7         1419

    class              hops   worst_ps    mean_ps  under 12 ps
    same leaf         10517       10.4       28.2            3
    same branch         379       -0.2       28.1            3
    across branches      28        9.7       23.3            5

The second stitch puts 96% of the hops within one leaf, against 62% before, and leaves 28 hops across branches, 5 of
them under the margin, where the first stitch had 2,582 and 1,419. layout-1 read the same way, with 2,549 and 1,210
across branches before and 28 and 5 after.

A hop that misses the post-route margin by more than ``LOCKUP_MISS`` before repair would need a lockup latch on the
launching flip-flop's leaf. The stage inserts no latch and stops on such a hop, while a smaller miss is left to the
hold repair. ``LOCKUP_MISS`` was 12 ps at first, and the first try of cts-setup-20 stopped at this stage on one hop
within a branch, which is still the worst hop of layout-3 (reports/scan_hops.tsv)::

    capture                            launch                               class         hold_ss_ps  hold_ff_ps
    u_report.rpt_data[51]$_DFFE_PP_/SI u_report.rpt_data\[55\]$_DFFE_PP_    same branch   35.5        -0.2

It misses the margin by 12.2 ps. ``LOCKUP_MISS`` is now 24 ps, about two ``BUFx2`` at FF, since one or two buffers
cost no more cells than a latch and keep the chains made of flip-flops alone. No later run had a hop that needed a
latch, so release 1.2 has none.

Hold margin
-----------

Hold is now repaired once before routing, in the repair behind the tree, and global routing repairs setup only. The
ECO stage keeps 12 ps of hold on extracted wires and pads only the ends that miss it. The repair behind the tree must
therefore keep the post-route margin plus the worst fall of an end's hold slack from its placement estimate to the
routed extraction, taken over the ends that finish under 30 ps after routing (reports/hold_drop.txt).

.. list-table:: Hold margin runs (flow timing, ps)
   :header-rows: 1

   * - run
     - settings behind the tree
     - hold cells
     - setup
     - FF hold
     - skew of ``clk``, SS
     - worst fall
   * - layout-1
     - hold margin 17, setup margin 5, estimates without the extraction rules, long nets not buffered
     - 499
     - +16.6
     - +12.3
     - 16.4
     - 27.1
   * - rules-1
     - layout-1 with the extraction rules in the estimates
     - 583
     - +19.4
     - +13.4
     - not measured
     - 20.4
   * - margin-32
     - rules-1 with hold margin 32
     - 9,983
     - +13.1
     - +14.9
     - not measured
     - not compared
   * - wire-40
     - rules-1 with nets over 40 um buffered
     - 356
     - +18.7
     - +14.4
     - not measured
     - 4.3
   * - setup-20
     - wire-40 with setup margin 20 in every stage
     - 423
     - +40.8
     - +12.9
     - not measured
     - 21.2
   * - cts-setup-20
     - wire-40 with setup margin 20 behind the tree only
     - 396
     - +24.8
     - +14.7
     - not measured
     - 5.2
   * - layout-2
     - setup margin 25, hold margin 18
     - 456, then 450
     - not recorded
     - not recorded
     - not recorded
     - 5.6, then 7.1
   * - layout-3
     - setup margin 25, hold margin 20
     - 574
     - +26.3
     - +15.7
     - 19.9
     - 5.7

In layout-1 the estimates read up to 27.1 ps more hold slack than the extraction, with 7.1 ps at the 99% point. The
worst ends were ingest paths from the input ports and scan inputs at the heads of chains far from their ports, whose
long wires from ``scan_in`` on the west edge the estimates undercount. A margin that covered this fall, 12 + 20 = 32 ps
(margin-32), gave 9,983 hold cells, 7,507 of them to scan inputs, and was rejected.

With the extraction rules the estimates foretell the flow's own extraction much better (rules-1, 2.2 ps at the 99%
point), but the port wires still fell by 20 ps. The comparison of rules-1's slack tables reads::

    worst drop: 20.4 ps
     drop_ps  estimate_ps  routed_ps  corner end
        20.4         47.6       27.2  ss u_covariance.g_accumulator[4].g_cross.sum[14]$_DFFE_PP_/SI
        20.1         36.5       16.4  ff u_report.rpt_data[16]$_DFFE_PP_/SI

Both ends are the first flip-flops of their chains (9 and 5). In rules-1 global routing left one end at +6.3 ps at FF,
and the ECO stage padded it with one buffer to +13.4 ps. Buffering the nets over 40 um behind the tree (wire-40,
1,665 buffers on 1,027 nets) took the worst fall down to 4.3 ps with fewer hold cells.

A setup margin of 20 ps in every stage (setup-20) raised setup to +40.8 ps, but the worst fall rose to 21.2 ps. Global
routing's setup repair, which runs after the hold repair, sized launching flip-flops up, and ``first_re[9]`` went from
``SDFHx1`` to ``SDFHx4``, whose clock-to-``QN`` is 34.2 ps against 51.3 ps. The hop that it launches fell most::

     drop_ps  estimate_ps  routed_ps  corner end
        21.2         39.7       18.5  ff u_angle_solver.first_re[10]$_DFFE_PP_/SI

The large setup margin is therefore taken behind the tree only, where the hold repair sees what it changed
(cts-setup-20, a fall of 5.2 ps). With the rules and the long nets buffered, the worst ends are ingest registers fed
from the input ports (``tap_data`` from ``cir_data``), whose input delay counts from the registers' mean arrival,
which moves by a few picoseconds after routing.

layout-2 kept 18 ps (12 + 6) behind the tree with a setup margin of 25 ps. Its first layout fell by 5.6 ps at worst,
but the layout check then failed chain 2, which ended on ``u_ingest.stage1_magnitude[16]``, and the stitch's
first-stage match was widened to ``*stage1*`` as the layout check reads it. That layout fell by 7.1 ps, over the 6 ps
that the margin left. layout-3 keeps 20 ps (12 + 8) and falls by 5.7 ps at worst (reports/hold_drop.txt)::

    ends under 30.0 ps after routing: 9257, 0 of them above the estimate's limit and not compared
    drop at the 99% point: 2.1 ps
    worst drop: 5.7 ps
     drop_ps  estimate_ps  routed_ps  corner end
         5.7         24.4       18.7  ff u_ingest.tap_data[7]$_DFF_P_/D
         5.5         21.1       15.7  ff u_ingest.tap_data[41]$_DFF_P_/D
         5.4         28.0       22.6  ff u_ingest.tap_data[38]$_DFF_P_/D
    HOLD FALL PASSED: at most 5.7 ps, within the 8 ps that the margin leaves

The settings that followed are in the flow's configuration:

- the layout tool's estimates take the extraction rules in all stages;
- nets over 40 um are buffered behind the tree (``MAX_WIRE_LENGTH``);
- the setup margin is 25 ps behind the tree only (``CTS_SETUP_MARGIN``), and 5 ps at global route and in the ECO
  stage;
- the hold margin behind the tree is 12 + 8 = 20 ps (``CTS_HOLD_MARGIN``), and the fall check fails when the worst fall
  passes the 8 ps that it leaves over the ECO stage's 12 ps.

Hold cells by stage (layout-3)
------------------------------

The repair behind the tree inserts all hold cells but one, which global routing adds (reports/hold_cells.txt)::

    added since build/flow/6_1_scan.v: 573 scan input 248, data input 303, SRAM pin 0, other 22
    added since build/flow/6_2_repair.v: 1 scan input 0, data input 0, SRAM pin 0, other 1
    added since build/flow/7_route_global.v: 0 scan input 0, data input 0, SRAM pin 0, other 0
    added since build/flow/8_route_detail.v: 0 scan input 0, data input 0, SRAM pin 0, other 0
    HOLD CELLS PASSED: at most 1500 in all and 600 to scan inputs

.. list-table:: Hold cells added by each stage of layout-3
   :header-rows: 1

   * - stage
     - scan input
     - data input
     - SRAM pin
     - other
     - all
   * - repair behind the tree
     - 248
     - 303
     - 0
     - 22
     - 573
   * - global route
     - 0
     - 0
     - 0
     - 1
     - 1
   * - detailed route
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ECO stage
     - 0
     - 0
     - 0
     - 0
     - 0

The ECO stage found all ends above its margin and changed nothing (reports/eco_changes.txt)::

    cells added                        0
    corner   check     before_ps   after_ps
    ss       setup          26.3       26.3
    ff       hold           15.7       15.7

.. list-table:: Release 1.0 against layout-3
   :header-rows: 1

   * - figure
     - release 1.0
     - layout-3
   * - hold cells in all
     - 3,393
     - 574
   * - leading to scan inputs
     - 2,807
     - 248, at 237 scan inputs
   * - leading to data inputs
     - 453
     - 303, at 237 ends
   * - leading to SRAM pins
     - 0
     - 0
   * - other
     - 133
     - 23, at 58 ends
   * - lockup latches
     - 0
     - 0
   * - skew of ``clk`` over all registers, SS
     - 43.8 ps
     - 19.9 ps

The hold cell count passes the release's bounds of 1,500 cells in all and 600 to scan inputs, and the skew of ``clk``
at SS is within its bound of 25 ps. The clock figures of layout-3 read::

    mode   corner clock        sinks    mean_ps     min_ps     max_ps    skew_ps late_skew_ps  slew_ps no_arrival
    func   ss     clk          10211      276.6      268.6      288.6       19.9       21.7     46.9          0

Not done or not checked
-----------------------

- The clock gates were not moved to their sinks, since the branches met the skew bound without it.
- No lockup latch insertion was written. The scan order stage stops on a hop that would need one, and none did.
- The runs on 4 threads (tree-1 and rules-1 to cts-setup-20) do not carry over exactly to the flow on 8 threads.
  Their figures show the effect of each setting, and only layout-1 to layout-3 ran on 8 threads.
- layout-1 and layout-2 were built in the build folder that layout-3 replaced, so their reports are gone. Only the
  figures above remain, and layout-2's setup and hold were not recorded.
- All slack here is the flow's own timing, not sign-off's. Sign-off of layout-3 is runs signoff-7 and signoff-8,
  recorded in runs/release_3.rst, where power on the workload is judged.
