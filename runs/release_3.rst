Release 1.2
===========

Release 1.2 is layout-3 of the recovery runs (runs/recovery_1.rst), built from release 1.1's RTL at commit 8cebc71 on
8 threads, and released as commit 5fcfc31. Its sign-off, its clean rebuild, its further DRC draws, its own checks and
the rebuild of the earlier releases are recorded here.

Sign-off
--------

The first whole run of ``signoff/aoa_1_2.toml`` (signoff-7) passed every check but the record, since
``runs/signoff.csv`` had no row for the new configuration yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for aoa_1_2: run once with --record, and commit it
    SIGNOFF FAIL aoa_1_2 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The same layout was then run again with ``--record`` (signoff-8), in 11 min 35 s::

    PASS  slack        36 of 36 items passed, 146 s
    PASS  clocks       16 of 16 items passed, 379 s
    PASS  power        4 of 4 items passed, 436 s
    PASS  gatesim      24 of 24 items passed, 481 s
    PASS  drc          3 of 3 items passed, 495 s
    PASS  ir           2 of 2 items passed, 573 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: bench_measurement_cycles=512 bench_report_latency_cycles=432 synth_cells=49307 die_area_um2=28207
      core_area_um2=19005 cell_area_um2=8521.3 wire_length_um=2.879e+05 power_mw=54.781 period_ns=1
      setup_slack_ns=0.040937 hold_slack_ns=0.011962 ...
    SIGNOFF PASS aoa_1_2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.1's configuration ran on the rebuilt layouts of releases 1.0 and 1.1 in run rebuild-5 (below), which gives
the figures of the earlier releases in the table.

The release commit
------------------

Release 1.2 is commit 5fcfc31, which differs from 8cebc71 only in its records and documents. Run rebuild-6 cloned it
afresh into an empty build folder on a newly set-up machine and ran ``make signoff`` with an empty home folder, on 8
threads. It ended with exit status 0 in 25 min 30 s, after every own check, its fault runs and the views::

    LAYOUT CHECK PASSED
    RULE CHECK PASSED
    HOLD CELLS PASSED: at most 1500 in all and 600 to scan inputs
    HOLD FALL PASSED: at most 5.7 ps, within the 8 ps that the margin leaves
    SIGNOFF PASS aoa_1_2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ss: 1129 flat and 1129 model figures on 283 ports, 0 failures at a limit of 5 ps
    ff: 1129 flat and 1129 model figures on 283 ports, 0 failures at a limit of 5 ps

Its routed DEF is layout-3's, sha256 6efe64b34cbe12734985d8e3e46a1d7f74fbe28090429d35d61c592ff9147c4b, and sign-off's
figures equal signoff-8's, so the record check passed against the rows that signoff-8 wrote. On that layout, the
release bars were then applied in a whole run of their own (release-3,
``signoff run signoff/aoa_1_2.toml --release``)::

    PASS  drc          3 of 3 items passed, 588 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS aoa_1_2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run rebuild-7 then rebuilt the release by ``make release RELEASE=1.2`` from main at 2e0da96, which checked 5fcfc31
out into ``build/release-1.2/src`` and ran its ``make signoff`` there, in 28 min 20 s on 8 threads::

    SIGNOFF PASS aoa_1_2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    build/flow/final.def is the released layout, sha256 6efe64b34cbe12734985d8e3e46a1d7f74fbe28090429d35d61c592ff9147c4b
    release 1.2 rebuilt from 5fcfc31513c5998c39434bb812dd5472a647e876 in build/release-1.2

The lock is not applicable in that folder, which has no locked files beside it, as in rebuild-5; rebuild-6 and
release-3 compared it.

Nothing is open. The project keeps no pending list: the locked list's only row, ``*``, would cover nothing that
fails, and a row under which nothing fails must be removed.

Releases side by side
---------------------

