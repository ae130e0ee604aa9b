Release 1.4
===========

Release 1.4 wires 27 of release 1.3's spare cells into its routed layout to add ``long_frame`` and ``REVISION``, in
metal alone. The runs below took the change from a first edit to the layout that was signed off, all on 8 threads.

The first edit (metal-1)
------------------------

The edit stopped three times before it wrote a layout:

- The spares are dont_touch, and the database refuses to disconnect a pin of a dont_touch cell (ODB-0370). The edit
  now lifts dont_touch from each spare and tie net that it touches and sets it again at the end.
- With the first spare of each type taken in the order of the logic, three new flip-flops came out 0.4 to 0.7 ps
  outside their leaf's spread on placement estimates: the bank copies on leaves whose sinks spread over 1.6 ps, 34 um
  from the leaf buffers, and ``push_long``. The flip-flops now choose first, the bank copies ahead of the rest, and a
  spare whose sink would arrive outside the spread is passed over for the next one::

      stage3_long   passes over spare_c23_dff3: its clock on clknet_leaf_28_clk would arrive at 290.7 ps, outside 285.6 to 290.1 ps
      stage2_long   passes over spare_c34_dff0: its clock on clknet_leaf_26_clk would arrive at 286.5 ps, outside 284.4 to 286.3 ps

- The spread first counted the other new sinks, so ``push_long`` missed its leaf's by 0.05 ps behind ``frame_long``.
  It is now the spread of the leaf's release 1.3 sinks.

Routing the changed nets
------------------------

The first routes of the 66 changed nets of that edit were in a scratch copy with every other net held as special
wiring. Each took 17 s and left no marker, and the splice then compared the held wiring:

.. list-table::
   :header-rows: 1

   * - try
     - layer settings
     - result
   * - 1
     - design range and every changed net on M2 to M4
     - the four nets with M5 to M7 wiring lost it (102, 33, 97 and 67 shapes): the router takes up a net with wire
       above its range
   * - 2
     - design range M2 to M7, only the nets routed anew on M2 to M4
     - the held wiring stayed, but 24 nets that only gained a pin took their branch to M5 and M6
   * - 3
     - global routes on M2 to M4, the detailed router's range M2 to M7
     - the clock leaves branched on M1 to M4, but the short signal branches still climbed to M5

The fix was in the edit, not the router: a net is kept as a branch only where its release 1.3 wiring reaches V4, and
every other changed net is routed anew on M2 to M4. The edit takes no pin off a held net in a stitch, takes a scan
enable and a true ``proc_bank`` from nets below V4 (the existing inverter of ``next_bank`` drives ``net1427``, which
reaches M6, so a spare inverter stands in), and so one branch net remains, the bank 1 leaf. With that the splice
passed::

    65 changed nets: 64 routed anew, 1 keep their wiring and gain a branch
    65 nets spliced into build/eco14/flow/4_spliced.def

The first final stage read the spliced DEF and the constraints before it set the tree as built, so the ports' virtual
clock had no latency and 24 ``scan_out`` paths read -201.7 ps. With the flag set first, the final timing equals
release 1.3's (+28.0 ps setup and +16.9 ps hold in the flow's own timer).

The layout of metal-1 has DEF sha256 828a423479613dd1e29832ca29792618f6ac70f103cec2dac70ac14520b17473. ``make
metal-eco`` gave it again from the committed scripts, and again after release 1.3's stages were rerun for the
changed stage checks, which gave release 1.3's DEF (88d86f77...) unchanged.

The ECO's report and the changed nets
-------------------------------------

