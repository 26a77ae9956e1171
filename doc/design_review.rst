Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan,
and again after the changes listed under the second and third rounds. The three-tone derivative
``tse3`` had a review of its own. Each row gives the failing case, its severity, the fix in the
specification or the reason for none, and the test or run that covers it with its outcome.
Outcomes name the run that produced them, and "open" marks a test or run that has not been made.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, outcome
   * - DR1
     - A tone underruns, its lane clock stops with seven samples in flight, and the frozen product
       stays in the sum as an offset; stale samples precede the next segment.
     - high
     - A tone in ``SILENT`` or ``STOPPED`` feeds zero amplitude to its lanes, which are gated only
       after draining. The phase accumulator is never gated.
     - bench run ``underrun``: underrun, silence bit-exact, then a triggered segment with no stale
       sample; ``states``: stops and underruns at non-zero amplitude. Pass.
   * - DR2
     - Back-to-back 8-clock segments with one assembly buffer copied into a ready buffer drift to
       one start every 8 + P clocks.
     - high
     - Two segment buffers used in turn, each freed at its load edge; P = 4.
     - bench run ``workload``: ``segment_interval_clocks`` 8 over 32 preloaded 8-clock segments
       on every tone. Pass.
   * - DR3
     - A trigger 2 or 3 clocks after an 8-clock segment's start finds its segment still filling
       and is dropped.
     - medium
     - Loads at least 8 edges apart; a trigger that would load sooner is dropped and counted.
       With that spacing the segment after next is always complete in time (specification,
       Segment control).
     - bench run ``trigger_offsets``: triggers 0 to 12 clocks after the previous start, drop
       counts and 52 latencies against the model. Pass, latency 11.
   * - DR4
     - A clear after a segment at f = 1/16 turn gives a first phase that depends on the old
       frequency.
     - medium
     - A clear zeroes both the ``ACC`` and ``2F`` operands.
     - bench run ``clear``: clear after six frequencies, with and without ``HOLD``. Pass.
   * - DR5
     - Tone 0 plays preloaded 8-clock segments and a stream word for tone 0 holds the stream for
       256 clocks, so tone 1 underruns.
     - medium
     - Reads always win (see R2-1). Each tone has its own write register, so words for other
       tones pass while one tone's register waits. The hold for a tone that reads every clock is
       specified.
     - bench run ``stall``: tone 1 fed while tone 0 sustains 8-clock segments; longest stall
       8 clocks, 100 for a word behind a full queue; tone 0 interval 8. Pass.
   * - DR6
     - The reference Hamming components fix no check-bit positions, order or overall parity, so
       sequencer and decoder can disagree.
     - medium
     - The specification defines the code with worked codewords.
     - bench run ``secded``: one error in every position, double errors covering every position.
       Pass.
   * - DR7
     - ``presetn`` clears the held APB address and data inside the ``clk`` side's setup window;
       ``rst_n`` returns mixed read data.
     - high
     - Held handshake registers have no reset and load only with request and acknowledge low.
     - bench run ``apb_reset``: ``presetn`` in pclk cycles 1 to 10 of a write and a read,
       ``rst_n`` at minimum length in 24 clk steps. Pass after a fix (first access after
       ``presetn`` failed). Four-state reset simulation: no unknown output.
   * - DR8
     - ``rst_n`` falls between edges during a calibration write; SRAM controls change inside the
       hold window and ``s_axis_tready`` drops mid-cycle.
     - medium
     - Both resets are synchronized in assertion too, so every reset change follows a clock
       edge; ``s_axis_tready`` falls one edge before the stream logic resets (see R2-4). A
       calibration write is acknowledged at the edge at which its SRAM writes, so a reset that
       cancels the write also withholds its ``OKAY``.
     - bench run ``clk_reset``, case ``rst_n`` at a calibration write: the ``clk`` domain enters
       reset at each edge from 3 before the take of the write register to 5 after it, with the
       register free and held by prefetch reads; every write that ends with ``OKAY`` reads back
       its new data. Pass on both blocks (the 7 phases of stream and calibration traffic alone
       missed this case).
   * - DR9
     - A remap between edges 1 and 2 of a frame segment's start gives the rotation to the wrong
       tone.
     - medium
     - Rotation sums are formed at the decision edge from the one ``BEAM`` register.
     - bench run ``remap``: remap swept over 22 clocks around a frame start; old map 4 times,
       new 18. Pass.
   * - DR10
     - Raw SRAM traffic beside each calibration SRAM is 150 to 190 nets in a 64 um channel.
     - high
     - Calibration read captured beside its pins (the capture register ``reg_rdata`` in the
       bay) and multiplied in the bar, beside the register that takes the product; one write
       register per bay; queue capture and decoder in the wide part.
     - global route: 13,068 overflow in ``grt-1`` and 733 in ``grt-2``, where the placer put
       tone 0's bay logic in tone 1's channel; 0 in ``grt-4`` and ``route-2`` once each tone's
       SRAM-side logic is laid into its own bay (channels at 77% mean use). The multiplier was
       first meant to sit in the bay too: with it there the tree stage read -7.0 ns at the
       product register and global route overflowed by 526, so it stays in the bar. Up to
       ``route-5`` the capture register stood in the bar under its synthesized name, and a
       calibration SRAM output carried 68.5 fF against 64 fF in ``route-4``. Pass from the
       closing run (Closing runs).
   * - DR11
     - With a 0.8 ns SRAM clock lead, queue data-in hold misses by 0.03 to 0.09 ns at the slow
       corner.
     - medium
     - Lead of at least 1.0 ns; delay cells only where pins still miss.
     - clock report on the routed databases of ``route-2`` and ``route-4``: SRAM clocks lead
       the register tree by 1.232 and 1.234 ns at the slow corner; sign-off finds no hold miss
       at an SRAM pin. Pass.
   * - DR12
     - The northwest quarter starts at about 62%, 70 to 75% after the tree and repairs.
     - medium
     - Regions from computed areas, no quarter above about 60% at the start.
     - placement of ``route-2``, cells and SRAMs over each quarter: northwest 54.3%, northeast
       55.9%, arm 62.9% when placed; 58.9%, 59.9% and 63.7% after the tree. The bar's quarters
       stay near 60%; the arm holds the bay logic and the SRAMs. Pass for the bar.
   * - DR13
     - 38,900 cells at 3 tones against 26,600 at 2; the rule may drop to 2 tones.
     - medium
     - Count logic cells at both sizes at the first synthesis and set ``TONES`` to the nearer.
     - first synthesis at 3 and 2 tones: 49,755 and 32,943 logic cells, so ``TONES`` is 2
       (specification, Size; ``synth-count``).

