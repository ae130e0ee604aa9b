Viseu-AOA specification
=======================

Viseu-AOA estimates the angle of arrival of up to four propagation paths of one NR positioning reference signal (PRS)
resource. The upstream PRS correlator delivers, for each measurement, a 512-tap channel impulse response for each of
four antennas. The block stores the responses, finds the first path and the three strongest later peaks, accumulates a
4x4 spatial covariance around each, and solves for azimuth and elevation. It reports four 64-bit words per measurement.

The block is one flat level, ``aoa``, on ASAP7 at 1.0 GHz at the SS corner (0.63 V, 100 C), and at 1.2 GHz from
release 1.5 (section Release 1.5). It contains about 50,000 placed standard cells and eight ``fakeram_256x64`` SRAM
macros. Configuration and calibration arrive over a daisy-chained register ring on its own 100 MHz clock. Ports, registers and the report word are defined in the interface
specification (``doc/interface.rst`` is its source in this repository).

Normal operation
----------------

A measurement streams in at one tap of all four antennas per cycle, so ingest is busy for exactly 512 cycles and sets
the throughput of one measurement per 512 cycles. Two banks of four macros alternate. While one bank is written by
measurement k+1, the other is read for measurement k. Processing of one measurement (search, covariance, angle solver,
report) takes about 400 cycles, so it always ends before the next bank is full.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - module
     - function
   * - ingest
     - ``aoa_ingest``
     - pairs taps into 64-bit words, writes one word per antenna every second cycle, accumulates power statistics,
       checks framing and marks long frames
   * - tap store
     - ``aoa_tap_store``
     - two banks of four macros behind ``aoa_sram_256x64``, bank roles and read multiplexers
   * - search
     - ``aoa_search``, ``aoa_path_sorter``
     - aligned power of two taps per cycle, threshold, local-maximum test, path list
   * - covariance
     - ``aoa_covariance``
     - 4x4 Hermitian covariance over five taps around each kept path
   * - angle solver
     - ``aoa_angle_solver``, ``aoa_cordic``
     - calibration, phases, unwrapping, least-squares fit, azimuth and elevation
   * - report
     - ``aoa_report``
     - report word FIFO with registered outputs
   * - ring and configuration
     - ``aoa_ring_node``, ``aoa_config_cdc``
     - register ring node, staging and committed registers, four-phase transfer to the core's active set, status
   * - control
     - ``aoa_ctrl``
     - bank roles, phase sequencing, ``cir_ready``
   * - wrappers
     - ``aoa_sram_256x64``, ``aoa_clock_gate``, ``aoa_sync``, ``aoa_reset_sync``
     - SRAM, clock gate with test enable, two-flop synchronizer, reset synchronizer

Numbers
-------

All arithmetic is fixed point and two's complement. ``>>`` is an arithmetic shift right (floor division by a power of
two), and ``bitlen(m)`` of an unsigned number is the position of its leading one plus one (``bitlen(0) = 0``). The
Python reference model in ``model/`` implements every formula below and is bit-exact with the RTL in every field of
every report word.

Samples
~~~~~~~

A tap holds, for each antenna a (0 to 3), a complex sample ``x_a[n] = I + jQ`` with I and Q signed 16-bit, for tap
index n from 0 to 511. The power datapath uses 12-bit samples ``I12 = I >> 4`` and ``Q12 = Q >> 4``.

Ingest statistics
~~~~~~~~~~~~~~~~~

For each stored tap the antenna-summed power is

    ``P[n] = (sum over a of I12^2 + Q12^2) >> 2``

which fits in 24 unsigned bits (at most 2^23). Over the 512 taps of a frame, ingest keeps:

- ``peak_power``, the largest ``P[n]``;
- ``noise_sum``, the sum of ``P[n]`` over the last ``2^k`` taps (n from ``512 - 2^k`` to 511), with
  ``k = 5 + noise_window`` from the threshold register, so the window is 32, 64, 128 or 256 taps;
- ``peak_mag``, the largest of ``|I|`` and ``|Q|`` over all taps and antennas (17 bits, since ``|-32768|`` is 32768).

The noise floor is ``noise_mean = noise_sum >> k``, and the threshold is

    ``thr = max(min(2^24 - 1, (noise_mean * noise_factor) >> 3), peak_power >> peak_shift)``

with ``noise_factor`` (8 bits, in eighths) and ``peak_shift`` (4 bits) from the threshold register. The defaults
(64 and 4) put the threshold 9 dB above the noise mean or 12 dB below the peak, whichever is higher.

Alignment and aligned power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each antenna has a signed 6-bit delay offset ``d_a`` (-32 to 31 taps). The aligned sample is

    ``y_a[n] = x_a[n + d_a]`` if ``0 <= n + d_a <= 511``, else 0

for aligned tap index n from 0 to 511. Taps beyond the profile read as zero and never as a wrapped address. The aligned
power ``A[n]`` is computed from ``y_a[n]`` exactly as ``P[n]`` is from ``x_a[n]``. It is the 24-bit sorter key.

Path detection
~~~~~~~~~~~~~~

Aligned tap n is a candidate when all three hold, with ``A[-1] = A[512] = 0``:

- ``A[n] > thr``;
- ``A[n] > A[n-1]``;
- ``A[n] >= A[n+1]``.

The path list has four entries. Entry 0 is the first path, the earliest aligned tap f with ``A[f] > thr``. It is the
threshold crossing on the rising edge of the first lobe and not that lobe's peak, because its delay is the arrival time
that positioning uses. It is never replaced by a stronger later tap, since the direct path is often the weakest one.
Entries 1 to 3 hold the three strongest candidates with n > f, ordered by ``A`` from high to low, and between equal
powers the earlier tap ranks higher. Valid entries are packed from entry 1, so an entry without a tap is reported as
not valid and follows the valid ones. When no tap exceeds the threshold, all four entries are not valid.

The peak of the first lobe is a candidate after f and can stand among entries 1 to 3. We keep it for two reasons. Two
arrivals a few taps apart merge into one lobe, so a rule that dropped the first lobe's peak would also drop a distinct
later path. The lobe's peak also gives the direction of the first arrival at full power, where the crossing tap lies on
the edge. When f is itself a candidate, it is entry 0 only, because it is not later than itself. Note that the first
lobe's peak and any ripple on its falling edge can then take one or more of entries 1 to 3, so a frame keeps two or
three distinct later arrivals, and one step of one tap can change which (taps 100 to 102 at 50, 140 and 30 with a
threshold of 50 give entry 0 at 101 alone, and 51, 140 and 30 give entry 0 at 100 and entry 1 at 101).

Every candidate has ``A[n] > thr``, so none lies before f, and entries 1 to 3 are still empty when the crossing is
found. Search takes the pair of taps 2w and 2w+1 in one cycle. When the crossing is tap 2w and the candidate is tap
2w+1 of the same pair, both are kept in that cycle: the crossing goes into entry 0 and the candidate into entry 1. A
crossing at tap 2w+1 leaves no later candidate in its pair.

Example with threshold 50: taps 0 to 99 below 50, then 40, 60, 90, 140, 120 and 30 at taps 100 to 105, and taps 106
to 511 below 50. Tap 101 is the crossing and entry 0, and tap 103, the only candidate, is entry 1.

Covariance
~~~~~~~~~~

Each valid entry with aligned tap p uses the five aligned taps t = p-2 to p+2. A tap outside 0 to 511, or whose
``t + d_a`` lies outside 0 to 511, reads as zero. All antennas and all entries of a measurement share one scale shift

    ``s = max(0, bitlen(peak_mag) - 11)``

so the scaled samples ``zI = I >> s`` and ``zQ = Q >> s`` fit in 12 signed bits. For each pair of antennas i < j and for
each antenna, the accumulators are

- ``R_aa = sum over t of zI_a^2 + zQ_a^2`` (four diagonal terms, unsigned);
- ``Re R_ij = sum over t of zI_i zI_j + zQ_i zQ_j``;
- ``Im R_ij = sum over t of zQ_i zI_j - zI_i zQ_j``.

``R_ij`` is the five-tap sum of ``y_i conj(y_j)``. Each cross accumulator holds 28 signed bits and each diagonal one 26
unsigned bits. The 32 real products per tap are spread over ``COV_MULTIPLIERS`` 12x12 multipliers, so a tap takes
``32 / COV_MULTIPLIERS`` cycles. The diagonal terms give the energy of the path over the window,
``E = R_00 + R_11 + R_22 + R_33`` (28 unsigned bits), and take no part in the angle.

Calibration and phase
~~~~~~~~~~~~~~~~~~~~~

The six cross terms are taken in the fixed order (0,1), (0,2), (0,3), (1,2), (1,3), (2,3). For each:

1. Normalization. ``m = max(|Re R_ij|, |Im R_ij|)``, ``h = max(0, bitlen(m) - 15)``, and ``nr = Re R_ij >> h``,
   ``ni = Im R_ij >> h`` (16 signed bits).
2. Calibration weight. Each antenna has a complex correction ``c_a = cr_a + j ci_a`` with signed 12-bit parts and unity
   at 1024. ``wr = (cr_i cr_j + ci_i ci_j) >> 10`` and ``wi = (ci_i cr_j - cr_i ci_j) >> 10`` form ``c_i conj(c_j)``
   (15 signed bits).
3. Calibrated term. ``zr = (nr wr - ni wi) >> 12`` and ``zi = (nr wi + ni wr) >> 12`` (19 signed bits).
4. Phase. ``phi_ij = cordic(zi, zr)``, a 16-bit binary angle (2^16 is one turn).

A correction ``c_a`` removes an antenna phase error ``e^(j theta_a)`` when ``c_a = e^(-j theta_a)``, scaled by 1024.

CORDIC
~~~~~~

``cordic(y, x)`` is the vectoring CORDIC that returns the angle of (x, y). Inputs are signed and are sign-extended to a
22-bit datapath (x, y) with a 16-bit angle a that wraps modulo 2^16.

1. If ``x < 0``, then ``x = -x``, ``y = -y`` and ``a = 32768`` (half a turn), else ``a = 0``.
2. For i from 0 to 15: if ``y >= 0``, then ``x' = x + (y >> i)``, ``y' = y - (x >> i)``, ``a' = a + T[i]``; else
   ``x' = x - (y >> i)``, ``y' = y + (x >> i)``, ``a' = a - T[i]``.
3. The result is a, read as a signed 16-bit angle.

``T[i] = round(2^16 * atan(2^-i) / (2 pi))``, which gives 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3,
1, 1, 0. One iteration is one pipeline stage.

Phase unwrapping
~~~~~~~~~~~~~~~~

Antennas are numbered so that each of the three short baselines (0,1), (1,2) and (2,3) is at most half a wavelength
long, so that their phases are unambiguous. The three long baselines are unwrapped against the closure sums of the short
ones. With ``wrap(x)`` the low 16 bits of x read as a signed number, and 18-bit signed arithmetic:

- ``r02 = phi01 + phi12`` and ``u02 = r02 + wrap(phi02 - r02)``;
- ``r13 = phi12 + phi23`` and ``u13 = r13 + wrap(phi13 - r13)``;
- ``r03 = phi01 + phi12 + phi23`` and ``u03 = r03 + wrap(phi03 - r03)``;
- ``u01 = phi01``, ``u12 = phi12`` and ``u23 = phi23``.

The closure residual is the largest of ``|wrap(phi02 - r02)|``, ``|wrap(phi13 - r13)|`` and ``|wrap(phi03 - r03)|``. It
is near zero for one clean plane wave, and it is reported as the path's quality.

Least-squares fit
~~~~~~~~~~~~~~~~~

The geometry matrix G (2x6, signed 16-bit entries, in the order of the cross terms) maps the unwrapped phases to the
direction cosines u (horizontal) and v (vertical), in units of 2^-14:

    ``u = (sum over k of G[0][k] * u_k) >> 16`` and ``v = (sum over k of G[1][k] * u_k) >> 16``

The sums need 37 signed bits, and u and v 21 signed bits before the clamp below, so nothing is truncated ahead of it.

For antennas at positions ``p_a`` (in wavelengths, horizontal and vertical in the array plane) the phase of baseline
(i,j) in turns is ``(p_i - p_j) . (u, v)``. With B the 6x2 matrix of baselines, ``G = round(2^14 (B^T B)^-1 B^T)``.
The reset value of G is for a square array of half-wavelength sides with antennas 0, 1, 2 and 3 at (0, 0), (0.5, 0),
(0.5, 0.5) and (0, 0.5): row u is (-8192, -8192, 0, 0, 8192, 8192) and row v is (0, -8192, -8192, -8192, -8192, 0).

Angles
~~~~~~

u and v are clamped to -16384 to 16384. With ``isqrt`` the integer square root (floor):

- ``c = isqrt(max(0, 2^28 - v^2))``, the cosine of the elevation;
- ``w = isqrt(max(0, 2^28 - u^2 - v^2))``, the component along the array normal;
- elevation ``el = cordic(v, c)`` and azimuth ``az = cordic(u, w)``.

``cordic(0, 0)`` returns 18182 (about 99.9 degrees), which is what a path whose direction is undefined reports.
Azimuth is measured in the horizontal plane from the array normal, and elevation from the horizontal plane, both as
16-bit binary angles. A constant G alone would give direction cosines and not angles, which differ by up to 10 degrees
at 60 degrees.

Report fields
~~~~~~~~~~~~~

Each entry gives one report word (see the interface specification): validity, frame error, entry number, a 4-bit
measurement sequence number, the aligned delay p, azimuth, elevation, a power code and the closure residual. The power
code is a logarithmic code of the path energy at the input scale, ``E * 4^s``, computed by the solver. It is 0 when E
is 0, and otherwise ``4 * (bitlen(E) + 2 * s)`` plus the two bits that follow the leading one of E, with zero bits
appended where there are fewer (``E = 5`` and ``s = 1`` give ``4 * 5 + 1 = 21``). It reaches at most 155, and one step
is about 0.75 dB. The residual code is ``min(127, residual >> 8)``. A frame-error word has no residual, and from
release 1.4 on bit 0 of its residual field carries ``long_frame`` (see Framing).

Noise code
~~~~~~~~~~

New in release 1.1. The ring register ``NOISE`` gives, for the latest good frame, the report's power code applied to
the noise energy of five taps at the input scale of the path's power code. A tap's power ``P[n]`` is the antenna sum at
the input scale divided by 2^10 (2^8 from the 12-bit samples and 2^2 from the shift), so the noise energy of five taps
is

    ``N5 = 5 * noise_sum * 2^(10 - k)``

with ``noise_sum`` and ``k = 5 + noise_window`` of the frame's own statistics and bank copy. The code is formed exactly
as the power code: 0 when ``noise_sum`` is 0, and otherwise ``4 * (bitlen(5 * noise_sum) + 10 - k)`` plus the two bits
that follow the leading one of ``5 * noise_sum``. It is taken from ``noise_sum`` and not from ``noise_mean``, whose
truncation would read 0 or several dB low at small floors. Rounding is downward, like the power code's, so the code
reads up to one step (0.75 dB) low. Since ``noise_sum`` is at most ``2^(k + 23)``, the code is at most 145.

A path's power code minus the noise code is the path's five-tap energy, signal and noise together, over the noise
energy of five taps. It is not the signal-to-noise ratio of the Accuracy section, which is the power of the peak tap on
one antenna over the noise power per tap and antenna. As an example, take the noise at a standard deviation of 64 on
each of I and Q (8,192 per tap and antenna), a 128-tap window, and a path at 30 dB by the Accuracy section's
definition whose lobe has tap powers 1, 0.5625 and 0.0625 of its peak. The exact noise energy gives code 73. The entry
on the lobe's peak reads 108, 35 steps or about 26.3 dB above it, and a path of a single tap 103 (22.6 dB). The
crossing entry on the rising edge reads 106 (24.8 dB) when it is the tap two ahead of the peak. That tap has a
sixteenth of the peak's power and lies on the default threshold, so noise can leave it below, and the crossing is then
the next tap, which reads 108. An entry of noise alone, which needs a threshold near the noise mean, reads about 0 dB
on average and a few steps either side, so the difference can be negative.

The power datapath floors each sample to 12 bits and shifts the antenna sum right by 2, so at small floors
``noise_sum`` differs from the noise energy. The table gives the code against the exact noise energy's, for a
128-tap window, as the model computes them on 64 random frames of noise alone.

.. list-table:: Noise code at small floors (128-tap window)
   :header-rows: 1

   * - standard deviation of I and Q
     - code of the exact energy
     - code from ``noise_sum``, mean
   * - 4
     - 41
     - 48.8
   * - 8
     - 49
     - 51.0
   * - 16
     - 57
     - 57.1
   * - 64
     - 73
     - 72.6

