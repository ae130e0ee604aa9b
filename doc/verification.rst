Verification
============

The block is verified against the bit-exact Python model. The model writes the stimulus and the expected report words
of each case into ``tests/cases/``, and the self-checking testbench, written from the interface specification, streams
them through the RTL or a netlist and compares every word and handshake. Sign-off runs the testbench in Verilator on
the RTL, on the synthesized netlist and on the routed netlist, and measures coverage and mutants on it.

Release 1.2 is a new layout of release 1.1's RTL, and is verified on release 1.1's patched copy (``make eco-src``)
with release 1.1's model, cases and testbench. The testbench and its patch (``eco/tb.patch``) are unchanged, and
sign-off's lock check holds them equal to release 1.1's. What changes is the layout, so the own checks below run on
release 1.2's layout, and the hold, skew and chain checks among them are new or widened for it.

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
     - an apply in the middle of a measurement, then back-to-back measurements on the new set, whose calibration
       weights lie just above a step of their shift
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
     - short, long and partial frames and the recovery after them, and in a first round without gaps a one-tap frame
       right behind a good frame with a tap waiting behind it
   * - ``edges``
     - offsets at their limits, paths at taps 0, 1, 510 and 511, no path, full scale, and directed first paths (the
       example of Path detection, lobes rising from an odd and an even crossing, a crossing at 2w with its peak at
       2w+1, crossings that are their own peak, a ripple after the first peak, the one-step pair, crossings at taps 0
       and 511), and taps cut short by the offsets at exactly the threshold
   * - ``registers``
     - every address, every register and bit, foreign and finished headers, deferral, refusal and write-1-to-clear,
       and a frame after the writes to the read-only registers (ID with bit 0 set among them) on the set applied
       before them
   * - ``corners``
     - reads past both ends of the profile, weak paths, odd geometry and calibration values, the 256-tap noise window,
       clamped directions and a saturated residual, then eight frames under calibration at 2.75 times unity, whose
       calibrated terms reach the top of the CORDIC's range

Every run checks that no transfer completes on an interface while its domain is in reset, that ``rpt_valid`` and
``rpt_data`` hold until taken, and that the ring passes every word one ring cycle later. The design itself asserts that
no port handshake completes while its logic reset is high.

Mutant draws
------------

Sign-off draws its mutants at its default seed. We also ran the check at seeds 2 and 3 (``--seed``). Both passed
their bars but left survivors. Each survivor that shows at the ports now has a test that catches it. The other six
change no port by reading of the RTL, so no test can catch them, and we tried to prove each by sequential equivalence
(``make proofs``). Three are proved and three stay undecided, and the RTL is left as it is.

A proof compares the frozen RTL with a copy in which a small sed recipe in ``tests/proofs`` makes the mutant's change,
at the exact place that the sign-off's ``mutants.csv`` names. The two copies form a miter at the smallest set of units
that contains the unit reading the changed signal (``tests/proofs/cuts.sv``):

- Both copies start from zeros, and every input of the cut is free in every cycle, which is stronger than the block
  needs. The reset is free too, except where a verdict says otherwise, and ``scan_en`` is held at 0.
- Each clock gate becomes an enable of the flip-flops behind it, which is exact without delays, since the gate's
  latch passes the enable of the cycle before the edge.
- Registers wider than six bits that the mutant does not change are cut. Both copies read one free value in their
  place, and the miter compares the registers themselves, so their agreement is proved and not assumed. The CORDIC's
  valid and tag arrays and the covariance's slot delay line carry control and are never cut.
- A register pair whose next state comes from identical logic over shared signals is kept once.
- Where the proof needs an invariant, ``tests/proofs/lemmas.sv`` states it and the run proves it with the miter.

SymbiYosys proves each miter with ABC's PDR, and z3 replays every counterexample. Each setup, invariants included, is
also run on a copy with ``angle_valid`` held at 0, which must fail. ``make proofs`` fails if a proof is not proved or
a failing run does not fail, and it lists the undecided mutants. The proofs of release 1.0's mutants take about 90
seconds on four threads.

The equivalence tool of the flow (see ``tools/README.rst``) pairs registers by name. On the solver with ``fit_valid``
stuck at 1 it reported a difference three cycles after reset at the solver's angle registers, which have no reset,
with hundreds of registers left without a partner. The proofs therefore use Yosys and SymbiYosys.

.. list-table::
   :header-rows: 1

   * - seed
     - mutant
     - verdict
   * - 2
     - reset of ``u_ctrl.g_bank[0].u_stats_gate`` stuck at 1 (``aoa_clock_gate.sv:13``). The name is an alias of the
       core reset, and the change lands on the enable of ``u_angle_solver.u_clock_gate``, which it holds open.
     - undecided. Every solver register then loads while the solver is idle. The outputs agree only if no start and
       no covariance result comes while the solver is idle, which the controller, the search and the covariance
       ensure. With the solver's inputs free, a covariance result in an idle cycle is taken by the mutant alone, so
       the proof needs the core from ingest to report. A miter of that core with its data cut was too large for the
       prover, which gave no verdict in 20 minutes even on a mutant that changes the report at once.
   * - 2
     - ``access_address[0]`` stuck at 1 in the ``APPLY`` match (``aoa_ring_node.sv:116``), so a write to ``ID`` with
       bit 0 set applies
     - caught by ``registers``, by the frame after the writes to the read-only registers
   * - 2
     - condition of the clear of ``R_00`` inverted (``aoa_covariance.sv:433``), so the sum is cleared in every cycle
       without a product
     - proved (``r00_clear_inverted``) with the covariance and the solver, the reset free, and the invariants of
       ``proof_r00_lemmas``: the ten products of an entry reach the accumulators in consecutive cycles from the
       first, so the sums of both copies agree whenever a later product is added and when the solver takes them
   * - 2
     - bit 4 of the partial sum of ``wi`` stuck at 0 (``aoa_angle_solver.sv:170``), which lowers ``wi`` by one where
       its numerator lies less than 16 above a multiple of 1024
     - caught by ``config_mid``, whose set B has its weights with antenna 0 on such a step
   * - 2
     - ``~last_taken`` stuck at 1 in ``other_free`` (``aoa_ctrl.sv:55``), so ``cir_ready`` stays high for one cycle
       after a one-tap frame that follows a last tap, and a tap is taken for a held bank
     - caught by ``framing``, in its first round without gaps
   * - 3
     - bit 17 of x at iteration 12 stuck at 0 where y is negative (``aoa_cordic.sv:111``), which shows only for
       calibrated terms above about 80,000
     - caught by ``corners``, in the frames under full-scale calibration
   * - 3
     - ``angle_valid`` inverted (``aoa_angle_solver.sv:722``), so the report's entry registers load in every cycle but
       the one after an elevation result
     - undecided. The entry of each result is loaded one cycle late, and a word formed in that cycle would differ.
       Words start no earlier only because the solver is started once per measurement, while it is idle. With a
       free start, a result still in the CORDIC can end a measurement at once, so the proof needs the core, as for
       the solver's clock gate above.
   * - 3
     - ``elevation_done`` stuck at 1 as the load condition of the angles (``aoa_angle_solver.sv:713``)
     - proved (``angles_load_always``) with the solver and the report, from the reset with the reset low after it. A
       later core reset is not covered. While it is high, the report's entry registers take the solver's angles,
       which the mutant changes in every cycle, and the run with the reset free (``angles_load_always_reset_free``)
       fails on them. The next measurement loads every entry that its words read before they are formed, but that
       spans the search and the covariance and is not proved.
   * - 3
     - ``fit_valid`` stuck at 1 as the condition of the u and v sums (``aoa_angle_solver.sv:449``)
     - proved (``fit_valid_stuck``) with the solver alone, the reset free, and the invariants of ``proof_fit_lemmas``:
       the six cross terms of an entry reach the fit in consecutive cycles from position 0
   * - 3
     - covariance ``busy`` stuck at 1 (``aoa_covariance.sv:127``), so its clock gate stays open
     - undecided. The covariance then loads its operands and products while idle. The outputs agree only if no start
       comes while it is busy, which its own ``start_when_idle`` check watches in every bench run but which only the
       controller and the search ensure, so the proof needs the core, as for the solver's clock gate above. A proof
       of the ``start_when_idle`` checks of the covariance and the solver on one copy of that core gave no verdict in
       20 minutes either.

