Metal-only changes of releases 1.6.1 and 1.7.1
==============================================

Releases 1.6 and 1.7 ran ``clk`` at 0.833 ns with a status hold-off of 15 cycles, sized when ``clk`` ran at 1.0 ns.
After a minimum-length core reset the core reloaded its status snapshot 23 ``clk`` cycles (19.2 ns) after the
acknowledge fell, while the ring could still copy the old snapshot up to two ``ring_clk`` periods after its first
sample of the acknowledge, so the copy edge could come just after the reload. The mend is a hold-off of 31 cycles,
carried into both live layouts on their spares. These runs decided how the edit finds its nets and how its wiring
keeps every mask from V4 up.

Bench
-----

The copy window test (``eco/tb_copy_window.patch``, verification notes) was run from the ports on both chains before
the mend was used. With the hold-off of 15 it found that count and failed 14 of 168 trials in each chain, with the
ring's copy edge 28 ps after the core's reload at the closest; with 31 it found 31 and passed every trial, with the
closest copy 20.044 ns after a load. The locked testbench's ``status_holdoff`` test and the other runs passed on both.

Edit on release 1.7's layout (metal-2)
--------------------------------------

The first edit stopped at the REVISION term: the ``D`` net of ``ring_out_data[0]`` is held (its wiring reaches M5), so
no pin may leave it. The OR now goes in ahead of that net's buffers and inverters, at the first net that may lose a
load.

The second edit routed, but the splice failed:

.. code-block:: text

   FAIL: _010724_ gained wiring on V4 M5
   FAIL: clknet_leaf_34_clk lost 6 shapes of its wiring in the start, the first ('M3', 'VIA34', 157113, 82812)
   FAIL: clknet_leaf_34_clk gained wiring on V4 M5 V5 M6 V6 M7

Both nets were held nets that had only gained a load, ``status_holdoff[2]``'s output and the leaf that the new
flip-flop joined. The router takes up such a net's wiring and routes it again on every layer, so a held net may now
neither lose nor gain a pin. The zero flag comes from a net of the counter below V4 (``_013622_`` and its inverse
``_013623_``) instead of the four outputs, and the new flip-flop joins only a leaf below V4.

The third edit routed 49 nets on M2 to M4 and passed the splice, but the layout check failed:

.. code-block:: text

   FAIL: chain 8 is broken before u_tap_store.request_addr\[60\]$_DFF_P_
   FAIL: 1 scan flip-flops are on no chain, such as spare_c57_dff0

The stitch had taken the new flip-flop's scan input from its neighbour's output, although the hop to the follower ran
through a hold cell, which was left driving nothing. The spare now takes the hop's end behind its hold cells and
drives the follower. In the same run, the layout checks called with the change's folder as the build folder rebuilt
the whole flow there, since the guard on the flow's final stage was read before the change's folder was set; the
folder was removed and the guard moved below that setting.

Edit on release 1.6's layout (metal-3)
--------------------------------------

Release 1.6's synthesis built the counter differently. The first edit stopped:

.. code-block:: text

   _068519_/A reads _010725_, which is not the count's zero flag: 1 1 1 1 1 1 1 1 0 0 0 0 0 0 0 0

The capture side ANDs ``status_holdoff[3]``'s output with a flag of the low three bits itself. The rule became
general: every load outside the counter must read a function of the count alone, and while the fifth bit is set it
reads its net's value at a count of 15. The edit then met an ``AO221`` it could not evaluate, and now evaluates any
AND-OR or OR-AND cell from its pin letters. The next edit routed, but the splice failed on ``access_address[0]``'s
output and on the ``ring_in_valid`` port net, which gained wiring on V4 to M6 to reach the pin on M5. The REVISION
term now takes each address bit and the read select from nets below V4 that carry them, found by their truth table
over the registers' outputs and the port.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7.1 (metal-2)
     - release 1.6.1 (metal-3)
   * - spares used
     - 14: 1 ``SDFHx1``, 5 ``OR2x2``, 2 ``NAND3x1``, 2 ``NOR2x1``, ``NOR3x1``, ``NAND2x1``, ``OAI21x1``, ``AND2x2``
     - 18: 1 ``SDFHx1``, 5 ``OR2x2``, 3 ``AND2x2``, 2 ``NAND3x1``, 2 ``INVx1``, 2 ``NOR2x1``, ``NOR3x1``,
       ``NAND2x1``, ``OAI21x1``
   * - changed nets, all routed anew on M2 to M4
     - 45
     - 54
   * - new flip-flop: leaf, arrival against the leaf's spread, chain
     - ``clknet_leaf_23_clk``, 290.4 ps in 289.2 to 291.0 ps, chain 8
     - ``clknet_leaf_43_clk``, 285.6 ps in 283.3 to 285.6 ps, chain 2
   * - changed masks
     - M2, M3, M4, V1, V2, V3
     - M2, M3, M4, V1, V2, V3
   * - routed DEF sha256
     - 966177f1...
     - 6e0f4fd0...
   * - sign-off's logic and timing checks on the layout (partial-3, partial-4)
     - equivalence, RTL, frozen, structure, crossings, slack, electrical, placement passed; setup +20.7 ps, hold
       +27.6 ps at SS and +10.8 ps at FF
     - the same checks passed; setup +36.2 ps, hold +43.6 ps at SS and +18.2 ps at FF

The worst paths are those of the base layouts. On the flow's own extraction every path through a used spare has at
least 224 ps of setup slack at SS and 27.2 ps of hold slack at FF in release 1.7.1 (the new flip-flop's scan input),
and at least 131.9 ps and 33.4 ps in release 1.6.1. The same edit run twice on release 1.7's layout gave the same
routed DEF.
