Eskilstuna-TSE specification
============================

Eskilstuna-TSE is the spline tone engine of one acousto-optic channel. It holds ``TONES`` tones
(planned 3, accepted 2 or 3). Each tone plays segments from its own queue. A segment gives cubic
splines for frequency, amplitude and phase offset, which forward-difference cascades advance every
clock. Each tone's conversion lane turns two phases a clock into two samples, and the tone sum adds
the tones and saturates them into two 16-bit samples a clock, 280 MS/s at the 140 MHz sample clock.
The block is closed flat in IHP SG13G2, with every accumulator loop in one cycle.

Two blocks are built from the one RTL tree. ``tse`` is the released block at two tones, with four
SRAMs. ``tse3`` is the three-tone derivative, with six SRAMs. Its top module instantiates ``tse``
with ``TONES`` = 3 and ``ROTATION_PRESUM`` = 1, so every instance name in it starts with
``u_tse.``. Both have the same formats, arithmetic, timing and targets apart from the cell limit
(Size), and the same ports except ``trig``, which has one bit a tone. The parameter changes
registers behind the rotation sum and the start decision but no output (Three-tone derivative).
Each block has its own outline (Outline).

Ports and registers are given in the interface description. This document defines the formats,
the arithmetic, the timing of every decision and the reset behaviour. The Python model in
``model/`` follows it bit for bit.

Units
-----

==========================  ===========================  =========  ==========================================
Unit                        Module                       Per        Contents
==========================  ===========================  =========  ==========================================
Stream input                ``tse_stream_in``            block      AXI4-Stream slave, two-entry skid buffer,
                                                                    routing by TDEST
Tone queue                  ``tse_queue``                tone       queue SRAM, write register, pointers,
                                                                    framing check, prefetch reader,
                                                                    SEC-DED decoder (``tse_secded_decode``)
Segment control             ``tse_segment``              tone       two segment buffers, duration counter,
                                                                    trigger and start decision
Spline cascades             ``tse_spline``               tone x3    frequency (48 bits), amplitude (28),
                                                                    phase offset (32)
Phase and frame             ``tse_phase``                tone       phase accumulator, beam rotation sum,
                                                                    two sample phases
Rotation presum             ``tse`` (``g_rotation``)     block      subset sums of the tones' rotation
                                                                    fields, ``tse3`` only
Amplitude calibration       ``tse_amp_cal``              tone       calibration SRAM, base plus slope times
                                                                    fraction
Conversion lane             ``tse_lane``,                tone x2    quarter-wave fold, 64-entry table,
                            ``tse_sine_table``                      correction multiply, amplitude scaling
Tone sum                    ``tse_sum``                  block      sum over tones, saturation, output
                                                                    register
Register file               ``tse_apb``, ``tse_regs``    block      APB4 slave (``pclk``), registers
                                                                    (``clk``), four-phase handshake
Wrappers                    ``tse_queue_ram``,                      every SRAM, clock gate and synchronizer
                            ``tse_cal_ram``,                        is instantiated through these
                            ``tse_clock_gate``,
                            ``tse_sync``,
                            ``tse_reset_sync``
==========================  ===========================  =========  ==========================================

The top is ``tse``. Each tone is a ``tse_tone`` instance. Per-tone throughput does not depend on
``TONES``.

Segment format
--------------

A segment is 456 bits, ``seg[455:0]``, carried in eight 57-bit data words. Word ``w`` (0 to 7)
carries ``seg[57*w+56 : 57*w]`` as its data bits ``d[56:0]``.

================  ===============  ====================================================
Field             Bits             Meaning
================  ===============  ====================================================
``f0`` .. ``f3``  47:0, 95:48,     frequency cascade: value and first, second and third
                  143:96, 191:144  differences, 48 bits each
``a0`` .. ``a3``  219:192 ..       amplitude cascade, 28 bits each, ``a0`` at 219:192,
                  303:276          ``a1`` at 247:220, ``a2`` at 275:248, ``a3`` at 303:276
``p0`` .. ``p3``  335:304 ..       phase offset cascade, 32 bits each, ``p0`` at 335:304,
                  431:400          ``p1`` at 367:336, ``p2`` at 399:368, ``p3`` at 431:400
``duration``      447:432          length in clocks; 0 to 7 are played as 8
``flags``         455:448          bit 0 wait for trigger, bit 1 frame rotation, bit 2
                                   phase-accumulator clear, bits 7:3 reserved (ignored)
================  ===============  ====================================================

Error-correcting code
~~~~~~~~~~~~~~~~~~~~~

Each word travels and is stored as a (64,57) extended Hamming codeword ``c[63:0]``, as in the
Hamming encoder and decoder of the serial link controller's VHDL (its component declarations). That
source fixes no bit order, so the code is defined here.

