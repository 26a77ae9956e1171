Antennas at the SRAMs: diodes, the strict check and the router's model
=======================================================================

What was found
--------------

On a clean build of ``405a913``, the GDS of ``tse3`` broke the kit's antenna rule on one net
(``u_tse.u_tone[2].u_tone.u_queue.u_queue_ram.u_sram/A_ADDR[4]``, net7873: a cumulative ratio of
243 on Metal2 against 200; that build was not repeated here). The figure is of the GDS with the metal and gates
inside the SRAMs, which the router's ``check_antennas`` does not see, read by a copy of the kit's
antenna deck in which a
driver or diode protects a gate only from the metal that joins it. The kit's deck passes such a
net, since it counts any diffusion on the net, on whatever layer it joins. Sign-off's antenna
check passed both blocks.

What the flow does now
----------------------

- ``flow/diodes.tcl`` puts an ``sg13g2_antennanp`` in the row at each SRAM input pin, just outside
  the halo, and one beside each gate that an SRAM output drives: after detailed placement, again
  before global routing (for the SRAM clock pins, whose branch the tree builds, and for gates that
  repair added) and in the ECO. A net that the diode would take over the Liberty's fanout limit of
  8 gets none, and is listed. ``scripts/check_floorplan.py`` holds a diode within 20 um of each
  such pin (``diodes``), in CI on the placed block and on the routed one, and fails on
  ``tests/cases/floorplan_diodes.tcl``. In ``tse3`` each pass then holds the diodes where its
  legalization placed them (``TSE_DIODE_FIXED``, from ``887f8ec``).
- The SRAM clock branch (``flow/cts_post.tcl``) ends in a buffer for each group of at most
  ``TSE_SRAM_CLOCK_GROUP`` SRAM clock pins (from ``7cf87e4``): 4 in ``tse``, one net as before,
  and 2 in ``tse3``, a buffer a tone, so that each SRAM clock pin has room for its diode.
