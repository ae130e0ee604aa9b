Clock tree and routing
======================

The placed design was taken through the clock tree, global and detailed routing, fill, extraction and the GDS merge.
Four runs decided the clock tree before the first routed layout.

The first tree, built with the SDC's ideal-clock port budgets still in place, showed WNS -136 ps and hold -297 ps. The
port budgets still counted from an ideal clock against a 290 ps tree, and the clock gates' clock pins sat 190 ps ahead
of their registers. The flow now sets ``clock_tree_built`` and reads the SDC again before repair, so the budgets count
from the mean arrival at the registers.

The SRAM leaves were first fed from any branch of the tree, which hung one SRAM behind the write-data clock gate. They
are now fed from the ungated tree only. A BUFx4 leaf with a guessed 20 ps of delay left the SRAM clocks 12 to 40 ps
late with up to 124 ps of slew, so each leaf is a BUFx12f at its channel mouth, measured after legalization and moved
one tree level up while it arrives late.

.. list-table:: Routed layout (run 7)
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS
     - hold WNS (ps)
     - notes
   * - detailed placement, ideal clocks
     - +28.3
     - 0
     - -1.8
     -
   * - clock tree, before repair
     - -2.7
     - -2.7
     - -52.5
     - SDC read again
   * - clock tree, after repair
     - +23.9
     - 0
     - +5.8
     - 1,058 hold buffers
   * - global route
     - +21.5
     - 0
     - +7.8
     - overflow 0; at first 50 tracks over on 32 edges
   * - detailed route, extracted
     - +28.0
     - 0
     - +7.3
     - 0 router markers, 0 opens, 264,919 um of wire

Timing is the worst of SS and FF loaded together. ``clk`` has a mean insertion delay of 269 ps at SS with 30.8 ps of
skew and 157 ps at FF with 23.8 ps. The SRAM clocks arrive 84 to 117 ps before the registers' mean at SS and 40 to
59 ps before at FF, against an aim of 80 ps at SS, because one tree level moves a leaf by about 40 ps.

All three rule checks pass on the routed DEF: 120 clock trunk nets with shapes below M5 only in the via stacks onto
pins, 20,303 padded cells, and nothing on the 556 reserved M6 tracks or the 775 on M7. SLVT is 4.0% of 53,758 cells,
and utilization as the specification defines it is 51.7%. The flow's own drop estimate at SS, 126 mW and bump pads
50 um apart, is 1.64%.

Not checked here: the shift mode's skew for the 9,066 registers behind clock gates, since the timer gives them no
clock edge with ``scan_en`` at 1. The sign-off run times them.
