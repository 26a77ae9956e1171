Verification
============

The engine is verified against a bit-exact Python model written from the specification, by a
self-checking bench that was written from the specification without reading the RTL. The bench
compares ``dac_data`` at every clock edge and every APB read and response with the model's
expectation. The same bench and the same runs serve both configurations: ``tse`` at two tones and
``tse3`` at three.

Model and cases
---------------

``model/tse_model.py`` models the whole engine clock by clock: SEC-DED coding, queue commit and
framing, the segment controller, cascades, phase and frame rotation, sine conversion with the
table computed from the specification's formula, calibration, scaling, the tone sum and the
11-clock pipeline. ``tests/cases/gen_cases.py`` builds each run's stimulus and expectation from it
and writes three files a run into ``tests/cases/``: clock-domain events, the expected ``dac_data``
for every edge, and the APB operations with their expected read data and responses. Each case is
simulated by the generator under four timing variants (APB effect early or late, stream fast or
slowed), and a case whose expectation depends on one of them is rejected, except the beam remap,
which may match either the old or the new map. The generator writes the same files on every run.

``gen_cases.py --tones 3`` builds the same runs with a three-tone model and writes them into
``tests/cases/tse3/``. Without the option the generator writes the two-tone cases. Each file's
first line names the command that wrote it. The bench takes its tone count from the define
``TSE_TONES``, which is 2 when it is not given. The design file of ``tse3`` sets it to 3, and the
bench then instantiates ``tse3`` as ``dut``, with ``trig[2:0]``, and reads the three-tone cases.

Bench runs
----------

``tb/tse_tb.sv`` (top ``tse_tb``) runs one case per ``+test=NAME``. It honours ``s_axis_tready``,
checks that ``s_axis_tready`` is low from the third edge of ``rst_n`` low, checks that ``pready``,
``pslverr``, ``prdata`` and ``irq`` are low from the third ``pclk`` edge of ``presetn`` low, and has a
watchdog. As APB master it abandons the access in progress whenever ``presetn`` falls, and starts
the next one on the first ``pclk`` falling edge after ``presetn`` rises. Either reset can also be
driven as a pulse with its fall and length given to the picosecond, which the minimum-length cases
use.

=================  =============================================================================
Run                Checks
=================  =============================================================================
workload           32 preloaded 8-clock segments a tone, triggered chirps, holds and cuts, frame
                   rotations on a shared beam, saturation, counts; the power workload
trigger_offsets    triggers 0 to 12 edges after a triggered and after a natural start, on each
                   tone; drop counts and 26 latencies a tone
underrun           underrun, exact silence, a triggered segment with no stale sample; ``HOLD``
                   with a late trigger; triggers on an empty and a stopped tone; ``STATUS`` read
                   across 64 underruns on every tone (below)
clear              clears after six frequencies; two rotations on one beam in one clock; a muted
                   frame segment on a shared beam; on every tone, one unit of each of the 16 low
                   frequency bits moving ``dac_data``
secded             one error in every position, double errors in every position and in both
                   buffers, muted segments, flags and counts
stall              tone 1 fed while tone 0 plays back-to-back segments; the stream hold; upsets
                   of TDEST and TLAST among every tone's words while all tones play
remap              ``BEAM`` written in each of 22 clocks around a frame start
registers          reset values, strobes, read-only and unlisted addresses, W1C, ``irq``,
                   calibration access while running, calibration writes against stream words
apb_reset          ``presetn`` in each cycle of a write and a read, ``rst_n`` at its minimum length
                   in 24 steps, ``irq`` during ``presetn``, and the ``presetn`` and handshake
                   cases below
clk_reset          ``rst_n`` at 7 phases of stream and calibration traffic, reset values of the
                   cascades, both triggers held high through ``rst_n`` (no drop, no start until
                   the next rising edge), the ``test_mode`` bypass, the ``rst_n`` and combined
                   cases below, and ``rst_n`` at each edge around a calibration write
