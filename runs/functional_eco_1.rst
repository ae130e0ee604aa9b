Functional ECO of release 1.1
=============================

These runs built the layout of release 1.1 from release 1.0's routed database (final DEF sha256 9f47717e...,
the layout of release-1), with the patched RTL. Figures marked flow come from the layout tool's own timing at the
end of the stage; sign-off figures from ``signoff run signoff/aoa_1_1.toml --only ...`` on the stage's result. All
ran with 8 threads: eco-1 to eco-5 in the working tree before commit 994010f, eco-6 at 994010f, eco-7 at 2cbb3f4, and
eco-8 at 463ea60.

eco-1: the netlist update alone
-------------------------------

The layout tool's netlist update took the routed database to the stitched netlist of the patched RTL in 11 s::

    [INFO ECO-0020] Of 44432 inputs of registers, blocks and output ports 358 get another signal. 395 gates of the
    new netlist come, 1 signals are mended by a few gates, 91 inputs of gates move. The solver proved 6171 nets
    equal and gave up on 0.
    [INFO ECO-0023] Of 423580 cells 90 go and 603 come; 79 pins of cells that stay change nets; 1068 nets have
    other pins.

Seven released cells seemed to move: the new netlist's gates had taken the names of unrelated released gates. The
stitching script now names the new gates ``eco_NNNNNN_``. The 90 gates that go are parts of the ring's read
multiplexer and of the snapshot enables whose cones the new ones replace. The stage puts them back in place, with
their inputs on their nets and their outputs open, so no released cell goes.

eco-2: the code in one stage
----------------------------

The first RTL patch formed the code from ``proc_stats.noise_sum`` in one stage to ``noise_energy``. After routing::

    wns_ps -347.5
    -347.5   16     u_ctrl.next_bank$_SDFF_PP0_/QN       u_config_cdc.noise_energy[13]$_DFF_P_/D

``next_bank`` selects every bank copy and went through three levels of repair buffers (200 ps) ahead of the bank
multiplexer and a 35-bit adder. The update also hung ``noise_energy[13]`` on ``clknet_leaf_4_clk``, a trunk net that
feeds clock buffers, at 111 ps against the launching register's 212 ps. Repair ended at -58.2 ps with 1,199 hold
buffers, and a released path (``u_angle_solver.unwrapped`` to ``u_lower``) fell to -43.9 ps.

Fix: the RTL patch forms the code over three register stages (a copy of ``noise_sum``, then ``5 * noise_sum``, then
the length and fraction bits), which cost 43 flip-flops and no latency. The stage moves each new flip-flop to a
register leaf of its own clock source.

eco-3 and eco-4: leaves and hold padding
----------------------------------------

With three stages and register leaves, setup ended at +10.0 ps (flow), but 35 new flip-flops stood on
``clknet_leaf_58_clk``, 27 on leaf 57 and 22 on leaf 54, and repair added 1,209 hold buffers. With four new
flip-flops a leaf at most (``ECO_LEAF_SINKS``), repair still added 1,190::

    [INFO RSZ-0046] Found 4 endpoints with hold violations.
        final |       6 |    1190 |            0 |    +0.6% |  14.212 |   0.000 | u_search.window...

The layout tool's hold repair keeps slack in hand at ends that already meet the margin. The ECO's repair hook now
passes ``-hold_missed_only`` to it.

eco-5 and eco-6: scan enable and port leaves
--------------------------------------------

eco-5 added 636 cells and changed 1,308 nets, with +24.7 ps setup and +12.8 ps hold at FF (flow). Sign-off failed
electrical::

    fail slew/func/SS: 43 pins over; worst u_config_cdc.noise_sum[31]$_DFF_P_/SE 0.4081 ns (at most 0.32)

The update had hung every new flip-flop's scan enable on one net of the scan enable tree, which the flow's repair
does not see under the case analysis of ``scan_en``. The stage now gives each new flip-flop the scan enable net of
the nearest released flip-flop, four a net at most.

eco-6 passed electrical and slack, with setup +31.9 ps at SS and hold +9.1 ps at FF::

    Startpoint: cir_data[64] (input port clocked by clk)
    Endpoint: u_ingest.tap_data[64]$_DFF_P_
    ...  clkbuf_leaf_53_clk/Y (BUFx4_ASAP7_75t_L)            0.1823 ^
                                        0.0091   slack (MET)

Four new flip-flops (``noise_energy[1]``, ``[3]``, ``[23]``, ``[29]``) had joined ``clknet_leaf_53_clk``, which
clocks ``tap_data[64]``. An input's budget counts from a fixed clock arrival, so the later leaf took 4 ps of its hold.
The stage now leaves alone every leaf that clocks a register taking or driving a port through buffers and inverters
(54 leaves).

eco-7 to eco-9: leaves and the result
-------------------------------------

eco-7 read setup +30.6 ps at SS and hold +11.7 ps at FF in sign-off. The new flip-flops took the leaf of the nearest
released sink, which could lie at the far end of that leaf's spread from its buffer. eco-8 takes the leaf whose buffer
is nearest, and eco-9 tried six new flip-flops a leaf in place of four. eco-9 lost 12 ps of setup in the flow's timing
(+10.7 against +22.3 ps) and moved the latest sink by only 3 ps, so eco-8 stands.

.. list-table:: Release 1.0 against eco-8, sign-off timing (ps)
   :header-rows: 1

   * - figure
     - release-1
     - eco-7
     - eco-8
   * - setup, function, SS
     - +31.9
     - +30.6
     - +30.2
   * - hold, function, SS
     - +27.2
     - +24.1
     - +25.5
   * - hold, function, FF
     - +13.1
     - +11.7
     - +12.9
   * - setup, scan shift, SS
     - +809
     - +700
     - +705

The worst setup path at SS is a released one, ``u_ingest.tap_data[42]`` to ``stage1_cross[34]``, 1.7 ps under
release 1.0's worst, which was on the solver. The netlist update rewired it: it also rewires inputs of kept gates
where the patched netlist's synthesis differs, 65 pins in all, and here ``_074824_`` (AO32) takes ``B1`` and ``B2``
from a new gate's net and ``A1`` and ``A2`` from other released nets, which the proof shows equal. The worst hold at FF, +12.9 ps,
is 0.2 ps under release 1.0's. The flow repairs hold to 12 ps on its own timing and pads no end that meets that
margin, so the ECO leaves the released ends as they were. The worst setup in shift is the 1 ns bound on the crossing
from the new snapshot bits to the ring's copy, met by 705 ps (809 ps on ``frames_shadow`` in release 1.0), since the
new bits sit in ``aoa_config_cdc`` and their copies beside the ring node.

The skew of ``clk`` over all registers rose from 43.8 to 54.3 ps at SS (clock figures). The latest sink is the new
``u_config_cdc.stat_snapshot[42]``. The new snapshot flip-flops stand 40 to 45 um from their leaf buffers, because
the leaves near them either clock port registers or have their four new sinks already. Skew has no limit of its own,
and the port registers stay within 21.1 ps of the mean, against 50 ps allowed.
