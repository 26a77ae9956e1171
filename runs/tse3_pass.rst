First full pass of tse3
=======================

Three runs built ``tse3`` towards its first full pass: ``dual-1`` and ``dual-2`` are ``make
signoff`` of both blocks from a clean checkout, and ``pass3-2`` took ``dual-2``'s ``tse3`` on from
its global route, since neither run's detailed routing of ``tse3`` came to an end in its session.

dual-1
------

``dual-1`` is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit ``13020bb``
with an empty ``build/``: ``tse`` at 6 threads and ``tse3`` at 8, side by side, each in its own
build folder and log.

``tse`` ran from synthesis to sign-off in 104 minutes and ended::

    SIGNOFF PASS tse: 29 passed; not applicable: lock, frozen, levels, faults, record

Its databases are release 1.0.1's, compared with the build of ``release-6``: ``3_place.odb``,
``4_cts.odb`` and ``5_route_pre_eco.odb`` the same bytes, ``6_final.def`` and ``6_final.v`` the
same bytes, and ``6_final.gds`` the same shapes (``strmcmp`` exit 0). The eight hand-off views
equal the committed ones byte for byte, sign-off's ``rebuilt`` passed 9 of 9, the own checks 10
of 10, and the figures it recorded equal ``runs/signoff.csv`` line for line. Its lines are in
``signoff_dual-1_tse.txt``. So the RTL changes of the derivative, which sit behind
``ROTATION_PRESUM``, and the flow changes, which sit behind settings that only ``tse3`` makes,
left ``tse`` as released.

Placement of ``tse3`` gave the database of ``place3-m`` byte for byte (tse3_placement.rst), at -0.564 ns of
setup before the tree. The clock tree took 10 minutes:

::

    clock tree: registers 2.961 ns mean, SRAMs 1.139 ns latest, lead 1.822 ns
    worst slack max -0.40
    worst slack min 0.05

The first global route of the stage had no overflow, 30.2% of the tracks in use:

::

    Metal2          405388        223678           55.18%             0 /  0 /  0
    Metal3          504737        241552           47.86%             0 /  0 /  0
    Metal4          521215         83514           16.02%             0 /  0 /  0
    Metal5          605808         66515           10.98%             0 /  0 /  0
    Total          2037148        615259           30.20%             0 /  0 /  0

The stage then repaired slew and capacitance, legalized, and routed the changed nets again
incrementally, which stopped the build::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The congestion report put about 20 gcells at an overflow of 1, all in the register box on the
north edge (x 1590 to 1850 um, y 1526 to 1598 um), where the register file's counters, its read
mux and tone 2's phase logic meet. The incremental route runs no congestion iterations of its
own, so it fails where the first route had resolved the same demand. ``tse3`` now skips the
repair at global route and leaves timing to the ECO on the routed block (``SKIP_INCREMENTAL_REPAIR``
in ``flow/tse3/config.mk``, commit ``3bd4581``). The build was continued from its clock-tree
database with that setting, which changes no earlier stage. The second global route had no
overflow, and its antenna repair placed 263 diodes in three rounds and left none. Timed on the
global route's parasitics (``make reports STAGE=5_1_grt``) at the slow corner in ``func``:

::

    utilization over L 61.2%  (NW 60.4%, NE 59.2%, SW 64.1%)
    clk reg to reg        -0.582     -14.54     96  u_segment.head_sel_q -> u_segment.remain_q[13] (tone 2)
    accumulators          -0.067      -0.07      1  u_spline_frequency.x[37] -> u_phase.acc_q[44] (tone 2)
    inputs                -0.428     -25.77    126  s_axis_tvalid -> u_stream_in.data_q[0][9]
    crossings back        -1.142     -87.62    186  u_apb.held_address[8] -> u_regs.flags_q[22]
    total  setup WNS -1.142 ns (slow), hold WNS 0.048 ns (fast)
    clock  registers 2.964 ns mean at slow, SRAMs 1.162 ns latest, lead 1.802 ns

The SRAM clock lead holds its limit of 1.0 ns with 0.8 ns to spare, hold holds at the fast
corner, and every SRAM read and input path has over 2.5 ns. Setup misses on the paths that the
placement record names, and on the register file's flags from the APB address, a crossing
bounded at 7.0 ns.

