Power grid pitch
================

The drop analysis of the flow ran on a 19,600-cell stand-in of the block with its eight SRAMs, before the RTL was
complete, to size the M5 straps. The SRAMs draw 3 mW each and the bumps are 16 um pads, 50 um apart for each net, at
SS and 0.63 V. The grid ends in an M8 and M9 mesh.

Over the macros alone, an M5 pitch of 4.608 um dropped 1.99% on VDD, which leaves nothing for the logic. We set the
macro pitch to 1.536 um (0.87%). Over the rows, the placed stand-in drew 64.6 mW with its multipliers clustered.

.. list-table::
   :header-rows: 1

   * - M5 pitch over rows (um)
     - M8 pitch (um)
     - VDD drop
     - VSS drop
   * - 4.608
     - 10.752
     - 4.51%
     - 4.71%
   * - 2.304
     - 10.752
     - 2.70%
     - 2.57%
   * - 2.304
     - 5.376
     - 1.99%
     - 1.76%
   * - 1.536
     - 5.376
     - 1.47%
     - 1.29%

We kept 2.304 um on the rows and 5.376 um on M8, which stays under the 2% limit and leaves M5 tracks for signals.

While the reserved tracks were obstructions, the grid generator removed every via stack from M5 to M8 (PDN-0179). The
strap centres now sit on the middle free track between reserved ones, the pitches are multiples of 0.256 um, and the
obstructions are drawn after the grid. A check then fails the stage if any supply or pin shape touches a reserved
track. Without the minimum-width setting on M6 and M7 it found 5,260 such shapes, so the check was seen to work.