``make metal-eco`` writes the report of the edit to ``build/eco14/flow/reports/metal_eco.txt``. Its spares, each
with its role, the register that it runs beside, its distance from it and the nets of its pins, were (metal-1)::

    bank0_copy_long        spare_c33_dff3         SDFHx1_ASAP7_75t_R    11.1 um from u_ctrl.g_bank[0].copy[0]$_DFF_P_: CLK=clknet_leaf_3__011475_ QN=eco_bank0_copy_long_n D=eco_frame_long SE=net454 SI=_001157_
    bank1_copy_long        spare_c33_dff2         SDFHx1_ASAP7_75t_R    11.4 um from u_ctrl.g_bank[1].copy[0]$_DFF_P_: CLK=clknet_leaf_3__011476_ QN=eco_bank1_copy_long_n D=eco_frame_long SE=net6071 SI=_001217_
    push_long              spare_c33_dff0         SDFHx1_ASAP7_75t_R    11.4 um from u_report.push_error$_DFFE_PP_: CLK=clknet_leaf_28_clk QN=eco_push_long_n D=eco_push_long_next SE=net6071 SI=_010914_
    frame_long             spare_c43_dff0         SDFHx1_ASAP7_75t_R    27.4 um from u_ingest.frame_error$_DFFE_PP_: CLK=clknet_leaf_31_clk QN=eco_frame_long_n D=eco_frame_long_next SE=net497 SI=_002221_
    stage3_long            spare_c43_dff1         SDFHx1_ASAP7_75t_R    25.2 um from u_ingest.stage3_error$_DFF_P_: CLK=clknet_leaf_31_clk QN=eco_stage3_long_n D=eco_stage2_long SE=net497 SI=eco_frame_long_n
    stage2_long            spare_c43_dff2         SDFHx1_ASAP7_75t_R    21.9 um from u_ingest.stage2_error$_DFF_P_: CLK=clknet_leaf_31_clk QN=eco_stage2_long_n D=eco_stage1_long SE=net497 SI=eco_stage3_long_n
    stage1_long            spare_c43_dff3         SDFHx1_ASAP7_75t_R    15.1 um from u_ingest.stage1_error$_DFF_P_: CLK=clknet_leaf_31_clk QN=eco_stage1_long_n D=_017060_ SE=net497 SI=eco_stage2_long_n
    stage1_long_inverter   spare_c33_inv0         INVx1_ASAP7_75t_R      2.1 um from u_ingest.stage2_error$_DFF_P_: A=eco_stage1_long_n Y=eco_stage1_long
    stage2_long_inverter   spare_c33_inv1         INVx1_ASAP7_75t_R      6.0 um from u_ingest.stage3_error$_DFF_P_: A=eco_stage2_long_n Y=eco_stage2_long
    frame_long_load        spare_c33_or2_0        OR2x2_ASAP7_75t_R      7.6 um from u_ingest.frame_error$_DFFE_PP_: A=_010907_ B=eco_stage3_long_n Y=eco_frame_long_term
    frame_long_mux         spare_c33_oai21_0      OAI21x1_ASAP7_75t_R    8.6 um from u_ingest.frame_error$_DFFE_PP_: A1=_017452_ A2=eco_frame_long_n B=eco_frame_long_term Y=eco_frame_long_next
    frame_long_inverter    spare_c34_inv1         INVx1_ASAP7_75t_R     19.4 um from u_ctrl.g_bank[0].copy[0]$_DFF_P_: A=eco_frame_long_n Y=eco_frame_long
    proc_bank_inverter     spare_c34_inv0         INVx1_ASAP7_75t_R     19.7 um from u_ctrl.g_bank[0].copy[0]$_DFF_P_: A=_010832_ Y=eco_proc_bank_inverter
    proc_long_mux          spare_c33_ao22_3       AO22x1_ASAP7_75t_R     9.7 um from u_ctrl.g_bank[0].copy[0]$_DFF_P_: A1=eco_proc_bank_inverter A2=eco_bank1_copy_long_n B1=_010832_ B2=eco_bank0_copy_long_n Y=eco_proc_long_n
    proc_long_inverter     spare_c23_inv1         INVx1_ASAP7_75t_R     13.3 um from u_ctrl.error_push$_SDFF_PP0_: A=eco_proc_long_n Y=eco_proc_long
    push_long_load         spare_c33_nor2_0       NOR2x1_ASAP7_75t_R     9.8 um from u_ctrl.error_push$_SDFF_PP0_: A=_010818_ B=eco_proc_long Y=eco_push_long_term
    push_long_mux          spare_c33_aoi21_0      AOI21x1_ASAP7_75t_R    9.7 um from u_ctrl.error_push$_SDFF_PP0_: A1=_010818_ A2=eco_push_long_n B=eco_push_long_term Y=eco_push_long_next
    word_long              spare_c33_nor2_1       NOR2x1_ASAP7_75t_R    11.4 um from u_report.push_error$_DFFE_PP_: A=_010815_ B=eco_push_long_n Y=eco_word_long
    word_long_repeater1    spare_c25_buf0         BUFx2_ASAP7_75t_R     55.7 um from u_report.g_row[0].row_word[0]$_DFF_P_: A=eco_word_long Y=eco_word_long_hop1
    word_bit0              spare_c17_or2_0        OR2x2_ASAP7_75t_R      9.9 um from u_report.g_row[0].row_word[0]$_DFF_P_: A=_031021_ B=eco_word_long_hop1 Y=eco_word_bit0
    revision_high          spare_c30_nand3_0      NAND3x1_ASAP7_75t_R   13.1 um from u_ring_node.access_address[2]$_DFFE_PP_: A=_010620_ B=_010619_ C=_010618_ Y=eco_revision_high
    revision_middle        spare_c30_nand2_0      NAND2x1_ASAP7_75t_R   11.5 um from u_ring_node.access_address[2]$_DFFE_PP_: A=_010617_ B=_010616_ Y=eco_revision_middle
    revision_low           spare_c30_nor2_0       NOR2x1_ASAP7_75t_R    12.1 um from u_ring_node.access_address[2]$_DFFE_PP_: A=_010615_ B=_010614_ Y=eco_revision_low
    revision_select        spare_c30_nand2_1      NAND2x1_ASAP7_75t_R   11.8 um from u_ring_node.access_address[2]$_DFFE_PP_: A=eco_revision_low B=net1089 Y=eco_revision_select
    revision_decode        spare_c30_nor3_0       NOR3x1_ASAP7_75t_R    13.4 um from u_ring_node.access_address[2]$_DFFE_PP_: A=eco_revision_high B=eco_revision_middle C=eco_revision_select Y=eco_revision_decode
    revision_hit           spare_c30_and2_0       AND2x2_ASAP7_75t_R    10.9 um from u_ring_node.access_address[2]$_DFFE_PP_: A=eco_revision_decode B=_010613_ Y=eco_revision_hit
    revision_bit0          spare_c30_or2_0        OR2x2_ASAP7_75t_R      4.4 um from u_ring_node.ring_out_data[0]$_DFF_P_: A=_044607_ B=eco_revision_hit Y=eco_ring_out_bit0