Detailed routing started from 39,860 violations, against 10,045 for ``tse``, and came down to
20,722, 19,722 and 5,691 in the next three iterations, where the build was stopped, so ``tse3``
reached neither the ECO, GDS, its views nor sign-off in this run. Taken up again from its global
route in the next session, the same route went on to 4,682, 3,910, 3,358, 3,073 and 2,776 in
iterations 4 to 8, 9 to 20 minutes each, and was stopped for ``dual-2``.


dual-2
------

``dual-2`` is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit ``966d8eb``,
which repairs ``tse3``'s placement on sign-off's RC scale (``place3-n``), with an empty
``build/``, ``tse`` at 6 threads and ``tse3`` at 8, started at 14:30.

``tse`` ran from synthesis to sign-off in 93 minutes and ended::

    SIGNOFF PASS tse: 29 passed; not applicable: lock, frozen, levels, faults, record

against the build of ``release-6``: ``3_place.odb``, ``4_cts.odb``, ``5_route_pre_eco.odb``,
``6_final.def`` and ``6_final.v`` the same bytes, ``6_final.gds`` the same shapes (``strmcmp``
exit 0), the eight hand-off views and the loop report equal to the committed ones, own checks 10
of 10, and the recorded figures equal to ``runs/signoff.csv``. Its lines are in
``signoff_dual-2_tse.txt``; they are ``dual-1``'s lines, in another order, with other times.

``tse3``'s placed database is ``place3-n``'s byte for byte (``3_place.odb``, md5 ``0fc33553``),
-0.230 ns before the tree. The tree:

::

    clock tree: registers 2.962 ns mean, SRAMs 1.139 ns latest, lead 1.823 ns
    worst slack max -0.37
    worst slack min 0.05

Global route had no overflow, 30.23% of the tracks in use, and its antenna repair placed 35
diodes and left none. Timed on the global route's parasitics (``make reports STAGE=5_1_grt`` on a
copy of the stage's database):

::

    utilization over L 61.2%  (NW 60.3%, NE 59.2%, SW 64.1%)
    clk reg to reg        -0.940     -71.64    279  u_amp_cal.amp[4] -> u_lane_0.lower_q8[23] (tone 0)
    accumulators           0.380       0.00      0  u_spline_frequency.x[37] -> u_phase.acc_q[46] (tone 2)
    SRAM read              2.308       0.00      0  u_queue_ram.u_sram/A_DOUT[48] -> u_queue.capture_q[48] (tone 0)
    inputs                 0.374       0.00      0  s_axis_tvalid -> u_stream_in.data_q[0][102]
    crossings back        -0.413      -0.93      3  u_apb.held_write -> u_queue.committed_words[8] (tone 1)
    total  setup WNS -0.940 ns (slow), hold WNS -0.257 ns (fast)
    clock  registers 2.998 ns mean at slow, SRAMs 1.289 ns latest, lead 1.710 ns

Against ``dual-1`` at the same stage the crossing into the register file went from -1.142 to
-0.413 ns and the stream inputs from -0.428 to +0.374 ns; the worst path is now tone 0's
amplitude multiply, whose ``amp`` register drives three ``buf_1`` in a row, and global route
costs 0.57 ns against the tree's -0.37 ns. The congestion map is near full only in the register
box on the north edge (x 1590 to 1850 um) and, less, at the stream box's row above the bays.

Detailed routing came down from 39,797 violations to 21,350, 19,719, 5,069, 3,595, 2,685, 2,457,
2,261, 1,742 and 1,577 in iterations 0 to 9, at 9 to 20 minutes each. At some 10% an iteration it
would not have ended in the session, so ``tse3`` was stopped in iteration 10, and ``dual-2`` ended
with ``tse`` signed off and ``tse3`` unrouted.

pass3-2
-------

``pass3-2`` is ``make signoff-level BLOCK=tse3 NUM_CORES=8 SIGNOFF_ARGS=--record`` on a copy of
``dual-2``'s ``tse3`` build at its global route, from commit ``fb32399``, which bounds the
detailed route, and then from the commits that each change below made. No stage before the
detailed route ran again (``make`` found synthesis to global route up to date).