Second round
------------

Cases found by a second reading of the plan and the requirements. Each is settled in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, outcome
   * - R2-1
     - With one write in N cycles taken from a reader that reads every clock, each stolen cycle
       delays every later read and the slack of 8 - P clocks is gone after a few writes.
     - high
     - Prefetch reads always win; writes use idle cycles. The resulting stream hold is
       specified (up to about 256 clocks for one tone from a full queue).
     - bench run ``stall``. Pass.
   * - R2-2
     - Two triggers 2 clocks apart start B and C; a third 8 clocks after C finds D still
       filling, so an in-rule trigger is dropped.
     - high
     - Loads of one tone at least 8 edges apart; durations under 8 are played as 8.
     - bench run ``trigger_offsets``. Pass.
   * - R2-3
     - A stream word waiting in the bay's write register meets an APB calibration write for the
       same register; one of them is lost or lands in the wrong SRAM.
     - high
     - The register takes one source at a time; the other waits (stream by ``s_axis_tready``,
       APB by wait states).
     - bench run ``registers``: calibration writes meeting queued stream words; both land. Pass.
   * - R2-4
     - ``rst_n`` falls mid-cycle; the stream logic clears at once while ``s_axis_tready`` is
       still high, so the next edge counts a word that is lost.
     - high
     - Reset assertion is synchronized; ``s_axis_tready`` falls one edge before the stream logic
       enters reset.
     - bench run ``clk_reset``. Pass.
   * - R2-5
     - Between the end of a segment and a late trigger the cascades' behaviour is undefined; an
       amplitude ramp can wrap through zero.
     - medium
     - ``HOLD``: cascades hold, the phase accumulator keeps integrating the held frequency.
     - bench runs ``underrun`` and ``states``: late triggers on both tones. Pass.

Third round
-----------

