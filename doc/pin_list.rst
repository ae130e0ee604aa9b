Pin list
========

The block has its ports on two edges. Both wide buses and the core clock enter on the south edge, in the order of the
ports of the neighbouring blocks, so that no bus crosses itself in the channel. The ring and the scan ports are on the
west edge. The flow reads this list, places every pin in the order given, and checks the placed design against it.

Each group of pins is spread evenly over a stretch of its edge. A stretch is given in percent of the edge's length,
counted from the south-west corner. The west edge counts only its part beside the standard-cell rows, below the macro
strip. In the pin tables a range such as ``cir_data[0:31]`` lists the bits in the order in which they follow each
other along the edge, and a row of pairs alternates the two ports bit by bit.

Groups
------

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - from (%)
     - to (%)
   * - ingest
     - south
     - 2
     - 62
   * - clock
     - south
     - 65
     - 68
   * - report
     - south
     - 71
     - 98
   * - scan_low
     - west
     - 4
     - 44
   * - ring
     - west
     - 47
     - 63
   * - scan_high
     - west
     - 66
     - 98

The core clock sits between the two buses, about two thirds along the south edge, with its reset beside it. It is on
M5, and ``ring_clk`` is on M6 away from the reserved tracks, so that both clock nets stay on the clock layers from the
pin on.

South edge, west to east
------------------------

.. list-table::
   :header-rows: 1

   * - pins
     - group
     - layer
     - note
   * - ``cir_data[0:31]``
     - ingest
     - M5
     - antenna 0, I then Q
   * - ``cir_data[32:63]``
     - ingest
     - M5
     - antenna 1
   * - ``cir_data[64:95]``
     - ingest
     - M5
     - antenna 2
   * - ``cir_data[96:127]``
     - ingest
     - M5
     - antenna 3
   * - ``cir_valid``
     - ingest
     - M5
     -
   * - ``cir_last``
     - ingest
     - M5
     -
   * - ``cir_ready``
     - ingest
     - M5
     -
   * - ``rst_n``
     - clock
     - M5
     -
   * - ``clk``
     - clock
     - M5
     - clock layer
   * - ``rpt_ready``
     - report
     - M5
     -
   * - ``rpt_valid``
     - report
     - M5
     -
   * - ``rpt_last``
     - report
     - M5
     -
   * - ``rpt_data[0:63]``
     - report
     - M5
     -

West edge, south to north
-------------------------

Scan ports come in pairs, so that each chain starts and ends beside its own band of flip-flops.

.. list-table::
   :header-rows: 1

   * - pins
     - group
     - layer
     - note
   * - ``scan_en``
     - scan_low
     - M4
     -
   * - ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[11]``, ``scan_out[11]``
     - scan_low
     - M4
     - in pairs
   * - ``ring_rst_n``
     - ring
     - M4
     -
   * - ``ring_in_valid``
     - ring
     - M4
     -
   * - ``ring_in_data[0:15]``
     - ring
     - M4
     -
   * - ``ring_clk``
     - ring
     - M6
     - clock layer, off the reserved tracks
   * - ``ring_out_valid``
     - ring
     - M4
     -
   * - ``ring_out_data[0:15]``
     - ring
     - M4
     -
   * - ``scan_in[12]``, ``scan_out[12]`` to ``scan_in[23]``, ``scan_out[23]``
     - scan_high
     - M4
     - in pairs