.. list-table:: Mutant check after the new tests
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - survivors
   * - default
     - 30 of 30
     - 20 of 20
     - none
   * - seed 2
     - 28 of 30
     - 20 of 20
     - the solver's clock gate and the clear of ``R_00``
   * - seed 3
     - 30 of 30, one set aside by rule
     - 16 of 20
     - the four of control logic above

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - seen failing on
   * - scan shift through all 24 chains of the final netlist, length and polarity against the second stitch's chain
       record (``reports/scan_chains_cts.tsv``)
     - ``scan-sim``
     - the final netlist with stage 200 of chain 5 fed from the scan input of the stage before it, so that chain must
       come out one stage short and of the other polarity, and no other chain may fail (``scan-sim-fault``)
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
       and sides, macro orientation, clock pin layers, and the chains of the first stitch's record
       (``reports/scan_chains.tsv``)
     - ``check-layout``
     - a damaged placed DEF (``check-tests``)
   * - the same targets on the routed DEF, with the second stitch's chain record and release 1.2's sign-off
       configuration: every chain runs from its ``scan_in`` to its ``scan_out`` through buffers and inverters alone,
       in one clock domain, on its planned ports, within ``SCAN_MAX_LENGTH``, and ends on no synchronizer's first
       stage, and every scan flip-flop is on a chain
     - ``check-layout-final``
     - no fault run of its own. The script is seen failing on the damaged placed DEF (``check-tests``), which damages
       no chain
   * - hold repair cells in the netlist of every stage from the repair behind the tree to the final one, by the end
       that each string leads to, with lockup latches beside them. It fails when the final netlist is over
       ``HOLD_CELLS_MAX`` cells in all or ``HOLD_SCAN_MAX`` leading to scan inputs.
     - ``hold-cells``
     - the final netlist with one more buffer, named as the hold repair names its cells, in front of each of the first
       ``HOLD_CELLS_MAX`` scan inputs, which must fail both bounds, and the final netlist with one hold cell turned to a
       master that no LEF describes, which must fail as unreadable (``hold-cells-fault``)
   * - fall of each end's hold slack at SS and FF from the estimate of the repair behind the tree to the routed
       extraction, over the ends under ``HOLD_NEAR`` after routing. It fails when the worst fall is over
       ``CTS_HOLD_MARGIN - ECO_HOLD_MARGIN``, the part of the margin kept for it.
     - ``hold-drop``
     - the same comparison with no fall allowed (``hold-drop-fault``)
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
   * - insertion delay and skew of every register at SS, TT and FF in both modes, the arrival of each gated branch of
       ``clk``, and the SRAM clock offsets against their window at SS and FF. It fails on a register without a clock
       arrival, an SRAM clock outside the window, or a skew of ``clk`` over all registers above ``CLK_SKEW_MAX_SS`` at
       SS in function mode.
     - ``clock-figures``
     - a shift session at SS on a DEF with the solver's clock gate cut from the clock, with the covariance gate's
       enable held at 1 by the constraints and the window's late end narrowed to 100 ps, which must fail on all
       three, and a function session at SS on the routed layout with the skew bound lowered to 5 ps, which must fail
       on the skew (``clock-figures-fault``)

The fault runs are part of ``make check-tests``, which CI and ``make signoff`` run, and CI also runs
``check-layout-final`` on the routed layout. On layout-3 the hold cell count, the hold fall and the skew of ``clk``
kept to their bounds, the layout check on the routed DEF with the second stitch's record passed, the rule check found
no fault, the scan shift passed through all 24 chains, and every fault run failed as it must. The release record
(runs/release_3.rst) gives these results and the sign-off runs of that layout.

Release 1.1
-----------

The ``NOISE`` register of release 1.1 is verified on the patched copy (``make eco-src``) by the same means, against
the model and the interface specification. Main no longer holds the functional ECO, so the checks of its layout below
(``eco-equivalence``, ``eco-checks``, ``eco-check-rules``, ``eco-check-layout``) run from release 1.1's commit through
``make release RELEASE=1.1``, which runs that commit's own ``make signoff``.

- Model. ``tests/test_model_noise.py`` checks the noise code against the formula at ``noise_sum`` 0 and at its
  maximum (145), at each noise window, at small and large floors, the worked example of the specification with exact
  energies and on random frames, and the table of the bias at small floors. ``tests/test_model_cases.py`` checks that
  release 1.0's cases are unchanged and that ``eco/cases.patch`` is what the generator writes. Each new test was seen
  to fail on a damaged copy of the model or of the patch.
- Cases. ``eco/cases.patch`` adds a ``noise.txt`` of each frame's expected code to every case, and the case ``noise``:
  a small floor (standard deviation 8, code 0x33), a short frame, a large floor (code 135), the worked example's lobe
  and single-tap path (code 73), three ordinary frames, and two frames under a 256-tap window whose two halves hold
  different floors, so that a wrong window shows.
- Testbench. No run was added. Every run checks ``NOISE`` at the end of its stream against the last good frame, and
  every read of ``NOISE`` and ``FRAMES`` in between against the values that the core has held, with the two from one
  status transfer agreeing. The bench also forms each frame's code from the taps and checks ``noise.txt`` with it.
  ``framing`` streams the case ``noise`` frame by frame with reads on both alignments of the status transfer.
  ``reset_core`` and ``reset_ring`` add eight resets of minimum length each in mid-traffic, with a read in the first
  ring cycle after each, and ``reset_both`` both resets together. ``registers`` reads the reset value and writes to
  the read-only register. The workload still gives 512 cycles a measurement and a latency of 432 cycles.
- Seen failing: the bench failed on a copy with the sequence number's bits reversed in the ring's read (every run), and
  on a copy in which bad frames update ``NOISE`` (``framing``, ``reset_core`` and ``reset_both``).
- Coverage and mutants on the patched copy: 99.6% of lines and 98.6% of branches, and 30 of 30 and 20 of 20 mutants
  at sign-off's default draw, with no survivor. One mutant fell in the new logic, the update condition of ``NOISE``
  held at 0, and ``config_mid`` caught it. Other seeds were not drawn on the patched copy.
- Equivalence. ``make eco-equivalence`` proves the changed layout's netlist equal to the patched RTL as synthesis read
  it, register by register, with ``scan_en`` held at 0, in the CI and the ``make signoff`` of release 1.1's commit. On
  main, ``make equivalence`` proves release 1.2's placed netlist equal to the same patched RTL.
- Own checks on the changed layout (``make eco-checks``, ``eco-check-rules``, ``eco-check-layout``): the three rules,
  the layout check with one clock domain a chain, the clock figures, the scan shift through all 24 chains with the
  ECO's chain record and its fault run, the four-state reset run, the random starts and their fault runs, and the
  slack of both layouts in both modes at SS and FF (``mode_slack.txt``). The views of the changed layout are built and
  checked as release 1.0's are.
- Rebuild. Run rebuild-5 ran ``make release RELEASE=1.1`` on 8 threads in 45 min 13 s. Both routed DEFs came out as
  released, release 1.0's configuration gave SIGNOFF PASS with 28 checks passed, and release 1.1's gave SIGNOFF PASS
  with 29. Lock, antenna, rebuilt, levels and faults were not applicable in both, and frozen in release 1.0's as well.
  The lock is not applicable there because the release checkout has no locked files beside it, and it is compared in
  main.