Detailed routing ended after iteration 5 (``DETAILED_ROUTE_END_ITERATION = 5`` counts from 0) with
the same counts as ``dual-2``, 39,797 down to 2,685 violations, in 72 minutes, with every net
routed: 1,878 shorts, 806 metal spacing and 1 cut short. 2,516 of them lie in the register box on
the north edge (x 1600 to 2000 um, y 1400 to 1600 um), where the global route was near full; the
rest lie beside it (168 at x 1400 to 1600 um) and one elsewhere.

The ECO did not come through on that route:

- With the incremental global route open (commit ``fb32399``), the repair stopped at its first
  move with ``GRT-0703`` (no segment of the routing reaches a pin of a changed net). Its input,
  on sign-off's parasitics, read -6.517 ns at the slow corner: the crossing from the APB address
  into ``u_regs.flags_q[13]`` (bounded at 7.0 ns), through a ``nor4_1`` and a ``nand2_1`` that
  drive 76 fF and 199 fF on wires round the crowded register box, with slews of 2.0 ns.
- Repairing first and opening the incremental route afterwards (``TSE_ECO_REPAIR = before_route``,
  commit ``55b437d``): setup came to -0.310 ns on the repair's own estimates (150 buffers, 220 cells
  resized), hold to +0.050 ns (524 buffers), and 1,999 changed nets were routed again. The
  router's two iterations left 11,928 violations, and the one round of antenna repair that could
  place diodes crashed the tool (signal 11 in ``grt::RepairAntennas::setDiodeLoc``), as it did in
  a copy run without repair.
- With jumpers only (``TSE_ECO_ANTENNA_JUMPERS``, commit ``a10ddcb``) the round left 100 nets over
  the antenna ratio, and the ECO stopped on its own check: nets left unrouted.

So the first pass went on from the detailed route as it was, without the ECO
(``TSE_ECO_SKIP = 1``, commit ``63a5496``): fill, GDS, views, own checks and sign-off.

The final stage then showed one fault of the flow's own: ``flow/ports.tcl`` buffers an output by
moving the port to the buffer's new output net, which leaves the port's name on the net that now
feeds the buffer, and the netlist as written then read 68 ports (``irq``, ``pready``, ``prdata``,
``dac_data`` and the rest) at their buffers' inputs. Sign-off's gate-level build stopped on
``assign irq = irq``, and its workload run on the final netlist never completed an APB access.
``flow/final_pre.tcl`` now renames such nets before the netlist is written (commit ``bb6a650``);
``tse`` has none. After it the gate-level runs pass 24 of 24.

The ``[power]`` sources of ``signoff/tse3.toml`` had been written from an earlier floorplan, and
the routed block's TopMetal1 straps stand 10.08 um east of them, so the static IR drop could not
run ("lies on no wire of VDD"). ``scripts/power_sources.py`` wrote them again from the routed
block (commit ``698307b``).

Sign-off
~~~~~~~~

