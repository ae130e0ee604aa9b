Integration notes
=================

The modem carries one instance of ``aoa``, a flat hard block on ASAP7 with eight ``fakeram_256x64`` SRAMs. These notes
give what the chip must provide and what it can rely on. Port behaviour and registers are in the interface
specification, and the order of every pin is in the pin list. The figures below come from release 1.0 (commit
a541370, runs rebuild-3 and release-1), whose layout gave SIGNOFF PASS with the release bars, where a table names no
other release. The sections Release 1.1 to Release 1.5 and Release 1.7 give what each later release changes for the
first chip. Release 1.6 is a layout of release 1.5's function for a second chip, on an outline and pin edges of its
own, and its section gives what that chip must provide.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - die (the abstract's size)
     - 198.234 x 142.290 um, origin at the lower-left corner (0, 0)
   * - core, inside the die
     - 196.074 x 140.130 um from (1.080, 1.080)
   * - symmetry
     - none declared in the abstract
   * - SRAMs
     - in one row along the north edge, from 1 um below the core's north edge

The outline above and the pins below are the first chip's, which releases 1.0 to 1.5 and 1.7 keep. Release 1.6 has a
tall outline with the ring and scan ports on the north edge (section Release 1.6). On the first chip both wide buses
(``cir_*`` and ``rpt_*``), ``clk`` and ``rst_n`` are on the south edge, and the ring, ``ring_rst_n``, ``ring_clk`` and
the scan ports on the west edge. The north and east edges have no pins. Signal pins are 0.024 um wide and reach 0.084 um
into the block, on M5 on the south edge and on M4 on the west edge, apart from ``ring_clk``, which is on M6 and reaches
0.07 um in.

Supply
------

- ``VDD`` and ``VSS`` are pins on M9 only: 36 VDD and 37 VSS straps, 1.6 um wide, running north to south over the
  whole core, with the straps of each net 5.376 um apart. The chip joins them from above, by a via from its own grid or bump
  redistribution onto each strap. The block's M8 and M9 mesh carries the current down to its M5 straps and rails.
- The drop of the block was analysed with bumps modelled as 16 um pads, each net's pads 50 um apart in both
  directions, and the feed points on the M9 straps under each pad. With these ideal sources the block drops 0.53% of
  0.63 V on VDD and 0.51% on VSS at the workload's power (54.6 mW at TT, 3 mW for each SRAM).
- The limit of 2% per rail covers the block and the chip together, since their drops add. At the block's measured
  drop, 1.47% (9.3 mV) is left for the chip's bumps, package and redistribution down to the block's M9 straps. A
  coarser bump pitch than 50 um raises the block's own share and must be analysed again.

Routing over and beside the block
---------------------------------

- The block routes its signals on M1 to M7. One track in four on M6 and M7 is left free across the whole block for
  the chip's own routing, with no block shape within the spacing rule of it.
- The abstract obstructs M1 to M5 over the block. M6 and M7 are obstructed only off the reserved tracks and around
  the ``ring_clk`` pin (on M6, and on M7 in release 1.6), and each obstruction carries a design rule width of
  0.032 um, so a wire on a reserved track keeps the minimum spacing, not the wide-metal one.
- M8 is obstructed over the mesh, not whole. The strips of 1.2 to 4.7 um between the mesh and the block edge hold no
  M8 shape. M8 has no pin, and the obstruction costs the chip nothing because the chip connects to the supply on M9.
- M9 is obstructed over the whole block except for a hole around each VDD and VSS strap. Each hole is the strap grown
  by the minimum M9 spacing of 0.04 um, which keeps a chip via or wire that lands on a strap legal against the
  obstruction. The obstruction stands over no metal and carries a design rule width of 0.04 um, because at its drawn
  width it would ask the 1.0 um wide-metal spacing of every chip wire beside it. The 1.07 um between each strap end
  and the north or south edge stays obstructed, so a strap is reached from above and not end-on.
- The core's edge stands 1.08 um inside the die on every side (1.136 um on the north side in release 1.6), and the
  block's rows and rails stop there. We assume the chip keeps its own cells out of the die's outline and places no
  cell row against it closer than its own spacing rules ask.

Clocks
------

``clk`` runs at 1.0 GHz in function up to release 1.4, at 1.2 GHz from release 1.5 on, and at 100 MHz in scan shift.
``ring_clk`` runs at 100 MHz and has no phase relation to ``clk``. ``clk`` enters on M5 and ``ring_clk`` on M6 (M7 in
release 1.6), and the chip must route both to the pins on M5 to M7 only, as the clock rule asks above the last buffer
level. Each clock drives its own tree inside the block, so the chip sees one clock pin load and the insertion delay
below.

.. list-table:: Clock insertion delay and skew at the registers, routed and extracted, function mode (ps)
   :header-rows: 1

   * - clock
     - release
     - registers
     - mean insertion delay at SS, TT, FF
     - skew at SS, TT, FF
   * - ``clk``
     - 1.0
     - 10,100
     - 279.6, 202.8, 160.0
     - 43.8, 29.6, 22.5
   * - ``clk``
     - 1.1
     - 10,211
     - 280.4, 203.4, 160.5
     - 54.3, 35.4, 26.0
   * - ``clk``
     - 1.2 (layout-3)
     - 10,211
     - 276.6, 207.8, 169.9
     - 19.9, 20.3, 21.1
   * - ``clk``
     - 1.3 (spares-5)
     - 10,211
     - 260.4, 193.7, 157.2
     - 16.3, 19.8, 25.8
   * - ``clk``
     - 1.4 (checks-1)
     - 10,218
     - 260.4, 193.7, 157.3
     - 16.3, 19.8, 25.8
   * - ``clk``
     - 1.5 (checks-2)
     - 10,218
     - 277.0, 207.0, 168.6
     - 23.3, 20.2, 19.1
   * - ``clk``
     - 1.7 (gate-5)
     - 10,218
     - 264.8, 193.8, 154.9
     - 19.6, 17.8, 17.5
   * - ``ring_clk``
     - 1.0
     - 724
     - 116.0, 85.4, 68.1
     - 3.1, 2.8, 2.9
   * - ``ring_clk``
     - 1.1
     - 737
     - 116.6, 85.8, 68.4
     - 4.9, 4.2, 4.1
   * - ``ring_clk``
     - 1.2 (layout-3)
     - 737
     - 117.4, 86.5, 69.1
     - 2.8, 3.0, 3.3
   * - ``ring_clk``
     - 1.3 (spares-5)
     - 737
     - 113.7, 83.6, 66.8
     - 2.6, 2.8, 3.1
   * - ``ring_clk``
     - 1.4 (checks-1)
     - 737
     - 113.7, 83.7, 66.9
     - 2.6, 2.8, 3.1
   * - ``ring_clk``
     - 1.5 (checks-2)
     - 737
     - 135.0, 102.1, 83.2
     - 3.1, 2.9, 3.0

Shift mode gives the same figures, since the clock gates pass the clock while ``scan_en`` is high. The port budgets
count from the mean arrival, so the chip balances its clock to the block's pin by the mean insertion delay of the
release that it carries. The port registers of ``clk`` lie within 20.3 ps of the mean at SS in release 1.0 and within
21.1 ps in release 1.1. In release 1.1 the skew over all registers rose because the new snapshot flip-flops hang on
leaves 40 to 45 um from their buffers. Release 1.2 builds its tree with no skew on purpose, so the skew of ``clk`` falls
by more than half, while its mean insertion delay grows by 4 to 10 ps at TT and FF and shrinks by 3.8 ps at SS. The port
registers of ``clk`` lie within 9.2 ps of the mean in release 1.2 (sign-off run signoff-8).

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

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each is synchronized inside the block. Hold
``rst_n`` low for at least 8 ``clk`` cycles and ``ring_rst_n`` for at least 8 ``ring_clk`` cycles, with the clock
running. Each domain leaves reset three edges of its own clock after its reset rises. Either reset may be asserted
alone at any time, and the interface specification says what each does alone. No port accepts a transfer while the
logic behind it is in reset.

Both resets enter only their synchronizers. Their setup is bounded by a plain delay from the port, 1 ns for ``rst_n``
and 10 ns for ``ring_rst_n`` (``set_max_delay -ignore_clock_latency``), beside the port budgets of the table above.
The timing views cannot carry such a bound and give an ordinary setup arc that counts the block's clock latency, so
the chip must apply the same two bounds at its own level. Their hold is in the views and agrees with flat timing.
Release 1.6 times ``rst_n`` as an ordinary core input instead, and its section says what that changes for the chip.

Scan
----

The block has 24 scan chains, each in one clock domain, on ``scan_in[i]`` and ``scan_out[i]`` with the shared
``scan_en``. Chains 10 to 13 are on ``ring_clk`` and the others on ``clk``. The flip-flops are ``SDFH`` cells, which
have only an inverted output, so each stage inverts the data, and a chain of odd length inverts from ``scan_in`` to
``scan_out``.

.. list-table:: Chain lengths by release
   :header-rows: 1

   * - release
     - chains 0 to 9 and 14 to 23 (``clk``)
     - chains 10 to 13 (``ring_clk``)
   * - 1.0
     - 505 flip-flops each, inverting
     - 181 flip-flops each, inverting
   * - 1.1
     - 505 to 600, listed under Release 1.1
     - 181 to 192, listed under Release 1.1
   * - 1.2
     - 510 or 511 flip-flops, equal parts of the domain
     - 184 or 185 flip-flops, equal parts of the domain

In release 1.2 the chains were stitched again after the clock tree, by gated branch, clock leaf and place. The ports,
the domains and the number of chains are those of the earlier releases, but the membership and order of every chain
are new. The pattern tools of the chip need the record of these chains, ``reports/scan_chains_cts.tsv`` in the build
folder of the flow, which gives the chain, position, instance and domain of every flip-flop of the routed netlist. The
record of the first stitch, ``reports/scan_chains.tsv``, describes the placed design only and does not fit the routed
netlist.

Shift runs at 100 MHz on both clocks. The tester must hold ``scan_en`` at 1 for the whole shift, which opens every
register clock gate and holds the SRAMs' chip enables off, and hold ``rst_n`` and ``ring_rst_n`` low. The scan ports
of chains 10 to 13 sit beside the ring pins, on the west edge up to release 1.5 and on the north edge in release 1.6.
``scan_en`` must be 0 in function.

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

SRAM views
----------

The kit's ``fakeram_256x64`` has a typical timing view only and no layout. The block's timing derates its arcs by 10%
each way in place of the 5% of the cells, and every figure on an SRAM path is an estimate, as is the window of SRAM
clock offsets in the specification. In the GDS the SRAMs are empty cells, and LVS takes them as their LEF pins. The
chip must replace them with the production memory's views, check its timing against the typical model's, and run DRC
and LVS with its layout in place.

Hand-off views
--------------

``make views`` writes the views into ``build/views/`` from the routed database that sign-off read:

- ``aoa.lef``, the abstract, with the obstructions described above;
- ``aoa_ss.lib``, ``aoa_tt.lib`` and ``aoa_ff.lib``, each written in a session with one corner loaded, from the
  function SDC without its driving cells;
- ``aoa_routed.v``, the routed netlist with scan stitched;
- ``aoa_nominal.spef``, since the kit's extraction rules hold one model for all corners;
- ``aoa_func.sdc`` and ``aoa_shift.sdc``;
- ``aoa.gds``, in which the SRAMs are empty cells.

The timing views keep the block's 5% derates, and are written with each gate input timed on its own, as sign-off's
timer times them. ``make check-views-timing`` times every port from each model and from the flat routed netlist with
its parasitics at SS and FF, and fails on a difference over 5 ps. ``aoa_views.txt`` records the commit, the hashes of
the routed files and the sign-off run that judged them. No view is committed: each is built from the checkout.

ECO stage
---------

The last repair on the routed database is a stage of its own. ``make route_detail`` ends at the routed and extracted
database, and ``make eco`` repairs what remains with the padding and the reserved tracks in force, routes the changed
nets incrementally, fills the rows, extracts again, and writes the database, DEF, netlist and SPEF that the GDS merge,
the views and sign-off read. ``build/flow/reports/eco_changes.txt`` lists the cells added, resized and removed, the
nets rerouted and the slack before and after at SS and FF. In release 1.0 it added 1,053 hold buffers and resized 204
cells. Since release 1.2 it pads hold only at the ends that miss its margin, and hold is repaired before routing
behind the clock tree, so on layout-3 it added no hold cell.

Release 1.1
-----------

Release 1.1 adds the read-only register ``NOISE`` at 0x05, defined in the interface specification. Software matches
its value to the report words of a frame by the sequence number in bits 11:8, and treats the windows after each reset
alone that the interface specification states under Resets. Nothing else changes at the ports, and the outline, the
pins, their order and layers, the supply and the routing over the block are those of release 1.0. The functional ECO
of the specification built it on release 1.0's routed database: it added 637 cells and rewired 1,329 nets, and no
released cell moved or went. Main no longer holds that ECO's scripts. ``make release RELEASE=1.1`` checks out release
1.1's commit (87f9963) into ``build/release-1.1/src``, runs its own ``make signoff`` there, which builds both
layouts and their views, and checks that the routed DEFs are the released ones. In run rebuild-5 both came out as
released, and both configurations gave SIGNOFF PASS.

.. list-table:: Scan chains of release 1.1
   :header-rows: 1

   * - chains
     - clock
     - length and polarity, scan_in to scan_out
   * - 0 to 9, 16 to 19, 21 to 23
     - ``clk``
     - 505, inverting
   * - 14
     - ``clk``
     - 600, non-inverting
   * - 15 and 20
     - ``clk``
     - 511 and 515, inverting
   * - 10 and 13
     - ``ring_clk``
     - 181, inverting
   * - 11 and 12
     - ``ring_clk``
     - 183 inverting and 192 non-inverting

The port budgets and their reference are unchanged, and the section Clocks gives release 1.1's insertion delay and
skew.

Release 1.2
-----------

Release 1.2 is a new layout of release 1.1's RTL, which ``make release RELEASE=1.2`` builds. The RTL, the ports, the
registers and their behaviour are those of release 1.1, and so are the outline, the pins, their order and layers, the
supply and the routing over the block. It puts in far fewer hold cells than release 1.1, and what the chip sees change
is:

- the clock insertion delay and skew of both clocks, given in the section Clocks, so the chip balances its clock to
  release 1.2's mean insertion delay;
- the scan chains, stitched again with the same ports, domains and count but a new membership and order, whose
  record the pattern tools must read (section Scan);
- the timing views, which ``make views`` rebuilds from the new layout into ``build/views/``, with the record of the
  sign-off run that judged it.

The port budgets and their reference are unchanged. The slack at the ports and the power of release 1.2 come from its
own sign-off run and its views.

Release 1.3
-----------

Release 1.3 is a new layout of release 1.2's source with spare cells for metal-only changes, and ``make signoff`` on
main builds it as the start of release 1.4. The RTL, the ports, the registers and their behaviour, the outline, the pins, the supply and the
routing over the block are those of release 1.2. What the chip sees change is:

- the clock insertion delay and skew, given in the section Clocks: the mean insertion delay of ``clk`` at SS is
  16 ps shorter than release 1.2's, and the chip balances its clock to release 1.3's mean;
- the scan chains, with the same ports, domains, count and lengths but a new order, in the chain record
  ``build/flow/reports/scan_chains_cts.tsv``; the 240 spare flip-flops are in no chain and need no pattern;
- the timing views, rebuilt by ``make views`` from the new layout.

The spare cells are internal to the block. A later metal-only change of the block keeps every base layer, so the chip
takes it as a new GDS and new views with the same abstract outline and pins. The spares are in the netlist, so an
equivalence or structure check at the chip sees 1,974 cells with tied inputs and open outputs, 240 of them flip-flops
whose clock pins are tied low. They are fixed and dont_touch and must not be removed by any chip-level optimization.

Release 1.4
-----------

Release 1.4 is a metal-only change on release 1.3's layout, rebuilt by ``make release RELEASE=1.4``. Two functions are
added, both defined in the interface specification:

- ``REVISION`` at 0x06 reads the layout's metal revision in bits 3:0, 1 in release 1.4, and 0 in bits 15:4. Releases
  1.0 to 1.3 read 0 at that address, so software tells a metal-only release from its base by reading it. 0x07 is
  still unused and reads 0.
- In a frame-error word, bit 0 (the lowest bit of the residual field) is ``long_frame``: 1 when the frame had more
  than 512 taps, 0 when ``cir_last`` came before the 512th. Valid words and ``FRAME_ERRORS`` do not change, so
  software that ignores the residual of frame-error words is unaffected.

Every cell, filler and place is release 1.3's, and so are the outline, the pins, their order and layers, the supply
and the routing over the block. What the chip sees change is:

- the GDS, in the masks M2, M3, M4, V1, V2 and V3 alone; M1, every layer from V4 up and every base layer are
  release 1.3's, so the chip's own layers over the block need no change;
- the scan chains: seven spare flip-flops join chains 2 and 3, which grow to 512 and 516 stages, so the chip's
  patterns must be made again from ``build/eco14/flow/reports/scan_chains_cts.tsv``;
- the netlist, the SPEF and the timing views, which ``make signoff`` rebuilds into ``build/eco14/views/`` from release
  1.4's layout, with the record of the sign-off run that judged it.

The abstract's outline, pins and obstructions are release 1.3's. 1,947 spares remain unused and must still be left
alone by any chip-level optimization; 27 are now functional cells.

Release 1.5
-----------

Release 1.5 is a new layout of release 1.4's function for ``clk`` at 1.2 GHz, rebuilt by ``make release RELEASE=1.5``.
The outline, the pins, their order, layers and shapes, the macro places, the supply grid and the reserved tracks are
release 1.4's, so the abstract's outline, pins and obstructions are unchanged and the block drops into the chip in
release 1.4's place. What the chip sees change is:

- the clock: ``clk`` runs at 0.833 ns (1.2 GHz) at SS in function mode. The ring and scan shift stay at 100 MHz. The
  budgets of the streams and the ring stay in absolute time, and the ports without a budget of their own follow the
  period (below).
- the insertion delay of ``clk``: the mean at SS is 277.0 ps (260.4 ps in release 1.4), at TT 207.0 ps and at FF
  168.6 ps, with a skew over all registers of 23.3, 20.2 and 19.1 ps. ``ring_clk`` has 135.0, 102.1 and 83.2 ps with a
  skew of 3.1, 2.9 and 3.0 ps (the clock figures of checks-2). The chip balances its clock to the pin by the mean of
  release 1.5.
- latency in cycles: none. A measurement still takes 512 cycles and its last report word comes at most 432 cycles
  after its last tap, with four valid entries, which at 1.2 GHz is 360 ns (432 ns in release 1.4).
- ``REVISION`` reads 0x0110: function level 1 in bits 11:8, layout revision 1 in bits 7:4 and metal revision 0 in bits
  3:0. Release 1.4 reads 0x0001, so software that keys ``long_frame`` on a nonzero value or on the function level reads
  both right.
- everything below the abstract: every mask of the GDS, the netlist, the SPEF, the timing views and the scan chains,
  whose patterns the chip must make again from ``build/flow/reports/scan_chains_cts.tsv``. The timing views of release
  1.5 are written for 0.833 ns.
- the spares: the layout carries release 1.3's lattice of 60 full clusters again, with the LVT gate clusters in 32
  lattice cells (2,128 unused spare cells in all), which chip-level optimization must leave alone.

.. list-table:: Port budgets of release 1.5 in function mode, from the registers' mean arrival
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
   * - ``rst_n``, ``scan_en``, the core's ``scan_*``
     - 374.85 ps (45% of the period)
     - 333.2 ps (40%)
     - ``clk``

``rst_n``'s setup is bounded by one core period, 833 ps, and the crossings between ``clk`` and ``ring_clk`` by the same.
Power on the workload at TT rises with the clock, and the energy a cycle stays under release 1.2's bound plus 5%
(below). The chip's supply must deliver it at the same drop.

Release 1.6
-----------

Release 1.6 is release 1.5's function laid out again for a second chip, whose slot for the block stands upright. The die
has the same area on an outline of 1:1.4, width to height. Release 1.6 is commit f287361, and ``make release
RELEASE=1.6`` rebuilds it. Release 1.5 stays a layout of the first chip and is rebuilt from its own commit (70b69bb) by
``make release RELEASE=1.5``. The ports, the registers and their behaviour, the clocks, the port budgets and the rules
are release 1.5's, apart from the constraint on ``rst_n`` (below), and the report words are bit-exact with release 1.5's
on every case. ``REVISION`` reads 0x0120 (layout revision 2). The abstract is new, so the block does not drop into
release 1.5's place.

.. list-table:: Outline of release 1.6
   :header-rows: 1

   * - quantity
     - value
   * - die
     - 142.290 x 198.236 um (28,207.0 um2), origin at the lower-left corner (0, 0)
   * - core, inside the die
     - 140.130 x 196.020 um from (1.080, 1.080) to (141.210, 197.100), 2,595 sites by 726 rows
   * - margins from the core to the die's edge
     - 1.080 um on the west, south and east sides, 1.136 um on the north side
   * - SRAMs
     - two columns of four against the west and east edges of the core, from y = 20.736 um to 196.368 um
   * - symmetry
     - none declared in the abstract

The core's corner stays 20 sites and 4 rows from the die's origin, as in every release, and the 0.056 um that the
area leaves above the row grid goes to the north margin.

Macros and keep-outs
~~~~~~~~~~~~~~~~~~~~

The west column holds antennas 0 and 1, mirrored (MY) with their pins on its east side, and the east column holds
antennas 2 and 3, unmirrored (R0) with their pins on its west side, so every SRAM pin faces the core. From the south
a column holds banks 0 and 1 of antenna 0 (or 2), then banks 0 and 1 of antenna 1 (or 3). The macro origins
lie on a 0.768 um grid, which aligns the supply straps over them.

.. list-table:: SRAM places of release 1.6 (um, lower-left corner of each macro)
   :header-rows: 1

   * - column
     - x
     - orientation
     - y of the four macros, from the south
   * - west, antennas 0 and 1
     - 1.536
     - MY
     - 20.736, 65.280, 109.824, 154.368
   * - east, antennas 2 and 3
     - 124.416
     - R0
     - 20.736, 65.280, 109.824, 154.368

Each column and the strip out to the core's edge is a keep-out with no rows and a hard placement blockage, from
(1.080, 19.710) to (19.278, 197.100) um in the west and from (123.390, 19.710) to (141.210, 197.100) um in the east.
The rows between the columns are 104.112 um wide, and below the columns a band of 69 rows (18.63 um) runs across the
whole core. No block signal crosses a column.

Pins
~~~~

The pin list's sections of release 1.6 give every pin's order. Both buses, ``clk`` and ``rst_n`` are on the south
edge, which is now the short one. The ring, ``ring_rst_n``, ``ring_clk`` and all scan ports are on the north edge,
between the two SRAM columns. The west and east edges have no pins. Every pin lies on the die's edge, on a track of
its layer and never on a reserved track. A stretch counts along the core's width from its west edge at x = 1.080 um.

.. list-table:: Pins of release 1.6, west to east along each edge
   :header-rows: 1

   * - edge
     - pins
     - stretch (% of the core's width)
     - layer
     - spacing
   * - south
     - ``cir_data[0:127]`` in antenna order, ``cir_valid``, ``cir_last``, ``cir_ready``
     - 2 to 62
     - M5
     - 131 pins, about 0.642 um apart
   * - south
     - ``rst_n``, ``clk``
     - 65 to 68
     - M5
     - x about 93.2 and 95.3 um
   * - south
     - ``rpt_ready``, ``rpt_valid``, ``rpt_last``, ``rpt_data[0:63]``
     - 71 to 98
     - M5
     - 67 pins, about 0.565 um apart
   * - north
     - ``scan_en``, then ``scan_in[i]``, ``scan_out[i]`` in pairs for chains 0 to 11
     - 15 to 40
     - M5
     -
   * - north
     - ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[0:15]``, ``ring_clk``, ``ring_out_valid``,
       ``ring_out_data[0:15]``
     - 43 to 62
     - M5, ``ring_clk`` on M7
     - ``ring_clk`` at x about 75.0 um
   * - north
     - ``scan_in[i]``, ``scan_out[i]`` in pairs for chains 12 to 23
     - 65 to 85
     - M5
     -

The ingest pins stand at about 0.642 um against about 0.90 um on the first chip, so the chip's channel must reach
131 ingest pins in 84 um of the south edge. A north-edge pin needs a vertical layer, which is why the north pins are on
M5 and ``ring_clk`` is on M7, both clock layers, where the first chip had the ring on M4 and ``ring_clk`` on M6.

Clocks
~~~~~~

``clk`` enters on the south edge between the two buses, at x about 95.3 um on M5, with ``rst_n`` beside it. The register
tree's root and the root buffer of the SRAMs' own tree (``sram_clock_root``) both stand beside the pin. That tree has a
leaf buffer in the rows at each SRAM's clock pin, near the top of the macro on its core side. The farthest clock pin, at
the top of the west column, is about 273 um of Manhattan distance from the ``clk`` pin. ``ring_clk`` enters on the north
edge at x about 75.0 um on M7. The chip routes both on M5 to M7 only.

Both trees are new, so the insertion delay and skew of release 1.5 do not carry over. The chip balances its clock to
release 1.6's mean insertion delay, from release 1.6's sign-off run.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The block routes its signals on M1 to M7 and keeps one track in four on M6 and M7 free across the whole block for the
chip, as before. The abstract obstructs M6 and M7 everywhere but the reserved tracks and a hole around each pin, and the
hole around ``ring_clk`` is now on M7. The M8 and M9 obstructions and the holes around the M9 supply straps are drawn as
the section Routing over and beside the block describes, on the new outline.

Supply and bumps
~~~~~~~~~~~~~~~~

The grid is release 1.5's drawn again on the tall outline: M5 straps 0.12 um wide at a pitch of 2.304 um over the
core and 1.536 um over the macros, and the M8 and M9 mesh 1.6 um wide at a pitch of 5.376 um. ``VDD`` and ``VSS`` are
pins on the M9 straps only, running north to south over the core, and the chip joins them from above as on the first
chip.

The drop assumed bump pads 16 um wide, with each net's pads 50 um apart along both axes on a 25 um grid that
alternates ``VDD`` and ``VSS``. That gives 48 pads over the tall die, 6 columns by 8 rows and 24 for each net, fed at
408 points on the M9 straps under the pads (``signoff/aoa_bumps_tall.toml``, written by ``make bumps``). A macro
column draws about 12 mW (four SRAMs at 3 mW) over 16.7 x 174 um, about 4 W/mm2, at the die's west and east edges,
where it has bump neighbours on one side only. The chip's bumps over the two columns must be at least as dense as the
model's, and a coarser pitch there must be analysed again. The chip's share of the 2% is what release 1.6's own
drop leaves.

What the chip does differently
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Against the first chip, the second chip must:

- place the block upright, with the tall abstract (142.290 x 198.236 um), and bring both buses to the south edge at
  the tighter pitch above, in the pin list's order;
- bring the ring, ``ring_rst_n`` and every scan port to the north edge between the columns, and ``ring_clk`` on M7
  off the reserved tracks;
- time ``rst_n`` as an ordinary core input. Release 1.6 gives it the budget of 45% of the period (374.85 ps) after
  the registers' mean arrival and one period to its synchronizer's first stage, with the clock's latency counted at
  both ends. The timing views carry this as an ordinary setup arc, and the chip applies no bound of its own for
  ``rst_n``. Release 1.5's bound of one period with ``-ignore_clock_latency`` counted the insertion delay at launch,
  through the budget's reference pin, but not at capture, and its worst setup path was that bound and not a real
  path. ``ring_rst_n`` keeps its 10 ns bound, which the chip still applies at its own level;
- make its scan patterns from release 1.6's chain record, ``build/flow/reports/scan_chains_cts.tsv``. There are 24
  chains of at most 600 flip-flops in the same domains as before. The stitch orders the north ports from west to east
  and starts each domain's walk at its westernmost port, and chains 10 to 13 use the ports beside the ring;
- leave the spares alone: 60 full clusters, on a lattice of 7 by 8 between the columns and two in each end of the
  south band below a column, and 29 LVT gate clusters;
- take release 1.6's views from ``build/views/``, which ``make signoff`` writes for 0.833 ns from release 1.6's
  layout.

Main now builds release 1.7, so the files of release 1.6 named above are those of its own checkout in
``build/release-1.6/src``, which ``make release RELEASE=1.6`` builds.

Release 1.7
-----------

Release 1.7 is release 1.5's function laid out again for the first chip, with each of the eight SRAMs clocked through
a gate of its own that opens only in the cycles of that macro's accesses. ``make signoff`` on main builds it as the
base of release 1.7.1, and ``make release RELEASE=1.7`` rebuilds it from its release commit, 07c2df1. The outline,
the pins with their order and layers, the bump model and the reserved tracks are release 1.5's (the section Outline
and pins and the pin list's first sections), so the chip's floorplan and its routing to the block do not change. The ports, the registers
and their behaviour, the clocks, the port budgets and the rules are release 1.5's too, and the report words are
bit-exact with release 1.5's on every case. Release 1.6 stays the second chip's layout.

What the chip sees change is:

- the insertion delay of ``clk`` (below), which the chip must take from release 1.7's views;
- the power on the workload, which falls from 60.5 mW to 41.7 mW at TT (below);
- ``REVISION``, which reads 0x0130: function level 1, layout revision 3 and metal revision 0;
- everything below the abstract: every mask of the GDS, the netlist, the SPEF, the timing views and the scan chains,
  whose patterns the chip must make again from ``build/flow/reports/scan_chains_cts.tsv``;
- the spares: release 1.5's lattice of 60 full clusters (10 by 6) with 30 LVT gate clusters, placed at the tight
  endpoints of the new placement, which chip-level optimization must leave alone.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The register tree's root now takes its clock through a buffer of its own (``register_clock_delay``, ``BUFx16f``)
beside the ``clk`` pin, which delays every register by about 20 ps at SS. The SRAMs' own tree starts on the pin's
net ahead of that buffer, so the macros keep the lead over the registers that their input hold at FF needs. The
register tree is built anew as well, so release 1.5's figures do not carry over.

.. list-table:: ``clk`` in release 1.7, function mode (clock figures of gate-5)
   :header-rows: 1

   * - quantity
     - release 1.7
     - release 1.5
   * - registers' mean insertion delay from the ``clk`` pin at SS
     - 264.8 ps
     - 277.0 ps
   * - skew over all registers at SS
     - 19.6 ps
     - 23.3 ps

The SRAM clock pins stand 71.0 to 80.0 ps ahead of the registers' mean at SS and 33.3 to 40.1 ps at FF, inside the
window that the specification derives. The hand-off Liberty carries the block's clock latency at every corner. The
chip must balance its clock to the block's pin from release 1.7's views, not from release 1.5's, because the mean has
moved by about 12 ps at SS.

SRAM clock gating and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each gate (``u_tap_store.u_clock_gate_b<bank>_a<antenna>``, ``ICGx1_ASAP7_75t_R``) is enabled by its macro's chip
enable register alone. In function mode a macro's clock pin therefore toggles only in the cycles in which it is read
or written. No register sits behind these gates, and nothing of them shows at the ports.

In scan shift the SRAM gates do not follow ``scan_en``, unlike the register clock gates. The request registers shift,
so a macro takes stray edges during shift with its chip enable held low by ``scan_en``, and does nothing on them. The
tester's settings of the section Scan are unchanged.

Sign-off reads 41.72 mW at TT on the workload at 1.2 GHz (34.75 pJ a cycle, run signoff-16), against 60.5 mW
(50.43 pJ) for release 1.5's layout. The chip's power budget for the block is 41.7 mW on that workload, of which
24.0 mW is the fixed 3 mW a macro that sign-off adds. The saving lies at the macros' clock pins and rests on the kit's
SRAM view, which is typical-only and charges an edge with the chip enable low like an enabled one. The figure is an
estimate of that view, and the chip must check it against the production memory's own power model.

The drop at sign-off is 0.36% of VDD and 0.35% of VSS, with 3 mW a macro and the bumps of release 1.5's model. The
flow's own analysis of a steady window of back-to-back measurements, with 3.6 mW a macro, gives 0.47% and 0.33%, so
at least 1.53% of the 2% is left for the chip.

Hand-off views
~~~~~~~~~~~~~~

``make release RELEASE=1.7`` writes release 1.7's views into ``build/release-1.7/src/build/views/``, for 0.833 ns:

- ``aoa.lef``, the abstract;
- ``aoa_ss.lib``, ``aoa_tt.lib`` and ``aoa_ff.lib``;
- ``aoa_routed.v``, the routed netlist with scan stitched;
- ``aoa_nominal.spef``;
- ``aoa_func.sdc`` and ``aoa_shift.sdc``;
- ``aoa.gds``, in which the SRAMs are empty cells.

``aoa_views.txt`` names the sign-off run that judged the layout.

Releases 1.6.1 and 1.7.1
------------------------

Releases 1.6.1 and 1.7.1 are metal-only changes on releases 1.6 and 1.7, for the second and the first chip. After a
core reset the core now holds the status transfer off for 31 ``clk`` cycles, where releases 1.6 and 1.7 held it off
for 15, which at 1.2 GHz could let the ring copy the status snapshot while the core reloaded it, so that a read of
``STATUS``, ``FRAMES``, ``FRAME_ERRORS`` or ``NOISE`` returned a value that never existed. The interface
specification gives the new window after ``rst_n`` in which a read returns the status from before the reset, about
70 ns. Nothing else of the ports, the registers or the report words changes.

Every cell, filler and place is the base release's, and so are the outline, the pins, their order and layers, the
supply, the bump model and the routing over the block. What the chip sees change is:

- ``REVISION``, which reads 0x0121 in release 1.6.1 and 0x0131 in release 1.7.1 (metal revision 1);
- the GDS, in the masks M2, M3, M4, V1, V2 and V3 alone; M1, every layer from V4 up and every base layer are the base
  release's, so the chip's own layers over the block need no change;
- the scan chains: one spare flip-flop joins one chain (chain 8 in release 1.7.1, chain 2 in release 1.6.1), which
  grows by one stage, so the chip's patterns must be made again from the changed layout's chain record,
  ``build/eco171/flow/reports/scan_chains_cts.tsv`` or ``build/eco161/flow/reports/scan_chains_cts.tsv``;
- the netlist, the SPEF and the timing views, which ``make signoff`` writes into ``build/eco171/views/`` or
  ``build/eco161/views/`` from the changed layout, with the record of the sign-off run that judged it.

The abstract's outline, pins and obstructions are the base release's. The spares that remain unused must still be left
alone by any chip-level optimization.

Not checked
-----------

- Sign-off's DRC reads 60 of the die's 300 windows a run, a fifth of the die. Eight draws on release 1.0's layout read
  183 windows, all clean, and the other 117 windows were not read. Eight draws on release 1.2's layout read 190
  windows, all clean, and the other 110 were not read. 24 draws on release 1.4's layout read 222 windows, all clean,
  among them 25 of the 26 that hold the change's wiring. 21 draws on release 1.5's layout read 214 windows, all
  clean, and 69 of the 86 left lie over the SRAM strip.
- On release 1.7.1's layout, sign-off's draws read 28 of the 30 windows that hold changed wiring, and on release
  1.6.1's 19 of 25, all clean; the router's own check of each whole layout found no marker. The runs record names
  the windows not read.
- The SRAMs have no layout, so DRC and LVS inside and at the edge of each SRAM are left to the chip.
- The drop was analysed with ideal sources at the modelled bumps, not with the chip's package or grid.
- No chip-level router was run on either abstract, so access to the pins and the reserved tracks rests on the
  abstract check alone. On release 1.6 that includes the ingest pins at about 0.642 um and ``ring_clk`` on M7.
- Release 1.2's clock figures come from layout-3, in the flow's own clock figures on its extraction. Sign-off's run of
  that layout (signoff-8) passed its clock checks, with the port registers within 9.2 ps of the mean.