The code reads high at small floors, because flooring a sample to 12 bits turns each small negative value into -1 and
adds about 1/3 to the mean of every 12-bit square, which matters below a standard deviation of about 16, where that
mean is 1 or less.

Accuracy
~~~~~~~~

The model is held to this bound by its own test. A single plane wave at 30 dB signal-to-noise ratio arrives on the reset
geometry from a direction within 50 degrees of the array normal. Antenna phase errors of up to 90 degrees are applied
and removed by the matching calibration. Over the noise, the RMS error of azimuth and of elevation at each direction is
at most 1.0 degree, and without the calibration it exceeds that. Later paths of a three-path profile, separated by at
least eight taps and within 6 dB of the strongest, meet the same bound at 30 dB each. The signal-to-noise ratio is the
power of the path's peak tap on one antenna over the noise power per tap and antenna. The fixed-point arithmetic alone
adds at most 0.06 degree, and single trials at 30 dB reach about 1.5 degrees, so the bound is on the RMS figure.

Framing
-------

``cir_last`` always ends a frame. A frame is good when ``cir_last`` comes with its 512th tap (tap 511). A frame that ends
earlier is short. Taps after the 512th of a frame are accepted and discarded until ``cir_last``, and such a frame is
long. Every frame, good or bad, gives four report words in order. A bad frame (short or long) is not searched, and its
four words have the frame error bit set and the valid bit clear. A partial frame after a core reset is handled like any
other frame, so the tap stream realigns at the next ``cir_last``. The sequence number counts frames from 0 after a core
reset and wraps at 16.

New in release 1.4, the four words of a bad frame tell a long frame from a short one in bit 0 of the residual field,
``long_frame`` (interface specification, Frame-error words). The flag comes from the ingest's tap index, which counts
the taps of a frame from 0 and stops at 512, so its bit 9 is set at the last tap of a long frame and clear at the
last tap of a short one. It travels beside the frame error flag all the way:

- Ingest registers bit 9 of the tap index with the error flag in each of its three pipeline stages (``stage1_long``
  to ``stage3_long``) and loads ``frame_long`` with ``frame_error`` at the frame's end, so both are final while
  ``frame_end`` is high.
- Control copies ``frame_long`` into each bank's ``copy_long`` on that bank's gated statistics clock, on the edge on
  which the bank takes its statistics, and gives the processing bank's copy to the report as ``proc_long``.
- Report loads ``push_long`` from ``proc_long`` on the edge on which ``error_push`` starts the frame's four words. While
  ``push_error`` is set, bit 0 of each word's residual field is ``push_long``, and the rest of the field stays 0.

A core reset clears the tap index, so the partial frame that follows a reset is long when more than 512 of its taps
come after the reset. Like the error flags beside them, the new flip-flops have no reset, because each is read only
through a load that a reset flag enables (``stage3_end``, ``frame_end`` or ``error_push``).

Pipeline and timeline
---------------------

Ingest writes one 64-bit word per antenna every second cycle, tap 2w in bits 31:0 and tap 2w+1 in bits 63:32 of word w.
The statistics of a frame are final five cycles after its last tap is accepted.

Processing of a measurement runs in one pass through the processing units. Two neighbouring taps can never both be
candidates, because ``A[n] >= A[n+1]`` and ``A[n+1] > A[n]`` exclude each other. Of each pair of aligned taps at most
one reaches the sorter, which therefore inserts one candidate per cycle against entries 1 to 3 in parallel. The crossing
is found in the same cycle, from a flag that records whether an earlier pair had a tap above the threshold. Search makes
257 read requests to each antenna's macro, one a cycle. Request i reads word i - 1 + ceil(d_a / 2), so that an even
offset gives aligned taps 2i - 2 and 2i - 1 whole from that word, and an odd offset joins tap 1 of the word read by the
previous request with tap 0 of this one. The candidate test of a pair needs the first tap of the next pair, so a pair is
judged one cycle after the next pair's power is formed, and the last pair takes ``A[512] = 0``. The crossing of a pair
is judged in the same cycle as its candidate. Covariance re-reads three words per antenna for each valid entry, which
cover any five consecutive aligned taps. The solver takes the 24 cross terms of the four entries at one a cycle through
the calibration and the CORDIC, then fits, takes the square roots and the two angles of each entry.

.. list-table:: Timeline at 16 multipliers, from the last tap of a good frame (cycles, estimates)
   :header-rows: 1

   * - event
     - cycle
   * - threshold ready
     - 5
   * - search done
     - about 270
   * - covariance done
     - about 330
   * - solver done
     - about 430
   * - last report word
     - about 440

The stated bound is 600 cycles from the last accepted tap to the last report word without back-pressure, counted from
the ``clk`` edge that accepts the last tap to the edge that transfers the fourth report word. The testbench measures it.

Banks and configuration copies
------------------------------

The core keeps one active configuration set. On the clock edge after the first tap of a frame is accepted, the bank
that the frame is written to takes its own copy of the active set, within the core domain. The bank and its copy are held until
the frame's fourth report word has entered the report FIFO. Ingest uses the copy's noise window, and search, covariance
and the solver use the copy's offsets, threshold settings, calibration and geometry. A measurement therefore uses the
active set as it stood one cycle after its first tap was accepted.

``cir_ready`` is high while the bank for the next tap is free or being written. Under long report back-pressure both
banks end up held, ``cir_ready`` falls, and nothing is overwritten or lost.

Configuration transfer
----------------------

The ring node writes staging registers. An apply copies the staging registers into the committed registers and raises
a level request toward the core. The committed registers stay unchanged while the request is high or the acknowledge has
not yet returned low (four-phase handshake, idle on both sides at reset).

On the core side, the request is synchronized by two flip-flops. When the synchronized request is high and the
synchronized ring reset is not asserted, the core copies the committed registers into a holding register on one edge. It
then waits four core cycles (the synchronizer depth plus two). If the synchronized request stayed high and the
synchronized ring reset stayed low in each of them, the holding register is loaded into the active set and the
acknowledge is raised. Otherwise the copy is discarded and no acknowledge is given. The core lowers the acknowledge once
the synchronized request is low. A ring reset drops the request on the same ring edge as it clears the committed
registers, so the four cycles are set against the core's own synchronizer and hold at any ratio of the clocks. The
status hold-off below is the only count of ``clk`` cycles in the crossings that is set against ``ring_clk``.

An apply while a handshake is in flight (request high, or acknowledge not yet seen low) is deferred and runs when the
handshake ends. While an apply is deferred, ring writes to staging registers are refused and flagged, so that the
deferred apply commits exactly the staging registers as they stood at the apply.

Status (frame counters and the default-configuration flag) is carried from the core to the ring by a second four-phase
handshake that runs continuously. The core captures its status into a snapshot register, and the ring copies it once the
acknowledge has been synchronized. After a core reset the core holds the status acknowledge low for 31 cycles after
it leaves reset (a 5-bit count, ``status_holdoff``) before it takes a new snapshot. A short core reset can otherwise
change the snapshot while the ring, which has already seen the acknowledge, copies it. The hold-off covers that window
while ``clk`` runs less than 18 times as fast as ``ring_clk``.

We number the ``clk`` edges from the last one before ``rst_n`` falls (C0). A reset of the minimum length rises between
C8 and C9. The acknowledge falls on C4, or on C5 when the synchronizer's first sample of the fall comes late. The core
leaves reset on C11, its hold-off runs out after C42, and it loads the next snapshot on C43, at least 38 cycles after
the acknowledge fell. A longer reset only widens that gap. On the ring side, the synchronizer can still take the
acknowledge as high up to one ``clk`` period (the acknowledge's crossing bound) after it falls, and the ring copies the
old snapshot at most two ``ring_clk`` periods after the first sample that sees it high. With one ``clk`` period more for
the snapshot's own crossing bound, the last copy comes before the reload while 38 Tclk > 2 Tclk + 2 Tring, which gives
the bound above. At the rated 0.833 ns and 10 ns (a ratio of 12) the reload comes at least 31.7 ns after the acknowledge
falls, against at most 21.7 ns for the ring's last copy, a margin of 10.0 ns.

A read addressed to the node replaces its data word with the read value, which ORs every register under its own
address decode. The read select (a data word behind a read header addressed to this node) picks the read value for
``ring_out_data``, and every other word passes through. New in release 1.4, the read value also ORs the ring node's
constant ``METAL_REVISION`` under the decode of ``REVISION`` at 0x06 (``revision_hit``). Since that OR lies behind the
read select, a word on its way to another node keeps its bit 0. Writes to 0x06 reach no register.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - func
     - shift
     - domain
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - everything but the ring node
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - ring node, staging and committed registers, status shadow

The clocks are asynchronous. Modes are ``func`` and ``shift`` (scan shift, ``scan_en`` at 1). Uncertainty is 30 ps for
setup and 8 ps for hold on both clocks in both modes.

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each is taken through a two-flop synchronizer in its own
domain. Every flip-flop is reset synchronously, because ASAP7's scan flip-flops have no asynchronous reset. The
synchronizer output drives a reset register whose output resets the logic one cycle later. The port handshake outputs
``cir_ready``, ``rpt_valid`` and ``ring_out_valid`` are forced low from the synchronizer output, so no port completes a
transfer while the logic behind it is in reset. Each register clock gate's enable is ORed with its domain's reset, so
the flip-flops behind it see the reset edge. The SRAM clock gates of release 1.7 have no reset term, since no
register sits behind them.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
     - made of
   * - ``rst_n``
     - 8 cycles of ``clk``
     - late first sample 1, synchronizer 2, reset register 1, flip-flop edge 1, margin 3; the clock gate's latch opens
       in the half cycle before that edge and adds none
   * - ``ring_rst_n``
     - 8 cycles of ``ring_clk``
     - the same count on the ring clock; the core sees the ring reset through its own synchronizer well within it

After ``rst_n`` alone the core runs on the reset configuration, shown by the status bit ``core_default``, until the next
apply reaches it. A handshake whose acknowledge the ring has not yet seen when the reset begins is completed after the
reset ends, and that counts as the next apply.
After ``ring_rst_n`` alone the core keeps its active set. A ring reset during a handshake clears the request and the
committed registers, and the core discards any copy it was taking, so a half-written configuration is never used.

Scan
----

Full scan, with 24 chains of at most 600 flip-flops, one clock domain per chain, on ``scan_in[i]`` and ``scan_out[i]``.
Chains 10 to 13 are on ``ring_clk`` and the other 20 on ``clk``. Flip-flops are swapped to ``SDFH`` cells after the
floorplan and stitched by location after global placement, so that placement and its repair see the scan paths.
``SDFH`` has only an inverted output, so a chain inverts at each stage. The SRAM chip enables are held off while
``scan_en`` is high. Register clock gates have ``scan_en`` as their test enable.

The chains are stitched a second time on the built clock tree, ahead of the repair behind it (``make scan_order``),
and the routed layout keeps the chains of this second stitch. A hop from ``QN`` to the next ``SI`` has almost no data
delay, so the clock skew between its two flip-flops and the derate on the clock path that they do not share have to
be covered by hold buffers. The second stitch keeps each hop on as much shared clock path as it can:

- Each domain's flip-flops are taken branch by branch, where a flip-flop's branch is the first clock gate above its
  leaf, or the free tree where no gate stands between. Within a branch they go leaf by leaf, and within a leaf from
  each flip-flop to the nearest next one. Branches and leaves follow each other nearest first, starting from the
  domain's southernmost scan input.
- The domain's order is cut into chains of equal length, which take the domain's scan ports from the south up. The
  ports, the domains and the number of chains stay as they were, and so does the limit on a chain's length.
- A chain never ends on a synchronizer's first stage. Where one would, the last other flip-flop of the chain is moved
  to its end.
- The buffers that placement repair put on the old hops are removed. The port buffers stay as the heads and tails of
  the new chains.

Each stitch writes its chain record, ``reports/scan_chains.tsv`` for the first and ``reports/scan_chains_cts.tsv`` for
the second, with the chain, position, instance and domain of every flip-flop. The layout check of the placed design
reads the first, and the layout check of the routed DEF and the scan shift of the routed netlist read the second. The
second stitch also writes the hops of both stitches on the new tree (``reports/scan_hops_placement.txt`` and
``reports/scan_hops.txt``, with a row for each hop in the ``.tsv`` of the same name). Each hop has its class (same
leaf, same branch or across branches) and its hold slack at SS and FF before repair, with the derates, the uncertainty
and the common-path pessimism removal of the constraints. A hop that misses the post-route hold margin is left to the
hold repair, unless it misses by more than the lockup bound of section Release 1.2, where the stage stops.

RTL freeze
----------

The RTL is frozen at commit 0e6dcf2, and the outline with it. Later RTL changes need a reason from a report, a review
or a failing test, and are listed here.

.. list-table:: Frozen outline
   :header-rows: 1

   * - quantity
     - value
   * - core
     - 196.074 x 140.130 um, from (1.080, 1.080)
   * - die
     - 198.234 x 142.290 um, 28,207 um2
   * - aspect ratio of the core
     - 1.399:1
   * - starting utilization, as defined below
     - 52.0%

.. list-table:: RTL changes after freeze
   :header-rows: 1

   * - unit
     - change
     - reason
   * - search and path sorter
     - entry 0 takes the earliest tap above the threshold, and entries 1 to 3 the strongest candidates after it
     - the statement of work's search keeps the earliest tap above the threshold, and the frozen rule (the earliest
       candidate) fails the example of Path detection, a model test and a directed bench frame, with tap 103 instead
       of 101, two taps late in the figure that positioning uses
   * - search
     - the start-while-busy assertion is disabled until the first reset
     - from a random start state it fired before any reset had been applied

Floorplan
---------

The core is a rectangle of 1.4:1 whose area gave 52% utilization at the start. Utilization counts the standard cells
after the scan swap, with one padding site on each side of every padded cell, plus the macros, over the core area.
Since RTL freeze the flow draws the frozen outline (``CORE_SIZE``), reports the utilization that the netlist gives in
it, and the layout check fails on any other die or core. From the first full synthesis:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells, scan-swapped and padded
     - 8,658 um2
   * - eight ``fakeram_256x64`` (16.72 x 42.0 um each)
     - 5,618 um2
   * - core area at 52%
     - 27,453 um2
   * - core, width x height
     - 196.07 x 140.13 um (height rounded to whole rows)

The eight macros stand in one row along the north edge of the core, as four pairs from west to east for antennas 0 to
3, each pair centred on its quarter of the width. In a pair, bank 0 is mirrored (MY) with its pins on its east side and
bank 1 is unmirrored (R0) with its pins on its west side, so both face a pin channel of 9 um. Macros sit on a 0.768 um
grid, which keeps the supply straps over them aligned. The whole macro strip, from the core's north edge to one halo
(1 um) below the macros and rounded down to a row, has no rows and carries a hard placement blockage, since the short
rows of the channels would get no tap cells.

The ingest pins run along the south edge from the west in antenna order, then ``clk`` and ``rst_n``, then the report
pins on the east third, in the order of the pin list. The ring and scan pins are on the west edge, with the scan ports
of the ring's chains (10 to 13) beside the ring pins.

Clock tree
----------

``clk`` enters on the south edge between the two buses, and ``ring_clk`` on the west edge. Above the last buffer level
the clock nets are routed on M5 to M7 only, and the tree is estimated with M5's resistance.

The tree builder is given a skew limit of zero (``CTS_LIMITS`` in the tool settings), which asks for no skew on purpose.
With a limit of 30 ps, in releases 1.0 and 1.1, it traded skew for setup slack, and the repair that followed in the
same stage spent more, so the gated branches drifted apart (section Release 1.2 gives the figures). The tree stage
now does no repair, and the repairs after it keep the tree as built. The clock gates stay where placement put them.

The SRAM clock pins are driven by a BUFx12f leaf of their own at each channel mouth, fed from the ungated tree and aimed
at 100 ps before the registers' mean arrival at SS, so that the 50 ps hold of the SRAM inputs is met at every corner
with few buffers. Their read data has slack to spare. A leaf that arrives late is tried one tree level higher at a time,
which shifts it by about 40 ps, and keeps the level nearest the aim. The offset at FF comes out at about half that at
SS, so the window below leaves about 70 to 150 ps at SS, and the aim lies in its middle. The clock gates cover the
covariance, solver, search and sorter datapaths, the report entry buffer and the configuration copies, and every gate's
enable is ORed with its domain's reset.

SRAM clock offset window
~~~~~~~~~~~~~~~~~~~~~~~~

The offset ``d`` is the SRAM clock pin's latency before the registers' mean latency, both taken midway between the
early and late arrival. It is bounded by the four checks of the SRAM paths. Each check counts from the registers' mean,
with the launching or capturing register moved to the earliest early arrival (``r_e`` before the mean) or the latest
late arrival (``r_l`` after it) that any register has at that corner. This covers the 5% derate on the tree and the
tree's skew, because the registers at the SRAMs sit anywhere in it. The SRAM clock moves by half its own early to late
spread (``s``), and the trunk that both share gets no credit. The SRAM's setup and hold are 50 ps on every input. Its
clock-to-output of 218 ps is derated by 10%, to 239.8 ps late and 196.2 ps early. With ``T`` = 1000 ps:

- SRAM input setup: ``d <= T - 30 - 50 - D_in,max - r_l - s``
- SRAM input hold: ``d >= 50 + 8 - D_in,min + r_e + s``
- read setup: ``d >= 239.8 + D_rd,max + t_su + 30 - T + r_e + s``
- read hold: ``d <= 196.2 + D_rd,min - t_h - 8 - r_l - s``

``D_in`` runs from a register's clock pin to an SRAM input (clock-to-output, gates and wires), and ``D_rd`` from an
SRAM output to the D pin of the register that captures it, whose setup and hold are ``t_su`` and ``t_h``. These terms
are the worst of the routed layout's paths into and out of all eight SRAMs, with the 5% derate on cells and nets, read
on the layout of run signoff-5.

.. list-table:: Terms of the window, from the routed layout (ps)
   :header-rows: 1

   * - term
     - SS
     - FF
   * - ``D_in,max``
     - 219.3 (``ce_in``)
     - 102.0 (``addr_in``)
   * - ``D_in,min``
     - 122.9 (``we_in``)
     - 59.7 (``we_in``)
   * - ``D_rd,max`` and ``D_rd,min``
     - 69.1 and 28.0
     - 36.0 and 14.8
   * - ``t_su`` and ``t_h`` of the read registers
     - 47.4 and 5.7
     - 21.3 and 3.3
   * - ``r_l`` and ``r_e``
     - 44.9 and 48.6
     - 23.8 and 24.6
   * - ``s``, the largest of the eight SRAMs
     - 14.9
     - 8.4

.. list-table:: SRAM clock offset window (ps before the registers' mean)
   :header-rows: 1

   * - corner
     - earliest offset
     - latest offset
   * - SS
     - 0 (input hold -1.4, read setup -550.2)
     - 150 (read hold 150.7, input setup 640.9)
   * - FF
     - 35 (input hold 31.3, read setup -639.9)
     - 165 (read hold 167.5, input setup 785.8)

Hold sets both ends. The SRAM's input hold at FF gives the earliest offset, and the read path's hold at SS gives the
latest, while both setup checks leave most of the cycle. The bounds are rounded inward to 5 ps and kept in the flow's
clock tree settings, and the clock figures fail when any SRAM clock pin lies outside them at either corner in either
mode. With the first-path netlist one leaf first came 164 ps early at SS and failed the figures, which led to the aim
of 100 ps. The routed offsets of run signoff-5 are 96.5 to 112.9 ps at SS and 47.9 to 53.2 ps at FF, so every leaf
lies inside, with 13 ps to spare at FF (``u_sram_b0_a3``) and 37 ps at SS (``u_sram_b1_a1``). The window rests on the
SRAM's typical-only view and is an estimate. Its terms must be read again whenever the paths at the SRAMs change.

Repair behind the tree
~~~~~~~~~~~~~~~~~~~~~~

The tree (``make cts``) is followed by the second stitch of the chains (section Scan) and then by one repair stage
(``make cts_repair``), which is the only hold repair before routing. With both corners loaded it:

1. repairs slew, capacitance and fanout, and buffers every net longer than ``MAX_WIRE_LENGTH``;
2. repairs setup and hold in one pass, to ``CTS_SETUP_MARGIN`` and ``CTS_HOLD_MARGIN``.

Global routing then repairs setup alone, to ``SETUP_SLACK_MARGIN``, and the ECO stage repairs on the extracted wires,
padding only the ends that miss its hold margin. Section Release 1.2 derives these margins.

Power grid
----------

M1 and M2 carry the follow-pin rails. M5 straps run over the rows at a pitch of 2.304 um and over the macros at
1.536 um, where they cross the macros' M4 supply stripes. An M8 and M9 mesh at a pitch of 5.376 um, with straps
1.6 um wide, feeds the grid from the block's M9 pins. The chip's bumps are modelled as 16 um pads, with the pads of each
net 50 um apart, and the feed points lie on the M9 straps under each pad.

The limit is a static drop of 2% of 0.63 V, 12.6 mV, on each rail at the workload's power with 3 mW per SRAM. We
budget 0.8% for the M8 and M9 mesh, 0.4% for the via stacks down to M5, and 0.8% for M5 and the rails. The SRAM row
draws about 3 W/mm2, twice the block average, which is why the M5 pitch over the macros is the finer one.

Technology rules
----------------

Three rules of the product's yield program tighten the kit. Each is applied by a flow script and checked on the
routed database by a script of its own, and each must show zero violations.

.. list-table::
   :header-rows: 1

   * - rule
     - applied
     - checked
   * - Clock nets above the last buffer level route on M5 to M7 only.
     - clock routing layers M5 to M7 in global and detailed routing
     - every wire and via of a clock net that drives a clock buffer, a clock gate or a clock port lies on M5 to M7,
       apart from the via stack from M5 down onto a cell or macro pin, whose landing shapes must lie within 0.5 um of
       the pin (0.3 um up to release 1.5), since a pin beside an M5 supply strap has no free track nearer
   * - One placement site of padding on each side of every cell with six or more signal pins, scan flip-flops
       included.
     - placement padding on the masters found by query, set again before each legalization
     - no other cell, filler cells aside, lies within one site (0.054 um) of either side of such an instance
       in its row
   * - One track in four on M6 and M7 is reserved across the block for the chip's routing.
     - supply via stacks on the free track midway between two reserved ones, and routing obstructions over every
       fourth track of M6 and M7, drawn after the power grid
     - no wire, via or pin shape of any net, supply nets included, lies closer to a wire of minimum width on a
       reserved track than the technology LEF's spacing for the pair, which depends on the shape's width

The hand-off LEF obstructs M6 and M7 only off the reserved tracks, so the chip can use them.

ECO stage
---------

We keep the last repair on the routed database apart from detailed routing. ``make route_detail`` ends at the routed and
extracted database ``8_route_detail`` (database, DEF, netlist and SPEF). Its rows are not filled yet, because the repair
still places cells. ``make eco`` reads that database and its SPEF and reports setup and hold at SS and FF. It repairs
what the extracted wires still miss, with the padding set and the reserved-track obstructions in place, and routes the
changed nets again around the wires already there. It keeps 5 ps of setup and 12 ps of hold in hand, because the chip's
flat timing reads hold inside a block a few picoseconds worse than the block alone and sign-off's extraction differs
from the flow's. Hold is padded only at the ends that miss that margin. A repair that also keeps slack in hand at the
ends that meet it added 1,053 buffers to release 1.0's layout, whose hold had already been repaired before routing. The
stage then fills the rows, connects the supplies, checks the placement and writes ``final.odb``, ``final.def``,
``final.v`` and ``final.spef``, which the GDS merge, the rule checks, the views and sign-off read. The stage fails on
any router marker or wiring fault left, and ends with the drop analysis.

The report ``eco_changes.txt`` lists the cells added, resized and removed, the nets whose wiring changed, and the
worst setup and hold slack at SS and FF before and after the stage. A change to the ECO script redoes only this stage
and the steps after it. An RTL change asked for as an ECO comes as a patch in ``eco/``, as the next section
describes.

Functional ECO of release 1.1
-----------------------------

Main no longer holds the layout scripts of this ECO, so release 1.1 is rebuilt from its own commit (87f9963) by
``make release RELEASE=1.1``, and the targets named below are those of that commit.

Release 1.1 adds the ``NOISE`` register (Noise code, and the interface specification) to release 1.0's routed
database, which stays buildable as it was. The frozen RTL, testbench and cases are not edited. ``eco/rtl.patch``,
``eco/tb.patch`` and ``eco/cases.patch`` are applied by ``make eco-src`` to a copy in ``build/eco/src``, and
``eco/design.json`` describes the patched design to its sign-off configuration ``signoff/aoa_1_1.toml``, which
includes the locked limits and release 1.0's modes, crossings and power sources. The RTL patch adds, in
``aoa_config_cdc``, three register stages that form the code from the measurement's ``noise_sum`` (a copy of it,
``5 * noise_sum``, and the length and fraction bits), the core's register loaded with a good frame's fourth report
word, and 13 bits of the status snapshot, and in ``aoa_ring_node`` the ring's copy and the read at 0x05. The stages
add no latency, because the statistics and the bank copy of a measurement hold from its start, at least 256 cycles
ahead of its fourth report word.

``make functional-eco`` builds the changed layout in ``build/eco/flow``:

1. Synthesis of the patched copy, with release 1.0's script and settings.
2. ``flow/eco_netlist.py`` swaps the netlist's flip-flops to their scan twins and stitches release 1.0's chains in
   their recorded order. Each new flip-flop goes into a chain of its own clock domain, behind the nearest released
   stage that hangs on the same clock gates, or ahead of it where that stage ends its chain, so no chain gains an end
   and none passes 600 stages.
3. ``flow/functional_eco.tcl`` reads release 1.0's routed, filled and extracted database. The layout tool's netlist
   update changes it until every register, SRAM and port takes the signal of the stitched netlist, and keeps every
   cell and wire that still serves. The released gates that it would drop, because the new read paths replace their
   cones, are put back in place with their inputs on their nets and their outputs open, so that no released cell
   moves or goes and the released nets keep their loads. Released cells are locked, the released fillers are taken
   out, and the new cells are legalized into free sites with the padding in force.
4. Each new flip-flop is hung on the register leaf of the released flip-flop nearest to it that has the same clock
   source, port or clock gate, and a leaf takes at most ``ECO_LEAF_SINKS`` (4) of them. The update hangs them on any
   net of their clock, trunks and SRAM leaves included, which put them up to 100 ps early.
5. The touched nets are routed again around the released wires, with the clock-layer settings and the reserved
   tracks in force. Setup, hold and limits are then repaired on extracted wires with 5 ps of setup and 12 ps of hold
   in hand, as in the ECO stage, but hold is padded only at ends that miss its margin. The tool's default pads ends
   that meet it too, which added 1,190 buffers across the released layout for four ends that missed.
6. Released fillers go back where no new cell stands, new fillers (``ECO_FILLER_``) fill the gaps beside new cells,
   and the stage writes ``final.odb``, ``.def``, ``.v``, ``.spef`` and ``function_eco_changes.txt``: cells added,
   resized and removed, nets rerouted, and the worst slack at SS and FF before and after. ``make eco-checks`` adds
   both modes at both corners (``mode_slack.txt``) and runs every own check on the changed layout.

.. list-table:: Flip-flops added by the RTL patch
   :header-rows: 1

   * - register
     - bits
     - clock
   * - ``u_config_cdc.noise_sum``, ``noise_energy``, ``noise_length``, ``noise_fraction``
     - 32, 35, 6, 2
     - ``clk``
   * - ``u_config_cdc.noise_code``, ``noise_seq``, ``noise_good``
     - 8, 4, 1
     - ``clk``
   * - ``u_config_cdc.stat_snapshot[45:33]``
     - 13
     - ``clk``
   * - ``u_ctrl.g_bank[0..1].copy[22:18]``, the five low bits of each bank's ``noise_sum``, which release 1.0 did
       not read
     - 10
     - ``clk`` behind each bank's statistics clock gate
   * - ``u_ring_node.noise_shadow``
     - 13
     - ``ring_clk``

The goals of the ECO configuration bound its size. Synthesis of the patched copy has 422 cells more than release
1.0's: the 124 flip-flops above and 298 gates. The update cannot reuse the parts of the read multiplexer and the
snapshot enables that the patched cones replace, so it brings up to half as many again, and repair adds a few
buffers. The goal on ``cells_added`` is therefore 700, fillers aside. Every added cell drives a new net, and about as
many released nets gain or lose a pin: the inputs of the new logic, the replaced cones' inputs, the clock leaves and
the scan links. The goal on ``nets_rerouted`` is 1,500. The ``[frozen]`` table keeps ports, pins, pin order, outline
and placement against release 1.0's routed DEF, so no released cell may move or go. The clock tree, the netlist and
the logic are not kept, since the new flip-flops join the tree and the chains.

Release 1.2
-----------

Release 1.2 is a new layout of release 1.1's RTL, the patched copy that ``make eco-src`` writes from the frozen RTL,
testbench and cases and the patches in ``eco/``. It is built from synthesis on, with the floorplan, outline, pins,
macro places, power grid, constraints and locked limits of release 1.1, and neither the RTL nor the testbench changes.
Its sign-off configuration ``signoff/aoa_1_2.toml`` includes the locked limits and the common part
(``signoff/aoa_common.toml``), and describes the design by ``eco/design.json``. The release recovers area and power
from the hold repair and the clock tree, which were the largest overhead of release 1.0's layout. The changes to the
flow are the clock tree built without skew on purpose, the second stitch of the chains on the tree, one hold repair
behind the tree, and the ECO stage padding only the ends that miss its margin (sections Scan, Clock tree and ECO
stage).

.. list-table:: Goals of release 1.2
   :header-rows: 1

   * - figure
     - goal
     - measured by
   * - hold repair cells in the final netlist
     - at most 1,500
     - ``make hold-cells``
   * - hold repair cells that lead to scan inputs
     - at most 600
     - ``make hold-cells``
   * - skew of ``clk`` over all registers at SS, function mode
     - at most 25 ps (``CLK_SKEW_MAX_SS``)
     - ``make clock-figures``
   * - power on the workload at TT
     - no more than release 1.1's 54.8 mW
     - sign-off, as a goal (``power_mw``) of ``signoff/aoa_1_2.toml``

Every target of the specification must still hold, setup and hold in both modes at SS and FF included. The goals
are the release's own and are not part of the locked limits.

Hold repair cells
~~~~~~~~~~~~~~~~~

A hold cell is any cell that the hold repair inserts. ``make hold-cells`` counts them in the netlist of every stage
from the repair behind the tree to the final one, with the lockup latches beside them, and fails when the final
netlist is over either bound. Each string of hold cells is followed to the pins where it ends, and takes the class of
those ends:

- scan input, an ``SI`` pin;
- data input, the ``D`` pin of a flip-flop;
- SRAM pin;
- other, for the inputs of other gates, ports, and strings whose ends are of more than one class.

A count by the pin that each cell drives would see only the last cell of a string, and would read release 1.0's scan
inputs as far fewer cells than they took. On the final netlists of the released layouts the count gives:

.. list-table:: Hold cells of releases 1.0 and 1.1, by the end of their string (runs rebuild-4 and rebuild-5)
   :header-rows: 1

   * - class
     - release 1.0
     - ends in release 1.0
     - release 1.1
   * - scan input
     - 2,807
     - 2,275 ``SI`` pins: 1,883 behind one cell, 226 behind two, 160 behind three, 6 behind four
     - 2,808
   * - data input
     - 453
     - 365
     - 454
   * - SRAM pin
     - 0
     - none
     - 0
   * - other
     - 133
     - 99
     - 137
   * - all
     - 3,393, and no lockup latch
     -
     - 3,399, and no lockup latch

The scan class is where the chains cost cells, and both bounds leave room for what they do not change:

- The data-input and other cells of release 1.0, 586 in all, do not depend on the chains. With the scan bound added
  they stay about 300 cells under the bound on all hold cells, which leaves room for the new tree to change them.
- Each scan hop that still misses after the second stitch needs one or two buffers, so 600 cells pad 300 to 600 hops,
  against the 2,275 scan inputs that release 1.0 padded.

Clock skew
~~~~~~~~~~

The bound holds the skew of ``clk`` over all its registers at SS in function mode, with each register's latency taken
midway between its early and late arrival. ``make clock-figures`` reads it from the routed layout and its extraction
and fails above ``CLK_SKEW_MAX_SS``. Beside the skew of each clock at each corner, the figures list each gated branch of
``clk`` (the registers under one clock gate, or the free tree) with its sinks, its mean, earliest and latest arrival
and the offset of its mean from the mean of all registers.

The skew was 43.8 ps at SS in release 1.0 and 54.3 ps in release 1.1, and it lay between the gated branches rather than
within them. With a skew limit of 30 ps, release 1.0's tree came out at 12.8 ps by the builder's own count, but the
branches had spread to 44 ps by the end of the tree stage's repair, when the solver's branch averaged 292.8 ps and the
report rows up to 337 ps on placement estimates. The shift from those estimates to the extraction was about uniform
(-14 ps), so the spread came from the repair spending skew. We ran the tree stage and its repair on release 1.1's RTL
(4 threads, placement estimates, every register of ``clk`` at SS) with three settings of the tree builder:

.. list-table:: Tree builder settings, tree stage with its repair
   :header-rows: 1

   * - setting
     - skew of ``clk``
     - setup WNS
   * - skew limit 30 ps
     - 30.0 ps
     - +9.8 ps
   * - skew limit 0
     - 13.9 ps
     - +22.7 ps
   * - no timing-driven tree, the repair's last pass skipped
     - 25.7 ps
     - +21.6 ps

The limit of zero gives both the least skew and the most setup slack, so release 1.2 takes it. The bound of 25 ps
leaves about 11 ps over its figure for routing, extraction and the repairs that follow. The SRAM clock offsets must
stay inside their window, which the clock figures check as before, and the port registers within sign-off's bound of
the mean.

Power
~~~~~

The power on the workload at TT may be no higher than release 1.1's. Sign-off measures it from the testbench's
workload activity, and ``signoff/aoa_1_2.toml`` holds the bound as a goal. Release 1.2 meets it with 54.78 mW, of
which 8.10 mW lies outside the SRAMs, as in release 1.1 (run signoff-8). The hold cells that went were mostly on
scan inputs, which switch only when the flip-flop ahead of them does, while the hops of the second stitch, the scan
ports' wires to chain heads anywhere on the die and the buffers on long nets added wire.

Hold margin behind the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold is repaired once before routing, so every end must leave the repair behind the tree with enough slack to keep the
post-route margin (``ECO_HOLD_MARGIN``, 12 ps) after routing. The margin of that repair, ``CTS_HOLD_MARGIN``, is the
post-route margin plus the worst fall of an end's hold slack from that stage's placement estimate to the routed
extraction. ``make hold-drop`` times every end at SS and FF on the repaired database and on the routed one with its
extraction, takes the ends that end under ``HOLD_NEAR`` (30 ps) after routing, and fails when the worst fall exceeds
``CTS_HOLD_MARGIN - ECO_HOLD_MARGIN``. The fall depends on how well the estimates foretell the extraction:

- With the platform's wire values and no buffering of long nets, the fall was 7.1 ps at the 99% point and 27.1 ps at
  worst, on the ``scan_in`` port wires to far chain heads and on paths from the ingest input ports. A margin of 32 ps
  (12 + 20) at that stage put in 9,983 hold cells (run margin-32), so the fall had to be made small rather than covered.
- With the estimates given the extraction rules, after which they foretell the flow's own extraction, the 99% point
  came down to 2.2 ps, but the worst fall was still 20.4 ps, again on the ``scan_in`` port wires. The estimates of
  long nets read more hold slack than their extraction.
- With the rules and every net longer than ``MAX_WIRE_LENGTH`` (40 um) buffered behind the tree, the worst fall was
  4.3 ps with a setup margin of 5 ps behind the tree, 5.2 ps with 20 ps, and 5.6 and 7.1 ps in two layouts on 8
  threads. The worst ends are then the ``D`` pins of ingest's ``tap_data`` registers, fed from ``cir_data``, whose
  input delay counts from the registers' mean arrival, which moves by a few picoseconds after routing.

The worst of these, rounded up, gives the fall that we allow, 8 ps, so ``CTS_HOLD_MARGIN`` is 20 ps. On layout-3 the
worst fall was 5.7 ps.

Setup is repaired behind the tree to ``CTS_SETUP_MARGIN`` (25 ps), so that global routing, which repairs setup alone
to ``SETUP_SLACK_MARGIN``, has little left to size. The large margin is taken behind the tree only. With a setup margin
of 20 ps at global routing as well, one end fell 21 ps, because setup repair there sized its launching flip-flop from
``SDFHx1`` to ``SDFHx4`` and cut its clock-to-``QN`` from 51.3 to 34.2 ps after the only hold repair. Behind the tree
setup and hold are repaired in one pass, so the hold repair sees every cell that setup repair sizes.

Lockup latches and hops
~~~~~~~~~~~~~~~~~~~~~~~

The second stitch times every hop before repair (section Scan). A hop that misses the post-route margin by more than
``LOCKUP_MISS`` (24 ps, about two ``BUFx2`` at FF) would need a lockup latch on the launching flip-flop's leaf. The
stage inserts none and stops there. A smaller miss is left to the hold repair, because one or two buffers cost no more
cells than a latch and keep the chains of flip-flops alone. A first limit of 12 ps stopped the stage on a same-branch
hop that missed by 12.2 ps.

No run needed a latch, so release 1.2 has no lockup latch. Its sign-off configuration has no allowed-latch entry,
since an entry that matches nothing fails too, the latch cells stay barred in synthesis and layout, and the chain check
follows buffers and inverters alone. A layout that needs a latch must change all three, and a latch must never be fed
from a synchronizer's first stage.

.. list-table:: Hops by class on the tree of layout-1, lower of the SS and FF hold slack before repair (ps)
   :header-rows: 1

   * - stitch
     - class
     - hops
     - worst
     - mean
     - under 12 ps
   * - first, after global placement
     - same leaf
     - 6,789
     - 8.5
     - 28.7
     - 5
   * -
     - same branch
     - 1,586
     - 0.3
     - 24.6
     - 24
   * -
     - across branches
     - 2,549
     - -7.2
     - 12.7
     - 1,210
   * - second, on the tree
     - same leaf
     - 10,522
     - 9.8
     - 28.4
     - 6
   * -
     - same branch
     - 374
     - 7.7
     - 29.2
     - 4
   * -
     - across branches
     - 28
     - 6.6
     - 25.3
     - 5

Clock gates
~~~~~~~~~~~

The plan placed the clock gates at their sinks, to balance the gated branches. This was not done, and every gate stays
where placement put it. It was not needed: the skew bound is met with the tree built without skew on purpose, and after
the second stitch only 28 hops cross between branches, the only hops that pay the derate on the unshared clock path
from the gates, which sit about 190 ps ahead of their registers at SS.

.. list-table:: Clock gates of ``clk``, left where placement put them
   :header-rows: 1

   * - unit
     - gates
     - registers behind them
   * - angle solver
     - ``u_angle_solver.u_clock_gate``
     - the solver
   * - covariance
     - ``u_covariance.u_clock_gate``
     - operands, products and accumulators
   * - search
     - ``u_search.u_clock_gate``
     - search datapath and path sorter
   * - configuration
     - ``u_config_cdc.u_holding_gate``, ``u_active_gate``, ``u_bank0_gate``, ``u_bank1_gate``
     - holding register, active set and the two bank copies
   * - control
     - ``u_ctrl.g_bank[0..1].u_stats_gate``
     - each bank's copy of the frame statistics
   * - ingest
     - ``u_ingest.u_pair_gate``, ``u_stats_gate``
     - word pairing, frame statistics
   * - report
     - ``u_report.g_entry[0..3].u_entry_gate``, ``g_row[0..7].u_row_gate``
     - entry buffer, FIFO rows
   * - tap store
     - ``u_tap_store.u_wdata_gate``, ``g_lane[0..3].u_read_gate``
     - write data, each lane's read data

Release 1.3
-----------

Release 1.3 is a new layout of release 1.2's source, the patched copy that ``make eco-src`` writes, with the same
floorplan, outline, pins, macro places, power grid, tree settings, second stitch, hold margins and limits. The RTL and
the testbench do not change. The layout adds spare cells that a later metal-only change can wire in, so that a logic
fix found after the base layers are fixed needs no new layout. Its sign-off configuration is
``signoff/aoa_1_3.toml``, which keeps release 1.2's power goal.

Fix class
~~~~~~~~~

The spares are sized for one ordinary logic fix anywhere in the standard-cell area: an 8-bit register with a load
enable and about 40 gates. Each bit of the register is a scan flip-flop with a 2:1 mux ahead of it (``AO22`` with the
enable and its complement), so the fix takes 8 flip-flops, 8 ``AO22`` and about 32 other gates. Release 1.1's own
change added 124 flip-flops, which is beyond any spare pool, so a change of that size still needs a new layout.

A full cluster holds half of the fix class, and the grid puts at least two complete clusters within reach of every
functional standard cell:

.. list-table:: Contents of a full cluster (RVT) and of an LVT gate cluster
   :header-rows: 1

   * - cells
     - full cluster
     - LVT gate cluster
   * - ``SDFHx1`` scan flip-flops
     - 4
     - none
   * - ``AO22x1`` (enable muxes)
     - 4
     - 1
   * - ``INVx1``, ``BUFx2``
     - 2 each
     - 1 each
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 2 each
   * - ``NAND3x1``, ``NOR3x1``
     - 1 each
     - none
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - 1 each
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - ``XOR2x1`` only
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - 1 each
   * - tie cells, at most ``SPARE_TIE_LOADS`` (20) loads each
     - one ``TIEHIx1`` and three ``TIELOx1``
     - one of each
   * - cells in all
     - 28
     - 14

No spare is on the layout's dont-use list. ``SDFHx1`` is barred in synthesis only, since the scan swap makes every
flip-flop, and the layout takes it as before. The flip-flops are RVT, as 9,972 of release 1.2's 10,948 flip-flops
are, which also keeps a spare's hop in a chain as slow as its neighbours' for hold.

Timing reach
~~~~~~~~~~~~

A spare gate is wired into a net where it stands, so the net runs out to the cluster and back. ``make spare-reach``
measures the cost on a routed layout: for every hundredth functional flip-flop it places a ``NAND2x1`` at a given
distance from the data input along the row, wires it between the input and its net, and takes the setup slack at SS
before and after, on placement estimates with the extraction rules. It then counts the endpoints at SS whose setup
slack, with the layout's extraction, is under each delay. On release 1.2's layout (run reach-1, 101 flip-flops,
``make spare-reach REACH_B=build/release-1.2/src/build/flow``):

.. list-table:: One spare stage at SS, and the endpoints with less setup slack than its 90th percentile delay
   :header-rows: 1

   * - distance
     - RVT mean / p90
     - endpoints under the RVT p90
     - LVT mean / p90
     - endpoints under the LVT p90
   * - 5 um
     - 38.4 / 58.5 ps
     - 127
     - 31.6 / 52.0 ps
     - 101
   * - 10 um
     - 53.0 / 75.2 ps
     - 211
     - 44.3 / 66.1 ps
     - 161
   * - 15 um
     - 68.6 / 95.9 ps
     - 350
     - 58.0 / 84.0 ps
     - 270
   * - 20 um
     - 83.8 / 113.2 ps
     - 471
     - 71.4 / 99.8 ps
     - 367
   * - 25 um
     - 99.7 / 129.6 ps
     - 581
     - 85.5 / 114.7 ps
     - 487

The flow's timer reads release 1.2's worst setup slack at SS as 33.7 ps in a session of one corner, against
sign-off's 40.9 ps, so the counts lean to the safe side. Even 5 um costs more than the worst slack, because the gate's
own delay and its input's load stay when the wire goes. The endpoints under one stage lie in three units: at 20 um
RVT, 235 in the angle solver, 141 in covariance, 84 in search (the path sorter among them), 10 in ingest and 1 in the
core reset synchronizer.

We take 25 um as the reach, where an RVT stage costs 129.6 ps and 581 endpoints cannot take one. Inside the reach a
fix on any of the other endpoints, about 95% of those timed, can add one RVT gate stage wherever the nearest cluster
stands. The grid below brings every functional cell within 20 um of a complete cluster, where the RVT stage costs
113.2 ps. The regions that hold the tight endpoints get LVT gate clusters between the full ones:

- ``make spare-reach`` also counts the endpoints under 113.2 ps in each cell of the lattice (``REACH_DELAY``), and every
  cell with at least ``REACH_MIN_ENDS`` (10) of them gets an LVT gate cluster at its centre. Release 1.2's layout
  gives 21 such cells, which hold 414 of the 471 endpoints (``SPARE_GATE_CELLS``).
- Within such a cell, the nearest of its four full clusters and its gate cluster is at most about 10 um away, where
  an LVT stage costs 66.1 ps. 161 endpoints stay under that.
- A metal-only change cannot swap a spare's threshold voltage later, so the two kinds are fixed here.

A metal-only fix cannot reach these paths:

- the 101 endpoints whose setup slack at SS is under one LVT stage at 5 um (52.0 ps), 59 in the angle solver, 24 in
  covariance and 18 in search: no gate can be added to their paths, and a fix there must use the logic already on
  them or wait for a new layout;
- any path through a new clock gate, since there is no spare clock gate; a new register hangs on an existing leaf;
- new ports, SRAM pins and anything inside the SRAMs;
- a fix that needs more than the spares within reach of its place, such as more than 8 flip-flops near one point
  (8 is the fewest that the grid guarantees).

Cluster grid
~~~~~~~~~~~~

The standard-cell rows span 196.1 by 96.9 um under the macro strip. The full clusters stand on a lattice of
``SPARE_COLUMNS`` by ``SPARE_ROWS`` (10 by 6) points, inset ``SPARE_INSET`` (2 um) from the rows' edges, so 21.34 um
apart along the rows and 18.59 um across them. The lattice is set by the cells at the rows' edges and corners,
which must reach two complete clusters as well:

- A cell at a corner has its own cluster about 4 um away, and the next one a pitch further. With 8 by 5 clusters
  centred in cells of 24.5 by 19.4 um, as first planned, the next one is over 30 um from a corner, so an 8-bit
  register would not fit within reach there.
- With the 2 um inset and 10 by 6 points, the next cluster from a corner is 18.59 + 2 + 2 = 22.6 um away, which leaves
  about 2.4 um for the spares' spread about their cluster's centre.
- The spare check measures each spare from its own place, and finds at least 8 flip-flops and 40 gates within 25 um
  of every functional cell of release 1.3, with 20.0 um at most to the nearest complete cluster.

The LVT gate clusters stand at the centres of the lattice cells listed above.

Each cluster spans ``SPARE_CLUSTER_ROWS`` (6) rows. The stage finds the rows and sites by query: it takes the six rows
nearest the lattice point and, along them, the nearest span of sites that no fixed cell (a tap) or earlier cluster
touches, searched outwards a site at a time. Cells go widest first into the least full row, with one free site
between neighbours and at each end, so every padded cell keeps its free site on each side. The free sites inside a
cluster get hard placement blockages of their own, because a fixed cell under a blockage is illegal, and they keep
other cells off the cluster until the fillers go in.

Wiring and keeping
~~~~~~~~~~~~~~~~~~

Every spare input is tied, the flip-flops' clock, scan input and scan enable included: inputs of NAND and AND gates
to the cluster's tie-high cell and all others to its tie-low cells. No spare output is connected. The spares, their
tie cells and tie nets are fixed and marked dont_touch as soon as they are wired, since placement status alone does
not stop repair from resizing or removing an unloaded cell, or from merging and splitting tie cells over their fanout
limit. The layout tool's repair reports the tie cells as constants it left alone.

The spares go in as one stage after the power grid and before global placement (``make spares``), so that global
placement spreads the logic around them. A dont_touch flip-flop can stop a tree builder, so the plan allowed the
flip-flops to be added after the tree on kept sites, or in one stage if a trial showed that the builder accepts them
tied. The trial was release 1.3's first run (spares-1): the tree builder built both trees with the 240 tied, fixed,
dont_touch flip-flops in place and without a message, since their clock pins are on tie nets and not on the clock,
and every stage check after it found them unchanged. The flow therefore adds them with the gates. The spare
flip-flops are no clock sinks and are in no chain, so the tree, the chains and the clock power are built as in
release 1.2.

Every stage check from the spare stage on reads the spare stage's record (``spares.tsv``) and fails when a spare is
gone, has another cell type, is no longer fixed and dont_touch, or is no longer unused by its wiring, when a tie net
is not dont_touch, or when the count of unused spares by wiring differs from the record. It prints the spares by cell
type.

Spare state
~~~~~~~~~~~

A cell is an unused spare when every input is on a net that a tie cell drives and no output has a load. A tie cell
belongs to the spares when its net has no port and all its loads are unused spares. Every check decides from this
wiring, never from the instance name (``spare_<cluster>_<kind><index>``, for reading and for grouping by cluster). A
spare that a metal-only change wires in is a functional cell in every check. Unused spares count where a rule covers
every cell and are skipped where it covers function:

.. list-table:: Unused spares in the project's checks
   :header-rows: 1

   * - check
     - unused spares
     - reason
   * - stage checks (unconstrained and unclocked pins)
     - skipped, counted
     - their inputs are tied and their clock pins carry no clock
   * - first and second stitch
     - skipped
     - a spare joins a chain only when it is used; the second stitch also keeps unloaded spare buffers that it
       would otherwise remove as leftovers of the old hops
   * - layout check (chains)
     - skipped, counted
     - as for the stitches
   * - clock figures (registers reached by no clock)
     - skipped, counted
     - their clock pins are tied
   * - rule check (padding, SLVT share, utilization)
     - counted
     - the rules cover every cell
   * - hold cells
     - not hold cells
     - the count follows cells that the hold repair inserts
   * - scan table of the shift simulation
     - skipped, counted
     - a flip-flop on no chain fails the table unless it is an unused spare
   * - reset and random-start simulations
     - drive no output
     - the simulations judge the ports
   * - spare check
     - reported by state
     - see below