``signoff run signoff/tse3.toml`` ran on the routed block twice: once with its own ``--out``
beside the own checks, before the views were committed and the power sources written again, and
once as the last step of ``make signoff-level`` in the clone at commit ``698307b``, with the views
in ``handoff/``. Both judged the same database. The first gave the figures below; the second
passed ``rebuilt`` (9 of 9) and ``ir`` (2 of 2) as well, and ended, before ``signoff/pending``
held the rows of ``tse3``, which now name every check that fails (``signoff_pass3-2_tse3.txt``)::

    SIGNOFF FAIL tse3 (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, levels, faults, record



::

    FAIL  slack        setup -6.517 ns at the slow corner, 428 of 15,370 endpoints
                       (u_apb.held_address[8] -> u_regs.flags_q[13]); -0.729 ns at typical;
                       hold -0.021 ns at the fast corner, 22 endpoints; recovery -0.211 ns
    FAIL  electrical   4 pins over the slew limit (2.563 ns against 2.507), 1 over the
                       capacitance limit (u_segment.underrun_event, 401.9 fF against 300)
    FAIL  clocks       clock-pin slew at typical 253.8 ps against 150, 2 of 7,480 pins
    FAIL  antenna      101 nets over the ratio, worst 330.9 against 200
    FAIL  routing      2,558 violations, 685 shorts
    FAIL  lvs          67 shorts
    FAIL  drc          462 violations: M2.b 330, M3.b 68, M4.b 51, M2.a 8, M5.b 5
    PASS  ir           0.39% (4.7 mV) on VDD, 0.31% (3.7 mV) on VSS
    PASS  power        61.1 mW on the workload at the typical corner (clock tree 26.1 mW,
                       flops 25.5 mW, logic 6.6 mW, SRAMs 2.9 mW)
    PASS  gatesim      24 of 24; bench, design, coverage, mutants, equiv, rtl, crossings,
                       constrained, sdc, exceptions, corners, parasitics, grid, macros,
                       placement, size, structure, goals all pass

With the rows and the views committed (commit ``fe594f1``), ``signoff run signoff/tse3.toml
--only slack,electrical,clocks,antenna,ir,rebuilt`` with its own ``--out`` on the same block gave
``rebuilt`` and ``ir`` PASS and the other four OPEN; ``routing``, ``lvs`` and ``drc`` were not run
again.

Every short, every DRC marker and the setup miss lie in or beside the register box on the north
edge (x 1580 to 1860 um, y 1500 to 1570 um). Tone 2's phase accumulator has a bit shorted to VSS
there, which is also the loop report's one negative loop (-2.628 ns). The own checks passed 9 of
10: the clock report (SRAM lead 1.909 ns at the slow corner), GDS layers, scan shift on all 8
chains, four-state reset, the floorplan check (12 of 12 on the routed block), and the Liberty,
LEF, SDC and integration checks of the views; the loop report failed on that loop, and 16 of its
30 loops spread over 300 um in one direction.

What the next pass needs: room for the register box (its cells now sit where global route was
near full), so that detailed routing ends; then the ECO, whose repair reached -0.310 ns on its
own estimates here, on a route without shorts.

Room for the register box
=========================

The runs below started from ``dual-2``'s floorplan (commit ``966d8eb``'s synthesis and
floorplan, the same bytes as a clean build gives), each in a copy of that build with the stages
from placement on removed, at 8 threads, and each judged at placement or global route before
detailed routing.

Cause
-----

The density of ``dual-2``'s placement, by 50 um tile, read 92 to 99% of cell area in the east half
of the register box (x 1550 to 1850 um, y 1500 to 1600 um) and 120% there after global placement,
where the rest of the bar read 40 to 90%. The global placer's log gives the cause: it places each
region over its bounding box, and the tone slices were drawn round the shared boxes, so their
bounding boxes took the boxes in again::

    Region name: tse_tone_2.   Region area: 539667.878 um^2   (x 1435.68 to 2109.12,
                                                               y 824.04 to 1625.40: the whole slice)
    Region name: tse_registers. Region area: 61007.386 um^2

Tone 2's cells and the registers were thus spread over the same rows, each region to its own
target density of 0.68, and the routability pass raised the register region's target to 0.87
("Target density at minimum routing congestion: 0.8746 (tse_registers)").

grt3-a
------

Global route alone on ``dual-2``'s tree, with the layer adjustments that the stock guidance gives
for routing time (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15, in place of 0.3, 0.25, 0.1 and
0.1): after 29 minutes it ended with overflow 2,273 (Metal2 287, Metal3 354, Metal4 1,150, Metal5
482), where the stock adjustments give none. Not taken on.

place3-b, place3-c and place3-d
-------------------------------

``place3-b`` sized the register box at 32 rows and a density of 0.35 with the slices drawn as
before: the box's east half still legalised at 89 to 102% of cell area. ``place3-c`` made every
region one rectangle (``flow/slices.tcl``): each slice runs from the top of the shared boxes below
it to the core's top, with widths that give every slice the same density, and the register box
took the top rows of the east slice at 0.45. Its global route had no overflow in 78 seconds
(5:35 in ``dual-2``), 571,517 gcell edges of demand against 615,813, and the register box was
no longer the hot spot of the congestion map. ``route3-c`` routed it in detail, with neither the
bound nor the antenna repair after it::

    violations by iteration   33,413  15,515  13,845  354  23  23  5  3  2  2  2  0
    elapsed                   32 minutes