states             ``STOPPED``, ``SILENT``, ``RUN`` and ``HOLD`` on every tone, stops at non-zero
                   amplitude, durations 0 to 9, a trigger against a rule-2 start, and ``rst_n``
                   in a stream transfer in each state (below)
rounding           exact ties of both signs in the scale rounding
=================  =============================================================================

At three tones, secded, rounding, the first two parts of stall and underrun up to its ``STATUS``
case drive tones 0 and 1 only, and tone 2 stays stopped or silent in them.

Stream upsets
~~~~~~~~~~~~~

``s_axis_tdest`` and ``s_axis_tlast`` are not coded, so an upset on them is caught only by the
stream input's handling of a missing tone and by the framing check. The last part of the stall
run streams these words while every tone plays a long segment, interleaved tone by tone:

=============================================  ===============================================
Words                                          Outcome in the model
=============================================  ===============================================
a segment of each tone with word 3 sent to a   the word is dropped with ``BAD_DEST``, and the
tone past the last one (tones 2 and 3 at two   tone loses the segment at its TLAST, which comes
tones, tone 3 at three)                        early (``FRAMING``)
a segment of tone 0 with word 5 sent to tone   tone 0 loses the segment at its early TLAST.
1 (TDEST bit 0 inverted), then a segment of    Tone 1 takes the word as word 0 and loses its
tone 1                                         segment at the seventh word (word 7 without
                                               TLAST) and at the last (an early TLAST)
a segment of each tone without TLAST on word   the segment is lost (``FRAMING``)
7
a waiting segment of each tone                 committed
a segment of each tone with an extra TLAST     the first words are lost at the extra TLAST, the
on word 2, 4 or 6, and a lone word for a       rest at their own TLAST, and the lone word with
missing tone                                   ``BAD_DEST``
a following segment of each tone               committed
=============================================  ===============================================

``STATUS`` and ``QUEUE_t`` are read once the slowest stream variant has delivered every word, and
must show the flags and exactly two complete segments a tone. A trigger on each tone then starts
the waiting segment, the following one runs after it, and ``dac_data``, the trigger latency,
``COUNT_t`` and ``STATUS`` are compared with the model. A word for a missing tone that held the
stream would leave these segments unplayed. A copy of the RTL in which such a word waits like a
word for a full queue fails this run on both configurations, and so does a copy without the
check for a missing TLAST.

``BAD_DEST`` is one sticky flag for the block and ``FRAMING`` one a tone, and neither has a count,
so the run shows that each kind of upset was seen, not how many words were dropped. Two upsets
that cancel, one word moved out of a tone's segment and another moved into it, complete the
segment with a wrong word. Neither SEC-DED nor the framing check can see that, and no run tries it.

Status at an underrun
~~~~~~~~~~~~~~~~~~~~~

``STATUS`` bit ``t`` is set while tone ``t`` is in ``RUN`` or ``HOLD``, and an underrun is counted
at the decision edge of the segment's last state. From the start of a segment until its
``UNDERRUN`` flag is cleared, every state therefore shows bit ``t`` or bit ``8+t``. The end of the
underrun run plays 64 underrunning segments on every tone at once, 32 triggered from ``SILENT`` and
32 without flags after a triggered one. ``STATUS`` is cleared before each segment, and three reads
follow back to back. The first read shows a state from 5 before the segment's last state to 10
after it, one edge a step, and each step is made four times. Every read must show each tone with
one of its two bits, and no other bit. The underrun counts are then read against the model.

Reset cases
~~~~~~~~~~~

These cases make up the second half of the two reset runs and the end of the states run. Every
reset in them has the specification's minimum length: ``rst_n`` low for 120 ns and ``presetn`` low
for 80 ns. The expected ``dac_data`` and register reads come from the model, which is held in
reset for the clocks given below, and ``dac_data`` is compared at every edge through each reset.
Where an access may or may not have been performed, the read that follows it accepts the old or
the new value, and only the new one after an ``OKAY``. Where the outcome rests on the response,
the read is judged by the response that the bench saw.