Hold cells come from ``make hold-cells`` on each final netlist, clock figures from ``make clock-figures`` on each
routed layout with its extraction (function mode), and the rest from sign-off's figures (release 1.0 and 1.1 from
rebuild-5, release 1.2 from signoff-8). Power is on the workload at TT.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - release 1.2
   * - hold cells: scan input, data input, SRAM pin, other
     - 2,807, 453, 0, 133
     - 2,808, 454, 0, 137
     - 248, 303, 0, 23
   * - hold cells in all, lockup latches
     - 3,393, 0
     - 3,399, 0
     - 574, 0
   * - ``clk`` insertion delay at SS (mean, earliest to latest)
     - 279.6 ps, 253.5 to 297.3
     - 280.4 ps, 253.7 to 308.0
     - 276.6 ps, 268.6 to 288.6
   * - ``clk`` insertion delay at FF
     - 160.0 ps, 147.2 to 169.7
     - 160.5 ps, 147.3 to 173.3
     - 169.9 ps, 160.2 to 181.3
   * - ``clk`` skew at SS and FF
     - 43.8 and 22.5 ps
     - 54.3 and 26.0 ps
     - 19.9 and 21.1 ps
   * - placed cells
     - 55,005
     - 55,642
     - 53,312
   * - cell area
     - 8,626 um2
     - 8,727 um2
     - 8,521 um2
   * - wire length
     - 266,990 um
     - 279,544 um
     - 287,896 um
   * - power: total, SRAM, clock, outside the SRAMs
     - 54.63, 46.68, 1.60, 7.94 mW
     - 54.78, 46.68, 1.66, 8.10 mW
     - 54.78, 46.68, 1.58, 8.10 mW
   * - setup at SS and FF, function
     - +31.9, +294.6 ps
     - +30.2, +294.3 ps
     - +40.9, +288.1 ps
   * - hold at SS and FF, function
     - +27.2, +13.1 ps
     - +25.5, +12.9 ps
     - +23.5, +12.0 ps
   * - setup at SS and FF, scan shift
     - +809.0, +909.5 ps
     - +704.5, +864.1 ps
     - +789.6, +903.4 ps
   * - hold at SS and FF, scan shift
     - +27.2, +13.1 ps
     - +25.5, +12.9 ps
     - +23.5, +12.0 ps

Release 1.2's hold cells by stage: 573 in the repair behind the tree, 1 more at global routing, none in detailed
routing and none in the ECO stage, which resized cells only::

    netlist build/flow/final.v: 425294 cells, 574 hold cells, 0 lockup latches
    class         cells  share   ends  ends behind 1, 2, 3, 4 or more cells
    scan input      248  43.2%    237  230, 4, 1, 2
    data input      303  52.8%    237  174, 60, 3, 0
    SRAM pin          0   0.0%      0  0, 0, 0, 0
    other            23   4.0%     58  50, 8, 0, 0
    HOLD CELLS PASSED: at most 1500 in all and 600 to scan inputs

Placed cells, cell area and wire length are sign-off's figures. Sign-off counts 55,005 placed cells in release 1.0,
where the README's table gives the layout check's 54,978.

Gated branches
--------------