Release 1.3
-----------

Release 1.3 keeps release 1.2's source, testbench and checks, and adds checks of the spare cells:

- Stage checks. Every stage check from the spare stage on compares the spares with the spare stage's record and fails on a
  spare gone, changed, moved out of its fixed status or dont_touch, or wired in, and on a count of unused spares by
  wiring that differs from the record. In spares-5 each of the eight stages with a stage check, from the spare stage
  to global routing, found all 1,974, and the spare check found them on the final layout.
- ``make spare-check`` on the final DEF and netlist: states by wiring, FIXED status, the reach bounds and the cost.
  Its fault run (``make spare-check-fault``) wires ``spare_c00_dff0`` into a copy of the netlist as a register off
  every chain and must fail with "used spare flip-flop spare_c00_dff0 is on no scan chain". The scan table of the shift
  simulation also fails on that copy, since it counts a used spare as a flip-flop that must be on a chain.
- The layout check, the clock figures, the scan table and the stage checks leave unused spares out by wiring and
  print how many. Each was run on release 1.3's layout. The clock figures' fault run cuts the solver's gate from the
  tree and must still find its registers unclocked, which it did only after the spare rule was changed to look the
  cell up through the timer (a first version stopped on the escaped names of those registers).
- Equivalence of the placed netlist, with its 1,974 spares, with release 1.1's patched RTL passed, and sign-off's
  structure, equivalence, crossings, gate simulation and LVS checks read the spares with no entry.

Release 1.4
-----------

Release 1.4 puts ``long_frame`` into bit 0 of frame-error words and adds ``REVISION`` at 0x06, as a metal-only change
on release 1.3's layout. It is verified on a patched copy of its own (``make eco14-src``), in which release 1.4's RTL,
testbench and case patches follow release 1.1's, against ``signoff/aoa_1_4.toml``.

Model and cases
~~~~~~~~~~~~~~~

The model's report functions take a release. From release 1.4 on, a frame of more than 512 taps gives error words with
bit 0 at 1, and ``revision_register`` gives 1. Earlier releases keep their words, so release 1.0's cases and
``eco/cases.patch`` are still what the generator writes.

``make eco14-cases`` runs ``gen_cases.py --release 1.4`` on release 1.1's patched cases and writes
``eco/cases_1_4.patch``. It rewrites every expectation file whose words change under release 1.4, which is only
``framing/expect.txt`` (the four words of its 700-tap frame), and adds the case ``frame_kinds``. That case runs on the
reset configuration, so a core reset changes none of its expected words, and its frames take banks 0 and 1 in turn
from a reset:

.. list-table::
   :header-rows: 1

   * - frames
     - taps
     - purpose
   * - 0, 3, 11, 14
     - 512
     - good frames among the others
   * - 1, 2
     - 513, 700
     - long frames in bank 1 and bank 0, the first as short as a long frame can be
   * - 4, 5
     - 511, 300
     - short frames in bank 0 and bank 1, the first as long as a short frame can be
   * - 6 to 8
     - 1
     - one-tap frames back to back
   * - 9, 10
     - 1,100, 1
     - a one-tap frame on each side of a long frame
   * - 12, 13
     - 600, 514
     - long frames back to back

The new model tests check the bit at 1, 300, 511, 513, 514, 700 and 1,100 taps under every release, good frames
unchanged, ``REVISION`` by release, that ``eco/cases_1_4.patch`` is current, that every case of the release 1.4 copy
replays under release 1.4, that only long frames' words change from release 1.1 and only in bit 0, and what
``frame_kinds`` covers. They failed on a model that flags a 511-tap frame as long and on a patch with one word's bit 0
cleared. The model tests run with ``python3 -m unittest discover -s tests -p 'test_model_*.py'``, and all 74 pass.

Testbench patch
~~~~~~~~~~~~~~~

``eco/tb_1_4.patch`` changes exactly two locked expectations, and a comment names each where it is changed:

.. list-table::
   :header-rows: 1

   * - check
     - up to release 1.3
     - release 1.4
   * - 0x06 in both sweeps of all 256 addresses in ``registers``, before and after the writes of ones
     - reads 0, an unused address
     - reads 1 (``REVISION``)
   * - frame-error words predicted for a partial frame after a core reset
     - bits 55:0 at 0
     - bit 0 at 1 when more than 512 taps of the frame followed the reset

Words of whole frames come from the cases, so ``framing`` meets the new rule through its rewritten expectations. The
case folder moves to ``build/eco14/src/tests/cases/``. The rest of the patch only adds.

The bench already has sign-off's limit of twelve runs, so each new test runs after a locked one in the same run, named
by ``+then=NAME`` in ``eco/design_1_4.json``:

.. list-table::
   :header-rows: 1

   * - run
     - what the added test covers
   * - ``+test=framing +then=frame_kinds``
     - ``frame_kinds`` once without gaps and with ``rpt_ready`` high, then twice with ingest gaps and random report
       stalls. It fails if no word with ``long_frame`` arrives.
   * - ``+test=reset_core +seed=3 +then=long_frame_resets``
     - core resets of minimum length at taps 40 and 520 of the 1,100-tap frame and at taps 60 and 300 of the 700-tap
       frame. They leave partial frames of 1,056, 636, 576 and 396 taps, and the bench requires three long ones.
   * - ``+test=registers +then=revision``
     - ``REVISION`` and 0x07 read back to back beside ``ID`` and ``THRESHOLD``, with and without idle words inside
       the accesses; writes of 0x0000, 0xFFFE, 0xFFFF and 0x0001 to both; 254 accesses at 0x06 for other nodes,
       finished or without an operation, whose data words must pass unchanged with bit 0 at 0 and at 1; two ring
       resets in mid-access, each followed by a read of ``REVISION`` in the first access that the node accepts

Results
~~~~~~~

Sign-off ran ``lock,design,bench,coverage,mutants`` on the patched copy with release 1.4's RTL patch:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``design``
     - pass, 12 runs
   * - ``bench``
     - pass, all twelve runs, 1.35 s of simulation; the workload still gives 512 cycles a measurement and a latency of
       432 cycles
   * - ``coverage``
     - pass, 99.6% of lines and 98.6% of branches. The points left are release 1.1's, and none is in new code.
   * - ``mutants``
     - pass, 30 of 30 and 20 of 20 at the default draw, with no survivor. No mutant fell in the new logic.
   * - ``lock``
     - not applicable in that run, which found no locked copy beside the checkout. ``signoff lock`` against the
       locked files passed, with all seven unchanged.

We ran the patched bench once on release 1.1's RTL, which reads 0 at 0x06 and leaves bit 0 at 0. Nine runs passed
and three failed, each only on release 1.4's checks:

.. list-table::
   :header-rows: 1

   * - run
     - checks that fired
   * - ``framing`` then ``frame_kinds``
     - 72 word mismatches such as ``planned frame 3 word 0 is 4300000000000000, expected 4300000000000001``, on the
       700-tap frames of ``framing`` and every long frame of ``frame_kinds``, and the check that some word carries
       ``long_frame``
   * - ``reset_core`` then ``long_frame_resets``
     - 12 word mismatches, the four words of each of the three long partial frames
   * - ``registers`` then ``revision``
     - 35 errors: ``REVISION reads 0000, expected 0001`` in both sweeps, the back-to-back reads, after each write,
       after the accesses for other nodes and in the first access after each ring reset, and the long frames of
       ``frame_kinds``

Sign-off's mutant check at seeds 2 and 3 also passed its bars on the patched copy. Its survivors are the six of the
extra draws on release 1.0 listed above and, at seed 2, the capture condition of ``stat_snapshot`` inverted
(``aoa_config_cdc.sv:245``), which is release 1.1's logic. None lies in release 1.4's logic.