The net check (``build/eco14/flow/reports/eco_nets.txt``) listed every changed net with the layers of its release 1.3
wiring::

    net                                mode    release 1.3 layers
    _001157_                           route   M1 V1 M2 V2 M3
    _001217_                           route   M1 V1 M2 V2 M3
    _002221_                           route   M1 V1 M2 V2 M3
    _010613_                           route   M1 V1 M2 V2 M3
    _010614_                           route   M1 V1 M2 V2 M3
    _010615_                           route   M1 V1 M2 V2 M3 V3 M4
    _010616_                           route   M1 V1 M2 V2 M3
    _010617_                           route   M1 V1 M2 V2 M3
    _010618_                           route   M1 V1 M2 V2 M3
    _010619_                           route   M1 V1 M2 V2 M3
    _010620_                           route   M1 V1 M2 V2 M3
    _010815_                           route   M1 V1 M2 V2 M3
    _010818_                           route   M1 V1 M2 V2 M3
    _010832_                           route   M1 V1 M2 V2 M3 V3 M4
    _010907_                           route   M1 V1 M2 V2 M3 V3 M4
    _010914_                           route   M1 V1 M2 V2 M3 V3 M4
    _017060_                           route   M1 V1 M2 V2 M3
    _017452_                           route   M1 V1 M2 V2 M3
    _031021_                           route   M1 V1 M2 V2 M3 V3 M4
    _044607_                           route   M1 V1 M2 V2 M3
    clknet_leaf_28_clk                 route   M1 V1 M2 V2 M3
    clknet_leaf_31_clk                 route   M1 V1 M2 V2 M3 V3 M4
    clknet_leaf_3__011475_             route   M1 V1 M2 V2 M3 V3 M4
    clknet_leaf_3__011476_             branch  M1 V1 M2 V2 M3 V3 M4 V4 M5
    eco_bank0_copy_long_n              route   new net
    eco_bank1_copy_long_n              route   new net
    eco_frame_long                     route   new net
    eco_frame_long_n                   route   new net
    eco_frame_long_next                route   new net
    eco_frame_long_term                route   new net
    eco_proc_bank_inverter             route   new net
    eco_proc_long                      route   new net
    eco_proc_long_n                    route   new net
    eco_push_long_n                    route   new net
    eco_push_long_next                 route   new net
    eco_push_long_term                 route   new net
    eco_revision_decode                route   new net
    eco_revision_high                  route   new net
    eco_revision_hit                   route   new net
    eco_revision_low                   route   new net
    eco_revision_middle                route   new net
    eco_revision_select                route   new net
    eco_ring_out_bit0                  route   new net
    eco_stage1_long                    route   new net
    eco_stage1_long_n                  route   new net
    eco_stage2_long                    route   new net
    eco_stage2_long_n                  route   new net
    eco_stage3_long_n                  route   new net
    eco_word_bit0                      route   new net
    eco_word_long                      route   new net
    eco_word_long_hop1                 route   new net
    net1089                            route   M1 V1 M2 V2 M3 V3 M4
    net454                             route   M1 V1 M2 V2 M3 V3 M4
    net497                             route   M1 V1 M2 V2 M3 V3 M4
    net6071                            route   M1 V1 M2 V2 M3 V3 M4
    spare_c17_tielo2_net               route   M1 V1 M2 V2 M3
    spare_c23_tielo1_net               route   M1 V1 M2 V2 M3
    spare_c25_tielo1_net               route   M1 V1 M2 V2 M3
    spare_c30_tiehi0_net               route   M1 V1 M2 V2 M3
    spare_c30_tielo2_net               route   M1 V1 M2 V2 M3
    spare_c33_tielo0_net               route   M1 V1 M2 V2 M3 V3 M4
    spare_c33_tielo1_net               route   M1 V1 M2 V2 M3
    spare_c33_tielo2_net               route   M1 V1 M2 V2 M3
    spare_c34_tielo1_net               route   M1 V1 M2 V2 M3
    spare_c43_tielo0_net               route   M1 V1 M2 V2 M3 V3 M4
    65 changed nets: 64 routed anew, 1 keep their wiring and gain a branch