Review of the changed plan (the specification and interface description), by a reader who had
only the requirements and those two documents.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, outcome
   * - R3-1
     - After ``rst_n`` the first segment without a clear starts from undefined ``ACC``, ``F`` and
       ``P``; in four-state simulation ``dac_data`` is X. ``STOPPED`` behaviour is not given.
     - high
     - Cascades, accumulator, rotation sums and pipeline registers reset to 0; in ``STOPPED`` the
       cascades hold and the accumulator integrates.
     - four-state reset simulation (no unknown output); bench runs ``registers`` and
       ``clk_reset``. Pass.
   * - R3-2
     - A ``CTRL`` write clearing a tone meets its start decision; the frame rotation is applied to
       another tone although the segment does not load.
     - medium
     - ``CTRL`` is read at each decision edge; a decided start always loads.
     - bench run ``states`` (stops in ``RUN`` and ``HOLD``). Pass.
   * - R3-3
     - An uncorrectable word in a frame segment adds a wrong rotation to other tones of the beam;
       a bad word 7 can set flags or stretch the duration.
     - medium
     - A muted segment gives no rotation; an uncorrectable word is passed on as zeros, so a bad
       word 7 gives duration 8 and no flags.
     - bench run ``secded``; ``clear`` (muted frame segment on a shared beam). Pass after a fix
       (the rotation request ignored the mute).
   * - R3-4
     - The data passed on from an uncorrectable word is not defined, so output after a muted
       segment cannot be bit-exact.
     - medium
     - Passed on as zeros; worked codeword ``...0028`` added.
     - bench run ``secded`` (bad word 7 plays 8 clocks). Pass after a fix (the raw word was
       used).
   * - R3-5
     - Right after ``presetn`` the slave first sees an access phase with no setup phase and never
       answers.
     - medium
     - The slave starts a transfer on ``psel`` alone.
     - bench run ``apb_reset``. Pass.
   * - R3-6
     - After ``rst_n`` ends the APB slave still answers ``PSLVERR`` for up to 4 ``pclk`` periods;
       an access performed just before a reset may end either way.
     - low
     - Both stated in the specification.
     - bench run ``apb_reset`` checks only what is fixed. Pass.
   * - R3-7
     - The interface said a trigger less than 8 clocks after a load is dropped, but the
       specification accepts one sampled 6 edges after it.
     - low
     - Stated in sample edges in both documents.
     - bench run ``trigger_offsets``. Pass.
   * - R3-8
     - The claim that every spaced trigger finds its segment complete fails for a segment committed
       while the tone runs.
     - low
     - Claim limited to preloaded queues; the 12-clock fill time is stated.
     - none needed beyond ``trigger_offsets``.
   * - R3-9
     - A trigger held high through a reset is seen as an edge after release and counted as dropped.
     - low
     - The trigger sample registers have no reset.
     - bench run ``clk_reset``: both triggers held high through ``rst_n``; no drop and no start
       until the next rising edge. Pass after a fix (the sample registers had a reset).
   * - R3-10
     - A ``COUNT_t`` write with partial strobes meets two rules; writes to read-only registers have
       no stated outcome.
     - low
     - Each outcome stated once in the interface description.
     - bench run ``registers``. Pass.

Three-tone derivative
---------------------

The derivative's plan, which is the specification of ``tse`` with the section on ``tse3``, was
reviewed in one pass by readers who had only the requirements and that plan. They recomputed the
outline, the bays, the channel track count, the long wires between tones and to the tone sum, the
trigger latency, SRAM hold and the scan chain lengths, and found them to hold. Their four findings
were checked against the plan and the specification of ``tse``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, outcome
   * - DR14
     - The notch is the southeast quarter of the derivative's own bounding box, 991.20 x
       816.48 um against 668.64 x 816.48 um in ``tse``. With the DAC interface macro of ``tse``
       in it, a strip 322.56 um wide would stand between ``dac_data`` and the macro, and the
       2.5 ns output budget would rest on nothing.
     - medium
     - Each block keeps the rule that its DAC interface macro fills the southeast quarter of its
       own bounding box, so ``tse3`` wraps a larger macro, and the integration notes and the
       abstract give each block's notch. Keeping the outline of ``tse`` was rejected. Its
       653.28 um arm cannot hold three bays, which need 925.64 um with channels at their least
       width, and a notch smaller than the quarter breaks the required floorplan.
     - floorplan check of ``tse3`` (``scripts/check_floorplan.py``), with the notch equal to the
       southeast quarter and the ``dac_data`` pins on its inner edge, and the notch of each block
       in the integration notes (Outline, Outline of tse3). Pass on the placed databases of
       ``place3-h`` and later.
   * - DR15
     - At three tones an upset on ``s_axis_tdest[0]`` of a tone 2 word gives TDEST = 3, which
       has no queue. Treated like a full queue, the word would hold the in-order stream for good
       and every tone would underrun. The plan also claimed that SEC-DED covers the wires from
       the sequencer, but TDEST and TLAST are not coded.
     - medium
     - A word whose TDEST is ``TONES`` or more is taken at once, discarded and flagged
       (``BAD_DEST``), as the specification of ``tse`` already stated. The coverage claim is
       limited to TDATA, and the specification (Coefficient stream) gives what the framing check
       catches of TDEST and TLAST errors, and the one case that escapes.
     - bench runs ``registers`` (a TDEST 3 word, an early TLAST on tone 0 and a missing TLAST on
       tone 1, in mid-traffic) and ``secded`` (words for TDEST without a queue between tone 1's
       segments, 2 and 3 in ``tse``, 3 in ``tse3``) on both blocks, the stream flowing on and
       flags and counts against the model. ``tse``: pass (12 of 12 bench runs on the RTL of
       commit ``0d1d752``). ``tse3``: pass (12 of 12 bench runs at commit ``3b1e0bd``, and again
       on the frozen RTL of commit ``8db98b8``).
   * - DR16
     - The plan gave ``s_axis_tready`` a synchronous reset beside an asynchronously cleared skid
       buffer. ``rst_n`` falling 2 ns after an edge with TVALID high would clear the buffer while
       TREADY stayed 1 until the next edge, so a port whose logic is in reset would accept a
       word.
     - medium
     - The plan now states what the specification of ``tse`` already does (Clocks and resets).
       Both resets are synchronized in assertion too, and ``s_axis_tready`` falls one edge
       before the stream logic enters reset. Nothing in that path depends on ``TONES``.
     - bench runs ``clk_reset`` (``rst_n`` at 7 phases of stream and calibration traffic, at its
       minimum length and from a random state) and ``states`` on both blocks. ``tse``: pass
       (same runs). ``tse3``: pass (same runs).
   * - DR17
     - The first synthesis counted 49,755 logic cells at three tones against about 32,000 in the
       requirements, and the cell limit of 100,000 cannot bind before the frozen outline
       overflows.
     - rejected
     - The requirements' cell count is an estimate. At the planned three tones the planned size
       follows the count, and the function is neither cut nor padded. The limit is twice the
       planned size, as in ``tse``, and the outline, set at 54% starting utilization and frozen
       with the RTL, bounds the area.
     - first synthesis counts (specification, Size): 49,755 logic cells and 7,245 flip-flops at
       commit ``88949d6`` (run record Synthesis count and the tone count), and 53,158 and 7,250
       for the RTL of commit ``4166b32``, which set the outline at 1982.40 x 1632.96 um. Area
       recovery: open.

