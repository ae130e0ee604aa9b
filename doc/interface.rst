Viseu-AOA interface specification
=================================

This is what the block shows at its ports and registers. It is written so that a testbench can be built from it alone,
together with the numbers of the block specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.2 GHz in function from release 1.5 (1.0 GHz up to release 1.4), 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, at least 8 ``clk`` cycles
   * - ``cir_data``
     - in
     - 128
     - ``clk``
     - one tap of all antennas; antenna a in bits 32a+31 to 32a, I in the low and Q in the high half, signed 16-bit
   * - ``cir_valid``
     - in
     - 1
     - ``clk``
     - tap present
   * - ``cir_last``
     - in
     - 1
     - ``clk``
     - last tap of a frame
   * - ``cir_ready``
     - out
     - 1
     - ``clk``
     - tap accepted when high with ``cir_valid``
   * - ``rpt_data``
     - out
     - 64
     - ``clk``
     - report word
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - report word present
   * - ``rpt_last``
     - out
     - 1
     - ``clk``
     - fourth word of a measurement
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - word taken when high with ``rpt_valid``
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - ring reset, active low, at least 8 ``ring_clk`` cycles
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring word present
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ring word present, to the next node
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - ring word, to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in function
   * - ``scan_in``
     - in
     - 24
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     -
     - scan chain outputs

All outputs come from flip-flops, apart from the forcing of ``cir_ready``, ``rpt_valid`` and ``ring_out_valid`` to 0
during reset. ``rpt_ready`` and ``cir_valid`` go into flip-flops through at most one gate.

The pin list gives the edge, layer and order of every port. Release 1.6 puts the ring and the scan ports on the north
edge, where releases 1.0 to 1.5 and 1.7 have them on the west edge, and the pin list has a section for each. The
ports and their behaviour are the same on both.

Ingest stream
-------------

A transfer happens on a rising edge of ``clk`` where ``cir_valid`` and ``cir_ready`` are both high. ``cir_data`` and
``cir_last`` are sampled with it. The stream may stall on either side at any cycle. A frame is the run of transfers up to
and including the one with ``cir_last`` high. A good frame has exactly 512 transfers, tap 0 first. Short and long frames
are defined in the block specification under Framing, and each frame gives four report words.

``cir_ready`` is low while the block is in reset, and after the last tap of a frame while the other bank is still held
by a measurement whose report words have not all entered the report FIFO. It comes from a flip-flop, and a tap is never
accepted into a held bank. The report FIFO holds eight words behind the output register, and a measurement is processed
only when the FIFO has room for its four words, so with ``rpt_ready`` held low the block takes four frames before
``cir_ready`` falls.

Report stream
-------------

A transfer happens on a rising edge of ``clk`` where ``rpt_valid`` and ``rpt_ready`` are both high. Once raised,
``rpt_valid`` stays high and ``rpt_data`` and ``rpt_last`` stay unchanged until the transfer. Each measurement gives four
words in entry order 0 to 3, with ``rpt_last`` high on the fourth. ``rpt_valid`` falls for one cycle after each
transfer, so words come at most every second cycle. This keeps ``rpt_ready`` one gate from its flip-flop. Measurements are reported in the order of their
frames.

.. list-table:: Report word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63
     - ``valid``
     - the entry holds a path
   * - 62
     - ``frame_error``
     - the frame was short or long; ``valid`` is then 0
   * - 61:60
     - ``entry``
     - 0 is the first path (the earliest tap above the threshold), 1 to 3 the strongest later peaks from strongest
       to weakest
   * - 59:56
     - ``sequence``
     - frame count modulo 16, from 0 after a core reset
   * - 55:47
     - ``delay``
     - aligned tap index p of the path, 0 to 511
   * - 46:31
     - ``azimuth``
     - signed 16-bit binary angle, 65,536 per turn
   * - 30:15
     - ``elevation``
     - signed 16-bit binary angle
   * - 14:7
     - ``power``
     - power code of the path's energy over five taps
   * - 6:0
     - ``residual``
     - closure residual code; in a frame-error word, bit 0 is ``long_frame`` and bits 6:1 are 0

In a word whose ``valid`` bit is 0, ``delay``, ``azimuth``, ``elevation``, ``power`` and ``residual`` are 0, with the
one exception of bit 0 in a frame-error word.