The layout picture is ``runs/layout.png`` (the whole block) and ``runs/spares.png`` (the spares alone), both of
release 1.4. The change's wiring is too small to show at their scale.

Own checks (checks-1)
---------------------

On metal-1's layout every own check of the final layout passed, and every fault run failed as it must:

- layout check of the routed design with the new chain record; rule check (trunk layers, padding, reserved tracks,
  SLVT share, utilization 52.8%);
- stage checks in the final stage, with the 27 used spares listed and counted as functional cells;
- clock figures: ``clk`` over all 10,218 registers at SS 16.3 ps of skew, at FF 25.8 ps, release 1.3's figures;
- hold cells: 794, 366 of them to scan inputs, 0 added since release 1.3;
- scan shift through all 24 chains, chains 2 and 3 now 512 and 516 stages, and the fault run on a cut chain;
- four-state reset, random-start runs at eight seeds and both fault runs, on release 1.4's source;
- the net check seen failing on a held net routed anew::

      FAIL: net4613 is routed anew but its wiring reaches V4 M5 V5 M6 V6 M7

- the spare check, with its bounds as figures::

      STATES: 1974 spare-named cells, 1947 unused (282 of them tie cells), 27 used, 0 broken
      largest distance to a complete cluster: 30.6 um, hold8643 at (72.5, 62.8) to c32
      fewest unused spare flip-flops within reach: 1 (at least 8), _060176_ at (67.4, 66.8)
      fewest unused spare gates within reach: 30 (at least 40), _059830_ at (75.5, 58.7)

- the mask comparison, and its fault run on a GDS without V3::

      changed layers: M2 V1 V2 M3 V3 M4
      changed routing masks: 6 (M2 V1 V2 M3 V3 M4)
      FAIL: layer V3 cannot be read from the second layout

Sign-off
--------

A partial run (partial-2) on the layout of metal-1 passed structure, placement, crossings, equivalence,
parasitics, electrical, slack, frozen, routing, clocks and rtl. Its goals failed only for the figures that the
partial run did not measure (power and the bench figures).