======================  =========  ==========================================  ==========================================
Case                    Run        Stimulus                                    Compared
======================  =========  ==========================================  ==========================================
``rst_n`` in traffic    clk_reset  4 resets while both tones play, with a      ``dac_data`` at every edge, no stream
                                   triggered start 3 to 6 clocks before the    transfer from the third edge of the
                                   fall, words for both tones and a missing    reset, registers, queues and counts as
                                   tone on the stream, triggers during the     the model gives them after it, and no
                                   reset, and a ``BEAM`` write and a           ``BEAM`` write performed after the
                                   ``CTRL`` read on the APB                    release once it ended with ``PSLVERR``
first cycle after       clk_reset  in the first cycle after ``rst_n`` rises,   the new segments played bit-exact from
``rst_n``                          a segment presented (another one held       the reset state (frame flag set, no
                                   valid through the reset), triggers 0 to     clear), the drop counts of the
                                   4 cycles later, and an APB read then a      triggers, and the written value by the
                                   write or a write then a read                write's response
both resets             clk_reset  the same traffic with ``presetn`` falling   as above, with the write in flight
                                   40 ns before ``rst_n``, with it, and 25 ns  abandoned by ``presetn``
                                   and 45 ns after it, and the accesses in
                                   the first cycle after the later reset
``rst_n`` from a        clk_reset  4 fixed seeds of random segments (with      registers, queues, counts and flags at
random state                       errors, framing faults, missing tones and   their reset values, then one segment a
                                   all three flags), triggers and APB          tone played bit-exact
                                   writes, stopped by the reset at a random
                                   clock and phase with a write in flight
``presetn`` in traffic  apb_reset  4 resets while both tones play and          ``dac_data`` at every edge, unchanged by
                                   ``irq`` is high, with triggers just         ``presetn``, the trigger latency, ``irq``
                                   before and in the first cycle after,        low during the reset and high after it,
                                   words on the stream, and an                 and the accesses after it ending with
                                   ``IRQ_ENABLE`` write in flight or just      ``OKAY`` and the model's data
                                   ended. A read and a write start on the
                                   first ``pclk`` falling edge after the
                                   reset, or one access has its setup phase
                                   in the reset's last cycle
``presetn`` from a      apb_reset  4 fixed seeds of random APB reads and       ``dac_data`` at every edge, each write
random state                       writes, four of them back to back across    in flight performed once or not at all,
                                   the reset, and random segments and          and the model's register values after
                                   triggers on tone 0                          it
``presetn`` in the      apb_reset  ``presetn`` in each of ``pclk`` cycles 1    every access that ``presetn`` did not
handshake                          to 16 from the setup phase of a write       abandon ends with ``OKAY`` and the right
                                   followed at once by a read and a write,     data, so no stale acknowledge or read
                                   and of a read followed by a write and a     data reaches it, and each written
                                   read                                        value is old or new, new after an ``OKAY``
``rst_n`` in the        apb_reset  ``rst_n`` from 0.4 ns to 298 ns after the   a read with ``OKAY`` returns its data, a
handshake                          setup phase of a write followed at once     write that ended with ``PSLVERR`` was not
                                   by a read and a write, in 44 steps of       performed after the release, and
                                   0.97 ``clk`` periods                        ``CTRL`` is as the model gives it
``rst_n`` in a stream   clk_reset  24 resets falling 0.25 to 6.89 ns after a   ``s_axis_tready`` low from the third edge
transfer                           ``clk`` edge, 8 each while words flow       of the reset with words offered,
                                   (``s_axis_tvalid`` and ``s_axis_tready``    ``STATUS`` and ``QUEUE_t`` after the
                                   high), while a full queue holds the         release with no word from before it, and
                                   stream (``s_axis_tready`` low), and with    the new segments played bit-exact from
                                   a word first offered in the clock of the    their triggers
                                   fall. The old words stay offered for 1 to
                                   4 edges of the reset, then a new segment
                                   a tone is offered and held valid through
                                   the release