Frame-error words
~~~~~~~~~~~~~~~~~

A short or long frame gives four words with ``frame_error`` at 1, ``valid`` at 0, their ``entry`` and ``sequence``,
and bits 55:1 at 0. From release 1.4 on, bit 0 of these words is ``long_frame``, which tells the two kinds apart. It
was 0 in every frame-error word up to release 1.3. A frame's length is the number of its accepted taps up to and
including the one with ``cir_last``:

.. list-table::
   :header-rows: 1

   * - length
     - frame
     - ``frame_error``
     - bit 0
   * - 1 to 511
     - short
     - 1
     - ``long_frame`` = 0
   * - 512
     - good
     - 0
     - ``residual`` bit 0
   * - 513 or more
     - long
     - 1
     - ``long_frame`` = 1

All four words of a frame carry the same ``long_frame``. Good words and ``FRAME_ERRORS``, which counts both kinds, are
unchanged. The length of a frame that was in progress at a core reset counts only the taps accepted after the reset
(see Resets).

Register ring
-------------

The ring carries 16-bit words on ``ring_clk``. The node registers every word it passes on, so a word that enters on
``ring_in_data`` with ``ring_in_valid`` leaves on ``ring_out_data`` with ``ring_out_valid`` exactly one ``ring_clk`` cycle
later, possibly changed as below. Words may come on any cycles. An access is two consecutive valid words, a header and a
data word. The node counts valid words from its reset, so the first valid word after a ring reset is a header.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:14
     - ``command``
     - 0 no operation, 1 write, 2 read, 3 no operation
   * - 13
     - ``done``
     - set by the node that carried out the access
   * - 12:8
     - ``hop``
     - the number of nodes to pass before the addressed one
   * - 7:0
     - ``address``
     - register address

A node that receives a header with ``done`` at 0 and ``hop`` above 0 passes it on with ``hop`` less one. A header with
``done`` at 0 and ``hop`` at 0 is addressed to this node. The node then sets ``done``, and for a read replaces the data
word that follows with the register's value. For a write the data word passes unchanged and is written to the register.
Headers with ``done`` at 1, and accesses with a no-operation command, pass unchanged apart from the ``hop`` rule. Reads
of unused addresses return 0, and writes to them and to read-only registers are ignored but still marked ``done``.

Registers
---------

Configuration registers are staging registers in the ring domain. They take effect only through an apply. Reads return
the staging value.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``ID``
     - read
     - 0xA0A4
     - block identifier
   * - 0x01
     - ``APPLY``
     - write
     - 0
     - writing 1 to bit 0 applies the staging registers; reads return 0
   * - 0x02
     - ``STATUS``
     - read, write 1 to clear
     - 0
     - 0 ``apply_busy``, 1 ``apply_deferred``, 2 ``write_refused`` (sticky, write 1 to clear), 3 ``core_default``;
       bits 0, 1 and 3 are read only
   * - 0x03
     - ``FRAMES``
     - read
     - 0
     - frames whose four report words have entered the report FIFO, modulo 2^16
   * - 0x04
     - ``FRAME_ERRORS``
     - read
     - 0
     - short and long frames, modulo 2^16
   * - 0x05
     - ``NOISE``
     - read
     - 0
     - 7:0 noise code, 11:8 sequence number of the measurement it belongs to, 12 ``noise_valid``; new in release 1.1
   * - 0x06
     - ``REVISION``
     - read
     - by release, below
     - 3:0 metal revision, 7:4 layout revision, 11:8 function level; new in release 1.4
   * - 0x08
     - ``THRESHOLD``
     - read and write
     - 0x2440
     - 7:0 ``noise_factor``, 11:8 ``peak_shift``, 13:12 ``noise_window``
   * - 0x0C to 0x0F
     - ``OFFSET0`` to ``OFFSET3``
     - read and write
     - 0
     - 5:0 signed delay offset ``d_a`` of antenna 0 to 3
   * - 0x10 to 0x17
     - ``CAL_RE0``, ``CAL_IM0`` to ``CAL_RE3``, ``CAL_IM3``
     - read and write
     - 0x400, 0
     - 11:0 signed calibration ``c_a`` of antenna 0 to 3, real part at the even address
   * - 0x20 to 0x25
     - ``G_U0`` to ``G_U5``
     - read and write
     - -8192, -8192, 0, 0, 8192, 8192
     - 15:0 signed row u of G, cross terms (0,1), (0,2), (0,3), (1,2), (1,3), (2,3)
   * - 0x26 to 0x2B
     - ``G_V0`` to ``G_V5``
     - read and write
     - 0, -8192, -8192, -8192, -8192, 0
     - 15:0 signed row v of G

