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
checks that ``s_axis_tready`` is low from the third edge of ``rst_n`` low, and has a watchdog.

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
                   in 24 steps, ``irq`` during ``presetn``
clk_reset          ``rst_n`` at 7 phases of stream and calibration traffic, reset values of the
                   cascades, both triggers held high through ``rst_n`` (no drop, no start until
                   the next rising edge), the ``test_mode`` bypass
states             ``STOPPED``, ``SILENT``, ``RUN`` and ``HOLD`` on both tones, stops at non-zero
                   amplitude, durations 0 to 9, a trigger against a rule-2 start
rounding           exact ties of both signs in the scale rounding
=================  =============================================================================

Results
-------

Figures from the sign-off command's bench, coverage and mutant checks on the RTL of commit
``0d1d752`` (runs ``build/lead/so`` and ``build/lead/mut2``):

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

===========================  ========================================  ==========================
Script                       Checks                                    Bad input
===========================  ========================================  ==========================
scripts/reset_xcheck.sh      four-state RTL simulation in Icarus: no   ``pslverr`` reset removed
                             output unknown after each reset at its    (tests/reset_x)
                             minimum length, alone and together
scripts/scan_shift.sh        traces the 8 chains of the placed         a cut scan input, a
                             netlist and shifts a pattern through      dropped scan enable
                             each                                      (tests/scan_shift)
scripts/check_floorplan.py   outline, utilization over the L, empty    ``clk`` moved to the north
                             notch, macros, keep-outs, pin sides,      edge
                             chains, routing layers, supplies          (tests/cases)
scripts/loop_report.py       slack, depth and flop spread of every     6 ns of added setup
                             accumulator loop on the routed database   uncertainty (tests/cases)
scripts/clock_report.py      skew and insertion delay by clock and     a late SRAM clock
                             corner, the SRAM clock lead               (tests/cases)
scripts/check_gds_layers.py  no TopMetal2, no signal above Metal5,     generated GDS cases
                             TopMetal2 spacing                         (tests/cases/gds_layers)
===========================  ========================================  ==========================

The four-state simulation covers the RTL only, at one phase between the clocks. The scan shift
simulation is functional, with no capture cycle and no delays. ``make own-checks`` runs all six
on the routed database; on ``route-4`` all six pass (``runs/own_checks.txt``).

Three of the scripts first met a routed database in ``route-2`` and stopped there on their own
faults, which were mended: the loop and clock reports could not look up the net of an unread
input port, and the floorplan check counted filler cells as logic and used a wire iterator that
the installed OpenROAD lacks.