The three runs also carried a change to ``flow/ports.tcl`` that moved an output port's logic, in
place of the port, to the new net beside its buffer, so that no net would bear the port's name.
It placed them at -3.4, -3.3 and -3.2 ns (``make reports STAGE=3_place``), against -0.230 ns
for ``place3-n``, with the placement repair stopping at -3.4 to -4.1 ns on its own estimates. The
flow's constraints read from the written SDC gave the cause: ``held_address[10]`` ends scan
chain 7 and drives ``scan_out[7]`` on its functional net, whose name now stood on the buffer's
output, so the 7.0 ns crossing bound ``-through u_tse.held_address[10]`` no longer reached the
register file, and the crossing was timed edge to edge (0.574 ns between a ``pclk`` and a ``clk``
edge), -3.703 ns. The repair stopped on such paths. ``flow/ports.tcl`` now keeps the logic on
its net, as before, and renames only a net that bears the port's own name (commit ``ca4f581``).
``place3-d`` (the register box in the middle slice) was placed with the same fault; the figures
of ``place3-b`` to ``place3-d`` judge routability only.

place3-e
--------

``place3-e`` is the committed placement (commit ``d14269e``, with ``ca4f581``): the register box
in the top rows of the middle slice, which every tone and the stream input reach alike::

    tse slices: tone 0 x 7.68 to 647.04, y 850.50 to 1625.40 um, 17584 cells, 55% of its slice,
                tone 1 x 647.04 to 1489.92, y 884.52 to 1542.24 um, 19774 cells, 55% of its slice,
                tone 2 x 1489.92 to 2109.12, y 824.04 to 1625.40 um, 17563 cells, 55% of its slice
    tse slices: registers box x 647.04 to 1489.92, y 1542.24 to 1625.40 um

The repair before the tree went from -4.931 to -0.205 ns, and the report read:

::

    cells              69515, 1062992 um2; macros 428007 um2
    clk reg to reg        -0.215      -1.33     15  u_segment.flag_sel_n_q (tone 0) -> u_phase.rot_q[0] (tone 1)
    inputs                -0.040      -0.25     13  s_axis_tvalid -> u_stream_in.data_q[0][29]
    crossings back        -0.110      -0.13      2  u_apb.held_write -> u_queue.committed_words[8] (tone 0)
    total  setup WNS -0.215 ns (slow), hold WNS -0.225 ns (fast)