Derivative implementation
-------------------------

The first placements of ``tse3`` changed the plan in two places: the frame rotation sum was
presummed behind ``ROTATION_PRESUM``, and the bar was cut into tone slices with boxes for the
shared logic (specification, Three-tone derivative). The changed plan was reviewed once more by a
reader who had only the requirements and the changed plan, with the RTL open to check its claims.
Findings R5, R6 and R8 of that pass were checked and rejected, and are listed with the reason.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, outcome
   * - DR18
     - The tone sum box of 285.6 x 30.2 um (8 rows) holds 68 flops and two three-input 18-bit
       adders of about 7,900 um2 with scan, so it starts at 92% or more. Placed on the notch's
       edge rather than the first row of the bar, it keeps only 6 rows.
     - high
     - The box is 16 rows tall from the first row of the bar, and its width comes from the sum's
       own cells (its registers and the logic back to the registers that feed them) at 50%. Its
       area is cut out of the tone slice that it stands in.
     - placement runs ``place-g`` and ``place-h``: sum box 278.88 x 60.48 um for 8,422 um2 of
       cells. Pass.
   * - DR19
     - The presum registers (224 flops and their adders, about 23,000 um2) belong to no slice,
       so with every slice fenced they can only go to the shared strip on the north edge, which
       then starts at 70 to 78%, up to 770 um from the slices' south rows.
     - medium
     - The presum goes with the middle tone's slice, since it reads every tone's head and feeds
       every tone's phase. The shared strip is replaced by a stream box above the bays and a
       register box at the APB pins, each sized from its own cells.
     - placement runs ``place-g`` and ``place-h``: tone 1's slice holds the presum (20,842 cells
       against 17,578 and 17,437). Pass.
   * - DR20
     - Three slices at 54.5% leave 84,000 um2 of the bar, against some 226,000 um2 for the
       bays, the shared logic, the sum and the presum, so the stated starting densities cannot
       all hold.
     - low
     - The bay cells are fenced into the arm and counted there, so the slices hold the bar's own
       cells, and each shared box is sized from its own cells. The placement log states each
       region's starting density.
     - placement run ``place-h``: slices at 53 to 55%, shared boxes at 50%. Pass.
   * - DR21
     - The outline grows from 1982.40 to 2096.64 um with the presum and a different mapping,
       while the requirements fix the outline at RTL freeze.
     - low
     - The outline of ``tse3`` was not frozen, and W follows the netlist of the RTL that is
       frozen, by the same formula. The freeze is declared with the first full pass.
     - specification, Three-tone derivative: W = 2116.80 um for the frozen RTL. Pass.
   * - DR22
     - The start decision and the crossing of the bar stay in one clock with the presum, so the
       path from a tone's start to another tone's rotation register may still miss.
     - medium
     - The start decision reads its flags through a select register of its own, apart from the
       456-bit head mux, and the end of a segment comes from a register rather than a 16-bit
       compare, both behind ``ROTATION_PRESUM``.
     - placed timing (run record Placement of tse3): the rotation path is no longer the worst
       after ``place3-h``, and ``place3-m`` reads -0.564 ns before the tree, through tone 2's
       SEC-DED decoder. The target of -0.357 ns is open.
   * - R5
     - The registered subset sums could differ from the sum that the original design forms at
       edge 1.
     - rejected
     - Word 5 of a segment, which holds the rotation field, is written two clocks before word 7
       completes the buffer, a segment starts only once complete, the head switches two clocks
       after a start and two starts are 8 or more clocks apart. Frame, mute and the beam map are
       read in the clock of the start as before.
     - bench runs at three tones, 12 of 12 bit-exact against the model, among them ``remap``
       and ``clear``, with frame segments around remaps. Pass.
   * - R6
     - About 185 nets cross the top of the calibration SRAM, against the 160 tracks of the
       channel's derivation.
     - rejected
     - At 185 nets the channel needs 71 to 74 um, and it is 103.20 um wide in ``tse3``.
     - global route of ``tse3`` in the channels.
   * - R8
     - The SRAM clock branch could fail slew or skew across six SRAMs 1,000 um apart.
     - rejected
     - About 1,335 um of branch give some 35 ps of wire delay over Metal5, and an early SRAM
       clock helps the address hold and the read.
     - SRAM clock lead and clock-pin slew of ``tse3``, in the clock report.