- Positions 1 to 63 form a Hamming code. Check bit ``k`` (``k`` = 0 to 5) stands at position
  ``2**k``. The data bits fill the other 57 positions in increasing order: ``d[0]`` at position 3,
  ``d[1]`` at 5, ``d[2]`` at 6, ``d[3]`` at 7, ``d[4]`` at 9, and so on up to ``d[56]`` at 63.
- Check bit ``k`` is the XOR of every data position whose index has bit ``k`` set.
- ``c[0]`` is the overall parity: the XOR of ``c[63:1]``, so that the 64 bits have even parity.

The decoder forms the syndrome ``s[5:0]``, in which bit ``k`` is the XOR of ``c[i]`` over every
``i`` from 1 to 63 with bit ``k`` of ``i`` set, and the parity ``p``, the XOR of all 64 bits.

=========  ==========  ==================================================================
``s``      ``p``       Outcome
=========  ==========  ==================================================================
0          0           no error
any        1           single error at position ``s`` (``s`` = 0 is the parity bit itself);
                       the bit is inverted, the word is used and the error is counted
not 0      0           double error; the word is uncorrectable and is passed on as all
                       zeros (see Segment control)
=========  ==========  ==================================================================

Worked codewords (hexadecimal):

=========================  ========================  ==========================================
Data ``d[56:0]``           Codeword ``c[63:0]``      Note
=========================  ========================  ==========================================
``000000000000000``        ``0000000000000000``
``000000000000001``        ``000000000000000F``      ``d[0]`` at position 3 sets checks 0 and 1
``1FFFFFFFFFFFFFF``        ``FFFFFFFFFFFFFFFF``
``0123456789ABCDE``        ``091A2B3D26AF9BE7``
(any)                      ``000000000000000E``      one error: position 0 inverted, decodes
                                                     to ``000000000000001``
(any)                      ``0000000000000007``      one error: position 3 inverted, ``s`` = 3,
                                                     decodes to ``000000000000001``
(any)                      ``000000000000000C``      two errors (positions 0 and 1 of
                                                     ``...000F`` inverted): ``s`` = 1,
                                                     ``p`` = 0, uncorrectable, passed on as 0
(any)                      ``0000000000000028``      two errors (positions 3 and 5 of
                                                     ``...0000`` inverted): ``s`` = 6,
                                                     ``p`` = 0, passed on as 0
=========================  ========================  ==========================================

The sequencer encodes every word. The queue stores codewords unchanged and the reader decodes
them, so errors on the ``s_axis_tdata`` wires from the sequencer are covered too.
``s_axis_tdest`` and ``s_axis_tlast`` are not coded. Errors on them are left to the destination
and framing checks (Coefficient stream).

Coefficient stream
------------------

``s_axis_tdata`` carries one codeword, ``s_axis_tdest`` selects the tone and ``s_axis_tlast``
marks word 7 of a segment. The stream input has a two-entry skid buffer, so ``s_axis_tready`` is a
register output. The head word of the skid buffer moves to its tone's write register when that
register is empty and the queue has room for the word. The stream is kept in order: a word for a
tone whose write register is occupied, or whose queue is full, holds the whole stream until it
moves. A word whose ``s_axis_tdest`` is ``TONES`` or more (2 and 3 in ``tse``, 3 in ``tse3``) has
no queue. It leaves the skid buffer in the clock in which it reaches the head, is discarded and
sets the ``BAD_DEST`` flag, so it never holds the stream. It has no count.

Each tone counts the words of the segment being received. A word with TLAST that is not word 7
(early TLAST), or a word 7 without TLAST (missing TLAST), discards every word of the segment
received so far, including itself, and sets the tone's ``FRAMING`` flag. The next word is word 0
of a new segment. A word that fails the check moves like any other: it waits for an empty write
register and room in the queue, and is discarded at the edge at which it moves. A segment is
committed, and becomes visible to the reader, when its word 7 with TLAST is written. Into an empty
skid buffer and write register with no read pending, word 7 transferred at edge ``k`` is committed
at ``k`` + 1, and the segment's first read issues at ``k`` + 2. A segment without the wait flag
that reaches a ``SILENT`` tone with both buffers empty therefore loads at ``k`` + 15.

A single error on ``s_axis_tdest`` or ``s_axis_tlast`` is caught by these two checks while the
sequencer sends the eight words of each segment together. A word that a wrong TDEST sends to no
queue leaves its own tone's segment short, so that segment is discarded, and the next one as well
when the lost word was word 7. A word that it sends to another tone shifts that tone's
word count, so the next TLAST there is early or missing. When segments of several tones are
interleaved word by word, one case escapes: a misdirected word 7 that arrives while the other tone
waits for its own word 7 completes that tone's segment with the wrong last word.