Using a spare
~~~~~~~~~~~~~

A metal-only change unties the inputs it needs and wires them, leaving any unused input of a used gate on its tie,
high for NAND and AND inputs and low for the others. A used spare flip-flop:

- takes the leaf of the nearest flip-flop with the same clock source and the same clock gate, never merely the nearest
  leaf, since about 9,100 of the 10,200 registers of ``clk`` sit behind 28 clock gates and ``ring_clk`` leaves lie
  near the west clusters;
- is stitched into a chain of its own domain next to a flip-flop on that leaf: that flip-flop's ``QN`` net goes to
  the spare's ``SI``, and the spare's ``QN`` to the ``SI`` that followed, so the hop is a same-leaf hop; any delay a
  hop needs comes from spare buffers;
- has its ``SE`` on the scan enable, and the chain record is written again for the scan simulation and the layout
  check.

The table below, written by ``make spare-leaves`` from the routed layout into ``doc/spare_leaves.rst``, lists for each
full cluster the free-tree, gated-branch and ``ring_clk`` leaves with a register within reach, and the gates of those
branches. A change picks its leaf from these by the flip-flop that the new register joins.

.. include:: spare_leaves.rst

Spare check
~~~~~~~~~~~

``make spare-check`` reads the final DEF and netlist and reports the spares by cell type, threshold voltage, cluster
and state (unused, used, or broken when only partly wired), the largest distance from a functional standard cell to
the nearest complete full cluster, the fewest spare flip-flops and gates within reach of a functional cell, and the
spares' cell count, area and leakage at TT. It fails on a broken spare, on an unused spare that is not FIXED, on a
used spare flip-flop whose scan input or enable is still tied (a register off every chain), on an idle cell that is
not named as a spare, and on a missed bound:

.. list-table:: Bounds of the spare check
   :header-rows: 1

   * - figure
     - bound
   * - distance from a functional standard cell to the nearest complete full cluster
     - at most ``SPARE_REACH`` (25 um)
   * - unused spare flip-flops within reach of a functional standard cell
     - at least ``SPARE_MIN_FLOPS`` (8)
   * - unused spare gates within reach of a functional standard cell
     - at least ``SPARE_MIN_GATES`` (40)

A cluster is complete when its unused spares hold its whole mix. ``make spare-check-fault`` wires ``spare_c00_dff0``
into a copy of the final netlist as a register off every chain, and the check must fail on it. After a metal-only
change uses spares, the bounds become reported figures of the spares that remain.

Tree balance and scan wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two steps were added to release 1.2's flow, whose settings are otherwise kept:

- After the SRAM leaves hang on the tree, each clock gate and each free leaf whose registers arrive on average more
  than ``CTS_BALANCE`` (6 ps) before the mean of all registers of ``clk`` at SS, by the flow's estimates, gets a clock
  buffer ahead of its clock input, the one of ``CTS_BALANCE_BUFFERS`` that brings its mean nearest, up to three. The
  SRAM leaves load the free tree's nets near the macro strip and leave the far branches early: with the spares in
  place the angle solver's branch was 16 ps early at the routed layout and the skew 37.1 ps, against the bound of
  25 ps. Four buffers brought it to 16.3 ps.
- After the repair behind the tree, every net that feeds one scan input alone and is longer than ``MAX_WIRE_LENGTH``
  gets a ``SCAN_WIRE_BUFFER`` every 40 um again. Setup repair takes out buffers that the wire-length limit put in, and
  the estimate of an 85 um wire from a ``scan_in`` port to a far chain head read up to 22 ps more hold slack than its
  extraction, against the 8 ps that the hold margin leaves. Keeping every such buffer through setup repair passed
  the hold fall but took the power to 54.803 mW, over the goal, so only scan wires are buffered again. Their setup
  slack is hundreds of picoseconds, and the delay adds hold slack.

Goals of release 1.3
~~~~~~~~~~~~~~~~~~~~

Every target of the specification still holds, and release 1.2's goals are kept: at most 1,500 hold cells with at most
600 to scan inputs, the skew of ``clk`` over all registers at SS at most 25 ps, and power on the workload at TT at
most 54.8 mW. The spare bounds above hold on the final layout, and the spares' cost is reported against release 1.2.

Release 1.4
-----------

Release 1.4 is a metal-only change on release 1.3's routed database. Every cell, filler and place is kept, and only
wiring changes. The frozen RTL, testbench and cases are not edited. Release 1.4's patches, ``eco/rtl_1_4.patch``,
``eco/tb_1_4.patch`` and ``eco/cases_1_4.patch``, apply after release 1.1's to a copy of their own in
``build/eco14/src`` (``make eco14-src``), and ``eco/design_1_4.json`` describes that copy to
``signoff/aoa_1_4.toml``. Release 1.3's layout keeps reading ``build/eco/src``.

Release 1.4 function
~~~~~~~~~~~~~~~~~~~~

The release adds two small functions, both seen at the ports or on the ring: ``long_frame`` in bit 0 of frame-error
words (section Framing) and the read-only ``REVISION`` register at 0x06 (section Configuration transfer). The
interface specification defines both. ``METAL_REVISION`` is 1 in release 1.4.

The layout change finds release 1.3's registers and nets by name, so the RTL patch keeps the name and width of every
existing register and signal, ``frame_stats_t`` and ``report_t`` included. The flag therefore travels in signals of
its own beside the statistics record and does not become a field of it. The patch touches five modules:

- ``aoa_ingest``: ``stage1_long``, ``stage2_long``, ``stage3_long`` and ``frame_long``, with ``frame_long`` as a new
  output port.
- ``aoa_ctrl``: the input ``frame_long``, ``copy_long`` in each bank's statistics copy, and the output ``proc_long``
  selected by ``proc_bank``.
- ``aoa_report``: the input ``proc_long``, ``push_long``, and bit 0 of the word's residual field.
- ``aoa_ring_node``: ``ADDRESS_REVISION``, ``METAL_REVISION``, ``revision_hit`` and one more term of the read value.
- ``aoa``: the wiring between them.

.. list-table:: Flip-flops added by the release 1.4 RTL patch
   :header-rows: 1

   * - register
     - clock
     - loads
   * - ``u_ingest.stage1_long``, ``stage2_long``, ``stage3_long``
     - ``clk``
     - every cycle
   * - ``u_ingest.frame_long``
     - ``clk``
     - with ``stage3_end``
   * - ``u_ctrl.g_bank[0..1].copy_long``
     - ``clk`` behind ``u_ctrl.g_bank[0..1].u_stats_gate``
     - with the bank's statistics copy
   * - ``u_report.push_long``
     - ``clk``
     - with ``error_push``

Seven flip-flops are added, all on ``clk``, and none on ``ring_clk``. The logic added is the load multiplexers of
``frame_long`` and ``push_long``, the bank select of ``proc_long``, the AND-OR that forms bit 0 of the word, and in
the ring node the decode of 0x06 and its OR into bit 0 of the read value. Each new flip-flop runs beside the one that
holds the frame error flag at the same stage, on the same clock and gate: ``stage1_error`` to ``stage3_error``,
``frame_error``, ``copy[0]`` of each bank and ``push_error``.

Release 1.4 layout
~~~~~~~~~~~~~~~~~~

The layout change is the stage ``make metal-eco``. It starts from release 1.3's routed database in ``build/flow``,
which the stages above rebuild from release 1.3's flow, and stops unless that DEF has the released sha256
(88d86f77...). Its steps write ``build/eco14/flow``:

.. list-table:: Steps of the metal-only change
   :header-rows: 1

   * - step
     - script
     - result
   * - edit
     - ``flow/metal_eco.tcl``
     - the spares wired in, clock leaves, stitches, the chain record and the list of changed nets (``1_edit.def``)
   * - net check
     - ``scripts/eco_nets.py check``
     - every changed net with the layers of its release 1.3 wiring (``reports/eco_nets.txt``)
   * - route
     - ``flow/metal_route.tcl``
     - the changed nets routed in a scratch copy in which every other net is held (``3_routed.def``)
   * - splice
     - ``scripts/eco_nets.py splice``
     - their wiring in the edited DEF, with the held wiring checked (``4_spliced.def``)
   * - final
     - ``flow/metal_final.tcl``
     - checks, extraction, timing and drop of release 1.4 (``final.*``)

ECO netlist
~~~~~~~~~~~

No tool computes the patch, so the edit maps the RTL patch onto the spare cell types by hand, and the patched RTL is
synthesized as ``files.synth`` (``make synth14``) for sign-off's equivalence check, which is the proof of the change.
The edit finds every existing net by query from register names: a register's output, the inverter that its output
drives, or, for the ring's read select, the true select of the multiplexer in front of ``ring_out_data[0]``. Each new
cell takes the unused spare of its type nearest the register that it runs beside, and no cell is added, removed,
moved or resized. The spare flip-flops have ``QN`` alone and hold the RTL's value, so a stage that needs the true
value at ``D`` takes it from an inverter.

.. list-table:: The change mapped onto spare cells
   :header-rows: 1

   * - function
     - spares
     - logic
   * - ``stage1_long`` to ``stage3_long``
     - 3 ``SDFHx1``, 2 ``INVx1``
     - ``stage1_long`` takes the existing inverter of ``tap_index[9]``'s ``QN``, the next stages an inverter of the
       stage before
   * - ``frame_long``
     - ``SDFHx1``, ``OR2x2``, ``OAI21x1``
     - D = OAI21(``stage3_end``, ``frame_long_n``, ``stage3_end_n`` | ``stage3_long_n``)
   * - ``copy_long`` of each bank
     - 2 ``SDFHx1``, ``INVx1``
     - D = ``frame_long``, one inverter for both
   * - ``proc_long``
     - ``AO22x1``, 2 ``INVx1``
     - ``proc_long_n`` = AO22(``proc_bank``, ``copy_long_n[1]``, ``proc_bank_n``, ``copy_long_n[0]``), then an
       inverter. ``proc_bank`` comes from a spare inverter, since the existing one drives a net with M5 wiring.
   * - ``push_long``
     - ``SDFHx1``, ``NOR2x1``, ``AOI21x1``
     - D = AOI21(``error_push_n``, ``push_long_n``, NOR2(``error_push_n``, ``proc_long``))
   * - bit 0 of the word
     - ``NOR2x1``, ``BUFx2``, ``OR2x2``
     - ``push_error`` & ``push_long`` beside the push register, one buffer on the 123 um to the FIFO rows, and an OR
       with the old bit 0 into the eight row registers
   * - ``REVISION``
     - ``NAND3x1``, 2 ``NAND2x1``, ``NOR2x1``, ``NOR3x1``, ``AND2x2``, ``OR2x2``
     - ``access_address`` == 0x06 from the registers' ``QN``, gated by the read select and ORed into the ``D`` of
       ``ring_out_data[0]``

That is 27 spares: 7 flip-flops and 20 gates in clusters c17, c23, c25, c30, c33, c34 and c43. No used gate has an
input left on its tie. ``reports/metal_eco.txt`` lists each spare with its role, its nets and its distance from the
register beside it. The bit 0 term crosses from the push register to the FIFO rows, which lie about 120 um apart in
release 1.3's placement, on one spare buffer (``ECO_HOP_LENGTH``, 60 um, what a ``BUFx2`` drives well at SS).

Clock and scan
~~~~~~~~~~~~~~

Each new flip-flop takes the leaf of the same clock source and gate as the flip-flop that it runs beside, and among
those the one whose buffer is nearest the spare. Leaves that clock a port register take no new sink (37 of the 398
register leaves). The new sink's arrival on placement estimates must lie within the spread of the leaf's release 1.3
sinks, because no cell can be added to mend skew. A spare that misses is passed over for the next nearest one. The
bank copies choose first, because the leaves behind their gates spread over 1 to 2 ps. The nearest spares for the
stage registers, in clusters c23 and c34, came out 0.2 to 0.8 ps late on their nearest leaves, so the stages took
cluster c43 beside ``tap_index``.

.. list-table:: Leaves of the new flip-flops, arrivals on placement estimates at SS (run metal-1)
   :header-rows: 1

   * - register
     - leaf
     - buffer distance
     - new sink
     - leaf's sinks
   * - ``copy_long`` bank 0
     - ``clknet_leaf_3__011475_``
     - 13.2 um
     - 293.9 ps
     - 293.5 to 294.5 ps
   * - ``copy_long`` bank 1
     - ``clknet_leaf_3__011476_``
     - 13.7 um
     - 292.9 ps
     - 292.6 to 293.5 ps
   * - ``push_long``
     - ``clknet_leaf_28_clk``
     - 14.6 um
     - 286.0 ps
     - 283.7 to 286.1 ps
   * - ``frame_long``, ``stage1_long`` to ``stage3_long``
     - ``clknet_leaf_31_clk``
     - 2.2 to 3.1 um
     - 285.2 to 285.5 ps
     - 284.2 to 285.9 ps

Each is stitched next to the flip-flop of its leaf nearest to it whose output net keeps to M1 to M4, and takes that
flip-flop's scan enable, or the nearest enable net below M5. The chain record is written again: chain 2 has 512
stages and chain 3 has 516, against the bound of 600.

Routing and masks
~~~~~~~~~~~~~~~~~

The router moves neighbours and clock trunks to make way, whatever their wire type, so the changed nets are routed in
a scratch copy of the edited DEF in which every other net is a special net, its wiring held as fixed shapes. Global
routing keeps to M2 to M4 and the detailed router follows it. The changed nets' wiring is then spliced into the edited
DEF, so every other net keeps its release 1.3 wiring exactly.

Leaf clock nets and signals route on M2 to M7 in release 1.3, so a changed net can already carry V4 and M5 wiring,
which a new route on M2 to M4 would remove. The net check lists every changed net with the layers of its release 1.3
wiring and fails when one that is routed anew reaches V4 or above. A net that only gains a pin keeps its wiring and
gains a branch when its wiring reaches V4. The edit avoids such nets where it can: it takes no pin off one in a stitch
and joins a new pin to another net of the same signal. One net remains, the bank 1 leaf ``clknet_leaf_3__011476_``,
whose branch is on M1 to M4. The splice fails when a branch net loses a shape of its wiring or when any changed net
gains a shape on V4 or above. ``make metal-eco-fault`` adds the scan enable net of ``u_ingest.stage1_error``, which
reaches M7, to the changed nets as a net to route, and the net check must fail on it.

.. list-table:: Changed nets (run metal-1)
   :header-rows: 1

   * - kind
     - nets
     - release 1.3 layers
   * - new nets
     - 27
     - none
   * - existing nets routed anew (functional nets, tie nets that lost a spare input, stitched scan nets)
     - 37
     - M1 to M4 at most
   * - a branch on existing wiring
     - 1
     - M1 to M5

``make masks`` compares the GDS of release 1.3 and release 1.4 layer by layer, flat through the hierarchy. It fails
when it cannot read a routing layer of either GDS, or when a layer from V4 up changes, and ``make masks-fault`` shows
it failing on a copy of release 1.4's GDS without V3. Six masks change: M2, M3, M4, V1, V2 and V3. M1 keeps its
shapes, as the new wiring reaches the pins through V1 alone, and every layer from V4 up and every base layer is
unchanged.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

Every path that starts, ends or passes at a used spare is timed at SS and FF on the routed extraction
(``reports/metal_eco_paths.txt``). Release 1.3's reach table costs one RVT stage wired 20 um out at 113.2 ps at SS.
Every new path has several such stages in hand.

.. list-table:: Worst slack of the new paths (run metal-1, ps)
   :header-rows: 1

   * - paths
     - setup at SS
     - hold at FF
   * - ``push_error`` and ``push_long`` to the FIFO rows' bit 0, across the block, and the old bit 0 through the OR
     - +253.8
     - +58.6
   * - ingest stages, frame, bank copies and push register among themselves
     - +639.2
     - +41.4
   * - ``tap_index[9]`` to ``stage1_long``
     - +786.1
     - +41.6
   * - scan hops into and out of the new flip-flops
     - +761.4
     - +22.5
   * - ``access_address``, the read select and ``ring_in_data[0]`` to ``ring_out_data[0]`` (``ring_clk``)
     - +4,936.2
     - +62.5

The worst hold is the scan hop from ``u_ingest.stage1_magnitude[27]`` into ``frame_long``, on one leaf. No spare
buffer was needed for hold.

Sign-off of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~

``signoff/aoa_1_4.toml`` keeps the locked limits, the shared part and the power goal, and adds a [frozen] table. Its
start is release 1.3's routed DEF, and it keeps ports, placement, base layers, pins, pin order, outline and the clock
tree, with the seven used spare flip-flops under ``except``, because they become sinks of leaves that release 1.3
built. Its layers are V4 to M9. Its goals hold ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
at 0 and record ``nets_rerouted``. The list of spare flip-flops follows the edit, which takes the same spares each
time from the same database.

