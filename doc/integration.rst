Integration notes
=================

The modem carries one instance of ``aoa``. These notes list what the chip must provide and what it can rely on. Port
behaviour and registers are in the interface specification, and the pin order is in the pin list.

Clocks and resets
-----------------

- ``clk`` runs at 1.0 GHz in function and 100 MHz in scan shift. ``ring_clk`` runs at 100 MHz and has no phase
  relation to ``clk``. Both enter on clock-rule layers (``clk`` on M5 or M7, ``ring_clk`` on M6) and must be routed to
  the pins on M5 to M7 only.
- ``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Hold ``rst_n`` low for at least 8 ``clk`` cycles and
  ``ring_rst_n`` for at least 8 ``ring_clk`` cycles, with the clock running. Either may be asserted alone at any time.
- ``scan_en`` must be 0 in function. In shift mode both clocks are 10 ns.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the block's registers, with a ``BUFx2_ASAP7_75t_R`` driving each input
and 4 fF on each output.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
     - clock
   * - ``cir_*``
     - 450 ps
     - 450 ps
     - ``clk``
   * - ``rpt_*``
     - 400 ps
     - 400 ps
     - ``clk``
   * - ``ring_*``
     - 4.5 ns
     - 4.5 ns
     - ``ring_clk``
   * - ``scan_*``, ``rst_n``, ``ring_rst_n`` in shift
     - 45% of the clock
     - 40% of the clock
     - ``clk``

Register ring
-------------

The block is one node of the chip's register ring. It adds one ``ring_clk`` cycle of latency and passes every word. It
is addressed by the hop count of the header, so its address is its position on the ring. Software writes the staging
registers, writes ``APPLY``, and polls ``STATUS.apply_busy`` until it is 0 before starting measurements that need the
new set. A write refused while an apply is deferred is shown in ``STATUS.write_refused`` and must be repeated.

Streams
-------

The ingest stream must deliver frames of exactly 512 taps ending in ``cir_last``. Other frame lengths are reported as
frame errors and the stream realigns at the next ``cir_last``. Report words carry a 4-bit sequence number, so the
consumer can match words to frames after a frame error or a reset.

Physical
--------

- Signals use M1 to M7. M8 and M9 carry the supply mesh, which is fed from the chip's bumps over the block's M9 pins.
- One track in four on M6 and M7 is left free across the block for the chip's own routing. The hand-off LEF obstructs
  M6 and M7 everywhere else.
- The eight SRAMs stand on the north edge. Static drop in the block is at most 2% of the supply on each rail at the
  workload's power, with 3 mW per SRAM, and the chip's own drop adds to it.

Hand-off views
--------------

``make views`` writes the views into ``build/views/``:

- ``aoa.lef``, the abstract, whose upper layers are described below;
- ``aoa_ss.lib``, ``aoa_tt.lib`` and ``aoa_ff.lib``, each written in a session with one corner loaded, from the
  function SDC without its driving cells;
- ``aoa_routed.v``, the routed netlist with scan stitched;
- ``aoa_nominal.spef``, since the kit's extraction rules hold one model for all corners;
- ``aoa_func.sdc`` and ``aoa_shift.sdc``;
- ``aoa.gds``, in which the SRAMs are empty cells, since the kit has no layout for them.

The timing views keep the block's 5% derates.

The upper layers of the abstract are obstructed as follows:

- M6 and M7 are obstructed only off the reserved tracks and around the ``ring_clk`` pin. Each obstruction carries a
  design rule width of 0.032 um, so a wire on a reserved track keeps the minimum spacing, not the wide-metal one.
- M8 is obstructed over the mesh, not whole, and the strips of 1.2 to 4.7 um between the mesh and the block edge hold
  no M8 shape. M8 has no pin, and the obstruction costs the chip nothing because it connects to the supply on M9.
- M9 is obstructed over the whole block except for a hole around each VDD and VSS strap, which are the block's M9
  pins. Each hole is the strap grown by the minimum M9 spacing of 0.04 um, to keep a bump via or a chip wire that
  lands on a strap legal against the obstruction. The obstruction stands over no metal and carries a design rule
  width of 0.04 um, because at its drawn width of 1 um or more it would ask the 1.0 um wide-metal spacing of every
  chip wire beside it.
