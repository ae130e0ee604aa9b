Functional ECO of release 1.1
=============================

These runs built the layout of release 1.1 from release 1.0's routed database (final DEF sha256 9f47717e...,
the layout of release-1), with the patched RTL. Figures marked flow come from the layout tool's own timing at the
end of the stage; sign-off figures from ``signoff run signoff/aoa_1_1.toml --only ...`` on the stage's result. All
ran with 8 threads, in the working tree before commit 994010f, and eco-6 and eco-7 at commits 994010f and 2cbb3f4.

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

eco-7: the result
-----------------

.. list-table:: Release 1.0 against eco-7, sign-off timing (ps)
   :header-rows: 1

   * - figure
     - release-1
     - eco-7
   * - setup, function, SS
     - +31.9
     - +30.6
   * - hold, function, SS
     - +27.2
     - +24.1
   * - hold, function, FF
     - +13.1
     - +11.7
   * - setup, scan shift, SS
     - +809
     - +700

The worst setup path is a released one, ``u_ingest.tap_data[42]`` to ``stage1_cross[34]``, 1.3 ps worse than in
release 1.0 (+31.9 there was on the solver). The worst hold paths at FF are new: the bank statistics' copies of the
five low bits of ``noise_sum`` into the ECO's copy ``u_config_cdc.noise_sum``, at +11.7 to +11.9 ps. The flow
repairs hold to 12 ps on its own timing, which reads these paths 0.3 ps better than sign-off, and pads no end that
meets that margin. Raising the margin for the ECO would pad the released ends between 12 and 14 ps as well, so the
ECO keeps release 1.0's margin and the new paths stand at +11.7 ps. The worst setup in shift is the 1 ns bound on
the crossing from the new snapshot bits to the ring's copy, met by 700 ps (809 ps on ``frames_shadow`` in release
1.0); the new bits sit in ``aoa_config_cdc`` and their copies beside the ring node.