Since no draw reached the new logic, we mutated each of its lines in a trial copy of the patched RTL and ran all twelve
runs on each mutant: stuck at 0, stuck at 1 and inverted for each stage of the flag, each bank's copy, the report's
register and the word's bit, the processing bank's select inverted, loads on every cycle, the ``REVISION`` decode stuck
and on 0x07, 0x02 or 0x46, and revisions 0, 3 and 9. The runs caught 28 of the 30. Every mutant of the flag failed
the runs that stream ``frame_kinds``, and all but those of bank 1's copy failed ``long_frame_resets`` too. Every
mutant of the decode and the revision value failed ``revision``, and the two that also change other reads (the decode
stuck at 1 and on 0x02) failed every run. The two others change no output:
``frame_long`` loaded on every cycle and ``push_long`` loaded on every cycle. The bank copy reads ``frame_long`` only on
the edge after the frame register's own load, and ``push_long`` is read while the processing bank and its copy are
held, so both still give the value of their load.

Release 1.4 layout
~~~~~~~~~~~~~~~~~~

Sign-off's whole run on release 1.4's layout (signoff-10) passed its bench, gate simulation (24 runs on the
synthesized and the final netlist), equivalence of the final netlist with the patched RTL's synthesis, and the rtl
check against the patched RTL. On that layout the project's own checks ran with the 27 used spares counted as
functional cells (checks-1): the stage checks of the final stage, the layout check with the new chain record, the
rules, the clock figures, slack by mode, the hold cells, the spare check with its bounds as figures, the scan shift
through all 24 chains, the four-state reset bench and the random starts on release 1.4's source, the net check and
the mask comparison, and the fault run of each. The hold fall from estimate to extraction is a check of release 1.3's
repair behind the tree, which release 1.4 does not run again, so it runs on release 1.3's layout.

Release 1.5
-----------

Release 1.5 is release 1.4's function on a new layout with ``clk`` at 0.833 ns. Its source is a patched copy of its
own (``make eco15-src``), in which ``eco/rtl_1_5.patch``, ``eco/tb_1_5.patch`` and ``eco/cases_1_5.patch`` follow
release 1.4's patches, and ``signoff/aoa_1_5.toml`` runs the bench on that copy with ``+period_ns=0.833`` in every
run. The RTL patch changes only the value of ``REVISION``, so every latency in cycles is release 1.4's.

Model and cases
~~~~~~~~~~~~~~~

The model reads ``REVISION`` by release. Release 1.5 gives 0x0110 (function level 1 in bits 11:8, layout revision 1
in bits 7:4, metal revision 0 in bits 3:0), release 1.4 still 0x0001, and the report words of release 1.5 are
release 1.4's. ``make eco15-cases`` runs ``gen_cases.py --release 1.5`` on release 1.4's patched cases, checks that
every expectation there replays under release 1.5 unchanged, and writes ``eco/cases_1_5.patch``, which only adds
three cases:

.. list-table::
   :header-rows: 1

   * - case
     - frames
     - purpose
   * - ``ties``
     - 4, noiseless, on the offsets of ``edges``
     - equal aligned powers at taps 2w and 2w+1 of one pair, at tap 2w+1 and tap 2w+2 of the next pair, at the
       crossing and its neighbour at both parities, plateaus of three taps, and equal later candidates with a
       fourth equal one that must not displace the third. The generator checks each frame's threshold, powers and
       entries in the model before it writes the case.
   * - ``pipeline``
     - 4, under set A and set B, with words under both
     - set B differs from set A in the threshold, every offset, every calibration weight and the geometry, and the
       generator refuses a frame with a valid word that both sets share
   * - ``reset_tail``
     - 700 and 1,100 taps, each followed by its last 512 taps as a frame of its own, and a good frame
     - the words of the 512 taps that follow a core reset at tap 188 or 588, on the reset configuration

The new model tests check ``REVISION`` by release, that release 1.5's words are release 1.4's, that
``eco/cases_1_5.patch`` is current and adds only the three cases, that they replay under release 1.5, the tie
entries, the differences between the two sets and the tails of ``reset_tail``. The model tests run with ``python3
-m pytest tests/test_model_*.py`` (or ``unittest``), and all 81 pass. The test of an unknown release now asks for
1.6.

Testbench patch
~~~~~~~~~~~~~~~

``eco/tb_1_5.patch`` changes exactly one locked expectation, named in a comment where it is changed:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.4
     - release 1.5
   * - ``REVISION_VALUE``, read at 0x06 in both sweeps of ``registers`` and in every read of ``revision``
     - 0x0001
     - 0x0110

The case folder moves to ``build/eco15/src/tests/cases/``. The rest of the patch only adds four tests, each run
after a locked test through ``+then=`` in ``eco/design_1_5.json``, since the bench already has twelve runs:

.. list-table::
   :header-rows: 1

   * - run
     - what the added test covers
   * - ``+test=edges +then=edges_streamed``
     - the frames of ``edges`` with a path at taps 0 to 2 and those with one at taps 509 to 511, back to back in
       both orders, and each frame with a path at the last taps followed by each frame without a path, 36 frames
       without a gap and with ``rpt_ready`` high. The offsets are at their limits (-32 and 31), so both the search
       window and the covariance's five-tap window reach past both ends while the other bank is written.
   * - ``+test=corners +seed=12 +then=ties``
     - ``ties`` once back to back and twice with ingest gaps and report stalls
   * - ``+test=config_mid +then=config_pipeline``
     - eight applies on ``pipeline``, alternating the sets, each sent 150 to 570 cycles after the last tap of
       measurement k, so that the core loads the new set while k is searched, accumulated or solved. k+1 is held
       until the latest cycle at which the load can land and then streams at once. k must give the old set's words
       and k+1 and k+2 the new set's, and the bench requires that k+1 started before the last word of k in at least
       half of the trials (four of eight at a latency of 432 cycles; more if the latency grows).
   * - ``+test=reset_both +seed=5 +then=reset_512``
     - core resets of minimum length after exactly 188 taps of the 700-tap frame, 588 taps of the 1,100-tap frame
       and 300 taps of a good frame, each followed by exactly 512 taps with ``cir_last`` on the last, which must
       give the model's valid words of those taps, then resets that leave 511 and 513 taps, which must give
       frame-error words with ``long_frame`` at 0 and 1. The driver stops with no tap on the port and steps to the
       exact tap, and the words of earlier frames are taken first, so no word goes unchecked.

The tests do not depend on the latency from the last tap to the last word, except through the count of trials in
which k+1 overlaps k, which can only rise if a stage is added. Their waits are bounded by the bench's own limits
(40,000 cycles for a frame to start or finish, 5,000 for words to drain).

Results
~~~~~~~

Sign-off ran ``lock,design,bench,coverage,mutants`` on the patched copy (``build/signoff_ver``) and the mutant check
again at seeds 2 and 3:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``design``
     - pass, 12 runs
   * - ``bench``
     - pass, all twelve runs, 1.91 s of simulation. The workload gives 512 cycles a measurement and a latency of 432
       cycles at 0.833 ns.
   * - ``coverage``
     - pass, 99.6% of lines (1,102 of 1,106) and 98.6% of branches (424 of 430), the points of release 1.1 as before
   * - ``mutants``, default draw
     - pass, 30 of 30 and 20 of 20, with one more control mutant proved equivalent by sign-off and replaced
   * - ``mutants``, seed 2
     - pass, 28 of 30 (two more proved equivalent) and 19 of 20
   * - ``mutants``, seed 3
     - pass, 30 of 30 (one set aside) and 16 of 20
   * - ``lock``
     - not applicable in those runs, which found no locked copy beside the checkout. ``signoff lock`` in a copy of
       the commit with the locked files beside it passed, with none of the eight changed.

