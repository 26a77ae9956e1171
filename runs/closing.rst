Closing runs
============

``make signoff`` builds every stage from an empty ``build/`` (synthesis, floorplan,
placement, tree, global and detailed routing, the timing ECO, fill, GDS), writes the per-corner SPEFs and the views, runs the project's own checks and then
``signoff run signoff/tse.toml``. The ECO is a prerequisite of ``make final``, so it is never a
step taken by hand. Each closing run below was started from a fresh clone of the named commit,
with ``build/`` linked to an empty folder and 8 or 10 threads pinned.

release-1
---------

Commit ``2d5b3e2``, 8 threads, 19:06 to 20:45 (own checks from 20:18, sign-off 20:22 to 20:45).

::

  SIGNOFF FAIL tse (not signed off): 27 passed; failed: slack; open: rebuilt; not applicable: lock, frozen, levels, faults, record
  fail setup/func/slow_1p08V_125C: -0.12837 ns (at least 0), u_stream_in.last_q[0][0]$_DFFE_PP_/Q to u_tone[1].u_tone.u_queue.write_q[18]$_DFFE_PP_/D; 1 of 10165 endpoints miss

The miss sits behind a weak mux (``sg13g2_a22oi_1``) in the bar that drives tone 1's queue
write register in the bay. On the routed database before the ECO, timed with sign-off's
parasitics, that path had +0.203 ns and a load of 140 fF, so the ECO at its 0.1 ns margin left it
alone. The full reroute after the ECO laid its wire longer (171 fF, 2.19 ns of slew) and took
the path to -0.128 ns. The routed database before the ECO read +0.09 ns of setup and -0.01 ns of
hold in ``route-5`` as well, so the ECO's margin must cover the reroute, not the extraction.
Only six endpoints of release-1 end under 0.4 ns, so the ECO now keeps 0.4 ns of setup
(``eddfb3f``).

Everything else passed: DRC (0 violations over 3 deck runs), LVS, routing, antenna, IR drop
(0.25%, 3.0 mV), hold (+0.035 ns at the fast corner), slew, capacitance and fanout, clocks,
crossings, equivalence, gate-level simulation, coverage, mutants, power (39.7 mW) and the goals,
the outline among them. The eight own checks passed (``runs/signoff_release-1.txt``). The views
that this run wrote are the ones committed in ``f420856``. The lock check is not applicable in a
clone outside the project's tree; CI runs it.

The calibration read's capture registers stand in the rows beside their SRAM (tone 0's
``reg_rdata[4]`` at (177, 348) um, its SRAM's pins at x 210 um), against (353, 907) um in
``route-4``. The SRAM output nets are at most 245 um long and 56.4 fF at the slow corner, under
the 64 fF limit, on the queue and the calibration SRAMs alike. That is not yet a short local net:
the bay fill places its rows in order of target height at even utilization, so a capture
register can land up to about 240 um along the column from its pin.

release-2
---------

Commit ``eddfb3f``, 10 threads, 20:33 to 22:10 (views at 21:33, sign-off from 21:45).

::

  SIGNOFF OPEN tse (not signed off): 28 passed; open: rebuilt; not applicable: lock, frozen, levels, faults, record

Up to the routed database before the ECO this run is the same as release-1, at 10 threads
against 8: global route gave the same usage (315,309, 0 overflow) and the same repair, and the
ECO read +0.20 ns and -0.02 ns there. At 0.4 ns the ECO resized 4 cells (the mux among them),
swapped 6 pins, added 6 buffers on 4 fanout nets and 175 hold buffers. The reroute after it left
+0.082 ns of setup in ``func`` (+0.496 ns in ``shift``) and +0.034 ns of hold, and tone 1's
write register path that missed in release-1 ends at +0.364 ns. The worst path is still into that
register (``write_q[27]``, +0.082 ns): its data muxes stand in the bar beside the stream register
and drive into the bay, so the reroute moves them most. Labelling those muxes as bay logic is the
next step at the cause; it was not tried.

