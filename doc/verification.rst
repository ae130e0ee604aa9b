Verification
============

The block is verified against the bit-exact Python model. The model writes the stimulus and the expected report words
of each case into ``tests/cases/``, and the self-checking testbench, written from the interface specification, streams
them through the RTL or a netlist and compares every word and handshake. Sign-off runs the testbench in Verilator on
the RTL, on the synthesized netlist and on the routed netlist, and measures coverage and mutants on it.

Model
-----

The model tests (``tests/test_model_*.py``) check the model's functions against hand-computed values, including the
phase unwrapping of a square array at u = v = 0.6, and check that the committed cases are what the generator writes.
The first-path tests take the example of Path detection, a crossing at tap 2w with its candidate at 2w+1, a crossing
that is itself a candidate, crossings at both ends of the profile, no tap above the threshold (and one tap equal to
it), more than three candidates after the crossing, with ties, a ripple after the first peak, and the pair of
frames in which one step of one tap moves the crossing. The accuracy test holds the model to the bound of
the specification: 1.0 degree RMS of azimuth and elevation at 30 dB with calibration applied and removed, and more
than that without calibration. A single path is held to it both on entry 0, its crossing, and on the entry of its
peak.

The ``edges`` case also holds eleven noiseless first-path frames. Their aligned powers have an exact shape after the
offsets, and their threshold is set by one sample that no aligned tap reads, so the generator checks each frame's
threshold, aligned powers and entries in the model before it writes the case. One more frame has no path. Its samples
are all -16 - 16j, and every aligned tap that an offset cuts short sits exactly at the threshold, so a read beyond
the profile that is not zero would cross it.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - twelve back-to-back frames without back-pressure; prints ``FIGURE measurement_cycles`` and
       ``FIGURE report_latency_cycles`` and fails above 512 and 600
   * - ``stalls``
     - random ingest gaps and report stalls, ring reads during traffic
   * - ``backpressure``
     - ``rpt_ready`` low for 1,500 cycles while the stream goes on, an apply during the next measurement; no loss and
       ``cir_ready`` falls
   * - ``config_mid``
     - an apply in the middle of a measurement, then back-to-back measurements on the new set
   * - ``reset_core``
     - ``rst_n`` alone at its minimum length in mid-traffic and swept over a frame start and report words, with an
       access in the first cycle it allows
   * - ``reset_ring``
     - ``ring_rst_n`` alone at its minimum length, in an access and in a handshake
   * - ``reset_both``
     - both resets at their minimum lengths, together, in mid-traffic
   * - ``handshake_sweep``
     - each reset at each cycle of the configuration handshake; old or new set, never a mix, and the next apply lands;
       two applies 20 ring cycles apart
   * - ``framing``
     - short, long and partial frames and the recovery after them
   * - ``edges``
     - offsets at their limits, paths at taps 0, 1, 510 and 511, no path, full scale, and directed first paths (the
       example of Path detection, lobes rising from an odd and an even crossing, a crossing at 2w with its peak at
       2w+1, crossings that are their own peak, a ripple after the first peak, the one-step pair, crossings at taps 0
       and 511), and taps cut short by the offsets at exactly the threshold
   * - ``registers``
     - every address, every register and bit, foreign and finished headers, deferral, refusal and write-1-to-clear
   * - ``corners``
     - reads past both ends of the profile, weak paths, odd geometry and calibration values, the 256-tap noise window,
       clamped directions and a saturated residual

Every run checks that no transfer completes on an interface while its domain is in reset, that ``rpt_valid`` and
``rpt_data`` hold until taken, and that the ring passes every word one ring cycle later. The design itself asserts that
no port handshake completes while its logic reset is high.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - seen failing on
   * - scan shift through all 24 chains of the routed netlist, length and polarity against the stitching record
     - ``scan-sim``
     - a chain cut at one stage (``scan-sim-fault``)
   * - four-state reset run: no control output unknown after both resets from an unknown start
     - ``reset-sim``
     - a copy without the reset of ``rpt_last`` (``reset-sim-fault``)
   * - the RTL's own checks from eight random start states, in the workload and the reset of both domains: none may fire
     - ``random-start``
     - a search that stays busy and an ingest port ready in reset (``random-start-fault``)
   * - the three technology rules on the routed DEF, SLVT share and utilization
     - ``check-rules``
     - a damaged routed DEF (``check-tests``)
   * - floorplan and scan targets on the placed design: the frozen die and core, utilization, macro strip, pin order
       and sides, macro orientation, clock pin layers, chains
     - ``check-layout``
     - a damaged placed DEF (``check-tests``)
   * - reserved tracks free and the M9 supply pins clear of obstructions in the hand-off LEF
     - ``check-views-lef``
     - a damaged LEF and the tool's unedited abstract (``check-views-lef-fault``)
   * - every port's setup and hold requirement and clock-to-output delay at SS and FF, from the hand-off Liberty
       model and from the flat routed netlist with its parasitics, within 5 ps. The setup of ``rst_n`` and
       ``ring_rst_n`` is bounded by ``set_max_delay -ignore_clock_latency``, which a Liberty model cannot carry, so it
       is not compared and the check prints its flat limit instead. Any other port whose setup a ``set_max_delay``
       bounds fails.
     - ``check-views-timing``
     - an SS model with 20 ps more on the setup of ``cir_valid`` and the clock-to-output delay of ``rpt_valid``, and
       the resets left out of the list of reset ports (``check-views-timing-fault``)
   * - insertion delay, skew and SRAM clock offset at SS and FF in both modes
     - ``clock-figures``
     - not applicable (a measurement)

Not run
-------

- ``scan_out`` is not compared by the functional testbench, since stitching rewires it in the netlist. The scan shift
  run covers it.
- A write of 1 to ``write_refused`` in the same cycle as a refused write cannot be produced from the ports and is not
  tested.
- The clock figures script cannot time the registers behind clock gates in shift mode, since the timer gives them no
  edge with ``scan_en`` at 1. Sign-off times them.