Tone queue
----------

The queue SRAM of each tone holds 256 codewords (32 segments) as a circular buffer. A word from the
write register is written to the SRAM in a clock in which the prefetch reader does not read; a
prefetch read always wins. A word occupies its place until the reader has read it. The queue has
room for a word while fewer than 256 places are occupied or being written.

The prefetch reader copies committed segments, in order, into the tone's two segment buffers,
which are used in turn. It runs whether or not the tone is enabled, so a stopped tone's buffers
fill from its queue. A segment's first read issues at the edge after a buffer is free and the
segment is committed, one read follows each clock, and each decoded word is written into its
buffer. The read pipeline ``P`` is 4 clocks from address to buffer: read address register, SRAM
clock edge, capture register beside the SRAM pins, decoder register and the buffer write. A segment
is therefore complete in its buffer 8 + ``P`` = 12 clocks after its first read was issued.

Because reads win, a stream word for a tone that reads every clock waits. With back-to-back
8-clock segments from a preloaded queue the reader is busy every clock, so a word for that tone
holds the stream until the reader has an idle clock: when both buffers are full, or when every
committed segment has been read. From a full queue this is at most about 256 clocks. Words for
other tones pass while that tone's write register is the only one occupied, because each tone has
its own write register.

The write register also carries calibration writes from the register file to the calibration SRAM
of the same tone (see Amplitude calibration). The two sources never share it at once: a stream
word enters the register only when it is empty, and a calibration write waits until the register
is empty and then takes it for one clock. Either order is possible when both wait; each write is
performed with its own data.

Segment control
---------------

Each tone's controller decides, at every clock edge, what its cascades do at the next edge. The
edges are counted as in the pipeline table below. A trigger is a rising edge of ``trig[t]``: the
input register samples ``trig[t]`` high at edge ``T`` after sampling it low at edge ``T`` - 1. The
decision is taken at edge ``T`` + 1 and the cascades are loaded at edge ``T`` + 2.

The controller reads its tone's bit of ``CTRL`` at each decision edge. A start decided at an
edge loads at the next one whatever ``CTRL`` does in between. A tone whose bit is clear at a
decision edge decides no start, goes to ``STOPPED``, and its states from the following edge on are
silent. The two trigger sample registers have no reset, so a trigger held high through a reset is
not seen as an edge.

A tone is in one of four states. ``STOPPED``: its enable bit (``CTRL``) is clear. ``SILENT``:
enabled, but no segment is playing (after enabling, and after an underrun). ``RUN``: a segment is
within its duration. ``HOLD``: a segment's duration has ended and the next segment, complete in
its buffer, waits for its trigger.

A segment loaded at edge ``L`` with duration ``D`` is in ``RUN`` for the states after edges ``L``
to ``L`` + ``D'`` - 1, where ``D'`` is ``D``, or 8 if ``D`` is less than 8. Its cascades are loaded
at ``L`` and advance at each following edge of that range. Loads of one tone are always at least 8
edges apart.

At each decision edge ``n``, which determines the load at edge ``n`` + 1, the rules are applied in
this order:

1. A trigger event starts the head segment if the head buffer holds a complete segment with the
   wait flag and the load would come at least 8 edges after the previous load. Otherwise the
   trigger is dropped and counted (``TRIG_DROP`` flag and count). A trigger in ``STOPPED`` is
   dropped and counted too, and so is one whose head segment has no wait flag, even when rule 2
   starts that segment at the same edge. A start by trigger cuts a running segment short.
2. In ``SILENT``, or when the running segment's last state is at edge ``n`` (so that ``n`` + 1 =
   ``L`` + ``D'``), a complete head segment without the wait flag starts, subject to the 8-edge
   spacing.
3. Otherwise a segment whose duration ends at ``n`` + 1 goes to ``HOLD`` if the head segment is
   complete and has the wait flag, and to ``SILENT`` if the head buffer has no complete segment.
   The second case is an underrun and is counted (``UNDERRUN`` flag and count).

In ``HOLD``, ``SILENT`` and ``STOPPED`` the three cascades hold their values while the phase
accumulator keeps integrating the held frequency. ``HOLD`` plays, so the sequencer ramps the amplitude to its resting
value before a gap. ``SILENT`` and ``STOPPED`` feed zero amplitude to the lanes. Clearing a tone's
enable bit stops it at the next edge and abandons the running segment. The queue and both buffers
keep their contents, so that setting the bit again continues with the next segment from
``SILENT``.

A segment that holds an uncorrectable word is loaded and timed like any other, with that word's
bits as zeros, but is muted: its tone feeds zero amplitude to the lanes while it runs and in the
``HOLD`` that follows it, and it contributes no frame rotation to any tone. Its frame flag, if word 7 is intact, still keeps
the phase offset cascade's ``x``. An uncorrectable word
7 therefore gives duration 8 and no wait, frame or clear flag. The tone's ``UNCORRECTABLE`` flag
and count record the segment when it starts, so a muted segment that never starts is not counted.

