Spacing to the reserved tracks
==============================

The rule check first tested only whether a shape overlapped a reserved track. The check of the hand-off abstract then
showed that the supply via stacks stood beside the reserved M6 tracks, too close for the chip to use them::

    supply of VDD on M6 at (192.800, 136.373), 104 x 54 nm, 21 nm from the wire on the reserved track at y = 136.464,
    where the spacing rule asks 72 nm

There were 4,775 such pads, 2,333 on VDD and 2,442 on VSS. The grid generator takes a strap's offset as its centre,
but the grid script had subtracted half the strap width, so every stack snapped to the track beside a reserved one.
With the offset fixed, the VSS straps, half a pitch from VDD, would have landed on reserved tracks, because half of
the M5 pitch is an odd number of half track periods. The M5 VSS straps now sit four track periods (1.024 um) from
VDD. While the grid is built, the M6 track grid holds only the free tracks midway between reserved ones, so all 4,801
stacks land there in M6 and M7. A trial that moved the M8 VSS straps instead left 0.96 um between wide M8 straps,
where 1.0 um is needed, and was dropped.

The rule check now asks the technology LEF for the spacing that each M6 or M7 shape needs from a minimum-width wire on
the nearest reserved track, and fails on the old layout with all 4,775 pads. The rebuilt layout also showed a second
fault: the repair after detailed routing placed 943 hold buffers without the padding, and the padding check failed
on 223 cells. That repair now sets the padding first.

.. list-table::
   :header-rows: 1

   * - figure
     - before (signoff-3)
     - after (signoff-4)
   * - shapes within spacing of a reserved track
     - 4,775
     - 0
   * - setup slack, func, SS
     - +32.4 ps
     - +28.6 ps
   * - hold slack, FF
     - +7.2 ps
     - +9.9 ps
   * - port skew
     - 10.1 ps
     - 15.0 ps
   * - placed cells
     - 53,785
     - 54,833
   * - flow's drop at SS, VDD
     - 1.64%
     - 1.75%
   * - sign-off drop
     - 0.54%
     - 0.53%
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

The SRAM clock offsets at SS now come out at 83 to 123 ps before the registers' mean. The hand-off views, the scan
shift run and the reset run were made again on the new layout and pass.

``make signoff`` was then run in a clean checkout of commit 9c3d622 with an empty build folder. It rebuilt the layout, the
views and every own check in 14 minutes 42 seconds and gave SIGNOFF PASS with the same setup and hold slack to the
picosecond, so the figures above follow from the committed files.