Each gated branch of ``clk`` on layout-3, from the clock figures in function mode, with the offset of its mean
arrival from the mean of all registers (ps)::

    branch of clk                                    sinks   SS mean  from mean   FF mean  from mean
    free tree                                         1124     277.9       +1.3     175.7       +5.8
    u_angle_solver.u_clock_gate.u_icg                 2848     274.2       -2.4     165.8       -4.1
    u_config_cdc.u_active_gate.u_icg                   326     276.5       -0.1     173.9       +3.9
    u_config_cdc.u_bank0_gate.u_icg                    326     277.4       +0.8     174.3       +4.4
    u_config_cdc.u_bank1_gate.u_icg                    326     275.8       -0.8     173.5       +3.6
    u_config_cdc.u_holding_gate.u_icg                  326     278.7       +2.1     174.9       +5.0
    u_covariance.u_clock_gate.u_icg                   2542     274.3       -2.3     166.8       -3.1
    u_ctrl.g_bank[0].u_stats_gate.u_icg                 63     287.8      +11.2     178.7       +8.8
    u_ctrl.g_bank[1].u_stats_gate.u_icg                 63     284.9       +8.2     177.5       +7.6
    u_ingest.u_pair_gate.u_icg                         128     280.5       +3.9     171.1       +1.2
    u_ingest.u_stats_gate.u_icg                         73     286.5       +9.9     178.0       +8.1
    u_report.g_entry[0].u_entry_gate.u_icg              47     276.6       -0.0     167.2       -2.7
    u_report.g_entry[1].u_entry_gate.u_icg              47     281.5       +4.9     169.6       -0.3
    u_report.g_entry[2].u_entry_gate.u_icg              47     278.1       +1.5     168.1       -1.9
    u_report.g_entry[3].u_entry_gate.u_icg              47     277.9       +1.3     168.0       -1.9
    u_report.g_row[0].u_row_gate.u_icg                  64     279.7       +3.1     169.8       -0.1
    u_report.g_row[1].u_row_gate.u_icg                  64     278.5       +1.8     168.5       -1.4
    u_report.g_row[2].u_row_gate.u_icg                  64     278.1       +1.4     169.1       -0.8
    u_report.g_row[3].u_row_gate.u_icg                  64     277.9       +1.3     169.1       -0.8
    u_report.g_row[4].u_row_gate.u_icg                  64     278.3       +1.7     168.7       -1.2
    u_report.g_row[5].u_row_gate.u_icg                  64     278.4       +1.8     168.5       -1.4
    u_report.g_row[6].u_row_gate.u_icg                  64     278.4       +1.8     169.4       -0.6
    u_report.g_row[7].u_row_gate.u_icg                  64     278.2       +1.6     168.7       -1.3
    u_search.u_clock_gate.u_icg                        854     282.9       +6.3     176.0       +6.0
    u_tap_store.g_lane[0].u_read_gate.u_icg             64     279.3       +2.7     172.3       +2.4
    u_tap_store.g_lane[1].u_read_gate.u_icg             64     286.0       +9.4     178.6       +8.7
    u_tap_store.g_lane[2].u_read_gate.u_icg             64     287.5      +10.9     180.7      +10.8
    u_tap_store.g_lane[3].u_read_gate.u_icg             64     281.4       +4.8     172.1       +2.2
    u_tap_store.u_wdata_gate.u_icg                     256     275.5       -1.1     169.7       -0.2

The branches' means lie within 14 ps of each other at SS and 15 ps at FF. The latest are small branches: the
statistics copies of the control unit and of ingest, and two read lanes of the tap store.

Further DRC draws
-----------------

Sign-off's DRC reads 60 of the die's 300 windows in each run, and ``--seed`` draws others. On rebuild-6's layout,
seven runs of its DRC alone, with seeds 2 to 8, ran side by side on 2 cores each
(``signoff run signoff/aoa_1_2.toml --only drc --seed N -j 2``), in 21 to 22 minutes. Each passed with no marker
beyond a stock block's::

    PASS  drc          3 of 3 items passed, 1323 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
            note: the deck ran on 60 of the die's 300 windows; --seed draws others
            note: 57958 markers lie in 13 rules that stock blocks break too, and are not judged

``scripts/drc_windows.py`` tells the windows apart by their place on the die, the median centre of each window's
small shapes, and counts them over the draws (it stops, as it must, on a folder that holds no window)::

    draw              windows   new  read so far
    release-3              60    60           60
    rebuild-6              60     0           60
    seed-2                 60    38           98
    seed-3                 60    34          132
    seed-4                 60    18          150
    seed-5                 60    19          169
    seed-6                 60    13          182
    seed-7                 60     4          186
    seed-8                 60     4          190
    190 of 300 windows read, 110 not read

Rebuild-6 and release-3, two whole runs without a seed, read the same 60 windows. The eight draws read 190 of the 300
windows, all clean; the last two added four each, so the draw seems to favour part of the die, as on release 1.0, and
the other 110 windows were not read.