With a preloaded queue, back-to-back segments start every ``D'`` clocks, and at least every 8. The
buffer of a segment is freed at its load edge ``L``, so reads for the segment after next start at
``L`` + 1, and that segment can start from the decision at ``L`` + 13, before it can load (at
``L`` + 16 or later). The same
spacing makes every trigger that would load a segment 8 or more clocks after the previous load
find its segment complete when the queue was preloaded. A segment committed while its tone runs
is complete 12 clocks after a buffer is free for it, and a trigger before that is dropped.

Spline cascades
---------------

Each cascade holds a value ``x`` and differences ``d1``, ``d2`` and ``d3``, all ``W`` bits wide
and taken modulo ``2**W``. Every cascade, the phase accumulator, each tone's registered rotation
sum and every pipeline register are 0 after a reset of ``clk``. The subset sums of ``tse3`` have
no reset (Three-tone derivative). At a load, ``x``, ``d1``, ``d2`` and ``d3`` take the segment's
coefficients 0 to 3. At an advance, ``x`` becomes ``x + d1``, ``d1`` becomes ``d1 + d2`` and ``d2``
becomes ``d2 + d3``, all from the values before the edge. With the frame flag set, the phase offset
cascade keeps its ``x`` at the load and takes only ``d1`` to ``d3`` from ``p1`` to ``p3``.

Phase accumulator and frame rotation
------------------------------------

The frequency ``F`` is the phase step per sample in units of ``2**-48`` turn. The phase accumulator
``ACC`` is 48 bits and advances two samples a clock. At every edge:

``ACC' = (ACC if not clearing else 0) + (2*F if not clearing else 0) + (ROT << 16)``, modulo
``2**48``.

``F`` is the value before the edge. Clearing applies at the load of a segment with the clear flag.
``ROT`` is the tone's registered rotation sum (32 bits), which is zero at any edge that follows no
frame segment's start decision. A frame segment of tone ``u`` contributes its ``p0`` to the
rotation sum of every tone mapped to the same beam as ``u``, ``u`` included, at the edge at which
``u`` loads. The sum of several contributions in one clock is taken modulo ``2**32``. The beam of
each tone is read from the ``BEAM`` register at the decision edge, from one register for all
tones, so a remap is seen wholly before or wholly after a start. In ``tse3`` the sum is selected
from sums registered one edge earlier (Three-tone derivative), with the same value at every edge.

The sample phases, from the state after an edge, are

- ``THETA0 = ACC + (P << 16)`` and
- ``THETA1 = ACC + F + (P << 16)``, both modulo ``2**48``,

where ``P`` is the phase offset cascade's value. A cleared segment's first sample 0 therefore has
phase ``(ROT + P) << 16``, whatever the previous frequency was. Sample 0 is the earlier of the two.

Sine conversion
---------------

Each lane takes ``u = THETA[47:29]`` (19 bits): the quadrant ``q = u[18:17]`` and ``r = u[16:0]``.