``rst_n`` in each tone  states     12 resets of the same three kinds, three    as above, and ``STATUS`` before each
state                              each with every tone ``STOPPED``,           reset shows whether the tones run or
                                   ``SILENT``, ``RUN`` and ``HOLD``, spread    hold
                                   over the clock period
``rst_n`` at a          clk_reset  108 resets that enter the ``clk`` domain    the entry read back after each reset:
calibration write                  from 3 edges before to 5 edges after the    its new value after ``OKAY``, the old or
                                   edge at which a calibration write of the    the new one after ``PSLVERR``
                                   last tone takes its write register, with
                                   the take at 6 points of the ``pclk``
                                   period, and with the register free or
                                   holding word 0 of a second segment behind
                                   the prefetch reads of a first
======================  =========  ==========================================  ==========================================

The seeds stand in the header of ``tests/cases/clk_reset.clk.hex`` and
``tests/cases/apb_reset.clk.hex``, and the bench prints each one as it reaches it.

The model keeps the ``clk`` domain in reset through the third edge after ``rst_n`` is sampled high.
The synchronized reset changes at the third edge after each sampling edge in both directions, so the
state after that edge is still the reset state. The specification does not give this edge. The
first run of these cases found the model leaving reset one edge earlier than the RTL, which shows
only in the drop count of a trigger sampled two edges after ``rst_n`` rises. The generator now
follows the synchronizer, and the specification should state the edge.

Some outcomes are not visible to these cases:

- A trigger in the first cycle after ``rst_n`` rises always falls inside the release, and every
  tone is stopped after a reset, so it can only be lost. The later triggers find the first edge
  that counts a drop.
- Every register write is idempotent, so a write that ``presetn`` interrupts is shown to have been
  performed at most once only in that the old or the new value stands.
- ``presetn`` from the handshake sweep falls on ``pclk`` falling edges. Other phases come only from
  the traffic and random cases.
- Stream words still waiting in the bench when ``rst_n`` falls are withdrawn, because the model
  does not give the exact clock at which the stream input stops taking words. A whole segment is
  then presented during the reset and held until it is taken.
- A word taken at the first three edges of a reset is lost with the queue, as specified, and the
  bench cannot tell which of the old words were taken. The new segments are therefore first
  offered at the third edge, so a port that kept a word taken at the first or second edge would
  not be seen.
- A copy of the RTL in which ``s_axis_tready`` falls with the stream logic, and one in which the
  skid buffer takes the ``rst_n`` port directly while ``s_axis_tready`` falls a clock later, each
  fail ``clk_reset`` and ``states`` on both configurations.
- The generator places the take of a calibration write, and the edge at which a ``STATUS`` read is
  performed, from its own count of the stream and handshake delays. A scratch run of the RTL of
  commit ``8db98b8`` with its internal signals printed found both at the counted edges in every
  step, and the repair of commit ``233a629`` moves neither. An RTL that is slower there by more than the sweep's margin would move the
  resets away from the take without failing.
- Every calibration write in these cases stores a new value in an entry that no segment plays, so
  a write performed twice would not be seen.
- Only the variant with the write register held by prefetch reads can lose a write at the
  bench's clocks: with the register free, the take lands 1.4 to 8.6 ns after a ``pclk`` rising
  edge, so the acknowledge is never high across one. The free variant guards other timings.
- The ``STATUS`` case reads only around the end of a segment, not around its load.

Results
-------

Figures from ``signoff run signoff/tse.toml`` and ``signoff run signoff/tse3.toml``, each with
``--only design,bench,coverage,mutants`` (``tse``) and ``--only lock,design,bench,coverage,mutants``
(``tse3``), on commit ``233a629``, whose RTL holds the calibration-write acknowledge at the SRAM
edge and the registered ``RUN``/``HOLD`` status. Both end ``SIGNOFF PARTIAL`` with every check
run passed. Each configuration has its own mutant draw.