The whole run of ``signoff/aoa_1_4.toml`` with ``--record`` (signoff-10) took 14 min 39 s::

    PASS  bench        16 of 16 items passed, 174 s
    PASS  coverage     3 of 3 items passed, 256 s
    PASS  equiv        6 of 6 items passed, 260 s
    PASS  frozen       18 of 18 items passed, 291 s
            note: clock_tree: frozen.except allows 7 changes
    PASS  mutants      2 of 2 items passed, 606 s
    PASS  power        4 of 4 items passed, 718 s
    PASS  gatesim      24 of 24 items passed, 736 s
    PASS  drc          3 of 3 items passed, 753 s
    PASS  rtl          7 of 7 items passed, 804 s
    PASS  goals        9 of 9 items passed, 0 s
            note: nets_rerouted = 65, with no bound
    figures: ... cell_area_um2=8836.4 wire_length_um=2.9312e+05 power_mw=54.712 period_ns=1
      setup_slack_ns=0.04014 hold_slack_ns=0.011433 ...
    SIGNOFF PASS aoa_1_4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its [frozen] items, ports, placement, base layers, pins, pin order, outline, clock tree and each layer from V4 to M9,
all show 0 changes, and the goals hold ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0.
The worst hold at FF is still ``cir_data[55]`` into ``u_ingest.tap_data[55]``, +11.4 ps.

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1

   * - figure
     - release 1.4 (signoff-10, checks-1)
     - release 1.3 (signoff-9, spares-5)
   * - setup at SS, hold at SS and FF
     - +40.1, +43.0 and +11.4 ps
     - +40.1, +43.0 and +11.3 ps
   * - power on the workload at TT
     - 54.712 mW
     - 54.704 mW
   * - skew of ``clk`` at SS
     - 16.3 ps
     - 16.3 ps
   * - wire length
     - 293,120 um
     - 292,480 um
   * - spares unused
     - 1,947
     - 1,974

DRC draws (draws-1)
-------------------

Sign-off's DRC reads 60 of the die's 300 windows a run. Besides signoff-10's own draw, we ran its DRC alone at seeds
2 to 24 on the same layout (``make drc-draws``), each passing with no marker beyond a stock block's, and counted the
windows with ``make drc-windows``::

    draw              windows   new  read so far
    signoff                60    60           60
    seed-2                 60    38           98
    seed-3                 60    33          131
    seed-4                 60    18          149
    seed-5                 60    16          165
    seed-6                 60     9          174
    seed-7                 60     8          182
    seed-8                 60     4          186
    seed-9                 60     9          195
    seed-10                60     2          197
    seed-11                60     4          201
    seed-12                60     4          205
    seed-13                60     3          208
    seed-14                60     0          208
    seed-15                60     1          209
    seed-16                60     2          211
    seed-17                60     0          211
    seed-18                60     2          213
    seed-19                60     1          214
    seed-20                60     3          217
    seed-21                60     0          217
    seed-22                60     2          219
    seed-23                60     2          221
    seed-24                60     1          222
    222 of 300 windows read, 78 not read

    windows of 9.91 x 9.49 um holding changed wiring: 26
    window               x um           y um  nets  read by
    (0, 5)            0.0-9.9      47.4-56.9    11  seed-2
    (0, 6)            0.0-9.9      56.9-66.4    18  seed-5
    (5, 7)          49.6-59.5      66.4-75.9     1  signoff
    (6, 4)          59.5-69.4      37.9-47.4     4  seed-6
    (6, 5)          59.5-69.4      47.4-56.9     6  seed-3
    (6, 6)          59.5-69.4      56.9-66.4    34  seed-3
    (6, 7)          59.5-69.4      66.4-75.9    14  seed-2
    (6, 8)          59.5-69.4      75.9-85.4    12  seed-2
    (7, 4)          69.4-79.3      37.9-47.4     1  signoff
    (7, 5)          69.4-79.3      47.4-56.9     4  seed-6
    (7, 6)          69.4-79.3      56.9-66.4    13  signoff
    (7, 7)          69.4-79.3      66.4-75.9     4  seed-5
    (7, 8)          69.4-79.3      75.9-85.4     2  seed-9
    (8, 4)          79.3-89.2      37.9-47.4     1  seed-2
    (8, 6)          79.3-89.2      56.9-66.4     5  seed-3
    (9, 4)          89.2-99.1      37.9-47.4     1  seed-20
    (9, 6)          89.2-99.1      56.9-66.4     5  signoff
    (10, 4)        99.1-109.0      37.9-47.4     1  NOT READ
    (11, 4)       109.0-118.9      37.9-47.4     3  seed-11
    (12, 4)       118.9-128.9      37.9-47.4     1  seed-3
    (13, 4)       128.9-138.8      37.9-47.4     1  signoff
    (14, 2)       138.8-148.7      19.0-28.5     2  seed-4
    (14, 4)       138.8-148.7      37.9-47.4     1  seed-6
    (15, 2)       148.7-158.6      19.0-28.5     4  seed-3
    (15, 3)       148.7-158.6      28.5-37.9     1  seed-4
    (15, 4)       148.7-158.6      37.9-47.4     1  signoff
    25 of 26 windows with changed wiring read, 1 not read