1. Fold: ``r' = r XOR 1FFFF`` (hexadecimal) if ``q[0]`` is 1, else ``r``.
2. Index ``i = r'[16:11]`` and fraction ``f = r'[10:0]``.
3. Magnitude ``m = BASE[i] + ((SLOPE[i] * f + 1024) >> 11)``.
4. Sine ``s = -m`` if ``q[1]`` is 1, else ``m`` (16-bit two's complement).

The table has 64 entries. ``BASE[i]`` is ``32767 * sin(pi * i / 128)`` rounded to nearest, ties
away from zero, for ``i`` = 0 to 64, and ``SLOPE[i] = BASE[i+1] - BASE[i]`` for ``i`` = 0 to 63.
``BASE`` fits 15 bits and ``SLOPE`` (804 to 10) fits 10 bits, and ``m`` never exceeds 32767. The
generator ``model/sine_table.py`` writes the table for the RTL and the model.

Amplitude calibration
---------------------

The amplitude cascade ``A`` (28 bits, unsigned) addresses the tone's calibration table with
``A[27:20]`` and interpolates with the fraction ``g = A[19:12]``. Entry ``k`` holds ``BASE_k`` in
bits 15:0 and ``SLOPE_k`` in bits 31:16, both unsigned. The calibrated amplitude is

``C = (BASE_k + ((SLOPE_k * g + 128) >> 8)) mod 2**16``.

A table that keeps ``BASE_k + SLOPE_k`` at most 65535 never wraps; the modulo is the hardware's
behaviour, not a feature. The table is not cleared by any reset and holds whatever was last
written. It is read every clock while the tone is enabled. The register file may read or write it
only while the tone's enable bit is clear (see the interface description).

Scaling and tone sum
--------------------

Each lane scales its sine by the lane amplitude ``C`` (zero in ``SILENT``, ``STOPPED`` and in a
muted segment): ``y = s * C`` (33-bit signed), and the lane sample is ``y / 2**16`` rounded to
nearest with ties away from zero, that is ``(y + 2**15 - (1 if y < 0 else 0)) >> 16`` with an
arithmetic shift. The result lies within -32767 to 32767.

The tone sum adds the lane samples of every tone, separately for sample 0 and sample 1, and
saturates each sum to -32768 to 32767. ``dac_data[15:0]`` carries sample 0 and ``dac_data[31:16]``
sample 1. Rounding happens at each product, saturation only at the sum.

Pipeline and trigger latency
----------------------------

Edge 0 is the edge that samples ``trig[t]`` high. The state loaded at edge 2 reaches ``dac_data``
at edge 11. Every later state follows one edge apart.

======  =====================================================  =============================================
Edge    Control and phase path                                 Amplitude path
======  =====================================================  =============================================
0       trigger input register, subset sums (``tse3``)
1       start decision, rotation sums by beam
2       cascades and phase accumulator loaded                  calibration address register (``A[27:20]``)
3       two sample phases                                      calibration SRAM clock edge
4       fold, table base, slope and fraction                   SRAM data captured beside its pins
5       correction product                                     slope times fraction
6       sine, signed                                           calibrated amplitude
7       delay                                                  transport register toward the lanes
8, 9    scale multiply, then rounding
10      tone sum
11      saturation and output register (``dac_data``)
======  =====================================================  =============================================

The trigger latency, from the edge that samples ``trig[t]`` high to the edge after which
``dac_data`` carries the new segment's first sample, is therefore 11 clocks for every tone and
every flag combination. The target is 14 at most, and the 3 clocks left are a reserve for
registers on long wires.

The pipeline is the same at three tones. Each tone has its own trigger register, controller,
cascades, phase accumulator, calibration and lanes. Two paths join tones: the rotation sums,
registered at edge 1 in both blocks, and the tone sum. The sum adds the lane samples of every
tone, registered at edge 9, into one 18-bit register at edge 10, and edge 11 saturates it into
``dac_data``. Every tone's samples therefore pass through the same
two registers after their lanes, and the latency is 11 clocks for every tone in ``tse`` and in
``tse3``. The testbench measures it on every triggered start of every run in both configurations,
and the spread between the least and the greatest latency must be 0. The bench measures 11 on
both blocks (Verification, Results, commit ``3b1e0bd``).

Three-tone derivative
---------------------

``tse3`` sets ``ROTATION_PRESUM``, which changes the registers behind the rotation sum and the
start decision, and nothing that they compute. Without it, the start decision of one tone, its
rotation request, a wire across the bar and a three-input 32-bit add in another tone all fall in
the clock before edge 1. The first placement of ``tse3`` missed setup on that path by 1.07 ns
after repair (run record Placement of tse3, run ``place3-a``).

With the parameter, the sum of the rotation fields (``p0``, bits 304 to 335 of each tone's head
buffer) of every non-empty subset of the tones is registered at every edge, modulo ``2**32``,
whether or not a tone starts. These are seven 32-bit registers at three tones, and they have no
reset. At edge 1 each tone forms a mask with a bit for every tone ``u``, which is 1 when ``u``
decides a start, the head of ``u`` has the frame flag and is not muted, and the beam of ``u`` in
the registered ``BEAM`` map equals this tone's. The mask selects one registered sum, or zero when
it is empty, and that is the tone's rotation sum. A reset leaves every mask empty, so the rotation
sums are 0 after it as before.

The start decision reads the head's complete, wait, frame and mute flags through a select register
of its own. It copies the head select and is held inverted, so that synthesis keeps it apart from
the select that drives the 456-bit head. The end of a segment comes from a flag registered one edge
ahead, which equals a compare of the remaining count with zero in every ``RUN`` state, rather than
from a 16-bit compare of that count in the clock of the decision.

The sums are one clock old when they are selected, and they are exact because no rotation field
that a mask can select changes in that clock:

- word 5 of a segment, which holds the field, is written at least two clocks before word 7
  completes the buffer
- a segment starts only once it is complete
- the head switches two clocks after a start, at the load edge that follows the decision edge
- two starts of a tone are at least 8 clocks apart

A tone in a mask starts at that edge, so its head has held the same field for at least two clocks,
and the sum registered one edge before the decision is the sum that the decision selects. The
outputs, the trigger latency of 11 clocks and every sample are therefore the same as without the
parameter. On the RTL of commit ``233a629`` all 12 bench runs of ``tse3`` match the model bit for
bit, with a trigger latency of 11 clocks (Verification, Results).

``tse`` is built without the parameter, so the presum adds nothing to its netlist.

The bar of ``tse3`` is cut into one slice a tone, with boxes for the shared logic, and the presum
goes with the middle tone's slice, since it reads every tone's head and feeds every tone's phase
(Implementation, Placement of tse3). Its size, outline and freeze are given in Size, Outline and
Freeze.

Clocks and resets
-----------------

``clk`` (140 MHz, 7.142 ns) clocks everything but the APB slave, which runs on ``pclk`` (50 MHz,
asynchronous). ``scan_en`` and ``test_mode`` are 0 in functional operation.

Each domain's reset is synchronized, in assertion and in release, by ``tse_reset_sync``: a chain
of three flip-flops. The ``clk`` domain's logic enters reset at the third ``clk`` edge after
``rst_n`` is sampled low, and ``s_axis_tready`` falls one edge earlier. ``s_axis_tready`` therefore
never shows an accepted word to the sequencer while the logic behind it is in reset, and no SRAM
input changes between clock edges because of a reset. The logic leaves reset one edge later than it
enters it: its first working ``clk`` edge is the fourth after ``rst_n`` is sampled high. On release, ``s_axis_tready`` rises only
after the stream logic has left reset. In ``test_mode`` the synchronizers pass the reset ports
straight through.

A reset of ``clk`` alone (``rst_n``) empties every queue and buffer, stops every tone (``CTRL`` is
0), clears flags and counts, and holds ``s_axis_tready`` low. The calibration tables keep their
contents. While the ``clk`` domain is in reset, every APB access ends with ``PSLVERR``. The APB
slave learns this through a synchronizer, and an access already waiting for the ``clk`` side ends
the same way. The synchronizer makes the window late by up to 4 ``pclk`` periods at both ends:
an access may end with ``PSLVERR`` up to 4 ``pclk`` periods after the ``clk`` domain has left
reset. An access that the ``clk`` side performed in its last clocks before entering reset may end
either with ``OKAY`` or with ``PSLVERR``; it is performed once in both cases.

A reset of ``pclk`` alone (``presetn``) returns the APB slave to idle. The slave starts a transfer
on ``psel`` alone, so an access phase that it sees first, right after ``presetn`` rises, is served
too. During the reset ``pready``, ``pslverr``, ``prdata`` and ``irq`` are low. The tones play on. A request already passed to the
``clk`` side is performed exactly once or not at all, because the held address, data and direction
never change while a request is outstanding.

The handshake's held address, data, direction, response and read data have no reset. The ``pclk``
side loads address, data and direction only while its request and the synchronized acknowledge are
both low; the ``clk`` side loads the response and read data only while the synchronized request is
high and its acknowledge low. Each side reads the other's held values only behind its synchronized
request or acknowledge.

Minimum reset lengths:

- ``rst_n`` low for at least 16 ``clk`` periods and 6 ``pclk`` periods (120 ns at 50 MHz). The
  ``clk`` domain needs 3 edges to enter reset; the APB slave needs 3 ``pclk`` edges to see it and
  end a waiting access, and the request must then fall on the ``clk`` side while that side is
  still in reset, so that the access is not performed after the release.
- ``presetn`` low for at least 4 ``pclk`` periods: 3 edges to enter reset and one to drop the
  request.

Nothing in the resets, the synchronizers or the handshake depends on ``TONES``, so these rules and
lengths hold for ``tse3`` as they stand.

As built in ``tse`` (closing run ``release-3``, commit ``03cf2a4``), the ``clk`` tree reaches its 4,852
register clock pins 2.34 to 2.80 ns after the port at the slow corner (mean 2.61 ns), and the four
SRAM clock pins at most 0.83 ns after it, so the SRAMs lead the register mean by 1.78 ns against
the 1.0 ns that the queue's data-in hold needs (review row DR11). The ``pclk`` tree reaches its 94
registers in 1.14 to 1.19 ns. At the fast corner the same spans are 0.93 to 1.16 ns and 0.45 to
0.47 ns.

Size
----

``TONES`` of ``tse`` was set by the first synthesis of the full RTL (commit ``88949d6``), counting
logic cells (buffers, ties and SRAMs aside) at both accepted sizes against the planned 32,000
cells.

=======  ==================  =====================  =========================================
TONES    Logic cells (flow)  Logic cells (generic)  Note
=======  ==================  =====================  =========================================
3        49,755              41,885                 7,245 flip-flops, six SRAMs
2        32,943              27,668                 4,942 flip-flops, four SRAMs
=======  ==================  =====================  =========================================

The first column comes from the project's synthesis script (``make synth``, delay-oriented ABC
mapping), the second from a plain Yosys ``synth`` with ABC on the slow library. Both put 2 tones
nearer 32,000, so ``tse`` holds 2 tones, with two bays and four SRAMs in the west arm. ``tse3``
holds the planned 3 tones, with three bays and six SRAMs. Per-tone throughput and every rule above
are the same at both sizes.