==================================  ===========  ===========  ==================================
Figure                              ``tse``      ``tse3``     Bound
==================================  ===========  ===========  ==================================
bench runs passing                  12 of 12     12 of 12     all
trigger latency                     11 clocks    11 clocks    at most 14, equal in every run
segment interval (workload)         8 clocks     8 clocks     at most 8
stream hold, tone 1 behind tone 0   8 clocks     8 clocks     none; specified as up to about 256
stream hold, busy tone's own words  100 clocks   100 clocks   none
processor time of the 12 runs       0.50 s       0.57 s       40 s
line and branch coverage            100%, 100%   100%, 100%   90%
mutants caught, all modules         29 of 30     29 of 30     85%
mutants caught, control logic       17 of 20     18 of 20     70%
==================================  ===========  ===========  ==================================

Four mutants of the ``tse`` draw survive. No bench stimulus within the interface's protocol shows
them, for these reasons:

- Tone 0's state bit 0 stuck at 0, and tone 1's ``HOLD`` code with bit 0 inverted, merge
  ``STOPPED`` with ``SILENT`` and ``RUN`` with ``HOLD``. The specification gives the members of
  each pair the same outputs, ``STATUS`` bit and trigger outcome, and a ``HOLD`` taken for a
  finished ``RUN`` decides ``HOLD`` again at every edge.
- The lane drain counter with bit 2 of its decrement inverted still reaches zero after 8 steps
  from its load value 8 (8, 3, 6, 1, 4, 7, 2, 5, 0), so the lanes stop at the same edge.
- The APB request condition stuck at 1 on the held direction reloads it only while the APB
  protocol holds ``pwrite`` stable.

Three mutants of the ``tse3`` draw survive:

- Tone 1's state bit 0 stuck at 0 merges the states in pairs, as in the ``tse`` draw.
- Tone 2's buffer-free test without its filling flag. The flag is redundant: a buffer's eight
  reads take 8 clocks and its last word arrives 4 clocks after the last read, while the reader
  comes back to that buffer only after the other buffer's eight reads.
- The clock gate of one word of tone 1's second buffer on the inverted clock. The word is then
  written half a clock earlier with the same data, while its buffer is neither complete nor the
  head, so nothing changes in a simulation without delays.

Before the clear run's low-frequency segments, a fourth mutant of the ``tse3`` draw survived: bit
1 of tone 1's frequency coefficient stuck at 0. The low frequency bits did not reach ``dac_data``
within any run. The clear run now plays, on every tone, one cleared segment for each of bits 0 to
15, with the phase offset chosen so that one unit of that bit borrows from the lowest phase bit
that reaches the sine. The other coefficients' low bits (the frequency differences, and the
amplitude and phase offset below the bits that address their tables) have no such segment, and a
mutant there would survive.

Own checks
----------

These cover what the sign-off command does not measure. Each was seen to fail on the bad input
named here.

=============================  ========================================  ==========================
Script                         Checks                                    Bad input
=============================  ========================================  ==========================
scripts/reset_xcheck.sh        four-state RTL simulation in Icarus: no   ``pslverr`` reset removed
                               output unknown after each reset at its    (tests/reset_x)
                               minimum length, alone and together
scripts/scan_shift.sh          traces the 8 chains of the placed         a cut scan input, a
                               netlist and shifts a pattern through      dropped scan enable
                               each                                      (tests/scan_shift)
scripts/check_floorplan.py     outline, utilization over the L, empty    ``clk`` moved to the north
                               notch, macros, bays in tone order,        edge, and for ``tse3`` an
                               keep-outs, pin sides, chains, routing     SRAM output's load and a
                               layers, supplies, and where the block's   write register flop moved
                               settings give them, SRAM output nets      to the bar's corner,
                               and write registers at the bay's mouth,   and a diode of an SRAM
                               and a diode within 20 um of each SRAM     input moved there
                               input and each gate an SRAM output        (tests/cases)
                               drives
scripts/loop_report.py         slack, depth and flop spread of every     6 ns of added setup
                               accumulator loop on the routed database,  uncertainty (tests/cases)
                               spreads over the block's limit listed
                               as misses
scripts/clock_report.py        skew and insertion delay by clock and     a late SRAM clock
                               corner, the SRAM clock lead               (tests/cases)