Own checks on layout-3
----------------------

Every own check passed on the layout that signoff-8 judged (final DEF sha256 6efe64b3...):

- rules: ``RULE CHECK PASSED``, 0 faults on each of the three rules, SLVT 6.2%, utilization 51.7%;
- layout check of the placed design and of the routed one with the second stitch's chains: ``LAYOUT CHECK PASSED``,
  24 chains, 10,948 flip-flops, longest 511;
- clock figures: skew of ``clk`` 19.9 ps at SS against the bound of 25 ps, SRAM offsets 92.6 to 148.3 ps at SS and 40.4
  to 76.7 ps at FF inside their window;
- hold fall from estimate to extraction: ``HOLD FALL PASSED: at most 5.7 ps, within the 8 ps that the margin leaves``;
- scan shift through every chain of the routed netlist: ``SCAN PASS``, 24 chains, longest 511, 3,092 cycles;
- four-state reset run and eight random start states: ``BENCH PASS``, no check fired;
- views: abstract check passed, timing models within 0.99 ps of flat timing at SS and 0.61 ps at FF;
- each fault run failed as it must (``make check-tests``).

Margins below release 1.1
-------------------------

The hold at FF is +12.0 ps at sign-off, against +12.9 ps in release 1.1. The worst end is an ingest input::

    Startpoint: cir_data[41] (input port clocked by clk)
    Endpoint: u_ingest.tap_data[41]$_DFF_P_
                    0.0141    0.0019    0.1573 ^ u_report.g_row[1].row_word[47]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0000    0.1573 v input external delay
                    0.0217    0.0016    0.1923 ^ u_ingest.tap_data[41]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                                        0.0120   slack (MET)

Its input delay counts from the registers' mean arrival, which sign-off takes at a register 157.3 ps into the tree at
FF, while the ingest leaf that captures the tap arrives at 192.3 ps. The flow's own timing, which takes the mean from
its own session, read +15.7 ps at FF after its last repair, so that repair saw no miss of its 12 ps margin. Setup is
10.7 ps better than release 1.1's.

Power did not fall. Outside the SRAMs the block takes 8.10 mW, as in release 1.1: the clock 0.08 mW less and the
sequential cells 0.02 mW less, the combinational cells 0.10 mW more. The 2,825 hold cells that went were mostly on
scan inputs, which switch only when the flip-flop ahead of them does. Against them, the wire grew by 8,352 um over
release 1.1 and the wire capacitance from 39.1 to 40.5 pF. Of that, the hops of the second stitch are 3,579 um longer
in all than those of the first (2.01 against 1.68 um on average), the scan ports' wires now reach chain heads and
tails anywhere on the die, and 1,665 buffers stand on nets over 40 um. Two trials on layout-3's database gave no
more: power recovery by slack behind the tree read 54.777 mW, and buffering nets over 80 um instead read 54.774 mW
with 787 hold cells, in sign-off's power check alone. The goal of 54.8 mW is met by 0.02 mW.

Release 1.1 rebuilt
-------------------

``make release RELEASE=1.1`` (rebuild-5) checked out 87f9963 in its own build folder and ran that commit's
``make signoff`` in 45 min 13 s on 8 threads::

    SIGNOFF PASS aoa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aoa_1_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    build/flow/final.def is the released layout, sha256 9f47717e4f380ffecf0cec15fd9ed4e387b5eb84dfd1434acf66fdb6ea7eaa67
    build/eco/flow/final.def is the released layout, sha256 7576216cd7e2d2ba4cc97bc1c548083f3fa75283f74177aefe22b830b2b54da6

The lock is not applicable there, because the release checkout has no locked files beside it; the lock is compared in
main, where it passes.

Not run
-------

- DRC on the 110 windows that no draw read.
- The clock gates were not moved to their sinks, and no lockup latch was written, as the specification's section on
  release 1.2 gives.