Sign-off's DRC reads 60 of the die's 300 windows in a run. Seeded draws of the DRC alone (``make drc-draws``) run side
by side, and ``make drc-windows`` lists the windows of about 10 um that hold changed wiring with the draw that read
each. On release 1.4, 24 draws read 25 of the 26 windows that hold changed wiring, all clean (draws-1).

The spare check reports the used spares by type and cluster, and after a metal-only change its reach and the spares
within it are figures of the spares that remain (``SPARE_CHECK_ARGS=--bounds-as-figures``). The other checks of the
final layout run on release 1.4's folder, with used spares counted as functional cells.

Goals of release 1.4
~~~~~~~~~~~~~~~~~~~~

Every target of the specification still holds, with the same limits, and release 1.2's goals are kept: at most 1,500
hold cells with at most 600 to scan inputs and none added by the change, the skew of ``clk`` over all registers at SS
at most 25 ps, and power on the workload at TT at most 54.8 mW. The changed masks are listed, at most seven. Release
1.4 meets them all (runs signoff-10 and checks-1 on the layout of metal-1):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.3
   * - cells added, removed, resized and moved (sign-off's [frozen] figures)
     - 0, 0, 0, 0
     - none
   * - nets rerouted
     - 65
     - none
   * - changed masks
     - 6 (M2, M3, M4, V1, V2, V3)
     - none
   * - hold cells, to scan inputs
     - 794, 366, none added
     - 794, 366
   * - skew of ``clk`` over all registers at SS and FF
     - 16.3 ps and 25.8 ps
     - 16.3 ps and 25.8 ps
   * - power on the workload at TT
     - 54.712 mW
     - 54.704 mW
   * - setup slack at SS, function and scan shift
     - +40.1 ps and +772 ps
     - +40.1 ps and +772 ps
   * - hold slack at SS and FF
     - +43.0 ps and +11.4 ps
     - +43.0 ps and +11.3 ps
   * - spares unused, farthest functional cell from a complete cluster
     - 1,947, 30.6 um
     - 1,974, 20.0 um

Release 1.5
-----------

Release 1.5 is the block's faster speed grade: a new layout of release 1.4's function with ``clk`` at 0.833 ns
(1.2 GHz) at SS, 0.63 V, 100 C. The outline, pins, pin order, macro places, power grid, technology rules and locked
limits are release 1.4's, so the block drops into the chip's floorplan in its place. Release 1.5's patches,
``eco/rtl_1_5.patch``, ``eco/tb_1_5.patch`` and ``eco/cases_1_5.patch``, apply after release 1.4's to a copy of their
own in ``build/eco15/src`` (``make eco15-src``), which every stage of the flow reads, and ``eco/design_1_5.json``
describes that copy to ``signoff/aoa_1_5.toml``. Main's flow builds release 1.5. Release 1.4's layout, a metal-only
change on release 1.3's, is rebuilt from its own commit by ``make release RELEASE=1.4``.

Where the time goes
~~~~~~~~~~~~~~~~~~~

Release 1.3's routed netlist, timed at 0.833 ns, misses by up to 139 ps, in the solver's products, its CORDIC stages,
the covariance products and the search's powers (run speed-1). That netlist was synthesized for 1.0 GHz. Release 1.4's
source synthesized at 0.833 ns and placed with the scan flip-flops, the clock gates, the 5% derates and the 30 ps
uncertainty meets every class after the placement's repair, with 14.6 ps at least on ideal clocks and 24.3 ps after
routing and extraction. Mapping and threshold voltage do it alone (21% LVT and 7% SLVT cells, against 11% and 6% in
release 1.3). The port paths keep 79 ps or more at 0.833 ns, because their budgets count from the registers' mean
arrival (``cir_ready`` and ``cir_last`` into it +79.2 ps, ``rpt_data`` +133.3 ps, against +165.1 ps and +190.7 ps at
1.0 GHz). The record of speed-1 gives the classes by unit.

A path met by synthesis, placement, sizing or the tree gets no RTL change, so release 1.5 adds no register stage. Its
RTL change is the value of ``REVISION``. The latency, the rates of the sorter (two candidates a cycle), the
accumulators (one tap a cycle), the solver (one cross term a cycle) and the covariance (two cycles a tap), and every
port's cycle behaviour stay as in release 1.4.

Latency and the bank's release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stage added behind the covariance would lengthen the time from a measurement's last tap to its last report word,
and the bound that binds is the bank's release, not the 600 cycles. Let the last tap of measurement k be taken at
cycle 0. Measurement k+1 streams its 512 taps in cycles 1 to 512 into the other bank. ``cir_ready`` is registered, and
at the edge that takes k+1's last tap it stays high only if k's bank reads free in that cycle, so k's bank must turn
free by the edge at cycle 511. The bank turns free on the edge after ``meas_done``, which the report raises as the
fourth word enters the FIFO, so ``meas_done`` must come by cycle 510. The output register takes a word at most every
second cycle, so the fourth word leaves the block five cycles after ``meas_done``: the latency that the bench measures
may reach 515 cycles before ``cir_ready`` falls between back-to-back measurements. Release 1.4's 432 cycles leave 83
cycles for added stages. Release 1.5 adds none, and its workload run reads 512 cycles per measurement and a latency of
432 cycles at 0.833 ns (signoff-13).

Constraints
~~~~~~~~~~~

``constraints/aoa_period.sdc`` holds the period of ``clk`` (833 ps), the one setting of the speed grade, which both
SDCs source. The uncertainty stays 30 ps for setup and 8 ps for hold, with the 5% derates. The port budgets of the
streams and the ring are absolute: 450 ps on ``cir_*``, 400 ps on ``rpt_*``, 4.5 ns on ``ring_*``. Ports without a
budget of their own take the specification's share of the core period, 45% on inputs (374.85 ps) and 40% on outputs
(333.2 ps), for ``rst_n``, ``scan_en`` and the core's scan ports in function mode. With the 1.0 GHz value of 450 ps,
``rst_n``'s bound of one core period left 5.9 ps for its setup and no room for the hold that FF asked. The bound from
``rst_n`` and each crossing bound between ``clk`` and ``ring_clk`` is one core period, now 833 ps, and each
synchronizer keeps its two stages. The ring and scan shift stay at 100 MHz.

Cells and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

LVT cells are unrestricted and SLVT cells stay within 25% of cells, which the rule check counts (7.3% in release
1.5). The repairs take no SLVT flip-flop (``PNR_DONT_USE``): given them, the setup repair chose 550, and their
clock-to-output at FF left so many scan hops short of hold that 612 hold cells went to scan inputs (run speed-2).
Without them 435 did (speed-4). Synthesis keeps its own choice of flip-flops.

Clock tree at 0.833 ns
~~~~~~~~~~~~~~~~~~~~~~

The bound on the skew of ``clk`` over all registers at SS stays 25 ps. Three steps of the tree stage changed for it
(runs speed-6 to speed-9):

- A balance buffer stays only where it brings its branch within ``CTS_BALANCE`` (6 ps) of the registers' mean. One that
  merely brought the mean nearer left the covariance branch 8 ps late and the skew at 28.9 ps.
- Each leaf buffer, behind the clock gates too, takes the size of ``CTS_LEAF_SIZES`` that brings its registers' mean
  nearest the registers' mean, where the registers' clock slew stays under ``CTS_LEAF_SLEW`` (50 ps). Leaves inside a
  branch had spread by up to 16 ps.
- An SRAM leaf that comes more than ``SRAM_LEAF_EARLY`` (15 ps) before its aim gets a delay buffer ahead of it, of
  ``SRAM_DELAY_BUFFERS``, where that brings it nearer. The bank 1 SRAMs hung on the root net, and the routed layout
  put them up to 159 ps before the mean, outside the window.

The clock gates' enables are timed at 0.833 ns from each gate's own early clock, with the tree built, and meet in
sign-off's slack check (signoff-13), so no enable called for a register or for its gate to move to its sinks.

The window of SRAM clock offsets follows from the four checks of the SRAM paths above with ``T`` = 833 ps, and ``make
sram-window`` reads their terms again on the routed layout at SS and FF, with the derates of the constraints (run
sram-1 on speed-9's layout). Each term is the worst of its kind over the eight SRAMs, as before.

.. list-table:: Terms of the window at 0.833 ns, from release 1.5's routed layout (ps)
   :header-rows: 1

   * - term
     - SS
     - FF
   * - ``D_in,max``
     - 507.4 (``addr_in``)
     - 231.6 (``addr_in``)
   * - ``D_in,min``
     - 116.3 (``wd_in``)
     - 58.0 (``wd_in``)
   * - ``D_rd,max`` and ``D_rd,min``
     - 54.0 and 26.7
     - 27.8 and 14.2
   * - ``t_su`` and ``t_h`` of the read registers
     - 44.6 and 12.1
     - 20.6 and 7.7
   * - ``r_l`` and ``r_e``
     - 37.8 and 35.2
     - 24.8 and 21.4
   * - ``s``, the largest of the eight SRAMs
     - 13.4
     - 8.9
   * - window, rounded inward to 5 ps
     - -5 to 150 (input hold -9.6, read hold 151.6)
     - 35 to 160 (input hold 30.3, read hold 160.9)

Hold still sets both ends. Input setup comes closest of the setup checks, at 194.4 ps at SS, because the address of
``u_sram_b0_a0`` runs 507 ps through six buffers from its request register; read setup allows down to -415.9 ps. The
flow keeps 0 as the earliest offset at SS and now ends the FF window at 160 ps. The routed offsets are 97.6 to
132.1 ps at SS and 42.1 to 69.3 ps at FF, so ``u_sram_b0_a0`` at FF is the tightest leaf, with 7.1 ps to spare.
``make sram-window`` fails when a term cannot be measured or an offset lies outside the window it derives.

Hold, scan and spares
~~~~~~~~~~~~~~~~~~~~~

Release 1.2's margins and second stitch carry over, with 24 chains of at most 600 flip-flops. The spare stage keeps
release 1.3's lattice of 60 full clusters and their mix. ``make spare-reach`` measured one spare stage again at
0.833 ns, on speed-2's layout (reach-2, 100 flip-flops sampled): an RVT stage costs 104.4 ps at the 90th percentile
at 20 um, against 113.2 ps at 1.0 GHz, and 948 endpoints have less slack than that. 32 lattice cells hold at least 10
of them (900 in all), and the LVT gate clusters move to those 32 cells (``SPARE_GATE_CELLS``), against 21. 221
endpoints have less setup slack than an LVT stage at 5 um (48.8 ps), so no spare stage can reach them: 119 in the
solver, 47 in search, 45 in covariance, 9 in ingest and 1 in the core reset synchronizer.

Power and drop
~~~~~~~~~~~~~~

The bound is on energy per cycle on the workload at TT, power in mW times the period in ns: at most 57.5 pJ, release
1.2's 54.8 pJ plus 5%, so power at 1.2 GHz may reach 69.0 mW. Sign-off's drop check uses the locked 3 mW per SRAM.
The flow's own drop analysis (``make ir-workload``) runs at the workload's power with 3.6 mW per SRAM, the 3 mW of
1 GHz at the same energy per access: its activity comes from the routed netlist in the testbench's workload run, over
eight back-to-back measurements (4,096 cycles) from the third frame on, and it fails above 2% on either rail. The SRAMs'
power is a set figure, so the drop is an estimate.

Sign-off of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~

``signoff/aoa_1_5.toml`` includes the locked limits and the shared part, names release 1.5's design description and
files, and adds two goals: ``period_ns`` at most 0.8334 and the energy per cycle, ``power_mw * period_ns``, at most
57.5 pJ. The locked limits bound the period from above (1.0 ns), so the goal holds the speed grade. Sign-off's DRC
reads 60 of the die's 300 windows a run, and seeded draws (``make drc-draws``) run side by side, aiming at 240 of the
300 read, which ``make drc-windows`` counts, listing the rest. On release 1.5, 21 draws read 214 windows, all clean
(draws-2): the draws return to the same windows, and 69 of the 86 left lie over the SRAM strip.

Goals of release 1.5
~~~~~~~~~~~~~~~~~~~~

Every target of the specification holds at SIGNOFF PASS with ``clk`` at 0.833 ns, with setup at SS and hold at SS and
FF in both modes. Release 1.2's goals and release 1.3's spare bounds are kept, and the energy per cycle is bounded.
Release 1.5 meets them all on speed-9's layout (sign-off run signoff-13 and the own checks of checks-2):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.4
   * - period of ``clk`` at SS
     - 0.833 ns
     - 1.0 ns
   * - setup slack at SS, function and scan shift
     - +2.4 ps on ``rst_n``'s bound, +38.6 ps between registers, and +612 ps
     - +40.1 ps and +772 ps
   * - hold slack at SS and FF
     - +31.2 ps and +10.6 ps
     - +43.0 ps and +11.4 ps
   * - hold cells, to scan inputs (at most 1,500 and 600)
     - 886, 475
     - 794, 366
   * - skew of ``clk`` over all registers at SS (at most 25 ps) and FF
     - 23.3 ps and 19.1 ps
     - 16.3 ps and 25.8 ps
   * - SRAM clock offsets at SS and FF
     - 97.6 to 132.1 ps and 42.1 to 69.3 ps
     - 98.2 to 104.3 ps and 42.9 to 48.3 ps
   * - power on the workload at TT, outside the SRAMs
     - 60.54 mW, 9.56 mW
     - 54.71 mW, 8.03 mW
   * - energy per cycle (at most 57.5 pJ)
     - 50.43 pJ
     - 54.71 pJ
   * - drop, sign-off with 3 mW per SRAM and own with 3.6 mW (at most 2%)
     - 0.58% (4.0 mV), and 0.47% on VDD and 0.34% on VSS
     - 0.53% (3.7 mV), own not run
   * - SLVT share (at most 25%), utilization
     - 7.3%, 53.4%
     - 4.4%, 52.8%
   * - spares, farthest functional cell from a complete cluster, fewest flip-flops and gates within 25 um
     - 2,128 unused, 20.0 um, 8 and 40
     - 1,947 unused, 30.6 um, 1 and 30
   * - scan chains
     - 24, at most 511 flip-flops
     - 24, at most 516
   * - cycles per measurement, latency from the last tap to the last report word
     - 512, 432
     - 512, 432

Release 1.6
-----------

Release 1.6 is a second layout of release 1.5's function, for a chip whose slot for the block stands upright. The die
keeps the locked area on an outline of 1:1.4, width to height, both wide buses enter on the south edge, which is now
the short one, and the ring and scan ports leave on the north edge. Every timing, power and rule target of release 1.5
stands: ``clk`` at 0.833 ns at SS, the 30 ps and 8 ps uncertainties with 5% derates, hold at SS and FF, the ring and
scan shift at 100 MHz, the port budgets, SLVT at most 25%, the drop, the three rules, 512 cycles a measurement and 432
cycles of latency, release 1.2's goals, release 1.3's spare bounds and release 1.5's energy bound. Release 1.6's
patches, ``eco/rtl_1_6.patch`` and ``eco/tb_1_6.patch``, apply after release 1.5's to a copy in ``build/eco16/src``
(``make eco16-src``), and ``signoff/aoa_1_6.toml`` judges the layout. Main's flow builds release 1.6, and release 1.5,
the first chip's layout, is rebuilt from its own commit by ``make release RELEASE=1.5``.

The one setting ``OUTLINE`` (``tall`` for release 1.6, ``wide`` for the first chip) selects the figures of the
outline, and the same floorplan, pin, grid, spare and scan scripts draw either outline from it. The layout check takes
its expected die, core, rows, keep-outs, pin sides, macro orientations and layers from the same setting, and fails on
the other outline's figures (``make check-tests``).

Outline of release 1.6
~~~~~~~~~~~~~~~~~~~~~~

The core's width is release 1.5's core height, 140.130 um or 2,595 sites, and its height is 726 rows, 196.020 um.
The core's lower-left corner stays at (1.080, 1.080) um, 20 sites and 4 rows from the die's origin, because the
floorplan snaps the corner up to the site and row grid, and a margin of 1.108 um would start the core at 1.350 um and
lose a row. The die is 142.290 um wide, the core plus 1.080 um on each side. Its height, 198.236 um, gives 28,207.0
um2, inside the locked goal of 28,206 to 28,208 um2, and leaves 1.136 um above the core, which runs to (141.210,
197.100) um. The flow stops when the floorplan has another row count than ``CORE_ROWS``.

.. list-table::
   :header-rows: 1

   * - quantity
     - release 1.6
     - release 1.5
   * - core
     - 140.130 x 196.020 um, from (1.080, 1.080)
     - 196.074 x 140.130 um, from (1.080, 1.080)
   * - die
     - 142.290 x 198.236 um, 28,207.0 um2
     - 198.234 x 142.290 um, 28,207.0 um2
   * - rows
     - 726, cut to 104.112 um between the macro columns
     - 519, of which those under the macro strip are removed
   * - row area
     - 21,079 um2
     - 18,929 um2

Utilization, with the padding sites, is 53.0% at the floorplan, against release 1.5's 53.4% routed, because the same
netlist fills the same core area.

Pin requirements of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The statement of work puts both wide buses on the south long edge and the ring on the west edge, and releases 1.0 to
1.5 meet that. The second chip's slot sets other edges, which are release 1.6's pin requirements:

- Both buses on the south edge, in the order of the neighbour's ports: the ingest pins from the west in antenna order
  (2% to 62% of the core's width, 131 pins at 0.642 um), then ``rst_n`` and ``clk`` (65% to 68%), then the report
  pins (71% to 98%, 67 pins at 0.565 um), all on M5. The ingest pitch falls from 0.898 um in release 1.5.
- The ring and all scan ports on the north edge, between the macro columns, with the scan ports of the ring's chains
  beside the ring pins: ``scan_en`` and the scan pairs 0 to 11 (15% to 40%), the ring (43% to 62%) and the scan pairs
  12 to 23 (65% to 85%). A north pin needs a vertical layer, so every north pin is on M5 and ``ring_clk`` is on M7 off
  the reserved tracks, both clock layers. A pin on M6 would lie along the edge, where the chip cannot reach it.

The pin list gives release 1.6's tables beside the first chip's, in the same port order.

Macro columns
~~~~~~~~~~~~~

The eight SRAMs stand in two columns against the west and east edges, four high and against the north edge, with
their pins facing the core, so no pin channel is needed. The west column is mirrored (MY, pins on its east side) and
holds antennas 0 and 1, the east column is unmirrored (R0, pins on its west side) and holds antennas 2 and 3. From the
south a column holds the lower antenna's banks 0 and 1, then the upper antenna's, so an antenna's two banks stand next
to each other and its bank select and realignment sit at the column's inner edge between them. Macro origins stay on
the 0.768 um grid that aligns the supply straps.

- A macro step is two halos (2 um) above the macro's 42.0 um, rounded up to the grid: 44.544 um, a gap of 2.544 um.
  The column is 4 x 42.0 + 3 x 2.544 = 175.632 um high.
- The top macro's origin is the core's top less 42.0 um, rounded down to the grid: 154.368 um, 0.732 um under the
  core's edge. The others stand at 109.824, 65.280 and 20.736 um. The west column's origin is at x = 1.536 um, the
  first grid point in the core, and the east column's at 124.416 um, the last one that fits.
- Each column's keep-out runs from the core's edge to one halo beyond the column on the core side, rounded to the
  site, and from one halo under the lowest macro, rounded down to a row, to the core's top: (1.080, 19.710) to
  (19.278, 197.100) um and (123.390, 19.710) to (141.210, 197.100) um. It has no rows and a hard placement blockage,
  so no row lies between a column and the die edge.
- Below the columns the south band is 18.63 um (69 rows) high across the whole width, for the interface registers and
  the report. Between the columns the rows are 104.112 um wide (x = 19.278 to 123.390 um).

The per-antenna work stands beside its macros and the power sum, threshold, sorter, covariance and solver between the
columns, where the placement puts them from the netlist's connections.

South band and congestion
~~~~~~~~~~~~~~~~~~~~~~~~~

The south edge is 56 um shorter than release 1.5's, so the 128 ingest bits and the report enter a narrower band.
Antennas 0 and 1 turn west and up toward the west column, 2 and 3 east and up. ``make congestion-map`` draws the global
routes' demand against the plain track capacity of each gcell and gives its figures for the die and for the south
band. The router itself reports no overflow. On the signed-off layout (tall-9) the band reads 9.5% of its horizontal and 9.6% of its vertical
capacity on average, and its fullest gcell 66.3%, at (61.6, 3.4) um among the ingest port registers. The fullest
gcells of the die, two at 90.1%, lie along the west column's pin edge at (18.8, 146.5) um, where the SRAM pins are
reached. The run record shows the map.

Clock tree of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` enters on the south edge between the buses, at x = 95.3 um on M5, and the farthest SRAM clock pin, at the top
of the west column, is 273 um of Manhattan distance away. ``ring_clk`` enters on the north edge at x = 75.0 um on M7.

The SRAMs get a clock tree of their own. Its root buffer stands beside the register tree's root on the clock port's
net, each SRAM has a leaf buffer in the rows at its clock pin, and the tree builder builds the levels between, with
every SRAM balanced against the others. On the first chip each SRAM leaf took its clock from a net of the register
tree near the macro strip. On the tall outline the columns run the core's height, and leaves taken from nets near the
macros loaded nets that also clock gates and registers: the skew went to 51.7 ps (run tall-2), and with the leaves on
nets that drive buffers alone, half the tree came up to 38 ps late (tall-3). Leaves at the top of the columns with
long leaf nets left the lower SRAMs 4.2 ps before the mean at FF, outside the window (tall-1), because a wire's delay
does not scale with the corner as a cell's does. The SRAM tree's root hangs on the port's net, since behind the
register tree's root the SRAMs came 37 ps later (tall-4). The SRAMs' tree places them about 77 ps before the
registers' mean at SS, short of the 100 ps aim, and no delay buffer is needed.

The balance step now also closes branches that come late: such a branch takes its clock one buffer up, and where that
makes it early, a balance buffer ahead of it. The search branch went from 8 ps late to within 1 ps (tall-7).

The window of SRAM clock offsets was derived again on the tall layout with ``make sram-window``, from the same checks
of the SRAM paths as in release 1.5 (run sram-2 on tall-9's layout):

.. list-table:: Terms of the window on release 1.6's routed layout (ps)
   :header-rows: 1

   * - term
     - SS
     - FF
   * - ``D_in,max``
     - 310.0 (``wd_in``)
     - 142.5 (``wd_in``)
   * - ``D_in,min``
     - 120.8 (``addr_in``)
     - 57.5 (``addr_in``)
   * - ``D_rd,max`` and ``D_rd,min``
     - 87.6 and 30.0
     - 48.3 and 16.2
   * - ``t_su`` and ``t_h`` of the read registers
     - 48.1 and 10.5
     - 21.3 and 7.6
   * - ``r_l`` and ``r_e``
     - 33.2 and 31.4
     - 21.2 and 19.8
   * - ``s``, the largest of the eight SRAMs
     - 14.1
     - 8.0
   * - window, rounded inward to 5 ps
     - -15 to 160 (input hold -17.4, read hold 160.4)
     - 30 to 165 (input hold 28.3, read hold 167.6)

Input hold at FF sets the early end, so the flow's FF window now starts at 30 ps, and the SS window stays at 0 to
150 ps. The routed offsets are 79.6 to 83.2 ps at SS and 40.7 to 44.0 ps at FF, so the FF end leaves 10.7 ps, and the
skew of ``clk`` over all registers is 16.2 ps at SS and 16.1 ps at FF (clock figures of tall-9's layout).

Power grid and drop of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is release 1.5's, drawn again on the new outline: M5 straps 0.12 um wide at 2.304 um pitch over the core and
1.536 um over the macros, and the M8 and M9 mesh 1.6 um wide at 5.376 um pitch. The bump model is the chip's: pads 16
um wide, each net's pads 50 um apart along both axes on a 25 um grid of alternating nets, 48 pads on the tall die (6
columns by 8 rows), fed on the M9 straps under each pad, 408 points in ``signoff/aoa_bumps_tall.toml``, which ``make
bumps`` writes from the grid stage. A macro column draws 4 x 3 mW over 16.72 x 175.6 um, 4.1 W/mm2, at the die's
edge, where its pads have neighbours on one side only. Sign-off's drop with 3 mW per SRAM is 0.62% (4.34 mV) on VDD, at the top SRAM of the east column, and
0.61% (4.29 mV) on VSS, at the bottom SRAM of the same column (signoff-14): the worst of both rails lies at the die's
edge in a column, as the density predicts, and within the 2% bound. The flow's own run at the workload's activity,
with 3.6 mW per SRAM and 11.27 mW of logic at SS, reads 0.40% on VDD and 0.43% on VSS. The SRAMs' power is a set
figure, so both drops are estimates.

Spares of release 1.6
~~~~~~~~~~~~~~~~~~~~~

The 60 full clusters stand on a 7 by 8 lattice between the columns, inset 2 um from the edges of the rows there,
16.685 by 27.431 um apart from (21.278, 3.080) um, and two more stand in each end of the south band below a column, at
(6.0, 5.5) and (12.0, 14.5) um in the west and at their mirror points (136.29, 5.5) and (130.29, 14.5) um in the east.
A plain lattice between the columns would leave the register of ``cir_data[0]``, at its pin under the west column,
with one full cluster in reach. The LVT gate clusters go to the 29 lattice cells that hold 10 or more endpoints under
one RVT spare stage at 20 um (104.4 ps, release 1.5's figure): ``make spare-reach`` on tall-5's layout (reach-3) found
801 such endpoints, 780 of them in those cells. On the signed-off layout the spare check gives 21.9 um from the farthest functional cell to a complete
cluster, and 8 spare flip-flops and 40 spare gates within 25 um of every functional cell, exactly the bounds. The
spares cost 2,086 cells (3.6% of placed cells), 266.0 um2 of cell area (2.9%) and 0.62 uW of leakage at TT. The same
count on tall-9's layout (reach-4) finds 768 endpoints under 104.4 ps, 537 of them in the gate clusters' cells: the
port-register bands moved the solver and covariance, and reach-4's own choice of 28 cells would hold 744. One RVT stage at 20 um costs 109.0 ps at the 90th percentile on this layout, against release 1.5's 104.4 ps that
placed the clusters. 134 endpoints have less setup slack than an LVT stage at 5 um (51.9 ps), so no spare stage can
reach them: 69 in the solver, 38 in covariance, 24 in search and 3 in ingest.

Hold, scan and reset of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold margin behind the tree is now 23 ps: the ingest registers beside the denser south edge fell by up to 8.1 ps
from the estimate to the routed extraction (tall-7), against the 8 ps that 20 ps left over the post-route margin of
12 ps. The 24 chains of at most 600 flip-flops are stitched by location. All scan ports stand on the north edge at one
height, so both stitches order the ports west to east and start each domain's walk at its westernmost port, and the
first stitch cuts a domain into vertical bands, each chain running south along the west half of its band and back
north. The layout check finds 24 chains, the longest of 511 flip-flops, with the 240 unused spare flip-flops on
none, and the scan shift simulation flushes every chain of the routed netlist. The hold repair put in 1,130 cells, 487
of them in front of scan inputs, against the bounds of 1,500 and 600.

``rst_n`` enters only its synchronizer's first stage. Release 1.5 bounded its setup by a plain delay of one period
with ``-ignore_clock_latency``, while its port budget counts from the registers' mean arrival through a reference pin,
so the insertion delay stood on the launch side and not on the capture side. That made it release 1.5's worst setup
path at +2.4 ps, although the path from the pin is only 117 ps long. The bound is meant to hold the edge, arriving
within its budget, to the next clock edge at the first stage, so that the release comes on the cycle that the
specification counts. Release 1.6 times ``rst_n`` as any other core input, with its 45% budget and the clock's
latency at both ends. The path at SS, from sign-off's report on release 1.5's layout (signoff-13) and from the flow's extraction of
release 1.6's (tall-9), in ps:

.. list-table::
   :header-rows: 1

   * - term
     - release 1.5, plain delay bound
     - release 1.6, core input
   * - launch: reference pin's clock arrival plus the 374.9 ps budget
     - 306.1 + 374.9
     - 279.7 + 374.9
   * - from the pin to the first stage
     - 117.3 (input buffer, two hold buffers, one repair buffer)
     - 173.7 (input buffer and five hold buffers)
   * - required: the period, less setup, plus the capture clock's latency
     - 833.0 - 32.3, no latency
     - 833.0 - 30.0 - 14.1 + 237.5
   * - slack
     - +2.4
     - +198.0

The hold check of ``rst_n`` is unchanged, and its five hold buffers meet it at FF.

Sign-off of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~

``signoff/aoa_1_6.toml`` includes the locked limits, the shared part and the tall outline's bumps, names release 1.6's
design description and files, and keeps release 1.5's goals: ``period_ns`` at most 0.8334 and the energy per cycle at
most 57.5 pJ. On release 1.6's layout signoff-14 and seeded draws 2 to 21 of sign-off's DRC, run three side by side on four cores
each (draws-3), were all clean and read 227 of the die's 300 windows by sign-off's count. Mapped onto a 15 by 20 grid
of the die (``make drc-windows``), 82 cells hold no read window, 67 of them over the SRAM columns, where the SRAMs
have no layout, and 15 over standard-cell rows. The record lists them.

Goals of release 1.6
~~~~~~~~~~~~~~~~~~~~

Every target of the specification holds at SIGNOFF PASS on the tall outline, with ``clk`` at 0.833 ns, setup at SS
and hold at SS and FF in both modes, release 1.2's goals, release 1.3's spare bounds and release 1.5's energy bound.
Release 1.6 meets them all on tall-9's layout (sign-off run signoff-14 and the own checks of checks-3):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.5
   * - period of ``clk`` at SS
     - 0.833 ns
     - 0.833 ns
   * - setup slack at SS, function and scan shift
     - +36.2 ps and +611 ps
     - +2.4 ps on ``rst_n``'s bound, +38.6 ps between registers, and +612 ps
   * - hold slack at SS and FF
     - +43.6 ps and +18.2 ps
     - +31.2 ps and +10.6 ps
   * - hold cells, to scan inputs (at most 1,500 and 600)
     - 1,130, 487
     - 886, 475
   * - skew of ``clk`` over all registers at SS (at most 25 ps) and FF
     - 16.2 ps and 16.1 ps
     - 23.3 ps and 19.1 ps
   * - SRAM clock offsets at SS and FF
     - 79.6 to 83.2 ps and 40.7 to 44.0 ps
     - 97.6 to 132.1 ps and 42.1 to 69.3 ps
   * - power on the workload at TT, outside the SRAMs
     - 60.96 mW, 9.92 mW
     - 60.54 mW, 9.56 mW
   * - energy per cycle (at most 57.5 pJ)
     - 50.78 pJ
     - 50.43 pJ
   * - drop, sign-off with 3 mW per SRAM and own with 3.6 mW (at most 2%)
     - 0.62% (4.34 mV), and 0.40% on VDD and 0.43% on VSS
     - 0.58% (4.0 mV), and 0.47% on VDD and 0.34% on VSS
   * - SLVT share (at most 25%), utilization
     - 7.9%, 53.7%
     - 7.3%, 53.4%
   * - placed cells, of which spares
     - 57,871, 2,086
     - 57,243, 2,128
   * - spares, farthest functional cell from a complete cluster, fewest flip-flops and gates within 25 um
     - 21.9 um, 8 and 40
     - 20.0 um, 8 and 40
   * - scan chains
     - 24, at most 511 flip-flops
     - 24, at most 511
   * - cycles per measurement, latency from the last tap to the last report word
     - 512, 432
     - 512, 432
   * - timing views against flat timing (within 5 ps)
     - 0.98 ps at SS and 0.54 ps at FF
     - 0.96 ps at SS and 0.54 ps at FF

Release 1.7
-----------

Release 1.7 is a power recovery for the first chip: a new layout of release 1.5's function on the wide outline of the
statement of work (1.4:1, both buses on the south long edge, the ring and scan on the west edge), in which each SRAM
macro is clocked only in the cycles in which it is accessed. Every target of release 1.5 stands, with release 1.2's
goals and release 1.3's spare bounds, and the energy bound falls to 36.5 pJ a cycle. Release 1.7's patches,
``eco/rtl_1_7.patch`` and ``eco/tb_1_7.patch``, apply after release 1.6's to a copy in ``build/eco17/src``
(``make eco17-src``), the flow runs with ``OUTLINE=wide``, and ``signoff/aoa_1_7.toml`` judges the layout. Releases
1.5 and 1.6 stay as released and are rebuilt from their own commits.

Where the energy goes
~~~~~~~~~~~~~~~~~~~~~

Sign-off's power report of release 1.6's layout (signoff-14) reads 60.96 mW at TT on the workload at 1.2 GHz, 50.78 pJ
a cycle. By group:

.. list-table::
   :header-rows: 1

   * - group
     - mW
     - share
   * - SRAM internal power, 3 mW a macro as sign-off adds it
     - 24.00
     - 39.4%
   * - SRAM clock pins
     - 25.87
     - 42.4%
   * - SRAM leakage
     - 1.03
     - 1.7%
   * - SRAM data, address and enable pins
     - 0.15
     - 0.2%
   * - clock network
     - 1.95
     - 3.2%
   * - sequential cells
     - 4.45
     - 7.3%
   * - combinational cells
     - 3.51
     - 5.8%

The kit's SRAM view charges 1.345 pJ on each edge of the clock pin whether or not the macro is enabled, 2.69 pJ a
cycle for a macro and 21.5 pJ for the eight, which is 3.233 mW a macro at 1.2 GHz and nearly all of the SRAMs' own
power beside the fixed 3 mW. The pins' other classes are small, because the data pins toggle only on accesses.

Chip enable duty
~~~~~~~~~~~~~~~~

Sign-off's workload run is 11,852 cycles. Twelve back-to-back frames take 6,144 of them and the configuration over the
ring and the drain of the last reports take the rest. Each macro's chip enable is high in 26.5% of the run (1,536
writes and 1,608 reads). In a steady window of back-to-back measurements the duty is 51%, because a written bank takes
a word every second cycle and a read bank serves 256 search reads and 12 covariance reads in 512 cycles.

Estimate and goal
~~~~~~~~~~~~~~~~~

Clocking a macro only on its accesses leaves 26.5% of its clock energy on the workload. On release 1.5's layout,
50.43 pJ a cycle, that gives 50.43 - 21.55 x (1 - 0.265) = 34.6 pJ. The goal is 36.5 pJ a cycle (43.8 mW at
1.2 GHz), and the 1.9 pJ between them covers the gates, the changed SRAM tree and the new placement. In the steady
window the saving is about 10.5 pJ.

A gate for each bank, open while the bank is held by ingest or by the readers, would clock a macro in about 48% of the
workload's cycles and give about 40.9 pJ, so the goal needs a gate for each macro that opens on that macro's accesses
alone.

The saving rests on the kit's SRAM view, which is typical-only and charges a disabled edge like an enabled one. Both
figures are estimates of that view, not of a characterized macro.

Gates
~~~~~

Each macro is clocked through its own gate in the tap store, ``u_clock_gate_b<bank>_a<antenna>``, a wrapper
(``aoa_sram_clock_gate``) around the kit's integrated gating cell.

- The enable is the macro's chip enable register, ``request_ce`` of its bank and antenna, with no reset, scan or test
  term, so in function mode the macro sees a rising edge in exactly the cycles in which its chip enable is high. The
  gate's latch holds the enable through the high phase, so the edge that the gate passes is the one at which the macro
  samples that chip enable.
- The macro's chip enable pin keeps ``request_ce & ~scan_en``. In scan shift the request registers shift, so a macro
  takes stray edges with its chip enable low, which do nothing.
- The scan term must not reach the gate. Shift mode sets ``scan_en`` to 1 by case analysis, and an enable held at 0
  would stop the clock of all eight macros in the timer's view, leaving their clock pins unclocked and their 584 input
  pins unconstrained in shift.
- The cell is ``ICGx1_ASAP7_75t_R``. The layout tool never resizes a gate, so the cell is chosen for its load, the
  macro's leaf buffer (``BUFx12f``, 2.3 fF) a few microns away. The x1 cell drives that with about a 45 ps edge and
  37 ps of delay at SS, and it is the gate that the testbench's cell models hold.

Place in the SRAM clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs keep release 1.6's own tree, rooted beside the register tree's root on the clock port's net. On the wide
outline the macro strip has no rows, so each gate stands in the rows at the mouth of its macro's pin channel and drives
the macro's leaf buffer beside it, which drives the macro's clock pin. A gate driving the pin itself, over about 47 um
of wire and the 25 fF pin, would give a rise edge near 455 ps and a delay near 228 ps at SS as ``ICGx1``, beyond the
SRAM view's 0.227 ns table edge and the offset window. The nets into the gates and from each gate to its leaf buffer
drive clock cells and are held to M5 to M7, and the leaf buffer's net to the pin is the leaf, on M7.

The SRAM clock offset window is derived again at SS and FF on the new layout with the gate's delay in the macro's
clock path, and the clock figures hold each macro's offset within it and the edge at each macro clock pin within
sign-off's slew limit.

Enable timing
~~~~~~~~~~~~~

The enable is launched by ``request_ce`` at the registers' mean clock arrival and captured at the gate, whose clock
comes earlier than the macro's pin by the gate and leaf delays, and earlier than the registers by the SRAM clock offset
besides. With the offset at 100 ps and about 70 ps of gate and leaf at SS, the setup budget is the 833 ps period less
about 170 ps, the register's clock-to-output time, the gate's setup and the 30 ps uncertainty, some 550 ps for a
short net. The hold check gains the same 170 ps. Both are timed as clock gating checks on the gate's enable pin.

Read data checks
~~~~~~~~~~~~~~~~

Both SRAM models drive the output unknown on an edge with the chip enable low, which exposes a read data register
loading in the wrong cycle. A gated macro sees no such edge and holds its last word, so that exposure is lost. The
checks move into the RTL as assertions in the tap store, beside its existing check, and run in every bench run on the
RTL:

- In function mode each macro takes at most one edge a cycle, an edge in every cycle with its chip enable high, and
  none in any other cycle.
- Each read lane's data register loads only in the cycle after a clocked read of the macro that its bank select picks.

Each assertion fires on a damaged copy (a gate held open, a lane loading a cycle late). On the routed netlist an own
script reads sign-off's activity and fails unless each macro's clock pin toggles at twice the clock rate times its
chip enable's duty, within 1%, so a gate held open or dropped by the flow is seen there.

``REVISION``
~~~~~~~~~~~~

A new layout raises the layout field, so release 1.7 reads 0x0130 (function level 1, layout revision 3, metal revision
0). It is the one changed expectation of the testbench patch. No other function, port, register or latency changes,
and the report words stay bit-exact with release 1.5.

Power by group
~~~~~~~~~~~~~~

``make power-groups`` splits sign-off's power on the workload at TT by group, from its instance list and activity.
The SRAM clock pins take the pin's 1.345 pJ an edge at the toggle rate of its net, and the clock network is every cell
that drives a clock net of the routed layout.

.. list-table::
   :header-rows: 1

   * - group (mW)
     - release 1.5 (rebuild-15)
     - release 1.7 (signoff-16)
   * - SRAM fixed power, 3 mW a macro
     - 24.00
     - 24.00
   * - SRAM clock pins
     - 25.80
     - 6.82
   * - SRAM other pins
     - 0.14
     - 0.12
   * - SRAM leakage
     - 1.03
     - 1.03
   * - clock network
     - 1.83
     - 1.79
   * - sequential
     - 4.51
     - 4.40
   * - combinational
     - 3.22
     - 3.57
   * - total
     - 60.54
     - 41.72
   * - energy per cycle
     - 50.43 pJ
     - 34.75 pJ

The clock pins fall to 26.4% of release 1.5's, the macros' chip enable duty on the workload, and the logic moves by
less than 0.3 mW. The flow's own analysis of a steady window of eight back-to-back measurements (``make
ir-workload``, SS) reads 14.42 mW of SRAM Liberty power at about 51% duty, against about 25.9 mW without the gates,
and 11.16 mW of logic. No further logic saving was made.

Clock tree of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~

Behind its gate and leaf an SRAM's clock came only 56.6 to 69.8 ps before the registers' mean at SS and 23.5 to
32.6 ps at FF on the first gated layout (gate-1), under the 25 ps that the SRAMs' input hold needs at FF. Thirteen
other SRAM trees at the tree stage gained at most 3 ps, since the trunk's wire from the ``clk`` pin on the south edge
to the gates 100 um north sets most of the delay. The register tree's root therefore takes its clock through a buffer
of its own (BUFx16f), which delays every register alike by about 20 ps at SS and leaves the skew and the port budgets
as they were. The branch balance keeps a raise that leaves a branch nearer the mean than its own net, and mends every
branch that later raises left late behind a balance buffer by resizing or removing that buffer. The run record gives
the trials.

Goals of release 1.7
~~~~~~~~~~~~~~~~~~~~

Release 1.7 meets every target of release 1.5 and the energy goal on gate-5's layout (sign-off run signoff-16 and
the own checks on the same layout):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7
     - release 1.5
   * - period of ``clk`` at SS
     - 0.833 ns
     - 0.833 ns
   * - setup slack at SS, function and scan shift
     - +20.7 ps and +604 ps
     - +2.4 ps on ``rst_n``'s bound, +38.6 ps between registers, and +612 ps
   * - hold slack at SS and FF
     - +27.2 ps and +10.9 ps
     - +31.2 ps and +10.6 ps
   * - gate enables, setup at SS and hold at FF
     - 357.8 to 404.8 ps and 129.8 to 150.5 ps
     - no gates
   * - hold cells, to scan inputs (at most 1,500 and 600)
     - 1,094, 574
     - 886, 475
   * - skew of ``clk`` over all registers at SS (at most 25 ps) and FF
     - 19.6 ps and 17.5 ps
     - 23.3 ps and 19.1 ps
   * - SRAM clock offsets at SS and FF
     - 71.0 to 80.0 ps and 33.3 to 40.1 ps, in a window of -20 to 145 and 25 to 160 ps derived again
     - 97.6 to 132.1 ps and 42.1 to 69.3 ps
   * - slew at the SRAM clock pins at SS, TT and FF (at most 60 ps)
     - 48.9 to 51.4 ps, 42.1 to 44.8 ps and 38.8 to 41.5 ps
     - not measured
   * - power on the workload at TT
     - 41.72 mW
     - 60.54 mW
   * - energy per cycle (at most 36.5 pJ)
     - 34.75 pJ
     - 50.43 pJ
   * - SRAM clock toggle rate against twice the clock rate times the chip enable duty (within 1%)
     - within 0.01% at every macro, duty 26.3% to 26.5%
     - not gated
   * - drop, sign-off with 3 mW per SRAM and own with 3.6 mW (at most 2%)
     - 0.36% (2.54 mV), and 0.47% on VDD and 0.33% on VSS
     - 0.58% (4.0 mV), and 0.47% on VDD and 0.34% on VSS
   * - SLVT share (at most 25%), utilization
     - 7.6%, 53.7%
     - 7.3%, 53.4%
   * - placed cells, of which spares
     - 58,544, 2,100
     - 57,243, 2,128
   * - spares, farthest functional cell from a complete cluster, fewest flip-flops and gates within 25 um
     - 19.9 um, 8 and 40
     - 20.0 um, 8 and 40
   * - scan chains
     - 24, at most 511 flip-flops
     - 24, at most 511
   * - cycles per measurement, latency from the last tap to the last report word
     - 512, 432
     - 512, 432

The hold at FF is release 1.7's thinnest margin, on the ingest's ``cir_valid`` port into the controller, and 574 of
the 600 hold cells allowed to scan inputs are used. Global route's setup repair keeps the flip-flops' sizes: on the
layout before (gate-4, sign-off run signoff-15) it had sized a launch and a capture flop and taken 18.9 ps of hold from
a scan input, over the 8 ps that the hold repair's margin leaves, which the hold fall check caught.

Twenty-one draws of sign-off's DRC on gate-5's layout (signoff-16 and seeds 2 to 21, draws-4) were all clean and read
219 of the die's 300 windows. Of the 81 unread, 69 lie over the SRAM strip, where the SRAMs have no layout, and 12
over standard-cell rows, which the release record lists.

Releases 1.6.1 and 1.7.1
------------------------

Releases 1.6.1 and 1.7.1 are metal-only changes on the routed databases of releases 1.6 and 1.7. Each carries the
status hold-off of 31 cycles (section Configuration transfer) and metal revision 1, so ``REVISION`` reads 0x0121 and
0x0131. Every cell, filler and place of the base layout is kept, and only wiring on M2 to M4 changes. The RTL change
is ``eco/rtl_holdoff.patch`` with ``eco/rtl_1_6_1.patch`` or ``eco/rtl_1_7_1.patch`` for the revision, and the
testbench adds ``eco/tb_copy_window.patch`` and the revision's patch. They apply after the base release's patches in a
copy of their own, ``build/eco161/src`` and ``build/eco171/src``, which the checks of the changed layout and the
synthesis for sign-off's equivalence check read. The base layout keeps building from the base release's copy.
``make signoff`` on main builds release 1.7 and then release 1.7.1, and release 1.6.1's commit does the same for
release 1.6 and release 1.6.1.

Metal-only stage
~~~~~~~~~~~~~~~~

The stage ``make metal-eco`` (``flow/metal.mk``) starts from the base's routed database in ``build/flow`` and stops
unless its DEF has the released sha256. Its steps write ``build/eco171/flow`` or ``build/eco161/flow``:

.. list-table:: Steps of the metal-only change
   :header-rows: 1

   * - step
     - script
     - result
   * - held nets
     - ``scripts/eco_nets.py high``
     - every net whose wiring reaches V4 or above, which the edit may neither take a pin from nor give one to
   * - edit
     - ``flow/metal_holdoff.tcl`` on ``flow/spare_edit.tcl``
     - the spares wired in, the new flip-flop's leaf and stitch, the chain record and the changed nets (``1_edit.def``)
   * - net check
     - ``scripts/eco_nets.py check``
     - every changed net with the layers of its wiring in the base; one routed anew may not have reached V4
   * - route
     - ``flow/metal_route.tcl``
     - the changed nets on M2 to M4 in a scratch copy in which every other net is held (``3_routed.def``)
   * - splice
     - ``scripts/eco_nets.py splice``
     - their wiring in the edited DEF, failing on a held net that lost or gained a shape (``4_spliced.def``)
   * - final
     - ``flow/metal_final.tcl``
     - checks, extraction, timing and drop (``final.*``)

A net whose wiring reaches V4 or above cannot take a new load, since the router takes up such a net's wiring and
would change the masks from V4 up. The edit therefore reads every signal from a net below V4 that carries it, found by
its function, and the new flip-flop joins a clock leaf that stays below V4.

The edit
~~~~~~~~

No tool computes the patch, so the edit maps the RTL patch onto spares, and sign-off's equivalence check of the
layout's netlist against the patched RTL's synthesis (``make metal-synth``) is its proof. The edit finds the hold-off
counter from its four registers: the logic between their outputs and their ``D`` inputs. It evaluates every net of
that logic over the sixteen counts and stops unless each load outside the counter reads a function of the count alone,
which the RTL uses only to tell zero from not zero. Then:

- a spare ``SDFHx1`` becomes ``status_holdoff[4]``, with D = OAI21(``status_holdoff[4]_n``, zero, ``rst_n`` of the core)
  on a reset net of the right polarity, so it is set by the reset and clears when the low bits reach zero;
- the wrap, NOR2(not zero, ``status_holdoff[4]_n``), is ORed into each low bit's ``D``, so the low bits load 15 as the
  fifth bit clears;
- while the fifth bit is set, each load outside the counter reads the value that its net has at a count of 15 (an AND
  with ``status_holdoff[4]_n`` where that value is 0), so the capture sees a count that is not zero.

The zero flag is a net of the counter where one exists below V4, else a gate on two of its nets. The five-bit count
that results equals the RTL's ``status_holdoff`` in every state, not only in reachable ones. ``REVISION`` bit 0 gains
the read of 0x06: an AND, on spare NAND and NOR gates, of the read select and of each address bit's match, taken from
nets found by their function, ORed into the ``D`` of ``ring_out_data[0]`` ahead of the buffers of its held net.

The new flip-flop takes the nearest unused spare whose clock, on the leaf below V4 of the same clock source whose
buffer is nearest, arrives within that leaf's spread on placement estimates, since no cell may be added to mend skew.
It is stitched next to a flip-flop of that leaf, behind the hop's hold cells, so its chain grows by one stage.

Goals of releases 1.6.1 and 1.7.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every target of the base release stands, with sign-off's release bars, and ``signoff/aoa_1_6_1.toml`` and
``signoff/aoa_1_7_1.toml`` add a [frozen] table: the base's ports, placement, base layers, pins, pin order, outline and
clock tree, and its layers from V4 up, with the used spare flip-flop excepted from the clock tree. No cell may be added,
removed, moved or resized.

Release 1.7.1 meets them on metal-2's layout (sign-off runs signoff-18 and release-9) and release 1.6.1 on metal-3's
(signoff-17 and release-10), with the figures of their bases: setup at SS +20.7 and +36.2 ps, hold at FF +10.8 and
+18.2 ps, 34.76 and 50.78 pJ a cycle, no cell added, removed, moved or resized, and only M2 to M4 and V1 to V3
changed. Release 1.7.1 uses 14 spares and routes 45 nets, release 1.6.1 18 spares and 54 nets. Release 1.3's spare
bounds become figures of the spares that remain (``make spare-check`` with ``--bounds-as-figures``): 41.3 um, 7
flip-flops and 35 gates at the worst cell in release 1.7.1, 30.3 um, 7 and 38 in release 1.6.1.