scripts/check_gds_layers.py    no TopMetal2, no signal above Metal5,     generated GDS cases
                               TopMetal2 spacing                         (tests/cases/gds_layers)
scripts/liberty_check.py       port arcs and insertion delays of the     a raised setup of
                               Liberty views against the block           ``trig[0]``
                                                                         (tests/cases/liberty_check)
scripts/check_lef.py           outline, pins, antenna figures, supply    nine edited abstracts
                               straps and obstructions of the abstract   (tests/cases/lef_check)
scripts/sdc_check.py           the hand-off SDCs in a plain OpenSTA      a raised ``dac_data``
                               session against the constraints on the    output delay
                               block, worst slack of every class         (tests/cases/sdc_check)
scripts/integration_trial.py   the abstract on a chip of its own: strap  the abstract without its
                               crossings, a routed net at every pin,     antenna figures
                               router DRC and the antenna check          (tests/cases/
                                                                         integration_trial)
scripts/antenna_strict.sh      the final GDS with the SRAMs' own metal   a generated gate whose
                               and gates, by a run-time copy of the      diffusion joins only over
                               kit's antenna deck in which a driver or   Metal3, ratio 260.16,
                               diode protects a gate only from the       which the kit's deck
                               metal that joins it; over 220 fails       passes (tests/cases/
                                                                         antenna_strict)
=============================  ========================================  ==========================

Every script takes the block, so ``make own-floorplan BLOCK=tse3`` runs the floorplan check on
the derivative. The tone count comes from the block's flow parameters or its top module, and the
names of the views and the top from the block's name.

The four-state simulation covers the RTL only, at one phase between the clocks. The scan shift
simulation is functional, with no capture cycle and no delays. ``make own-checks`` runs all ten
on the routed database and its views. In ``signoff-4`` (``make signoff`` in the build folder of
``dual-4``, README) all ten pass on both blocks (``runs/own_checks.txt``). On ``tse3`` the loop
report gives all 30 loops positive, the worst +0.238 ns, and lists 20 of the 30 as spread over
300 um in one direction, the clock report an SRAM lead of 1.818 ns at the slow corner, and the
floorplan check 12 of 12.
doc/views.rst gives the output of the four checks of the views.

The strict antenna check and the floorplan check's diodes came after ``signoff-4``. In ``d5``
(``make signoff`` of ``dd31c11``, runs/antenna_strict.rst) ``tse``'s own checks passed 10 of 11:
the floorplan check 11 of 11, and the strict antenna check failed with 2 gates over, on tone 0's
queue ``A_ADDR[0]`` (Metal2 228.55 against 200), after its bad case had failed and its good case
passed. In ``d6`` (``make signoff`` of ``7cf87e4`` with the ECO of ``4802754``) ``tse``'s own
checks passed 11 of 11, the strict antenna check with no gate reported (999 s). ``tse3``'s passed
9 of 11: the floorplan check failed ``diodes`` (four diodes 20.0 to 26.7 um from their pins,
which ``TSE_DIODE_FIXED`` now holds), and the strict antenna check failed on 6 gates of three
``sg13g2_a22oi_1`` on stream input nets, Metal3 222.33 to 277.38, the three nets that the
router's ``check_antennas`` also reports and that the ECO, which stopped, would have repaired; no
gate at an SRAM was reported.

The notes of the sign-off run, and what covers each item that a note leaves out, are listed in
doc/integration.rst (What was checked). Three of them concern the checks above: equivalence holds
only with ``scan_en`` and ``test_mode`` at 0 and leaves out ``scan_out``, which the scan shift
simulation and the ``clk_reset`` run cover, and 20 compare points of the queues' SEC-DED decoders
rest on random cycles, which the ``secded`` run on the final netlist covers as well.

Three of the scripts first met a routed database in ``route-2`` and stopped there on their own
faults, which were mended: the loop and clock reports could not look up the net of an unread
input port, and the floorplan check counted filler cells as logic and used a wire iterator that
the installed OpenROAD lacks.