That is within the target of -0.357 ns. The floorplan check passed 12 of 12 on it (longest SRAM
output net 41.4 um, write registers at most 74.7 um from their bay's mouth). After the tree
(lead 2.059 ns, worst slack -0.26 ns) the global route had no overflow, in 49 seconds, and read:

::

    clk reg to reg        -1.940      -2.28      6  u_segment.flag_sel_n_q -> u_segment.trig_drop_event (tone 2)
    inputs                 0.032       0.00      0  s_axis_tvalid -> u_stream_in.data_q[0][7]
    crossings back        -0.031      -0.03      1  u_apb.held_write -> u_queue.committed_words[3] (tone 0)
    total  setup WNS -1.940 ns (slow), hold WNS 0.050 ns (fast)

The one path at -1.940 ns runs through a chain of ``rebuffer`` cells that the tree's repair
strung; the placement step already removes such chains after its own repair.

``cts3-e`` took those chains out after the tree's repair as well, in a copy of ``place3-e``'s
build (64 ``rebuffer`` cells removed, then ``repair_design``): the tree's own report was
unchanged (-0.26 ns), and at global route the worst path came to -0.669 ns, but 242 endpoints
failed (-46.58 ns, against 6 and -2.28 ns) and hold fell to -0.087 ns at the fast corner. The
flow was not changed; the ECO on the routed block works on that path instead.

The global-route congestion maps of ``dual-2`` and ``place3-e``, written by ``make reports
STAGE=5_1_grt`` (``flow/congestion.py``), are ``dual-2_tse3_congestion.png`` and
``place3-e_congestion.png``: blue is free, yellow half used and red full, 7.2 um a cell, with the
SRAMs and the notch drawn full.

dual-3
======

``dual-3`` is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit ``3b025b5``
with an empty ``build/``, ``tse`` at 6 threads and ``tse3`` at 8 side by side. It took 149
minutes from the clone to the last sign-off line.

tse
---

``tse`` ended::

    SIGNOFF PASS tse: 29 passed; not applicable: lock, frozen, levels, faults, record

``3_place.odb``, ``4_cts.odb``, ``5_route_pre_eco.odb``, ``6_final.def`` and ``6_final.v`` are the
same bytes as ``release-6``'s, and ``6_final.gds`` has the same shapes (``strmcmp`` exit 0). The
eight hand-off views and the loop report equal the committed ones byte for byte, the own checks
passed 10 of 10, and the recorded figures of ``tse`` in ``runs/signoff.csv`` are unchanged. The
sign-off lines equal ``dual-2``'s apart from their order and times (``signoff_dual-3_tse.txt``).
The port buffers' change (commit ``ca4f581``) renames only nets that bear a port's name, and
``tse`` has none; every other change sits behind settings that only ``tse3`` makes.

tse3
----

Placement gave ``place3-e``'s database byte for byte (``3_place.odb``, md5 ``25678ccf``), at
-0.215 ns before the tree, and the tree gave its ``4_cts.odb`` byte for byte. Global route had no
overflow in 46 seconds. Detailed routing, now unbounded, and the stock antenna rounds after it
took 64 minutes::

    violations by iteration   33,913  15,198  13,745  274  0
    antenna round 1           97 nets, 168 diodes; then 3,845  803  642  48  0
    antenna round 2           16 nets, 31 diodes;  then 1,437  343  281  39  7  0
    antenna round 3           11 nets, 26 diodes;  then 952  252  190  40  0
    antenna round 4           6 nets, 17 diodes;   then 504  95  85  0
    antenna round 5           1 net, 3 diodes;     then 150  33  21  0

The ECO read its input at -2.055 ns of setup and -0.090 ns of hold at the slow corner, and its
first move crashed the tool::

    Signal 11 received
     3# rsz::Resizer::stitchTrees(...)
     4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
     6# rsz::UnbufferMove::doMove(...)
    eco: FAILED, tse3 keeps its route as it is (TSE_ECO_KEEP_ROUTE = 1)

The worst path is the one that ``place3-e`` showed at global route, through the chain of
``rebuffer`` cells that the tree's repair strung, and the crash lies in the move that would remove
buffers from it. So the routed database went on to fill and GDS as it was. The own checks passed
10 of 10 (loop report: all 30 loops positive, worst +1.052 ns, 19 of 30 spread over 300 um in one
direction; clock report: SRAM lead 1.954 ns at the slow corner; floorplan check 12 of 12, the
longest SRAM output net 41.4 um, write registers at most 74.7 um from their bay's mouth). Sign-off
ended::

    SIGNOFF FAIL tse3 (not signed off): 21 passed; failed: routing, antenna, drc, lvs, clocks, electrical, rebuilt; open: slack

Every check that failed there failed on one item only, ``pending/*``: "nothing fails under the
pending row ... remove the row", that is, routing, antenna, DRC, LVS, the clock checks and the
electrical limits are now clean, and their rows were removed; ``rebuilt`` failed since the
committed views were ``pass3-2``'s. The figures:

::

    OPEN  slack        setup -2.055 ns at the slow corner in func, 98 of 15,370 endpoints
                       (u_segment.flag_sel_n_q -> u_segment.trig_drop_event, tone 2);
                       -0.612 ns in shift (23 endpoints, u_apb.held_address -> u_regs.response_rdata);
                       hold -0.090 ns (slow), -0.063 ns (typical), -0.078 ns (fast, 55 endpoints),
                       on scan shift paths into the segment buffers
    PASS  ir           0.25% (3.0 mV) on VDD, 0.28% (3.35 mV) on VSS
    PASS  power        60.2 mW on the workload at the typical corner (runs/signoff.csv)
    PASS  gatesim      24 of 24; bench, design, coverage, mutants, equiv, rtl, crossings,
                       constrained, sdc, exceptions, corners, parasitics, grid, macros,
                       placement, size, structure, goals all pass

The lines are in ``signoff_dual-3_tse3.txt``. The views of ``tse3`` in ``handoff/`` and the
figures of ``tse3`` in ``runs/signoff.csv`` are this run's.

With the views and the pending rows committed, ``signoff run signoff/tse3.toml --only
rebuilt,slack,antenna,electrical,clocks,routing,lvs,drc`` with its own ``--out`` ran on the same
block from the clone (pending rows as in commit ``8f77341``)::

    PASS  rebuilt      9 of 9 items passed, 0 s
    PASS  antenna      1 of 1 items passed, 53 s
    PASS  electrical   19 of 19 items passed, 114 s
    OPEN  slack        28 of 36 items passed, 114 s
    PASS  clocks       16 of 16 items passed, 221 s
    PASS  routing      6 of 6 items passed, 311 s
    PASS  lvs          11 of 11 items passed, 505 s
    PASS  drc          3 of 3 items passed, 1998 s
    SIGNOFF PARTIAL tse3 (not signed off): 7 passed; open: slack; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, power, ir, corners, parasitics, sdc, constrained, exceptions, levels, goals, faults, record

The ECO on dual-3's route
-------------------------

Nine copies of ``dual-3``'s ``tse3`` build at its route ran ``make eco`` with the ECO's settings
changed in the copy only, at 4 or 6 threads. None came through, and the flow was not changed:

- ``eco3-a``: the incremental route open, ``-skip_buffer_removal``: ``RSZ-0074``, "Failed to build
  tree from global routes for pin u_tse.u_apb.held_address[10]/Q ... found route to 1 pins,
  expected 6" (twice);
- ``eco3-b``: the incremental route open, the rebuffer chains removed before the repair:
  ``GRT-0703``, as in ``pass3-2``;
- ``eco3-c``: repair before the incremental route (``TSE_ECO_REPAIR = before_route``): signal 11
  in ``rsz::Resizer::makeBufferedNetGroute``, from the buffer-removal move;
- ``eco3-d``: the same with ``-skip_buffer_removal``: signal 11 in
  ``grt::GRouteDbCbk::instItermsDirty`` from ``odb::dbInst::swapMaster``;
- ``eco3-e``: ``eco3-c`` with every net's route guides cleared first: signal 11 in
  ``grt::GlobalRouter::getPinGridPositions``.
- ``eco3-f``: the committed ECO with the diodes of nets over the fanout limit kept (the ECO
  otherwise removes 108 of them first): ``GRT-0703`` at the first move of the repair.
- ``eco3-g``: the committed ECO with a full global route of the block run in its session before
  the incremental route opens (50 seconds): ``repair_design`` then ran, and the first setup move
  crashed the tool as in ``dual-3`` (signal 11 in ``stitchTrees``, from the buffer-removal move);
- ``eco3-h``: ``eco3-g`` with ``-skip_buffer_removal``: ``RSZ-0074`` on ``u_tse.held_address[10]``
  again, "found route to 1 pins, expected 6".
- ``eco3-i``: ``eco3-h`` with that net set dont-touch: ``RSZ-0074`` on another net (``_061406_``,
  "found route to 1 pins, expected 2"), so the fault is not that net's own.

In each the repair stopped at its first move, so the cause lies in the global router's state on
this database rather than in a move; ``tse``'s ECO, with the same script on its own route, runs.
The net of ``eco3-a`` and ``eco3-h`` ends scan chain 7: its driver ``u_apb.held_address[10]``
and its five loads stand within 16 um of each other in the register box, and its sixth pin, the
buffer of ``scan_out[7]``, 1,030 um east at the port. A fresh global route cures ``GRT-0703``
(``eco3-g``) but not ``RSZ-0074`` on that net. The diodes that the ECO removes are not the cause (``eco3-f``), nor the antenna rounds after
routing, which ``pass3-2`` did not run and which met ``GRT-0703`` as well. What is left open:
find why the global router's routes of the routed ``tse3`` reach only some of a net's pins, and
take the rebuffer chain
out of the tree's repair without the 242 failing endpoints of ``cts3-e``.
