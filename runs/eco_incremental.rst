Incremental ECO
===============

The ECO in the chain (``flow/eco.tcl``) repairs with sign-off's parasitics and then routes the
whole block again through the stock stages, which took 41 minutes in ``route-5``. An ECO that
keeps the routing and reroutes only the changed nets (``flow/eco_incremental.tcl``, ``make
eco-incremental``) was tried on ``route-2`` and then on ``route-5``'s routed database before its
ECO. It routes clean now, but it leaves one antenna and one fanout miss that the tool cannot
mend in the same session, so the chain keeps the full reroute.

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
already has 8 loads, so the diode that the one antenna round put on it also takes its driver
over the fanout limit of 8. A second round would split it, but the second call of
``repair_antennas`` in the session crashes the tool:

::

  signal 11 in grt::RepairAntennas::setDiodeLoc -> odb::dbInst::getBBox()

It crashed so after an earlier call followed by ``detailed_route`` and after instances were
removed following legalization (two runs each), and ``-ratio_margin 30`` did not change it.
The script's own count of kept wires is not a measure either: comparing each net's wire length
and shape count, it read 5 nets unchanged and 47,017 rewritten by the router, whose
post-processing appears to rewrite wires whose geometry stays the same.

Not tried: splitting that net by ``insert_buffer`` before routing, the finish stage on the
result, and sign-off's timing and DRC on it.