The survivors are release 1.4's: at seed 2 the solver's clock gate held open through the alias of the core reset,
the clear of ``R_00`` inverted (proved) and the capture condition of ``stat_snapshot`` inverted, and at seed 3
``angle_valid`` inverted, ``elevation_done`` stuck at 1 (proved), ``fit_valid`` stuck at 1 (proved) and the
covariance's ``busy`` stuck at 1. None lies in release 1.4's or release 1.5's logic, and no draw reached the
``REVISION`` change.

The two hand-made mutants of release 1.4 that no run catches are proved equivalent on release 1.5's source by
``make proofs`` (``frame_long_always`` and ``push_long_always``). Their miter holds ingest, control and report
(``tests/proofs/cuts_1_5.sv``), with every input free, the reset free, and search, covariance and solver standing as
one unit that gives ``search_done`` once after each ``search_start`` and then ``solver_done`` once, each after any
delay. That is the one assumption. Without it the first proof failed, on a ``solver_done`` with no measurement
started. The second first failed on a reset that meets ``error_push``, which leaves ``push_error`` set and lets the
report rows load the mutant's ``push_long`` while the reset is high. No such row is read before it is written again,
and the proof keeps the rows whole to show it.

.. list-table::
   :header-rows: 1

   * - proof
     - verdict
   * - ``frame_long_always``: ``frame_long`` loaded on every cycle
     - proved, in 5 s
   * - ``push_long_always``: ``push_long`` loaded on every cycle
     - proved, in 1,623 s on a loaded machine, under a limit of 3,600 s
   * - ``ingest_report_frame_long_inverted``, ``ingest_report_push_long_inverted``: the same setups on mutants
       that invert the flag
     - failed, as they must

Seen failing
~~~~~~~~~~~~

The patched bench was built on release 1.4's RTL (``build/eco14/src/rtl``), which reads 0x0001, and on four
damaged copies of release 1.5's RTL in a scratch folder, one change each. All twelve runs ran on each build:

.. list-table::
   :header-rows: 1

   * - RTL
     - runs that failed
     - lines from the new test or the changed check
   * - release 1.4's, ``REVISION`` at 0x0001
     - ``registers`` then ``revision`` alone, 15 errors
     - ``REVISION reads 0001, expected 0110`` in the first sweep, ``REVISION reads 0001 after a write of ones,
       expected 0110`` in the second, and ``read 0 of register 06 gives 0001, expected 0110`` and the other reads of
       ``revision``
   * - the covariance takes word 256 as inside the bank, so a window past tap 511 reads word 0
     - ``edges`` then ``edges_streamed``, 14 errors, in both tests
     - ``planned frame 19 word 2 is a0ff791c09a03c06, expected a0ff5fff60003c71``, on frames with a path at tap 510
       or 511 in the streamed order
   * - the sorter ranks a candidate above an entry of equal power
     - ``corners`` then ``ties``, 24 errors, all in ``ties`` (``corners`` passed), and ``edges``, one error
     - ``planned frame 20 word 1 is 90c808747b532e80, expected 903c74d0080e3080``
   * - every unit reads the active set in place of its bank's copy
     - ``config_mid`` then ``config_pipeline``, 12 errors, all in ``config_pipeline`` (``config_mid`` passed), and
       ``backpressure``, ``reset_ring``, ``reset_both`` and ``corners``
     - ``planned frame 8 word 0 is 8044fd2765c33dbb, expected 8044926c07fc3d80``, the four words of k in the trials
       whose apply went out 150, 210 and 270 cycles after the last tap of k
   * - a core reset does not clear the ingest's tap index
     - ``reset_both`` then ``reset_512``, 37 errors, 16 of them in ``reset_512``, and ``reset_core`` then
       ``long_frame_resets``
     - ``planned frame 20 word 0 is 4000000000000001, expected 807584320dbe3b80``, the 512 taps after the reset at
       tap 188 taken as the end of a long frame

The damaged sorter passed ``corners`` and the damaged bank copies passed ``config_mid``, the locked runs that the
new tests follow, so ``ties`` and ``config_pipeline`` add checks that the locked bench did not have at those places.

Release 1.6
-----------

Release 1.6 is release 1.5's function on a tall outline. Its source is a patched copy of its own (``make
eco16-src``), in which ``eco/rtl_1_6.patch`` and ``eco/tb_1_6.patch`` follow release 1.5's patches, and
``signoff/aoa_1_6.toml`` runs the bench on that copy with ``+period_ns=0.833`` in every run. The RTL patch changes
only the layout field of ``REVISION``. Release 1.6 has no case patch, and its testbench reads release 1.5's cases
(``build/eco15/src/tests/cases/``), so every report word is release 1.5's.

Testbench patch
~~~~~~~~~~~~~~~

``eco/tb_1_6.patch`` is written against release 1.5's patched testbench and changes exactly one expectation, named in
a comment where it is changed:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.5
     - release 1.6
   * - ``REVISION_VALUE``, read at 0x06 in both sweeps of ``registers`` and in every read of ``revision``
     - 0x0110
     - 0x0120

The rest of the patch adds one test, ``status_holdoff``, and a record of the ring edge at which each read takes the
ring's copy. The bench already has twelve runs, so the test runs after ``handshake_sweep`` in the same run
(``+test=handshake_sweep +then=status_holdoff`` in ``eco/design_1_6.json``). It adds about 47 us of simulated time,
and the twelve runs together took 2.35 s of simulation in sign-off.

Status hold-off test
~~~~~~~~~~~~~~~~~~~~

