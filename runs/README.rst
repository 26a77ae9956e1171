Runs
====

One row a run of the flow that decided something. Timing is the flow's own report at the slow
corner in ``func`` (5% OCV and uncertainty in), before extraction; overflow is the global router's
total over Metal2 to Metal5. Area is the standard-cell area of the stage. The records beside this
table give cause and fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-count
     - synthesis at 3 and 2 tones
     - 
     - 
     - 
     - 
     - 
     - 49,755 and 32,943 logic cells
     - synthesis_count.rst
   * - place-1
     - clock tree
     - -1.52
     - -206.35
     - not read
     - not run
     - not run
     - not read
     - place_timing.rst
   * - place-2
     - clock tree
     - -0.29 placed, -0.49 after the tree
     - -3.84
     - not read
     - not run
     - not run
     - not read
     - place_timing.rst
   * - grt-1
     - global route
     - 0.00 placed, -0.53 after the tree
     - 
     - not read
     - 13,068
     - not run
     - not read
     - global_route.rst
   * - grt-2
     - global route
     - +0.009 after the tree and at global route (-0.093 placed)
     - 0.00
     - +0.050 at the fast corner
     - 733
     - not run
     - 703,768 um2, 60.4% over the L
     - global_route.rst
   * - grt-3
     - global route
     - -0.491 after the tree, -0.553 at global route
     - -5.88
     - +0.050 at the fast corner
     - 2, none in the channels
     - not run
     - 710,791 um2, 60.8% over the L
     - bay_placement.rst
   * - grt-4
     - global route, antenna repair
     - -0.165 after the tree, -0.651 at global route
     - -1.93
     - +0.050 at the fast corner
     - 0
     - not run
     - 710,187 um2, 60.8% over the L
     - bay_placement.rst
   * - grt-5
     - global route
     - -0.100 after the tree
     - 
     - +0.050 at the fast corner
     - 5
     - not run
     - not read
     - bay_placement.rst
   * - route-1
     - sign-off, from ``grt-4``
     - -1.396 (sign-off)
     - -32.5 func
     - +0.013 (sign-off)
     - 0
     - NW.b1, 343 markers
     - 710,497 um2
     - route-1.rst
   * - route-2
     - sign-off
     - -0.396 (sign-off); +0.004 after the tree
     - 
     - -0.012 (sign-off)
     - 0
     - clean
     - 711,355 um2, 60.9% over the L
     - route-2.rst
   * - route-3
     - ``route-2`` after the timing ECO, sign-off
     - -0.058 (sign-off), +0.263 by the flow's extraction
     - -0.058
     - met (sign-off)
     - 0
     - see README
     - 713,183 um2, 61.0% over the L
     - route-2.rst
   * - route-4
     - ``route-2`` after the ECO as committed, sign-off
     - -0.227 (sign-off), +0.195 by the flow's extraction
     - -0.335
     - +0.042 (sign-off)
     - 0
     - clean (DRC, LVS, routing rules)
     - 713,957 um2, 61.0% over the L
     - route-2.rst
   * - route-5
     - first from scratch on sign-off's parasitics, ECO, sign-off
     - +0.085 (sign-off), flow equal to 0 ps
     - 0.00
     - +0.014 (sign-off)
     - 0
     - clean (DRC, LVS, routing rules)
     - 726,500 um2, 54.2% over the L before buffers
     - route-5.rst, eco_incremental.rst
   * - release-1
     - ``make signoff`` from a clean checkout of ``2d5b3e2``
     - -0.128 on 1 endpoint (sign-off)
     - -0.128
     - +0.035 (sign-off)
     - 0
     - clean
     - 726,272 um2
     - closing.rst
   * - release-2
     - ``make signoff`` from a clean checkout of ``eddfb3f``, ECO at 0.4 ns
     - +0.082 (sign-off)
     - 0.00
     - +0.034 (sign-off)
     - 0
     - clean
     - 726,252 um2
     - closing.rst
   * - eco-incremental-2
     - ``make signoff`` of ``c99eb8a`` from release-2's routed database before the ECO, incremental ECO
     - +0.226 (sign-off), flow equal
     - 0.00
     - +0.040 (sign-off)
     - 0
     - clean
     - 725,657 um2
     - eco_incremental.rst
   * - release-3
     - ``make signoff`` from a clean checkout of ``03cf2a4``, SIGNOFF PASS
     - +0.226 (sign-off), flow equal to 0 ps
     - 0.00
     - +0.040 (sign-off)
     - 0
     - clean
     - 725,657 um2
     - closing.rst
   * - release-4
     - ``make signoff`` from a clean checkout of ``42b7a25`` (release 1.0), SIGNOFF PASS
     - +0.226 (sign-off), equal to release-3
     - 0.00
     - +0.040 (sign-off)
     - 0
     - clean
     - 725,657 um2
     - closing.rst
   * - release-5
     - ``make signoff`` from a clean checkout of ``28f11fa``, new hand-off views, SIGNOFF PASS
     - +0.226 (sign-off), equal to release-3
     - 0.00
     - +0.040 (sign-off)
     - 0
     - clean
     - 725,657 um2
     - closing.rst
   * - release-6
     - ``make signoff`` from a clean checkout of ``e79ab43`` (release 1.0.1), SIGNOFF PASS
     - +0.226 (sign-off), equal to release-5
     - 0.00
     - +0.040 (sign-off)
     - 0
     - clean
     - 725,657 um2
     - closing.rst
   * - dual-1 (``tse``)
     - ``make signoff`` of both blocks from a clean checkout of ``13020bb``, SIGNOFF PASS; the
       DEF, netlist, views and sign-off figures of release 1.0.1, GDS with the same shapes
     - +0.226 (sign-off), equal to release-6
     - 0.00
     - +0.040 (sign-off)
     - 0
     - clean
     - 725,657 um2
     - tse3_pass.rst
   * - dual-2 (``tse``)
     - ``make signoff`` of both blocks from a clean checkout of ``966d8eb``, SIGNOFF PASS; the
       DEF, netlist, views and sign-off figures of release 1.0.1, GDS with the same shapes
     - +0.226 (sign-off), equal to release-6
     - 0.00
     - +0.040 (sign-off)
     - 0
     - clean
     - 725,657 um2
     - tse3_pass.rst
   * - dual-3 (``tse``)
     - ``make signoff`` of both blocks from a clean checkout of ``3b025b5``, SIGNOFF PASS; the
       DEF, netlist, views and sign-off figures of release 1.0.1, GDS with the same shapes
     - +0.226 (sign-off), equal to release-6
     - 0.00
     - +0.040 (sign-off)
     - 0
     - clean
     - 725,657 um2
     - tse3_pass.rst
   * - dual-4 (``tse``)
     - ``make signoff`` from a clean checkout of ``5a75fe9`` (the RTL of ``233a629``), 135 minutes with ``tse3``: routed, ECO, GDS, views; 28 sign-off checks pass, ``rebuilt`` failed on the earlier views
     - +0.425 (sign-off)
     - 0.00
     - +0.044 (sign-off)
     - 0
     - clean
     - 718,738 um2
     - rtl_repair.rst
   * - signoff-4 (``tse``)
     - ``make signoff`` of ``ec52d31`` in the build folder of ``dual-4``, with its views committed: no layout stage rebuilt; SIGNOFF PASS, 29 passed, own checks 10 of 10, the figures and views of ``dual-4``
     - +0.425 (sign-off)
     - 0.00
     - +0.044 (sign-off)
     - 0
     - clean
     - 718,738 um2
     - rtl_repair.rst
   * - release-7 (``tse``)
     - ``make signoff`` from a clean checkout of ``ec52d31`` (release 1.0.2), with ``tse3`` beside it: SIGNOFF PASS, 29 passed, own checks 10 of 10; final DEF and netlist the same bytes as ``dual-4``'s, and the recorded figures equal
     - +0.425 (sign-off)
     - 0.00
     - +0.044 (sign-off)
     - 0
     - clean
     - 718,738 um2
     - rtl_repair.rst
   * - d5 (``tse``)
     - ``make signoff`` from a clean checkout of ``dd31c11``, the SRAMs' antenna diodes added, beside ``tse3``: routed, ECO, GDS, views, own checks 10 of 11 (the strict antenna check failed: 2 gates on tone 0's queue ``A_ADDR[0]``, Metal2 228.55); SIGNOFF FAIL, 27 passed, failed drc (one M2.b) and rebuilt (the committed views are ``dual-4``'s)
     - +0.325 (sign-off)
     - 0.00
     - +0.042 (sign-off)
     - 0
     - 0 (router); 1 M2.b (sign-off DRC); LVS clean
     - 721,442 um2
     - antenna_strict.rst
   * - x2 (``tse``)
     - the ECO, fill and GDS again on ``d5``'s routed database, at ``e41e39f`` (the router's antenna model for the SRAMs' own metal in the ECO): 4 nets found and given diodes, 0 antenna violations left; strict check 0 gates; views, own checks and sign-off not run
     - +0.325 (ECO report)
     - 
     - +0.042 at the fast corner (ECO report)
     - 0
     - 0 (router); sign-off DRC not run
     - 
     - antenna_strict.rst
   * - d6 (``tse``)
     - ``make signoff`` from a clean checkout of ``7cf87e4`` with the ECO script of ``4802754``, beside ``tse3``: diodes and the router's model from the start, routed, ECO (3 antenna nets taken), GDS, views, own checks 11 of 11 (strict antenna check: no gate); SIGNOFF FAIL, 27 passed, failed drc (nothing failed under the pending row ``tse:drc``) and rebuilt (the committed views were ``dual-4``'s)
     - +0.380 (sign-off)
     - 0.00
     - +0.036 (sign-off)
     - 0
     - 0 (router); clean (sign-off DRC, LVS)
     - 721,550 um2
     - antenna_strict.rst
   * - s6 (``tse``)
     - ``signoff run signoff/tse.toml --record`` in ``d6``'s checkout and build folder, with ``d6``'s views and without the row ``tse:drc`` (``9c8d4e7``), 41 minutes: SIGNOFF PASS, 29 passed
     - +0.380 (sign-off)
     - 0.00
     - +0.036 (sign-off)
     - 0
     - clean (862 rules), LVS clean
     - 721,550 um2
     - antenna_strict.rst
   * - ci-9
     - ``.ci/run`` on a clean clone of ``e41e39f`` with an empty HOME, ``CI_CORES=3`` beside two layout runs, both blocks 5 of 5 (the strict antenna check's cases in), 37.3 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - antenna_strict.rst
   * - ci-8
     - ``.ci/run`` on a clean clone of ``9aa6973`` with an empty HOME, both blocks 4 of 4, 16.1 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - rtl_repair.rst
   * - ci-7
     - ``.ci/run`` on a clean clone of ``6a0a6bf`` with an empty HOME, both blocks 4 of 4, 15.5 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - rtl_repair.rst
   * - ci-6
     - ``.ci/run`` on a clean clone of ``f730dae`` with an empty HOME, both blocks 4 of 4, 17.3 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - tse3_pass.rst
   * - ci-5
     - ``.ci/run`` on a clean clone of ``8f77341`` with an empty HOME, both blocks 4 of 4, 17.0 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - tse3_pass.rst
   * - ci-4
     - ``.ci/run`` on a clean clone of ``8d4ecd9`` with an empty HOME, both blocks 4 of 4, 18.7 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - tse3_pass.rst
   * - ci-3
     - ``.ci/run`` on a clean clone of ``698307b`` with an empty HOME, both blocks 4 of 4, 18.5 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - tse3_pass.rst
   * - ci-1
     - placement, from a clean copy
     - 
     - 
     - 
     - 
     - 
     - 598,531 um2 with scan; 54.0% over the L
     - ci_placement.rst

The loop report before routing is in loop_report_cts.rst (all 20 loops positive, estimated
parasitics, on the database after the tree of ``grt-1``).

The loop report of the signed-off block (``dual-4``) is in ``handoff/tse_loops.txt``, the project's
own checks on it in ``own_checks.txt`` and the sign-off lines of ``signoff-4`` and ``release-7``,
with every note, in ``signoff_signoff-4_tse.txt`` and ``signoff_release-7_tse.txt`` (``tse3``'s in
the files of the same names ending ``_tse3``). The records of the earlier releases keep their own excerpts
(``signoff_release-5.txt``, ``signoff_release-3.txt``, ``correlation_release-3.txt``).

Three-tone derivative
---------------------

Runs of ``tse3``, in ``build/tse3`` and its copies. Timing is the flow's report at the slow
corner in ``func`` (ideal clocks before the tree); the placement runs are recorded in
tse3_placement.rst.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - place3-a
     - placement, ``tse``'s flow
     - -5.684
     - -929.29
     - -0.253
     - not run
     - not run
     - 1,015,551 um2
     - tse3_placement.rst
   * - place3-e
     - placement with slices, presum and repair
     - -1.789
     - -159.54
     - -0.198
     - not run
     - not run
     - 1,060,308 um2
     - tse3_placement.rst
   * - place3-h
     - placement, start flags and end flag
     - -1.217
     - -105.00
     - -0.208
     - not run
     - not run
     - 1,067,588 um2
     - tse3_placement.rst
   * - place3-k
     - placement, stream box above the bays
     - -0.988
     - -55.29
     - -0.205
     - not run
     - not run
     - 1,072,964 um2
     - tse3_placement.rst
   * - place3-m
     - placement, logic with its sinks
     - -0.564
     - -48.46
     - -0.221
     - not run
     - not run
     - 1,064,628 um2
     - tse3_placement.rst
   * - dual-1 (``tse3``)
     - global route; detailed route stopped at 5,691 violations
     - -1.142 at global route
     - -87.62
     - +0.048 at the fast corner
     - 0
     - 5,691 (router, iteration 3, stopped)
     - not read
     - tse3_pass.rst
   * - place3-n
     - placement, repair on sign-off's RC scale
     - -0.230
     - -3.05
     - -0.221
     - not run
     - not run
     - 1,066,985 um2
     - tse3_placement.rst
   * - dual-2 (``tse3``)
     - global route; detailed route stopped at 1,577 violations
     - -0.940 at global route, -0.37 after the tree
     - -71.64
     - -0.257 at the fast corner
     - 0
     - 1,577 (router, iteration 9, stopped)
     - 1,158,888 um2 at global route
     - tse3_pass.rst
   * - pass3-2
     - ``dual-2``'s global route taken on: bounded detailed route, no ECO, GDS, views, own checks and the whole sign-off
     - -6.517 (sign-off)
     - -976.2 (sign-off, 428 endpoints)
     - -0.021 (sign-off)
     - 0
     - 2,685 (router); 462 (sign-off DRC)
     - 1,158,888 um2
     - tse3_pass.rst
   * - grt3-a
     - ``dual-2``'s tree, global route with Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15
     - not timed
     - not timed
     - not timed
     - 2,273
     - not run
     - not read
     - tse3_pass.rst
   * - place3-b
     - placement, register box of 32 rows at 0.35, slices as before; output ports' logic moved
     - -3.372
     - -1827.65
     - -0.230
     - not run
     - not run
     - 1,065,160 um2
     - tse3_pass.rst
   * - place3-c
     - placement, every region one rectangle, register box in the east slice; output ports' logic moved
     - -3.307
     - -1016.85
     - -0.231
     - 0 (global route, 78 s)
     - not run
     - 1,064,554 um2
     - tse3_pass.rst
   * - route3-c
     - ``place3-c`` routed in detail, no bound, no antenna repair
     - not timed
     - not timed
     - not timed
     - 0
     - 0 (router, iteration 11, 32 minutes)
     - not read
     - tse3_pass.rst
   * - place3-d
     - placement, register box in the middle slice; output ports' logic moved
     - -3.184
     - -1420.92
     - -0.225
     - not run
     - not run
     - 1,062,070 um2
     - tse3_pass.rst
   * - place3-e
     - placement, register box in the middle slice, ports as in ``ca4f581``; tree; global route
     - -0.215 placed; -1.940 at global route
     - -1.33 placed; -2.28 at global route
     - -0.225 placed; +0.050 at global route
     - 0 (global route, 49 s)
     - not run
     - 1,062,992 um2 placed; 1,153,478 um2 at global route
     - tse3_pass.rst
   * - cts3-e
     - ``place3-e`` with the tree's rebuffer chains removed; global route
     - -0.669 at global route
     - -46.58
     - -0.087 at the fast corner
     - 0
     - not run
     - not read
     - tse3_pass.rst
   * - dual-3 (``tse3``)
     - ``make signoff`` from a clean checkout of ``3b025b5``: routed clean to GDS, ECO stopped (tool crash), views, own checks 10 of 10, the whole sign-off; misses only in slack
     - -0.215 placed; -2.055 (sign-off), 98 endpoints
     - -15.7 (sign-off)
     - -0.090 (sign-off, slow); -0.078 at the fast corner, 55 endpoints
     - 0
     - 0 (router); clean (sign-off DRC, LVS, antenna)
     - 1,154,810 um2
     - tse3_pass.rst
   * - eco3-a to eco3-i
     - nine ECO variants on copies of ``dual-3``'s ``tse3`` route; each stopped at its first repair move (GRT-0703, RSZ-0074 or signal 11)
     - not reached
     - not reached
     - not reached
     - 
     - not run
     - not read
     - tse3_pass.rst
   * - dual-4 (``tse3``)
     - ``make signoff`` from a clean checkout of ``5a75fe9``: routed clean, ECO stopped (GRT-0703), GDS, views, the whole sign-off; misses in slack, antenna (2 nets) and slew (2 pins)
     - -0.625 placed; -0.413 (sign-off), 121 endpoints
     - -15.6 (sign-off)
     - -0.020 at the fast corner (sign-off), 3 endpoints
     - 0
     - 0 (router); clean (sign-off DRC, LVS); 2 antenna nets
     - 1,144,890 um2
     - rtl_repair.rst
   * - signoff-4 (``tse3``)
     - ``make signoff`` of ``ec52d31`` in the build folder of ``dual-4``: no layout stage rebuilt; SIGNOFF OPEN, 26 passed, open antenna, slack and electrical under their pending rows, own checks 10 of 10, the figures and views of ``dual-4``
     - -0.413 (sign-off)
     - -15.6 (sign-off)
     - -0.020 (sign-off)
     - 0
     - as dual-4
     - 1,144,890 um2
     - rtl_repair.rst
   * - release-7 (``tse3``)
     - ``make signoff`` from a clean checkout of ``ec52d31``, beside ``tse``, 154 minutes: the final DEF of ``dual-4`` byte for byte, ECO stopped (GRT-0703), SIGNOFF OPEN, 26 passed, open antenna, slack and electrical under their pending rows, own checks 10 of 10; recorded figures equal
     - -0.413 (sign-off)
     - -15.6 (sign-off)
     - -0.020 (sign-off)
     - 0
     - as dual-4
     - 1,144,890 um2
     - rtl_repair.rst