- ``scripts/antenna_strict.sh`` writes the strict copy of the kit's deck at run time, in the
  output folder, runs it on the final GDS and judges its report with ``scripts/antenna_strict.py``:
  a cumulative metal ratio up to 220 may stand and is listed; anything over it, any via, poly or
  contact ratio over its rule, a diode rule, a deck that stops, or a report line that the script
  does not read, fails. ``make own-antenna`` first runs it on the two generated cases of
  ``tests/cases/antenna_strict`` (a gate whose diffusion joins only through Metal3, ratio 260.16:
  fails, where the kit's deck reports nothing; the same with a diffusion beside the gate: passes),
  then on the block. CI runs the cases.
- ``flow/sram_antenna.tcl`` (from ``69edcd0``) lowers each SRAM input's gate area in the database
  by the pin's own partial metal area over the cumulative ratio of 200, before global routing and
  again in the ECO, so that the router's ratio reaches the limit where the routed and the SRAM's
  own metal together do.
- The ECO (``flow/eco_incremental.tcl``) renames the stock stages' diodes before it removes any
  (from ``7cf87e4``), since ``repair_antennas`` stops at a taken ``ANTENNA_<n>`` name, and its
  antenna rounds place jumpers only while they lower the count of nets over, then diodes as well
  (from ``4802754``).

Runs
----

``d5``: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of ``dd31c11`` (the diodes and
the strict check, without the router's model), with an empty ``build/``, ``tse`` at 6 threads and
``tse3`` at 8.

- ``tse``: 1,064 diodes at placement (868 at SRAM inputs, 192 at gates that SRAM outputs drive),
  4 more before global routing at the SRAM clock pins, and 13 in the ECO at gates that repair had
  added; none left out for the fanout limit. The floorplan check passed 11 of 11; the farthest
  diode stands 15.4 um from its pin.
- ``tse`` strict check, 870 s on the final GDS: 2 gates over, both inside tone 0's queue SRAM on
  one net, ``A_ADDR[0]`` (net15617): Metal2 228.55 against 200 (``antenna_strict_d5_tse.txt``).
  The pin's diode stands 3.8 um away, but the router joined it over Metal3 and ran 37.3 um2 of
  Metal2 from the pin; with the SRAM's own 8.90 um2 of Metal2 and a gate of 0.20085 um2 that is
  the ratio above. ``check_antennas`` read the same net at 182.99, without the SRAM's own metal,
  and passed it. Read on that database with ``flow/sram_antenna.tcl``'s areas, ``check_antennas``
  reads 235.08 on this net and finds no other net over.
- ``tse`` sign-off: every check passed but ``rebuilt``, which compares the committed views with
  the rebuilt ones and failed because the committed views are ``dual-4``'s. Electrical passed
  with the note that sign-off counts antenna diodes as capacitance and not as fanout; the ECO's
  last antenna round left 3 nets with 8 loads and a diode (9 against the Liberty's 8).

``x2``: the ECO and what follows, run again on ``d5``'s routed ``tse`` (the database before the
ECO) at commit ``e41e39f``, whose ECO reads the router's model (``flow/sram_antenna.tcl``). The
global and detailed routes are ``d5``'s, which were laid without the model.

- The ECO's lowered gate areas made ``check_antennas`` find 4 nets over after its routing, where
  ``d5``'s ECO had found 3; the two jumper rounds left all 4 and the last round put a diode on
  each (4 diodes), with 0 antenna violations left and the router's 0 violations. Timing at the
  ECO's end was ``d5``'s: setup +0.325 ns, hold +0.204 ns (slow) and +0.042 ns (fast).
- Strict check, 810 s on the final GDS: no gate reported (``antenna_strict_x2_tse.txt``).
- Not run on ``x2``: the views, the other own checks and sign-off (stopped with the session), so
  its DRC is not known; ``d5``'s final layout had one Metal2 spacing miss that the router did not
  report.

``tse3`` in ``d5``: 1,590 diodes at placement (1,302 at SRAM inputs, 288 at gates that SRAM
outputs drive), 12 more before global routing and 4 in the ECO. Four SRAM clock pins (tones 1
and 2) have none: their branch drove all 6 SRAM clock pins and 2 diodes from one buffer, and a
diode more would have taken it over the Liberty's fanout limit of 8. The ECO came through its
repair on this route (setup -0.567 ns at its input, 217 new cells), where it had stopped at its
first move in ``dual-4``. It then stopped in its last antenna round, the one that may place
diodes, with signal 11 in ``grt::RepairAntennas::setDiodeLoc``, so the routed database before
the ECO went on to fill and GDS as it was (``TSE_ECO_KEEP_ROUTE``).

- The floorplan check on that final layout failed ``diodes``: the four SRAM clock pins (nearest
  diode 345.9 to 704.6 um away) and four pins whose diode the later legalizations had moved
  20.0 to 26.7 um away. The own checks were stopped during ``liberty-check``, and sign-off was
  not run.
- Strict check, 1,615 s on that GDS (``antenna_strict_d5_tse3.txt``): no gate at an SRAM, the
  four SRAM clock pins without a diode among them. 2 gates over, both in ``_209231_``
  (sg13g2_a22oi_1, on ``u_tse.u_stream_in.data_q[0][16]``), Metal3 259.45 against 200: a net
  that the router's ``check_antennas`` also reports and the ECO's antenna rounds would have
  taken. 2 gates stand at 200.98 on Metal4, within 220, in a clock gate of tone 2.

The crash: ``repair_antennas`` numbers its diodes ``ANTENNA_<n>`` on from the first free ``n``
and does not skip a taken name. The ECO had removed 80 diodes from nets over the fanout limit,
leaving gaps among the names (290 diodes up to ``ANTENNA_370``, the first gap at 3), so a new
diode soon took a taken name, no instance was made and the tool stopped. On that database
``repair_antennas`` crashed in a fresh session too; with the stock stages' diodes renamed first,
as ``flow/eco_incremental.tcl`` now does (``7cf87e4``), it placed 22 diodes on the 8 nets over
and returned. The ECO's antenna rounds, run so on the same database at 4 threads: the two jumper
rounds left all 8 nets as they were, and the diode round left 1 (``net5421``, 413.81), with the
router's 0 violations; since ``4802754`` a jumper round that leaves as many nets as it found ends
the jumper rounds. ``7cf87e4`` also splits the SRAM clock branch's last net into a buffer a tone
in ``tse3`` (``TSE_SRAM_CLOCK_GROUP``), so that each SRAM clock pin has room for its diode.

``d6``: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of ``7cf87e4`` with an empty
``build/``, ``tse`` at 6 threads and ``tse3`` at 8; ``flow/eco_incremental.tcl`` of ``4802754``
was put into the checkout before either ECO began (the two commits differ in no other flow
file). The router's model for the SRAMs' own metal ran from global routing on.

- ``tse``: 1,060 diodes at placement (868 at SRAM inputs, 192 at gates that SRAM outputs drive),
  4 before global routing at the SRAM clock pins and 13 in the ECO; none left out for the fanout
  limit. Global routing lowered 436 SRAM input gate areas (``A_BIST_EN`` of the 256x64 SRAM held
  at a tenth), and its antenna repair put in 54 diodes and left 0 nets over.
- ``tse`` ECO: 115 stock diodes renamed, 22 removed from nets over the fanout limit; setup +0.030
  ns at its input and +0.380 ns at its output (slow), hold +0.004 and +0.036 ns (fast); 218 cells
  added and 6 resized. Its jumper round left 3 nets over as they were, the two diode rounds put in
  10 and 1 diodes and left none; the router's 0 violations.
- ``tse`` strict check, 999 s on the final GDS: no gate reported (``antenna_strict_d6_tse.txt``).
  Own checks 11 of 11; the floorplan check's farthest diode 15.4 um from its pin.
- ``tse`` sign-off in ``d6``: ``SIGNOFF FAIL``, 27 passed; failed ``drc``, only because nothing
  failed any more under the pending row ``tse:drc`` (the deck found no fault, 2,662 s), and
  ``rebuilt``, on the committed views of ``dual-4``. With the row removed and ``d6``'s views
  committed (``9c8d4e7``), ``s6`` is ``signoff run signoff/tse.toml --record`` in ``d6``'s checkout
  and build folder with those two: ``SIGNOFF PASS tse: 29 passed; not applicable: lock, frozen,
  levels, faults, record``, in 41 minutes. Setup +0.380 ns (func) and +0.554 ns (shift) at the
  slow corner, hold +0.036 ns at the fast corner, SRAM outputs at most 55.69 fF against 64, fanout
  at most 8 with the diodes counted as capacitance, IR drop 0.21% (VDD) and 0.20% (VSS), 39.01 mW,
  DRC and LVS clean, antenna passed.
- ``tse3``: 1,590 diodes at placement, 15 at SRAM inputs before global routing (the six SRAM clock
  pins among them, each pair now behind a buffer of its own) and 1 at a gate; none left out for
  the fanout limit. Global routing's antenna repair put in 225 diodes and left 0 nets over; the
  stock antenna rounds after detailed routing left 3 (``net9230``,
  ``u_tse.u_stream_in.data_q[0][0]`` and ``[0][13]``, each into an ``sg13g2_a22oi_1``).
- ``tse3`` ECO: 404 stock diodes renamed and 76 removed; setup -0.549 ns (slow) and hold -0.042 ns
  (fast) at its input. Its repair stopped with RSZ-0074 (no tree from the global routes for
  ``net5182``, driven by ``fanout5183``: a route to 1 of 4 pins), before any antenna round, so the
  routed database before the ECO went on to fill and GDS (``TSE_ECO_KEEP_ROUTE``).
- ``tse3`` floorplan check on the routed block: 12 of 13, ``diodes`` failed: four pins whose diode
  stood 20.0 to 26.7 um away (tone 1's queue ``A_BM[61]`` and ``A_BIST_BM[62]``, tone 2's queue
  ``A_BIST_BM[62]``, tone 2's ``capture_q[63]``). Read on ``d6``'s databases, the tree's
  legalization had moved diodes up to 29.5 um away (``4_cts``), and the four stood so after global
  routing (``5_1_grt``), where ``flow/diodes.tcl`` had left each within 20 um.
- ``tse3`` strict check, 1,553 s on the final GDS (``antenna_strict_d6_tse3.txt``): 6 gates over,
  in the three ``sg13g2_a22oi_1`` of those nets, Metal3 222.33, 269.57 and 277.38 against 200;
  2 gates stand at 200.98 on Metal4 in a clock gate of tone 2, within 220. No gate at an SRAM was
  reported. Own checks 9 of 11 (the floorplan and strict antenna checks).

``g1``: ``make grt BLOCK=tse3 NUM_CORES=4`` from a clean checkout of ``887f8ec``, which holds
``tse3``'s diodes where each pass of ``flow/diodes.tcl`` legalized them (``TSE_DIODE_FIXED``).
Before global routing only the six SRAM clock pins took diodes, and the farthest diode stayed
17.17 um from its pin. The floorplan check on ``5_1_grt.odb``: ``diodes`` passed, the farthest
17.6 um; ``supplies`` failed on the stock antenna repair's new diodes, which are not yet joined
to the supply nets at that stage (as on ``d6``'s ``5_1_grt.odb``; they are by the routed block).
Global routing's antenna repair put in 207 diodes and left 0 nets over. Not run past global
routing.

Open
----

- A clean run of the flow with the router's model from the start (``e41e39f`` or later), with
  its strict check and sign-off, on both blocks.
- ``d5``'s one M2.b miss on ``tse`` after the ECO.
- ``tse3``: the strict check has not been run on any layout of the diode flow.