``status_holdoff`` checks what the ring shows of the core's status across a core reset. The interface specification
(Resets) says that after ``rst_n`` alone the ring keeps its copy until the next status transfer, and that the core holds
that transfer off for 31 cycles after its reset ends (the bench's ``STATUS_HOLDOFF_CYCLES``). The core leaves reset on
the third ``clk`` edge after ``rst_n`` rises, so no snapshot of the reset core is taken before the 34th edge, and its
acknowledge must still pass the ring's two-flop synchronizer. A read whose data word the node takes up to one ring cycle
after that edge must therefore return the copy from before the reset.

The test runs on the ``resets`` case, with no ingest gaps, ``rpt_ready`` high and no idle ring words. Each of its 24
trials goes as follows:

- One good frame runs under set A, so that ``FRAMES`` is 1, ``NOISE`` holds that frame's code with ``noise_valid``
  set and ``core_default`` is 0. The bench waits until the ring's copy shows exactly these values, which all differ
  from the reset core's.
- Reads of ``NOISE``, ``FRAMES`` and ``STATUS`` in turn run back to back, one on every second ring edge, from at least
  eight ring cycles before the reset until past the window in which the ring may show its old copy (34 ``clk``
  cycles and five ring cycles after ``rst_n`` rises, the bound that the locked NOISE checks also use).
- ``rst_n`` falls at an offset after a whole number of status transfers (six ring cycles each) from the release of
  the reset before. The even trials hold it for its minimum length of 8 cycles and the odd ones for 48 cycles. The
  offset steps by half a ring cycle from 0 to 5.5 ring cycles, so that both lengths meet every part of a transfer.
- After the reset, set A is applied again and the bench waits for ``core_default`` at 0.

Every read before the bound must return the value from before the reset. After it a read may return that value or
the reset core's (``STATUS`` 0x0008, ``FRAMES`` and ``NOISE`` 0), and once one read has shown the reset core no later
read may show the old status, since one transfer copies all of it. Past the window only the reset core's values are
accepted, and a trial in which no read showed them fails. The bench also fails a trial that took no read between the
fall of ``rst_n`` and the bound. That check fired in a first draft that took the release time from a variable which
the simulator had not yet updated, so every trial's window lay in the past.

In release 1.6's runs, with the bench's hold-off then at 15 cycles, the test passed on the real copy with 58 reads
inside the windows, on the same values as before the reset. We also ran it after ``workload`` with seeds 1 to 10,
which between them cover all seven ring periods of the bench, and at ``+period_ns=1.0`` with seeds 1 to 3, and every
run passed.

Status copy window test
~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.6.1 and 1.7.1 raise the status hold-off from 15 to 31 cycles (``eco/rtl_holdoff.patch``). With 15 cycles
and ``clk`` at 0.833 ns, a core reset of minimum length that falls just after a status acknowledge lets the core load
its first snapshot after the reset less than one ``clk`` period before the ring copies the snapshot of that
acknowledge, so the 46 bits that the ring copies can mix the two snapshots. ``copy_window``
(``eco/tb_copy_window.patch``, applied after the hold-off patch) checks that window. The bench already has twelve
runs, so it runs after ``reset_ring`` (``+test=reset_ring +seed=4 +then=copy_window`` in ``eco/design_1_7_1.json``)
and adds about 86 us of simulated time, so the run takes about half a second.

A zero-delay simulation copies one clean word whichever edge comes first, so the test judges the edges, not the
value. It sees only the ports and takes these rules of the transfer from the specification:

- After ``ring_rst_n`` rises, the node leaves reset on the third ring edge, raises the status request on the fourth
  and copies the first snapshot on the seventh. A transfer then completes every six ring cycles, so requests rise on
  ring edges 4, 10, 16 and 22.
- The core raises its acknowledge with a new snapshot on the third ``clk`` edge after the request rises, and an
  apply's set is loaded on the seventh edge after its request.
- The ring copies on the second ring edge after the first edge that samples the acknowledge high, and raises its
  request again on the edge after the copy once it has seen the acknowledge low. A read on the edge of a copy returns
  the copy from before it.
- The core's registers take the reset on the fourth ``clk`` edge after ``rst_n`` falls, the core leaves reset on the
  third edge after ``rst_n`` rises, and its first snapshot after the reset follows a fixed number of cycles later.

That number is the hold-off, which is what the test checks, so it is not taken from the specification. The test
infers it, and the copy edge, from the reads:

- The first read after the reset that shows ``core_default`` at 1, and the read before it, bound the ring edge that
  first copied the reset core to two edges.
- For every hold-off from 0 to 63 cycles the bench predicts that edge in each trial from the rules above, and keeps
  the hold-offs that fall within every bound. The offsets move the load across the ring edges, and the reads are
  aligned to odd edges in half the phases and to even edges in the other half, so one hold-off is left. If none is
  left, the test fails.

Each of the 168 trials, at 14 ring phases and 12 offsets, goes as follows:

- The low phases of ``ring_clk`` are lengthened by at most an eighth of a ``clk`` period each, so that ring edge 23
  after the coming ring reset falls (k + 0.5)/14 of a ``clk`` period after a ``clk`` edge in phase k.
- ``ring_rst_n`` is held low for 8 ring cycles, which restarts the status transfer on the schedule above.
- An apply on ring edge 10 or 11 sets ``core_default`` to 0 in the core, and the copy on edge 19 carries it.
- ``rst_n`` falls (j + 0.3) ``clk`` periods after the acknowledge of the request on edge 22, for j from 0 to 11, and
  is held low for exactly 8 ``clk`` periods. The offsets span the ring cycle after the acknowledge, and at each phase
  one of them lets ring edge 23 sample the acknowledge in the last ``clk`` cycle before the reset drops it.
- ``STATUS`` is read on every second ring edge up to edge 35 or 36.

Before each reset the bench holds the reads to the schedule (``core_default`` 0 up to edge 7, 1 from the copy on
edge 7 to edge 19, 0 after it, and ``apply_busy`` clear), and a trial that shows another schedule fails, since its
reset could not be placed against the acknowledge. In a trial in which ring edge 23 samples the acknowledge before
the reset drops it, the ring copies on edge 25. The last snapshot load before that edge is the first load after the
reset if it comes first, and the acknowledged snapshot otherwise. The test fails when that gap is less than one
``clk`` period, and it reports the closest copy after a load over every copy that it places.

We ran sign-off's ``design,bench`` on four copies. Release 1.7.1's is ``make eco171-src`` with
``signoff run signoff/aoa_1_7_1.toml --only design,bench``. The other three are scratch copies under ``build/`` with
a design file of their own each: release 1.7.1's copy with ``eco/rtl_holdoff.patch`` taken out again
(``patch -R -p1``), which holds release 1.7's status transfer, and release 1.6's copy (``make eco16-src``) with
``eco/tb_copy_window.patch``, with and without the hold-off patch before it.

.. list-table::
   :header-rows: 1

   * - RTL
     - hold-off found
     - trials failing
     - closest copy after a load
     - run
   * - release 1.7.1
     - 31
     - 0 of 168
     - 20.044 ns
     - ``BENCH PASS``
   * - release 1.7.1 without the hold-off patch
     - 15
     - 14 of 168
     - 28 ps
     - ``BENCH FAIL: 14 errors``
   * - release 1.6 with the hold-off patch
     - 31
     - 0 of 168
     - 20.044 ns
     - ``BENCH PASS``
   * - release 1.6
     - 15
     - 14 of 168
     - 28 ps
     - ``BENCH FAIL: 14 errors``

With the old count every phase fails once, at offset 6, and the gap equals the phase. Both chains give the same
lines, of which the first two and the last are:

.. code-block:: text

   ERROR 109615.675 ns: copy window trial 6, ring edge 28 ps after a clk edge, rst_n fell 5.254 ns after the
   acknowledge rose: the ring copied on 28047.865 ns, 28 ps after the core reloaded its snapshot on 28047.837 ns
   with a hold-off of 15 cycles
   ERROR 109615.675 ns: copy window trial 18, ring edge 89 ps after a clk edge, rst_n fell 5.254 ns after the
   acknowledge rose: the ring copied on 34114.442 ns, 89 ps after the core reloaded its snapshot on 34114.353 ns
   with a hold-off of 15 cycles
   ERROR 109615.675 ns: copy window trial 162, ring edge 804 ps after a clk edge, rst_n fell 5.254 ns after the
   acknowledge rose: the ring copied on 106922.523 ns, 804 ps after the core reloaded its snapshot on
   106921.719 ns with a hold-off of 15 cycles

The other eleven runs pass on the old count, ``status_holdoff`` among them, so this is the only run that sees it. We
also ran the test after ``workload`` at seeds 1, 2, 3, 5, 6 and 7 (``ring_clk`` from 9.979 to 10.021 ns). The mended
copy passed at every seed with a hold-off of 31 and the closest copy 19.963 to 20.075 ns after a load, and the old
count failed in 13 or 14 trials at every seed, with the closest copy 13 to 59 ps after a load. At
``+period_ns=1.0``, release 1.4's clock, and at 0.9 both counts pass.

The test has these limits:

- The load is not seen at the ports. A core whose first snapshot after a reset did not follow a fixed count would
  fail to fit, and would not be measured.
- Only the order and the gap of edges are judged. The clk period stands in for the path from the snapshot register
  to the ring's copy, and a copy just before a load, which takes the old snapshot whole, is not counted.
- Every trial starts from a ring reset, so the ring's request is waiting when the core reset comes. Core resets in the
  other parts of a transfer are swept by ``status_holdoff``.
- ``ring_clk`` near 10 ns is checked at ``clk`` periods of 0.833, 0.9 and 1.0 ns only, and the ratio at which 31 cycles
  would stop being enough is not swept.
- We ran the test on the RTL only. Sign-off's gate-level runs repeat it on the netlists.

Surviving mutant
~~~~~~~~~~~~~~~~

Sign-off's mutant check at seed 2 left one control mutant of release 1.1's logic alive (mutant 97): the capture
condition of ``stat_snapshot`` inverted (``aoa_config_cdc.sv:245``). The snapshot register then loads the live status
in every cycle except the one in which it should capture, so the ring copies whatever the status is when its
synchronizer has seen the acknowledge. Sign-off's proof found that the change reaches an output, so it is not
equivalent.

No locked test caught it. In traffic the mutant only makes the ring's copy newer, and the specification bounds how
stale a read may be but not how fresh. The locked NOISE checks restart their history with the reset core's value as
soon as a reset begins, so they accept a copy of the reset core at any time after the fall of ``rst_n``. ``FRAMES``
reads are held only to the number of frames taken. What the mutant breaks is the hold-off: when a core reset comes
after a snapshot but before the ring has copied it, the mutant's register takes the reset core's status during the
reset, and the ring shows it before the first snapshot after the hold-off could arrive (up to about 40 ns before it in
release 1.6, whose hold-off is 15 cycles).

We applied the mutant by hand to a scratch copy of release 1.6's ``build/eco16/src`` (``if (!snapshot_capture)`` at line
244 of ``aoa_config_cdc.sv``), with the bench then timing its windows from a hold-off of 15 cycles, and built the bench
on it as sign-off does. The run ``+test=handshake_sweep +then=status_holdoff`` failed with 10 errors, in trials 7, 8,
13, 15 and 17 (offsets of 15 to 40 ns, trial 8 at the minimum reset length). ``handshake_sweep`` itself passed, as it
does on sign-off's mutant. The first and the last lines were:

