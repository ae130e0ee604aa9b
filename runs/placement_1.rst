First placement of the full design
==================================

The full RTL (eight SRAMs, ``COV_MULTIPLIERS`` = 16) was taken through synthesis, floorplan, power grid, global
placement, scan stitching and detailed placement with repair, in about 20 s of layout time on 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 48,987 (10,813 registers, 28 clock gates)
   * - placed cells
     - 51,217
   * - SLVT share, placed
     - 4.5%
   * - core
     - 196.18 x 140.13 um (1.400:1)
   * - utilization with padding
     - 52.0% at the floorplan, 52.7% placed
   * - scan chains
     - 20 core chains of up to 505 flip-flops, 4 ring chains of 181
   * - WNS, TNS at SS (ideal clocks)
     - +27.7 ps, 0
   * - trial global route
     - 71 tracks over on 48 gcell edges at first, 0 at the end; M4 the fullest at 18.9%
   * - drop, placed, default activity
     - 0.92% VDD, 0.77% VSS

The worst paths are the search's aligned-power sums (depth 25), the covariance multipliers' partial products and
one CORDIC stage, all within 35 ps of each other, so no single unit limits the clock.

Two faults were found on the way. The power sources in the sign-off configuration went stale when the outline moved,
and the layout check caught it. The chain check also reported chains as broken where repair had buffered a QN net, so
it now follows buffers and inverters through to the next scan input.

``COV_MULTIPLIERS`` stays at 16. The covariance unit synthesized alone has 10,199 cells at 8 multipliers, 14,182 at
16 and 20,954 at 32, so the placed count would be about 47,200 at 8 and 58,000 at 32, against 51,217 at 16, which is
the nearest to 50,000.

Equivalence of the placed netlist with the RTL was first attempted against a flat reference and ended inconclusive
after 12 minutes. Against the word-level copy of the RTL that synthesis writes, with registers paired by name, it is
proved in under a minute. That proof first stopped on an undefined read past the end of the covariance window, which
was then guarded in the RTL.

Not run at this stage: clock tree, hold repair, routing, extraction and any sign-off timing.