Unused bits read as 0. Address 0x07 is unused and reads 0, as does every address that the table does not list.
``apply_busy`` is 1 while a handshake is in flight or an apply is deferred, so it clears only once the last apply has
reached the core. ``STATUS`` bits 0 to 2 come from the ring domain. ``core_default``, ``FRAMES``, ``FRAME_ERRORS`` and
``NOISE`` come from the core through the status transfer, so they lag the core by a few ring cycles. They are reset by
``rst_n`` in the core, and the ring's copies are reset by ``ring_rst_n`` and refreshed by the next transfer. A read
returns the ring's copy as of the last status transfer.

Revision register
~~~~~~~~~~~~~~~~~

``REVISION`` is a constant of the ring node with three fields. Bits 11:8 give the function level, which is 1 where
``long_frame`` and ``REVISION`` are present. Bits 7:4 give the layout (base-layer) revision and bits 3:0 the metal
revision, which a new layout sets back to 0. Bits 15:12 read 0.

.. list-table:: ``REVISION`` by release
   :header-rows: 1

   * - release
     - value
     - function level
     - layout revision
     - metal revision
   * - 1.0 to 1.3
     - 0x0000 (unused address)
     - 0
     - 0
     - 0
   * - 1.4
     - 0x0001
     - implied by a nonzero value
     - 0
     - 1
   * - 1.5
     - 0x0110
     - 1
     - 1
     - 0
   * - 1.6
     - 0x0120
     - 1
     - 2
     - 0
   * - 1.7
     - 0x0130
     - 1
     - 3
     - 0
   * - 1.6.1
     - 0x0121
     - 1
     - 2
     - 1
   * - 1.7.1
     - 0x0131
     - 1
     - 3
     - 1

Release 1.4 carries its function level only as a nonzero register, so software that keys ``long_frame`` on a nonzero
``REVISION`` or on a function level of 1 reads every release from 1.4 on right. Releases 1.5, 1.6 and 1.7 have the
same function on three layouts and differ only in bits 7:4. Releases 1.5 and 1.7 are layouts for the first chip and
release 1.6 for the second. Releases 1.6.1 and 1.7.1 are metal-only changes on releases 1.6 and 1.7 with the status
hold-off of 31 cycles (section Resets), and read metal revision 1. A write to 0x06 is ignored and marked ``done``, as
for every read-only register. The value replaces only the data word of a read addressed to this node, so a word that
passes the node on its way to another keeps its bits.

Noise register
~~~~~~~~~~~~~~

``NOISE`` was added in release 1.1. In the core it holds the noise code of the latest good frame whose four report
words have entered the report FIFO, with that frame's 4-bit sequence number, the one in its report words. It takes
them on the same clock edge on which ``FRAMES`` counts the frame. A bad frame (short or long) is counted by ``FRAMES``
and ``FRAME_ERRORS`` but leaves ``NOISE`` unchanged. ``noise_valid`` (bit 12) is set by the first good frame after a
core reset. In the ring's copy it means that the copy holds a good frame's code, and it is 0 while the copy holds the
reset value.

The noise code is defined in the block specification under Noise code. A path's power code minus the noise code of
its frame is the path's five-tap energy, signal and noise together, over the noise energy of five taps, in steps of
about 0.75 dB. It is not the signal-to-noise ratio of the block specification's Accuracy section.