.. code-block:: text

   ERROR 212071.904 ns: status holdoff trial 7, reset of 48 cycles at offset 15.0 ns: FRAMES read 40.3 ns after
   rst_n fell gives 0000, expected 0001 from before the reset, since no snapshot of the reset core can reach the
   ring before 64.7 ns
   ERROR 229747.124 ns: status holdoff trial 17, reset of 48 cycles at offset 39.9 ns: NOISE read 61.4 ns after
   rst_n fell gives 0000, expected 1054 from before the reset, since no snapshot of the reset core can reach the
   ring before 64.4 ns
   BENCH FAIL: 10 errors in test handshake_sweep

With the mutant, the test after ``workload`` failed at each of seeds 1 to 10 (8 to 12 errors) and at
``+period_ns=1.0`` with seeds 1 to 3.

Results
~~~~~~~

Sign-off ran ``bench,coverage,mutants`` on the patched copy at its default draw and at seed 3, and ``mutants`` at
seed 2 before and after the new test:

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - coverage
     - all modules
     - control logic
     - survivors
   * - seed 2, before the test
     - not run
     - not run
     - 28 of 30 (two more proved equivalent)
     - 19 of 20
     - the solver's clock gate held open, the clear of ``R_00`` inverted, the capture of ``stat_snapshot``
       inverted
   * - seed 2
     - not run
     - not run
     - 28 of 30 (two more proved equivalent)
     - 20 of 20
     - the solver's clock gate held open and the clear of ``R_00`` inverted
   * - default
     - pass, twelve runs, 512 cycles a measurement, latency 432 cycles
     - 99.6% of lines (1,102 of 1,106), 98.6% of branches (424 of 430)
     - 30 of 30
     - 20 of 20 (one more proved equivalent)
     - none
   * - seed 3
     - pass, twelve runs
     - 99.6% of lines and 98.6% of branches, as at the default draw
     - 30 of 30 (one set aside)
     - 16 of 20
     - ``angle_valid`` inverted, ``elevation_done`` stuck at 1, ``fit_valid`` stuck at 1 and the covariance's
       ``busy`` stuck at 1

At seed 2 the new run catches mutant 97. The two survivors left there, and the four at seed 3, are the ones listed
under Mutant draws and left by release 1.5 at the same seeds. ``make proofs`` proves the clear of ``R_00``,
``elevation_done`` stuck at 1 and ``fit_valid`` stuck at 1 equivalent, and leaves the solver's clock gate,
``angle_valid`` inverted and the covariance's ``busy`` stuck at 1 undecided. None of the survivors lies in release
1.6's change or in the status transfer.

The four lines and six branches that no run reaches are those of release 1.5. ``signoff lock`` passed on the commit,
with none of the nine locked files changed.

Release 1.7
-----------

Release 1.7 is release 1.5's function on the wide outline with a clock gate at each SRAM macro. Its source is a
patched copy of its own (``make eco17-src``), in which ``eco/rtl_1_7.patch`` and ``eco/tb_1_7.patch`` follow release
1.6's patches, and ``signoff/aoa_1_7.toml`` runs the bench on that copy with ``+period_ns=0.833`` in every run. The
testbench reads release 1.5's cases, so every report word is release 1.5's.

Testbench patch
~~~~~~~~~~~~~~~

``eco/tb_1_7.patch`` is written against release 1.6's patched testbench and changes exactly one expectation, named in
a comment where it is changed. It adds no test.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.6
     - release 1.7
   * - ``REVISION_VALUE``, read at 0x06 in both sweeps of ``registers`` and in every read of ``revision``
     - 0x0120
     - 0x0130

Tap store checks
~~~~~~~~~~~~~~~~

A gated macro sees no clock edge while its chip enable is low, so it holds its last word instead of driving its
output unknown, and the bench can no longer see a read lane that loads in the wrong cycle. The RTL patch therefore
adds two groups of assertions to the tap store, beside its existing ones. They run in every bench run on the RTL, in
function mode, from the cycle after the first core reset:

- at each macro, the clock rises exactly in the cycles in which its chip enable register is high, and at most once
  in a cycle;
- at each read lane, the data register loads only in the cycle after a clocked read of the macro that it selects.

These are RTL checks, not bench checks. We ran ``+test=workload`` in the simulator on two damaged copies of the
patched RTL in a scratch folder, one change each, and on the real copy:

.. list-table::
   :header-rows: 1

   * - RTL
     - result
     - first line
   * - ``u_clock_gate_b0_a0`` enabled at 1, so the gate of ``u_sram_b0_a0`` is held open
     - 8,698 assertion errors, while the bench's own checks passed (``BENCH PASS``)
     - ``u_sram_b0_a0 was clocked with its chip enable at 0``
   * - each lane's read gate enabled by ``rd_valid`` instead of ``read_returned``
     - 228 assertion errors, and ``BENCH FAIL: 45 errors in test workload``
     - ``lane 3 loaded from bank 0 with no clocked read of that macro in the cycle before``
   * - the real copy
     - ``BENCH PASS``, no assertion error
     -

A gate held open changes no report word, so only the assertion sees it. Sign-off's mutant runs leave assertions out,
and at seed 3 it drew exactly that change, the enable of ``u_tap_store.u_clock_gate_b0_a2`` stuck at 1
(``aoa_sram_clock_gate.sv:11``), and set it aside by rule as a change of a RAM's idle pins. No bench run can catch it.
On the routed netlist the activity check of the macro clocks covers it.

Results
~~~~~~~

Sign-off ran ``lock,design,bench,coverage,mutants`` on commit 0dde35a at its default draw (so-default-17) and at
seeds 2 (so-seed2-17) and 3 (so-seed3-17). The lock and design checks passed in all three.

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - coverage
     - all modules
     - control logic
     - survivors
   * - so-default-17
     - pass, twelve runs, 2.80 s of simulation, 512 cycles a measurement, latency 432 cycles
     - 99.6% of lines (1,123 of 1,127), 98.6% of branches (426 of 432)
     - 30 of 30
     - 20 of 20 (one more proved equivalent)
     - none
   * - so-seed2-17
     - pass, 2.15 s
     - as at the default draw
     - 28 of 30 (two more proved equivalent)
     - 20 of 20
     - the solver's clock gate held open through the alias of the core reset (``aoa_clock_gate.sv:13``), the clear
       of ``R_00`` inverted (``aoa_covariance.sv:433``)
   * - so-seed3-17
     - pass, 2.51 s
     - as at the default draw
     - 30 of 30 (two set aside)
     - 16 of 20
     - ``angle_valid`` inverted (``aoa_angle_solver.sv:722``), ``elevation_done`` stuck at 1
       (``aoa_angle_solver.sv:713``), ``fit_valid`` stuck at 1 (``aoa_angle_solver.sv:449``), the covariance's
       ``busy`` stuck at 1 (``aoa_covariance.sv:127``)