The present RTL of both blocks (commit ``233a629``) was synthesized by ``make synth`` in run
``dual-4`` and counted by ``flow/outline.py``. The buffers are ABC's, which the flow removes.

========  =====  ===========  ========  ==========  =====
Block     TONES  Logic cells  Buffers   Flip-flops  SRAMs
========  =====  ===========  ========  ==========  =====
``tse3``  3      58,515       62,009    7,485       6
``tse``   2      36,625       8,148     4,950       4
========  =====  ===========  ========  ==========  =====

The RTL at the freeze of ``tse3`` (commit ``8db98b8``, run ``place3-h``) gave 58,586 logic cells and
7,480 flip-flops at three tones, and the repair of ``233a629`` added one flip-flop a tone and two
in the register file.

Before the presum, the synthesis of commit ``38e43e5``'s working tree gave ``tse3`` 53,158 logic
cells and 7,250 flip-flops, 6.8% above the first synthesis, and these set its first outline
(W = 1982.40 um). Against ``tse`` that is 16,896 logic cells and 2,304 flip-flops a tone, with about
2,470 cells shared. The frozen RTL adds the presum, the flag select and the end flag. Their
registers are 230 flip-flops (224 for the seven subset sums, and a flag select and an end flag a
tone), which is exactly the rise in flip-flops, and their logic is some 1,500 cells, as estimated
from their adders and selects. The logic count rose by 5,428 cells (10.2%), to 17.7% above the
first synthesis. ABC maps with no delay target, for the least delay it can reach, so an edit that
shortens the design's longest path tightens the mapping of every path: at a fixed target the
presum adds 406 cells, and about 4,900 cells of the rise come from the tighter mapping (study
``synth-wl``, ``runs/synthesis_wireload.rst``).