Every status transfer copies ``core_default``, ``FRAMES``, ``FRAME_ERRORS`` and ``NOISE`` from one snapshot, so a
``NOISE`` read belongs to the ``FRAMES`` value of the same transfer. The frame that it describes is the latest good
one among those that ``FRAMES`` counts. A transfer completes about every six ``ring_clk`` cycles, and one access takes
two, so two reads in a row can come from different transfers. Software matches ``NOISE`` to its report words by the
sequence number.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ring write to a staging register while a handshake is in flight and no apply is deferred
     - the write lands in staging; the handshake carries the committed registers, unchanged
   * - ring write to a staging register while an apply is deferred
     - the write is refused and ``write_refused`` is set; staging keeps its value
   * - apply while idle (``apply_busy`` 0)
     - staging is committed at once and the request is raised
   * - apply while a handshake is in flight
     - ``apply_deferred`` is set; the apply runs when the handshake ends, with staging as it stood at the apply
   * - apply while an apply is already deferred
     - no further effect, since staging cannot change while deferred
   * - write of 1 to ``write_refused`` and a refused write in the same cycle
     - the refused write wins and the bit stays set
   * - active set update on the edge where a bank takes its copy
     - the bank takes the active set as it was before the update
   * - ingest to a held bank
     - not possible; ``cir_ready`` is low until the bank is released
   * - two candidates of equal power
     - the earlier tap ranks higher
   * - ``cir_last`` before tap 511, or no ``cir_last`` on tap 511
     - frame error; taps after the 512th are discarded until ``cir_last``, and ``long_frame`` is 1 only in the second
       case (see Frame-error words)
   * - ``rst_n`` during a handshake
     - the core drops its acknowledge and any copy in progress; if the ring had not yet seen the acknowledge, the core
       completes the handshake after the reset, else the core runs on the reset set with ``core_default`` at 1
   * - ``ring_rst_n`` during a handshake
     - request and committed registers return to reset; the core discards its copy and keeps its active set
   * - ``NOISE`` read on the ``ring_clk`` edge on which a status transfer updates the ring's copy
     - the read returns the copy from before the transfer; the next read returns the new one
   * - a good frame's fourth report word entering the FIFO on the edge on which the core takes a status snapshot
     - the snapshot holds ``FRAMES`` and ``NOISE`` from before that frame, and the next snapshot both after it

Resets
------

Both resets are asynchronous inputs, active low. ``rst_n`` must be held low for at least 8 ``clk`` cycles, and
``ring_rst_n`` for at least 8 ``ring_clk`` cycles. Each domain leaves reset three edges of its own clock after its reset
input rises (two synchronizer stages and the reset register). While a domain is in reset its handshake outputs
(``cir_ready`` and ``rpt_valid``, or ``ring_out_valid``) are 0. The ingest stream may offer a tap at any time, and the
first one is taken in the first cycle in which ``cir_ready`` is high. The ring has no back-pressure, so the node drops
the words on the first three ``ring_clk`` edges after ``ring_rst_n`` rises, and the first ring word may come on the
fourth. Ring words taken on the first three ``ring_clk`` edges after ``ring_rst_n`` falls may be passed on or dropped,
and an access among them changes neither the registers after the reset nor the core's active set.

A core reset clears the banks' state, the path pipeline, the report FIFO, the sequence number, the status counters and
the core's ``NOISE``, and loads the reset configuration into the active set. A frame in progress is not reported. The
taps that follow the reset up to the next ``cir_last`` are reported as a frame of their own, whose length counts from
the first of them, so it is long when more than 512 taps follow the reset and good when ``cir_last`` comes with the
512th.
A ring reset returns the staging and committed registers to their reset values, clears the ring-side status bits and
the ring's copies of the core's status, and drops any word in the node. ``ring_clk`` may stop only while ``ring_rst_n``
is low, and ``ring_rst_n`` then stays low for at least 8 ``ring_clk`` cycles after the clock starts. The core keeps its
active set meanwhile.

``NOISE`` in the windows after one reset alone:

- After ``rst_n`` alone the ring keeps its copy, ``noise_valid`` included, until the next status transfer. The core
  holds off that transfer for 31 ``clk`` cycles after its reset ends, and the ring needs about four ``ring_clk`` cycles
  more to copy it, so for up to about 70 ns after ``rst_n`` rises a read can return the stale code with ``noise_valid``
  at 1. The sequence numbers restart from 0, so a stale sequence number can equal a new one.
- After ``ring_rst_n`` alone the ring's copy reads 0, ``noise_valid`` included, until the first status transfer after
  the reset, although the core may hold a good frame. That transfer updates the copy on about the seventh
  ``ring_clk`` edge after ``ring_rst_n`` rises, so a read whose header is the first ring word after the reset returns 0.