The mutant proved equivalent at the default draw is the clear condition of accumulator 11 stuck at 0
(``aoa_covariance.sv:466``), and the two at seed 2 are bit 10 of the noise sum's input stuck at 0
(``aoa_ingest.sv:245``) and ``peak_mag[10]`` inverted (``aoa_ingest.sv:240``). The two set aside at seed 3 are the
SRAM gate's enable above and the test enable of the first report entry's gate stuck at 0 (``aoa_clock_gate.sv:11``).
The survivors are release 1.6's at the same seeds, and none lies in release 1.7's change. The four lines and six
branches that no run reaches are release 1.6's, in the covariance and the solver. ``signoff lock`` passed on the
commit that adds this section, with none of the ten locked files changed.

Undecided mutants
~~~~~~~~~~~~~~~~~

The three mutants that stay undecided at seeds 2 and 3 since release 1.0 change no port, so no test can catch them,
and we went for proofs:

- The solver's clock gate held open (``aoa_clock_gate.sv:13``) and the covariance's ``busy`` stuck at 1
  (``aoa_covariance.sv:127``) clock their unit while it is idle. Its registers then reload from inputs that no valid
  flag carries, and the outputs agree as long as no start, covariance result or end reaches the solver while it is
  idle and no start reaches the covariance while it is busy.
- ``angle_valid`` inverted (``aoa_angle_solver.sv:722``) loads each report entry one cycle after the real design
  does. The report forms its first word three cycles after the last elevation result, after the late load, as
  long as the solver ends only when no result is left in it and every word that is read has had its entry written
  in its own measurement.

The protocol that all three rest on is now proved, as lemmas on release 1.7's source in ``make proofs``. Each lemma
holds of one copy of part of the block, with its data registers cut, the reset free and ``scan_en`` at 0, and each
assumes only what another lemma proves:

.. list-table::
   :header-rows: 1

   * - lemma
     - setup
     - proves
     - assumes
     - seen failing on
   * - ``front_protocol``, 4 s
     - ingest, control and report, with search, covariance and solver as one unit, as in release 1.5's proofs
     - the control starts a measurement, pushes an error word and pushes report words only while that unit is
       idle, and the unit never searches and solves at once
     - the search answers only while searching and the solver only while solving
     - a start taken from a bank in any state but free (``front_protocol_start_any_bank``), at step 5
   * - ``search_protocol``, 4 s
     - the search
     - ``search_done`` only while searching, and the path list held while the search is idle, the cycle after a
       reset aside
     - ``search_start`` only while the search is idle
     - a second done pulse at the first compare (``search_protocol_done_early``), at step 4
   * - ``back_protocol``, 2 to 11 min
     - covariance and solver, started by one pulse
     - ``solver_done`` only while solving, and the solver's ``busy`` equal to the control's view. No start while
       the covariance is busy. Each covariance result and end comes while the solver is busy, before the end of the
       measurement and not with its start, with at most four results, each after the feed has taken the one before
     - the start only while the control's view has both idle
     - ``cov_done`` right after every start (``back_protocol_done_at_start``), at step 38

Every signal that one lemma assumes and another proves is a register output, and every assumption can be met by
holding its input low. A first violation in the block would therefore be a counterexample to one lemma at its own
step, so the lemmas hold together.

The mutants' miters assume these lemmas at their inputs, and none of them gave a verdict. They stay in
``tests/proofs/prove.py`` as attempts, which run only when named (``prove.py NAME``), each beside a damaged copy that
must fail:

.. list-table::
   :header-rows: 1

   * - attempt
     - setup
     - result
   * - ``solver_gate_open_whole``
     - the solver with the protocol at its inputs, data path whole
     - no verdict in 1,000 s
   * - ``covariance_busy_stuck_whole``
     - the covariance with no start while busy, data path whole, none of its 2,542 register bits shared between
       the copies
     - no verdict in 1,204 s
   * - ``angle_valid_inverted_protocol``
     - solver and report with the protocol, the report's entries and rows whole, the reset free, and the
       assumption that each word reads an entry written since the start of its measurement
     - no verdict in 1,500 s. That assumption is the lemma ``back_written``, which gave no verdict in 1,500 s when
       it ran with ``back_protocol``'s lemmas.
   * - ``angle_valid_inverted_from_reset``
     - the same with the reset high in the first cycle and low after it, without ``back_written``
     - no verdict in 1,200 s

An open gate reloads every data register behind it while the unit is idle. The cut compares those registers in both
copies, so it fails on values that nothing reads, and the gate mutants' miters keep the data paths whole. The
prover must then relate the two copies' multipliers and CORDIC stages, which it did not do in the time allowed. The
``angle_valid`` miter needs the solver to end with no result in flight, which rests on the solver's count of entries
taken against entries given, an invariant that the prover did not reach in the time either. A first run of this miter
without ``four_results`` failed on eight covariance results in one measurement, which wrap that count, and the lemma
was added for it. The three mutants stay undecided and are listed as misses.

Not run
-------

- Release 1.4 is the first change that uses spares, so the rules for a used spare (its leaf, its chain, and the checks
  that count it as functional) have run on one layout, metal-1's, besides the spare check's fault run.

- Three mutants of the extra draws on release 1.0 stay undecided in ``make proofs``: the solver's clock gate held
  open, ``angle_valid`` inverted and the covariance's ``busy`` stuck at 1. From release 1.7 on the protocol that
  they rest on is proved, but their miters gave no verdict in 1,000 to 1,500 s. They are misses, and ``make proofs``
  is not part of CI or ``make signoff``.
- A clock gate of an SRAM macro held open changes no report word. Only the tap store's assertions in the RTL bench
  runs and the activity check of the macro clocks on the routed netlist see it, and sign-off's mutant check, which
  runs without assertions, sets it aside.
- The proof attempts of release 1.7 run only when named. Each of their damaged copies failed once, the two of the
  solver and report with a bounded search of 60 cycles.

- The chain rules of the layout check are not seen failing, since no fault run damages a chain in a DEF. A cut chain
  is seen failing only in the scan shift's fault run.
- The hand-made mutants of release 1.4's logic were run once, in a trial copy, and are not part of CI or ``make
  signoff``. The two survivors, ``frame_long`` and ``push_long`` loaded every cycle, are proved equivalent in ``make
  proofs`` from release 1.5 on, under the assumption on search and solver stated there.
- The locked scoreboard still refuses a partial frame of exactly 512 taps. ``reset_512`` therefore drops the rest of
  the frame that the reset cut and sends the 512 taps as a planned frame of their own, which is what the core sees.
- ``make proofs`` takes half an hour or more, almost all of it in ``push_long_always``. In the run on release 1.7's
  commit every other proof and damaged copy gave its expected verdict within 11 minutes (``back_protocol`` in
  643 s), and ``push_long_always`` had not finished after 50 minutes on a loaded machine, under its limit of
  3,600 s, when the run was stopped.
- ``scan_out`` is not compared by the functional testbench, since stitching rewires it in the netlist. The scan shift
  run covers it.
- A write of 1 to ``write_refused`` in the same cycle as a refused write cannot be produced from the ports and is not
  tested.
- The hand-applied mutant of ``stat_snapshot`` was run in a scratch copy and is not part of CI or ``make signoff``.
  Sign-off draws it at seed 2 only, not in the default draw that CI runs.
- ``status_holdoff`` sweeps its resets over a transfer of six ring cycles, the period that the interface specification
  gives as about six. A transfer of another length would still be met at twelve offsets, but no longer evenly.
- In zero-delay simulation a snapshot that changes while the ring copies it still gives one consistent word, so no
  bench run can show a copy torn across bits.
