Verification
============

The engine is verified against a bit-exact Python model written from the specification, by a
self-checking bench that was written from the specification without reading the RTL. The bench
compares ``dac_data`` at every clock edge and every APB read and response with the model's
expectation.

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
                   tone; drop counts and 52 latencies
underrun           underrun, exact silence, a triggered segment with no stale sample; ``HOLD``
                   with a late trigger; triggers on an empty and a stopped tone
clear              clears after six frequencies; two rotations on one beam in one clock; a muted
                   frame segment on a shared beam
secded             one error in every position, double errors in every position and in both
                   buffers, muted segments, flags and counts
stall              tone 1 fed while tone 0 plays back-to-back segments; the stream hold
remap              ``BEAM`` written in each of 22 clocks around a frame start
registers          reset values, strobes, read-only and unlisted addresses, W1C, ``irq``,
                   calibration access while running, calibration writes against stream words
apb_reset          ``presetn`` in each cycle of a write and a read, ``rst_n`` at its minimum length
                   in 24 steps, ``irq`` during ``presetn``, and the ``presetn`` and handshake
                   cases below
clk_reset          ``rst_n`` at 7 phases of stream and calibration traffic, reset values of the
                   cascades, both triggers held high through ``rst_n`` (no drop, no start until
                   the next rising edge), the ``test_mode`` bypass, and the ``rst_n`` and
                   combined cases below
states             ``STOPPED``, ``SILENT``, ``RUN`` and ``HOLD`` on both tones, stops at non-zero
                   amplitude, durations 0 to 9, a trigger against a rule-2 start
rounding           exact ties of both signs in the scale rounding
=================  =============================================================================

Reset cases
~~~~~~~~~~~

These cases make up the second half of the two reset runs. Every reset in them has the
specification's minimum length: ``rst_n`` low for 120 ns and ``presetn`` low for 80 ns. The
expected ``dac_data`` and register reads come from the model, which is held in reset for the
clocks given below, and ``dac_data`` is compared at every edge through each reset. Where an access
may or may not have been performed, the read that follows it accepts the old or the new value, and
only the new one after an ``OKAY``. Where the outcome rests on the response, the read is judged by
the response that the bench saw.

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

Results
-------

Figures from the sign-off command's bench, coverage and mutant checks on the RTL of commit
``0d1d752``, in two sign-off runs of that commit (one for the mutants):

==================================  ===========  ==========================================
Figure                              Value        Bound
==================================  ===========  ==========================================
bench runs passing                  12 of 12     all
trigger latency                     11 clocks    at most 14, equal in every run
segment interval (workload)         8 clocks     at most 8
stream hold, tone 1 behind tone 0   8 clocks     none; specified as up to about 256
line and branch coverage            100%, 100%   90%
mutants caught, all modules         29 of 30     85%
mutants caught, control logic       17 of 20     70%
==================================  ===========  ==========================================

Four mutants survive. No bench stimulus within the interface's protocol shows them, for these
reasons:

- Tone 0's state bit 0 stuck at 0, and tone 1's ``HOLD`` code with bit 0 inverted, merge
  ``STOPPED`` with ``SILENT`` and ``RUN`` with ``HOLD``. The specification gives the members of
  each pair the same outputs, ``STATUS`` bit and trigger outcome, and a ``HOLD`` taken for a
  finished ``RUN`` decides ``HOLD`` again at every edge.
- The lane drain counter with bit 2 of its decrement inverted still reaches zero after 8 steps
  from its load value 8 (8, 3, 6, 1, 4, 7, 2, 5, 0), so the lanes stop at the same edge.
- The APB request condition stuck at 1 on the held direction reloads it only while the APB
  protocol holds ``pwrite`` stable.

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
                               notch, macros, keep-outs, pin sides,      edge
                               chains, routing layers, supplies          (tests/cases)
scripts/loop_report.py         slack, depth and flop spread of every     6 ns of added setup
                               accumulator loop on the routed database   uncertainty (tests/cases)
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
=============================  ========================================  ==========================

The four-state simulation covers the RTL only, at one phase between the clocks. The scan shift
simulation is functional, with no capture cycle and no delays. ``make own-checks`` runs all ten
on the routed database and its views, and on ``release-5`` all ten pass (``runs/own_checks.txt``).
doc/views.rst gives the output of the four checks of the views.

The notes of the sign-off run, and what covers each item that a note leaves out, are listed in
doc/integration.rst (What was checked). Three of them concern the checks above: equivalence holds
only with ``scan_en`` and ``test_mode`` at 0 and leaves out ``scan_out``, which the scan shift
simulation and the ``clk_reset`` run cover, and 20 compare points of the queues' SEC-DED decoders
rest on random cycles, which the ``secded`` run on the final netlist covers as well.

Three of the scripts first met a routed database in ``route-2`` and stopped there on their own
faults, which were mended: the loop and clock reports could not look up the net of an unread
input port, and the floorplan check counted filler cells as logic and used a wire iterator that
the installed OpenROAD lacks.