Fourth round
------------

Review of the repair of commit ``233a629`` (calibration-write acknowledge and ``RUN``/``HOLD``
status) and of the timing that the specification and interface description now give, by a reader
who had only the requirements and the changed plan. The reader traced each case in the RTL and in
a simulation of its own, which is not part of the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, outcome
   * - R4-1
     - The access-phase table bounded an access that meets a reset of either domain by 11
       periods. A master that holds the access phase through ``presetn`` is served only after
       the release, so ``presetn`` held for its least length gave 17 to 18 periods, and a longer
       ``presetn`` has no bound.
     - medium
     - The bound of 11 is given for ``rst_n`` only; a phase held through ``presetn`` has no bound
       while ``presetn`` is low and is served after it rises (interface, Ports).
     - document change; the reader's simulation measured at most 9 periods with ``rst_n`` alone.
   * - R4-2
     - An access whose setup falls in the first two ``pclk`` periods after the ``clk`` domain
       entered reset takes 3 or 4 periods with ``PSLVERR``, not 2, because the running
       synchronizer has not yet shown the reset.
     - low
     - The row reads 2 to 4, and 2 once the APB side has seen the reset.
     - document change.
   * - R4-3
     - "Reads ... complete at L + 13" read as the buffer write, which comes at L + 12.
     - low
     - The text gives the decision at L + 13 from which the segment can start.
     - document change; the reader's run of one segment loads at k + 15 as stated.
   * - R4-4
     - A segment without the wait flag does not load at k + 15 when a complete segment with the
       wait flag is already the head.
     - low
     - The k + 15 rule names a ``SILENT`` tone with both buffers empty.
     - document change.
   * - R4-5
     - The Size table and the text below it gave 36,625 and 36,623 logic cells for ``tse``.
     - low
     - The text names both counts and their sources.
     - document change.
   * - R4-6
     - When ``presetn`` resets the APB side while a calibration write waits in ``clk``, the write's
       ``cal_done`` raises ``acknowledge`` while the synchronized request is low, against the
       rule that the response loads only while the request is high. The repair's two edges widen
       that window. No wrong completion followed in the reader's runs: a stale acknowledge could
       only meet a new request after a wait for the write register of about 11 clocks, and the
       wait is 8 at most.
     - low
     - Open. Gating the write's ``cal_done`` with the synchronized request would close it, and
       needs an RTL change and a new layout.
     - no bench case.
   * - R4-7
     - A write whose access phase the master holds through ``presetn`` was performed twice in 81
       of 260 of the reader's points, once from the abandoned request and once when the phase
       was served again. A ``STATUS`` or ``COUNT_t`` write could then clear an event that came
       between the two.
     - low
     - The interface says so (Requests that meet). The slave still serves the held phase again;
       refusing it needs an RTL change.
     - no bench case; open.
