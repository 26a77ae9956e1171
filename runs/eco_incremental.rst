Incremental ECO
===============

The chain's former ECO (``flow/eco.tcl``, now ``make eco-reroute``) repairs with sign-off's
parasitics and then routes the whole block again through the stock stages, which took 41 minutes
in ``route-5``. An ECO that keeps the routing and reroutes only the changed nets
(``flow/eco_incremental.tcl``, then ``make eco-incremental``, now ``make eco``) was tried on
``route-2`` and then on ``route-5``'s routed database before its ECO. On route-5 it routed clean
but left one antenna and one fanout miss that the tool could not mend in the same session. With
jumper-only antenna rounds ahead of one diode round (second attempt, below) it ends clean, and it
is the chain's ECO since ``c99eb8a``.

Causes found
------------

DRT-1010 and the Min_Area misses of the first attempts came from extracting in the ECO's own
session. ``extract_parasitics`` rewrites every routed wire into its own order, and the router
then reads a turn with a zero extension, which occurs only at off-grid SRAM and port pins, as a
diagonal:

::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(126.33, 41.3) end=(127.2, 42), layer Metal3 on net net865

With the SRAM and port nets ripped up instead, iteration 0 read 449,304 violations (264,518
Metal3 shorts, 114,302 Metal2 Min_Area). The extraction now runs in a session of its own
(``flow/extract.tcl``), before the repair and again on the database written after it.

Routing then stalled near 1,350 violations, 956 of them Metal1 spacing on clock nets that the ECO
did not touch. Their wires carry the tree's non-default rule (double spacing), and the vias at
their pins break it against neighbouring pins and rails once the router reads them back. The
rule is lifted from nets that keep their wires while the router runs and put back after it.
Existing cells are locked during legalization, and new cells are padded by a site.

Result on route-5
-----------------

======================================  ==============  ==============
Item                                    input           output
======================================  ==============  ==============
setup, slow (ns)                        +0.092          +0.082
hold, fast (ns)                         -0.027          +0.049
slew and capacitance misses             0               0
fanout misses                           0               1
router violations per iteration         517, 320, 296, 1, 0, then 8, 0 after one antenna round
antenna misses left                                     1 (ratio 269 against 200)
run time                                                771 s on 4 threads
======================================  ==============  ==============

The repair added 76 hold buffers and swapped one pin. The net left over the antenna limit
already had 8 loads, so the diode that the one antenna round put on it also took its driver
over the fanout limit of 8. A second round would have split it, but the second call of
``repair_antennas`` in the session crashed the tool:

::

  signal 11 in grt::RepairAntennas::setDiodeLoc -> odb::dbInst::getBBox()

It crashed so after an earlier call followed by ``detailed_route`` and after instances were
removed following legalization (two runs each), and ``-ratio_margin 30`` did not change it.
The script's own count of kept wires is not a measure either: comparing each net's wire length
and shape count, it read 5 nets unchanged and 47,017 rewritten by the router, whose
post-processing appears to rewrite wires whose geometry stays the same.

Not tried then: splitting that net by ``insert_buffer`` before routing, the finish stage on the
result, and sign-off's timing and DRC on it. The second attempt below took the ECO through all
three.

Second attempt: jumper rounds, in the chain
-------------------------------------------

Two changes went into ``flow/eco_incremental.tcl`` (``c99eb8a``). The antenna rounds after the
ECO's routing now repair with jumpers only (``repair_antennas -jumper_only``), which add no load,
and only the last of three rounds may place diodes as well. And the constraints are sourced again
once sign-off's parasitics are read, as the full ECO does, so that the port budgets take
sign-off's clock arrivals. ``make eco`` now runs this script, and ``make signoff`` with it; the
full reroute stays as ``make eco-reroute``, outside the chain.

It was first run by hand, then in the chain (``eco-incremental-2``: ``make signoff`` of ``c99eb8a``
at 4 threads, starting from the routed database before the ECO of ``release-2``, which is the same
file, byte for byte, in release-1 and release-2 and in the run of ``6439526``, at 8 and at 10
threads). The repair found 7 setup endpoints under the 0.4 ns margin and 159 hold endpoints under
0.05 ns: it resized 4 cells, swapped 6 pins and added 173 cells, 44 of them hold buffers, and
removed the 16 diodes of nets over the fanout limit. The router then read:

::

  eco antenna round 0: jumpers only
  [INFO GRT-0012] Found 2 antenna violations.
  eco antenna round 1: jumpers only
  [INFO GRT-0012] Found 2 antenna violations.
  eco antenna round 2: jumpers and diodes
  [INFO GRT-0015] Inserted 1 diodes.
  [INFO ANT-0002] Found 0 net violations.
  eco router: 0 violations, 3 antenna rounds, 0 antenna violations left

The jumper rounds placed no jumper: the two nets kept their violation until the diode round, whose
one diode cleared both. The crash came on the second call of ``repair_antennas`` after a round
that had placed diodes; here only the last call places diodes, so that case was not met again,
and whether the tool would still crash on it was not tried. The net that a diode took over the
fanout limit on route-5 does not occur on this database.

=====================================  ==================  ==================
Item                                   full reroute        incremental
                                       (release-2)         (eco-incremental-2)
=====================================  ==================  ==================
setup, func, slow, sign-off (ns)       +0.082              +0.226
setup, shift, slow, sign-off (ns)      +0.496              +0.479
hold, fast, sign-off (ns)              +0.034              +0.040
worst accumulator loop (ns)            +0.495              +0.399
router violations, antennas, fanout    0, 0, 0             0, 0, 0
cell area (um2)                        726,252             725,657
ECO time                               41 min, 10 threads  21 min, 4 threads
=====================================  ==================  ==================

The flow's own timing after the ECO read +0.226 ns of setup and +0.044 ns of hold; sign-off read
+0.226 and +0.040 ns. Sign-off passed every check of that run but ``rebuilt``, which compared the
views of release-2 that the commit then held; its views were committed in ``03cf2a4``. The
worst accumulator loop fell by 0.10 ns against the full reroute (tone 0's phase accumulator, whose
wires the full reroute had laid anew), and stays above the 0.25 ns at which the loops would need
compacting.

As before, the script's count of kept wires is no measure: it read 5 nets unchanged, 373
rerouted for the edit and 46,898 rewritten by the router, whose post-processing rewrites wires
whose geometry stays the same. Sign-off's DRC, LVS and antenna checks on the GDS are the measure
that counts, and they passed.