ABC's buffers enter neither the count nor the outline. ABC inserts nearly eight times
as many at three tones as at two because it times with the Liberty's wire-load model chosen by the
design's area: ``tse3`` maps to 451,869 um2 and gets the ``100k`` model, ``tse`` to 280,021 um2 and
the ``50k`` model. The upsizing that comes with those buffers stays after their removal and costs
``tse3`` 5.0% of logic area, which widened its outline by 65.28 um (``synth-wl``). This specification
limits ``tse`` to 64,000 cells and ``tse3`` to 100,000, twice each block's planned size.

As built in ``dual-4``, ``tse`` holds 44,775 cells from synthesis and 4,950 flip-flops. Sign-off
counts 36,623 logic cells, two fewer than ``flow/outline.py``. Placement starts at 54.3% of the L (604,660 um2 of cells with scan, and 285,338 um2 of
SRAM), and the tree, repair and ties take the routed block to 61.3% (floorplan check on the
routed block).

Outline
-------

Each block's outline is an L: its bounding box W x H, with the origin at the southwest corner,
less the southeast quarter, which is left for the DAC interface macro. The north bar is W x H/2 and
the west arm W/2 x H/2. Each block has its own bounding box, so the notch, and the DAC interface
macro that fills it, differ between ``tse`` and ``tse3``.

H holds the queue SRAM column in the arm. H/2 is 7.56 um of core margin, 784.48 um of SRAM,
6.00 um of halos and 18.00 um of headroom, 816.04 um in all, rounded up to 216 rows of 3.78 um, so
H = 1632.96 um in both blocks. W gives a starting utilization of 54% over the L:

``W = 4/3 x (cell area with scan + macro area) / 0.54 / H``

rounded up to a pair of 0.48 um sites, so that the notch's edge at W/2 stands on the site grid. The
cell area is that of the synthesized netlist without ABC's buffers, with every flip-flop counted at
the area of its scan twin (14.5 um2 more). ``flow/outline.py`` computes W and H from the netlist. On
the synthesis of the frozen RTL of ``tse3`` (run ``place3-h``, commit ``8db98b8``) it printed:

::

    # logic cells 58586, flops 7480, ABC buffers 62080 (847593 um2, left out)
    # cell area 863039 um2, with scan 971613 um2 (14.5 um2 a flop), macros 428007 um2
    TSE_WIDTH = 2116.80
    TSE_HEIGHT = 1632.96

So W = 4/3 x 1,399,620 / 0.54 / 1632.96 = 2116.31 um, which becomes 2116.80 um. The RTL before
the presum gave 882,746 um2 with scan and W = 1982.40 um by the same formula. The ``tse`` figures
are those of its frozen outline, and the ``tse3`` figures those of run ``place3-h``.