=====================================  ==============  ==============
Item                                   release-1       release-2
=====================================  ==============  ==============
setup, func, slow (ns)                 -0.128          +0.082
setup, shift, slow (ns)                +0.481          +0.496
hold, fast (ns)                        +0.035          +0.034
worst accumulator loop (ns)            +0.482          +0.495
SRAM clock lead, slow (ns)             1.782           1.753
IR drop                                0.25%           0.26%
power, workload (mW)                   39.7            39.7
cell area (um2)                        726,272         726,252
DRC violations                         0               0
=====================================  ==============  ==============

The only open item is ``rebuilt``: the run compared release-1's views, which the commit held. The
views that it wrote are committed in ``8420053``, with that row removed from
``signoff/pending``, so the next whole run of ``8420053`` compares its own. Its eight own checks
passed (``runs/own_checks.txt``), and the flow's timing equals sign-off's to 0 ps on the 60
worst paths of release-1 and of release-2 (``runs/correlation_release-1.txt``,
``runs/correlation_release-2.txt``).

A run of ``8420053`` (release-2's views committed) was started to close the comparison and
did not end within its session. A run of ``367bdee``, the same flow, was started again and
stopped in its second routing, once the incremental ECO had ended clean (below); neither decided
anything. On release-2's own build, with the views of ``6439526`` committed, ``signoff run --only
rebuilt`` passed 7 of 7 items, a partial run.

eco-incremental-2
-----------------

With jumper-only antenna rounds ahead of one diode round, the incremental ECO ended without
router, antenna or fanout misses on release-2's routed database, and it became the chain's ECO
(``c99eb8a``, record ``runs/eco_incremental.rst``). ``make signoff`` of ``c99eb8a`` at 4 threads,
started from that routed database (the same file, byte for byte, in release-1, release-2 and the
run of ``6439526``), passed every check but ``rebuilt``, which compared release-2's views:

::

  SIGNOFF FAIL tse (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, levels, faults, record

Its views and loop report were committed in ``03cf2a4``.

release-3
---------

Commit ``03cf2a4``, 10 threads, 23:30 to 00:41 (views at 00:21, sign-off from 00:24).

::

  PASS  rebuilt      7 of 7 items passed, 0 s
  PASS  drc          3 of 3 items passed, 969 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS tse: 29 passed; not applicable: lock, frozen, levels, faults, record

The routed database before the ECO is the same file as in release-1 and release-2. The ECO at
10 threads wrote a database whose wires and cells give the same timing as at 4 threads; only the
filler cells' names differ in its SPEF, and the views and the loop report are byte for byte those
of eco-incremental-2, which the commit holds. Sign-off compared them (``rebuilt``, 7 of 7). The
flow's own timing equals sign-off's to 0 ps on the 60 worst paths (``correlation_release-3.txt``),
and the eight own checks passed (``own_checks.txt``).

=====================================  ==============  ==============
Item                                   release-2       release-3
=====================================  ==============  ==============
ECO                                    full reroute    incremental
setup, func, slow (ns)                 +0.082          +0.226
setup, shift, slow (ns)                +0.496          +0.479
hold, fast (ns)                        +0.034          +0.040
worst accumulator loop (ns)            +0.495          +0.399
SRAM clock lead, slow (ns)             1.753           1.783
largest SRAM output load (fF)          56.4 (rel. 1)   54.2
IR drop                                0.26%           0.25%
power, workload (mW)                   39.7            39.6
cell area (um2)                        726,252         725,657
DRC violations                         0               0
whole run, 10 threads                  97 min          71 min
=====================================  ==============  ==============

The worst path is still into tone 1's queue write register (``write_q[18]``, +0.226 ns), from
the bar. The SRAM output nets reach 245 um of half-perimeter (tone 1's calibration SRAM,
``A_DOUT[18]``), and the largest load is 54.2 fF on a queue SRAM output. Both stay open as
weaknesses, not misses.

``signoff run signoff/tse.toml --release`` on release-3's build, in a folder of its own
(00:46 to 01:02), ended:

::

  PASS  drc          3 of 3 items passed, 386 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS tse: 30 passed; not applicable: lock, frozen, levels, faults

The release bars compared the figures with ``runs/signoff.csv`` (``record``, 20 of 20). Its DRC
left the kit's extra rules out. The DRC of the ``make signoff`` run carries no such note and took
969 s against 386 s. Metal density was checked by neither.

release-4
---------

Commit ``42b7a25`` (release 1.0), 10 threads, 01:03 to 02:16 (views at 01:50). It differs from
``03cf2a4`` only in the README, ``doc/``, ``runs/``, ``handoff/README.rst`` and comments of
``flow/eco_incremental.tcl``.

::

  PASS  rebuilt      7 of 7 items passed, 0 s
  PASS  drc          3 of 3 items passed, 933 s
  SIGNOFF PASS tse: 29 passed; not applicable: lock, frozen, levels, faults, record

Its recorded ``runs/signoff.csv``, its views and its loop report are byte for byte those of
release-3, and the 97 figures of its sign-off report equal release-3's except the RTL simulation's
run time (0.371 s against 0.370 s). The own checks passed 8 of 8.

release-5
---------

Commit ``28f11fa``, 10 threads, 04:44 to 05:58 (views at 05:32, own checks to 05:41, sign-off
from 05:41). It changes only the hand-off views and their checks against release 1.0: the
abstract carries antenna figures and leaves the supply straps open on TopMetal1, the netlist keeps
the antenna diodes, the constraints are resolved for each mode and corner, and the own checks add
``make sdc-check`` and the integration trial (``make own-trial``).

::

  PASS  rebuilt      9 of 9 items passed, 0 s
  PASS  drc          3 of 3 items passed, 1030 s
  SIGNOFF PASS tse: 29 passed; not applicable: lock, frozen, levels, faults, record

The routed block is that of release-3, compared file by file against release-3's build:

==================================  =========================================================
File                                Against release-3
==================================  =========================================================
``5_route_pre_eco.odb``             the same bytes (MD5)
``6_final.def``, ``6_final.v``      the same bytes (MD5)
``6_final.gds``                     the same shapes (``strmcmp``, exit 0); 1,542 bytes differ,
                                    the dates of the library and structure records
``6_final.spef``                    the same but for the date and the order of 16 filler cells
                                    in the name map
``6_final.odb``                     different bytes, from the same order of filler cells
==================================  =========================================================

``strmcmp`` was seen to report ``Layouts differ`` (exit 1) on the GDS of release-1. The 97 figures
of the sign-off report equal release-3's except the RTL simulation's run time (0.536 s against
0.370 s), ``runs/signoff.csv`` was written again with the same figures, and the loop report,
Liberty views and the Liberty check's output are those of release-3. The views that this run
wrote are the ones in ``handoff/``, which were first written from a copy of release-3's build and
committed in ``28f11fa``; sign-off compared all nine (``rebuilt``). The ten own checks passed
(``own_checks.txt``), and the hand-off SDCs gave every class of both modes at the slow and fast
corners within 1 ps of the constraints on the block, and of sign-off's figures
(doc/views.rst). ``make picture`` on this run's DEF gives ``layout.png`` again byte for byte.

``signoff run signoff/tse.toml --release`` on release-5's build, in a folder of its own
(06:02 to 06:08), ended:

::

  PASS  drc          3 of 3 items passed, 362 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS tse: 30 passed; not applicable: lock, frozen, levels, faults

release-6
---------

Commit ``e79ab43`` (release 1.0.1), 10 threads, 06:11 to 07:19. It differs from ``28f11fa``
only in records and documents.

::

  PASS  rebuilt      9 of 9 items passed, 0 s
  PASS  drc          3 of 3 items passed, 913 s
  SIGNOFF PASS tse: 29 passed; not applicable: lock, frozen, levels, faults, record

Its ``6_final.odb``, ``6_final.def`` and ``6_final.v`` are release-5's byte for byte (MD5), and its
GDS has the same shapes (``strmcmp``, exit 0). The views, the loop report, the SDC check's output
and ``runs/signoff.csv`` are release-5's, and the 97 figures of the sign-off report equal
release-5's except the RTL simulation's run time (0.429 s against 0.536 s). The own checks passed
10 of 10.