The 24 draws, the most that we allowed, read 25 of the 26 windows that hold changed wiring and 222 of the die's 300.
The one left, x = 99.1 to 109.0 um and y = 37.9 to 47.4 um, holds one net of the word bit's crossing from the push
register to the FIFO rows, on M2 to M4. After seed 8 each draw added four new windows at most, so the draw favours
part of the die. The first four seeds ran four side by side at sign-off's default of all cores, which put the
machine's load at 60; the later draws ran with ``-j 2`` to ``-j 4``, two to five at a time.

The release commit
------------------

Run rebuild-11 rebuilt the first release candidate, 47ec01d, by ``make release RELEASE=1.4`` from main at 2251d3a: its
commit checked out into ``build/release-1.4/src`` with an empty build folder and an empty home folder, and its own
``make signoff``, in 31 min 19 s on 8 threads. It rebuilt release 1.3's layout, ran the change, every own check and its
fault runs, sign-off and the views::

    LAYOUT CHECK PASSED
    HOLD FALL PASSED: at most 4.9 ps, within the 8 ps that the margin leaves
    HOLD CELLS PASSED: at most 1500 in all and 600 to scan inputs
    RULE CHECK PASSED
    SPARE CHECK PASSED
    SCAN PASS
    SIGNOFF PASS aoa_1_4: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    ss: 1129 flat and 1129 model figures on 283 ports, 0 failures at a limit of 5 ps
    ff: 1129 flat and 1129 model figures on 283 ports, 0 failures at a limit of 5 ps
    build/flow/final.def is the released layout, sha256 88d86f77d6134e7918f51bc376fe6260fb8d9213a702c5593d4244bf4fe59c0e
    build/eco14/flow/final.def is the released layout, sha256 828a423479613dd1e29832ca29792618f6ac70f103cec2dac70ac14520b17473

Its sign-off's record check passed against the rows that signoff-10 wrote. That candidate's ``make signoff`` did not
compare the masks, which the README said it did, so the release is the next commit, cab5357, whose ``make signoff``
adds the mask comparison and its fault run and changes nothing else.

On that layout, in the main build folder, whose DEFs are the same, the release bars were applied in a whole run of
their own (release-5, ``signoff run signoff/aoa_1_4.toml --release``), in 16 min 7 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 305 s
    PASS  frozen       18 of 18 items passed, 330 s
    PASS  lvs          7 of 7 items passed, 561 s
    PASS  drc          3 of 3 items passed, 832 s
    PASS  gatesim      24 of 24 items passed, 842 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS aoa_1_4: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing is open, and the project keeps no pending list. The testbench and release 1.1's testbench patch equal the
locked copies (the lock check passed).

Run rebuild-12 then rebuilt the release, cab5357, by ``make release RELEASE=1.4`` from main at edaeee7, in the same
way, in 43 min 17 s (beside CI and DRC draws). Its ``make signoff`` passed as rebuild-11's did and added the mask
comparison::

    changed routing masks: 6 (M2 V1 V2 M3 V3 M4)
    the mask comparison failed on the GDS without V3, as it must
    SIGNOFF PASS aoa_1_4: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    build/flow/final.def is the released layout, sha256 88d86f77d6134e7918f51bc376fe6260fb8d9213a702c5593d4244bf4fe59c0e
    build/eco14/flow/final.def is the released layout, sha256 828a423479613dd1e29832ca29792618f6ac70f103cec2dac70ac14520b17473
    release 1.4 rebuilt from cab535706c3d0fa7abc04dc246d4a036bb645117 in build/release-1.4

The GDS of each rebuild is the size of the main build's and differs from it in 1,320 bytes, from the first record's date
on, as GDS records carry the date of writing; the DEFs are equal. CI (``.ci/run``) passed on a clean clone of edaeee7
with an empty home folder in 12 min 38 s (ci-3), and again on 7f3b725, after the records, in 11 min 20 s (ci-4), and
left the clone clean each time.