A frozen outline does not follow the netlist. On the RTL of commit ``233a629`` the formula gives
W = 1340.16 um for ``tse`` and 2110.08 um for ``tse3`` (run ``dual-4``: 600,441 and 967,453 um2
of cells with scan), and both blocks keep the W of the table below, at a starting utilization of
54.08% and 53.83%. The floorplan check holds each block to its frozen W.

=================================  =========================  =========================
Figure                             ``tse``                    ``tse3``
=================================  =========================  =========================
Cell area with scan                598,596 um2                971,613 um2
SRAM area                          285,338 um2                428,007 um2
W x H                              1337.28 x 1632.96 um       2116.80 x 1632.96 um
Bounding box                       2,183,725 um2              3,456,649.728 um2
Area of the L                      1,637,794 um2              2,592,487 um2
Starting utilization over the L    53.97%                     53.99%
Notch (x from W/2, y up to H/2)    668.64 x 816.48 um         1058.40 x 816.48 um
Arm width between margins          653.28 um                  1043.04 um
Channel                            84.00 um                   103.20 um
=================================  =========================  =========================

The arm holds one bay a tone, tone 0 westmost. A bay is the tone's queue SRAM (118.78 um wide once
rotated, pins east), a channel, and its calibration SRAM (118.78 um, pins west), and the backs of
neighbouring bays are 10 um apart. The arm runs from the core margin at the west edge to 7.68 um
short of the notch, so it is W/2 - 15.36 um wide. The channels share what the SRAMs and gaps leave,
floored to the 0.48 um site:

``channel = floor((W/2 - 15.36 - 237.56 x TONES - 10 x (TONES - 1)) / TONES / 0.48) x 0.48``

A channel must be at least 64.32 um wide. The channel beside a calibration SRAM needs 160
north-south tracks on Metal2 and Metal4 at 0.48 um, of which the router keeps 60%, so
160 x 0.48 / (2 x 0.6) = 64.0 um, or 64.32 um on the site grid. The floorplan stops with an error
below that. In ``tse3`` the SRAMs and gaps take 732.68 um of the 1043.04 um arm, each channel gets
103.45 um, floored to 103.20 um (38.88 um above the least), and 0.76 um stays free at the arm's
east end. The floorplan stage of run ``place3-h`` printed the same channel and arm
(``bays: channel 103.20 um, at least 64.32 um (160 tracks), arm 1043.04 um``) and placed the SRAMs
at these x ranges:

====  ==================  =======================
Tone  Queue SRAM (um)     Calibration SRAM (um)
====  ==================  =======================
0     7.68 to 126.46      229.66 to 348.44
1     358.44 to 477.22    580.42 to 699.20
2     709.20 to 827.98    931.18 to 1049.96
====  ==================  =======================

All six stand on the core margin at y = 7.56 um. The queue SRAMs reach y = 792.04 um and the
calibration SRAMs y = 424.20 um, so above each calibration SRAM its column is free for cells and
the channel widens to 221.98 um in ``tse3``.

Freeze
------

The outline of ``tse`` was frozen with its RTL at commit ``4166b32``, and that of ``tse3`` with its
first full pass at commit ``8db98b8``, at the figures above. Each outline is a goal of the
specification's limits on the bounding box area, at most 2,183,725 um2 for ``tse`` and 3,456,650
um2 for ``tse3``, and never grows.

After a freeze, a change to the RTL needs a reason from a report, a review row or a failing test,
given in its commit message. Both blocks build from the one RTL tree. Commits ``6e68804`` and
``8db98b8`` added ``ROTATION_PRESUM``, which ``tse`` leaves out. Commit ``233a629`` acknowledges a
calibration write at its SRAM edge and registers the ``RUN``/``HOLD`` status one edge later, for
the two bench cases that its message names, and is the last commit that changed a file in
``rtl/``. Both blocks were laid out again from it at their frozen outlines, by a clean ``make
signoff`` of commit ``5a75fe9``, whose RTL, constraints and flow are those of ``233a629`` (run
``dual-4``, ``runs/rtl_repair.rst``).

Test
----

Full scan uses mux-scan flip-flops in 8 chains: 7 in the ``clk`` domain and 1 in the ``pclk``
domain. No chain mixes domains and none ends on a synchronizer's first stage. Clock gates
(``tse_clock_gate`` on ``sg13g2_slgcp_1``) take ``scan_en`` on their test enable. While
``scan_en`` is high the SRAM enables are low. The scan ports stand in the RTL with ``scan_out``
tied low, and the flow stitches the chains. ``tse3`` has the same chains and scan ports, and its
``clk`` chains hold 1,055 or 1,056 flip-flops each (run ``place3-h``), against about 690 in
``tse``.
