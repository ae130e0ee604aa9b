First whole sign-off runs
=========================

Three whole sign-off runs were made on the routed layout. The first two failed. The third, run with ``--record``,
gave SIGNOFF PASS and wrote ``runs/signoff.csv``.

Run 1 failed three checks::

    FAIL crossings  other/rst_n rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken
    FAIL gatesim    final/test=registers fails from seed1, seed2, seed3, ones
    FAIL drc        rule/V7.M7.EN.1 178 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

The crossing entry for the shift mode matched nothing, because sign-off does not search that mode, and was removed.
The registers run raised ``scan_en`` through the power-on reset. In the stitched netlist every flip-flop then shifts,
so the reset synchronizers held chain data and ``cir_ready`` was high in reset. The run now holds ``scan_en`` at 0, as
the specification requires in function. The kit's via rule from M7 to M8 gives no M7 enclosure, so every V7 column of
the supply stacks ended flush with its M7 shape. The power grid now adds an M7 pad 11 nm longer at each end.

Run 2 failed on slew::

    FAIL electrical slew/func/SS: 10 pins over, worst rebuffer637/A 0.3428 ns against 0.32 ns

The ``scan_en`` tree is constant under case analysis in function, so the layout tool's repair left it alone after the
tree and routing, while sign-off still judges its slew. The case analysis is now lifted around the limit repair of the
clock tree and global route stages, which added 7 buffers.

.. list-table:: Run 3
   :header-rows: 1

   * - figure
     - value
   * - verdict
     - SIGNOFF PASS (28 checks passed; antenna, frozen, rebuilt, levels and faults not applicable)
   * - setup slack, func, SS
     - +32.4 ps
   * - hold slack, FF
     - +7.2 ps
   * - setup slack, shift, SS
     - +787 ps
   * - clock skew, latency, slew
     - 31.3 ps, 270 ps, 34.5 ps
   * - port skew
     - 10.1 ps
   * - DRC markers beyond a stock block's
     - 0 (on 60 of 300 windows)
   * - router violations
     - 0
   * - power on the workload
     - 54.6 mW
   * - static drop
     - 0.54% (3.8 mV)
   * - coverage
     - 99.6% of lines, 98.5% of branches
   * - mutants caught
     - 100%, and 100% in control logic
   * - placed cells
     - 53,785

Sign-off's ``utilisation_pct`` reads 74.8% because it counts only the row area as the core, which leaves out the macro
strip. The specification's utilization over the whole core is 51.7%.

DRC ran on 60 of the die's 300 windows, as the command does for a die of this size.
