Hand-off views
==============

``make views`` writes the block's views from the routed database, one OpenROAD session a corner
(``flow/views.tcl``). Each Liberty view is written by ``write_timing_model`` from the block with
sign-off's parasitics for its corner: the extracted SPEF with its capacitance scaled by 1.12 at
the slow corner and by 0.88 at the fast one, and unscaled at the typical one. The views are timed
from the block's own pins, without the constraints' driving cells, and without OCV, which
``write_timing_model`` sets aside. The abstract LEF is written in the slow session by
``write_abstract_lef`` and then cut back to the L.

Two scripts check the views against the block. Both fail on any miss and on anything they cannot
read, and neither judges the block itself.

Liberty views
-------------

``scripts/liberty_check.py`` runs ``scripts/liberty_check.tcl`` in one OpenROAD session a corner.
The session reads the routed database with the corner's libraries and the functional constraints
(driving cells removed, as in the views), makes the corner's copy of the SPEF with
``tse_corner_spefs`` from ``flow/parasitics.tcl``, and times the block with its propagated clocks
and no source latency. For each chosen port it finds:

- at an input, for each edge, the data delay from the port to every capture register, less that
  register's clock latency, plus its setup, the worst over the registers of each clock;
- at an output, for each edge, the arrival at the port from the launching clock edge, with the
  constraints' load on the port;
- for each clock, the earliest and latest rising edge at any register or macro clock pin.

The driver reads the same figures from each view (``setup_rising``, ``rising_edge`` and the clock
tree paths) and fails where a view and the block differ by more than 10 ps. A clock-to-output
table is read at the constraints' load plus the pin's own capacitance, as a reading STA adds it.
The tolerance is small against the 215 ps setup uncertainty of ``clk``, and views written with the
same parasitics and constraints are reproduced to 1 ps (table below). The block is timed without derates, as the views are
written, and with the constraints' 5% OCV for the margin that the views do not carry.

The table below is the driver's output for views written by ``flow/views.tcl`` from
the ``route-4`` database. Each cell holds the later of the rising and falling edge in ns, the larger
difference in ps, and the block's figure with OCV in ns.

================ ============== ===== ========= ======= ====== ========= ======= ====== ========= ======= ======
port             check          clock slow view diff ps OCV    typ view  diff ps OCV    fast view diff ps OCV
================ ============== ===== ========= ======= ====== ========= ======= ====== ========= ======= ======
s_axis_tdata[0]  setup          clk       0.106     0.0  0.266    -0.003     0.0  0.094    -0.070     0.0 -0.007
s_axis_tdata[63] setup          clk       0.309     0.0  0.476     0.139     0.0  0.242     0.048     0.0  0.115
s_axis_tvalid    setup          clk       0.953    -0.0  1.153     0.543     0.0  0.666     0.293    -0.0  0.373
s_axis_tlast     setup          clk      -0.056     0.0  0.090    -0.098     0.0 -0.009    -0.123     0.0 -0.065
s_axis_tdest[1]  setup          clk      -0.081     0.0  0.066    -0.111    -0.0 -0.022    -0.131     0.0 -0.073
trig[0]          setup          clk      -0.803     0.0 -0.707    -0.544     0.0 -0.484    -0.396     0.0 -0.356
trig[1]          setup          clk      -0.531     0.0 -0.415    -0.337     0.0 -0.265    -0.245     0.0 -0.196
paddr[2]         setup          pclk      0.786     0.0  0.871     0.423     0.0  0.474     0.206     0.0  0.239
psel             setup          pclk      2.668     0.0  2.852     1.514     0.0  1.621     0.901     0.0  0.969
penable          setup          pclk      1.682     0.0  1.812     1.023    -0.0  1.103     0.627     0.0  0.679
pwrite           setup          pclk      1.218     0.0  1.327     0.659     0.0  0.723     0.342    -0.0  0.382
pwdata[31]       setup          pclk      0.003     0.0  0.050    -0.006     0.0  0.025    -0.025     0.0 -0.004
pstrb[0]         setup          pclk      0.712     0.0  0.797     0.396     0.0  0.448     0.207     0.0  0.240
dac_data[0]      output         clk       2.342    -0.6  2.459     1.452    -0.6  1.525     0.967    -0.8  1.016
dac_data[15]     output         clk       2.343    -0.6  2.461     1.453    -0.3  1.526     0.966    -0.4  1.015
dac_data[16]     output         clk       2.266    -0.5  2.379     1.407    -0.5  1.478     0.942    -0.2  0.989
dac_data[31]     output         clk       2.422     0.1  2.544     1.498    -0.4  1.573     0.995    -0.3  1.045
s_axis_tready    output         clk       2.282    -0.5  2.397     1.418    -0.3  1.489     0.944    -0.3  0.991
pready           output         pclk      1.318    -0.6  1.385     0.825    -0.5  0.867     0.549    -0.4  0.577
pslverr          output         pclk      1.409    -0.3  1.480     0.874    -0.6  0.919     0.577    -0.4  0.606
prdata[0]        output         pclk      1.222    -0.2  1.283     0.769    -0.3  0.808     0.518    -0.4  0.544
prdata[31]       output         pclk      1.256    -0.4  1.319     0.790    -0.5  0.830     0.529    -0.6  0.556
irq              output         pclk      1.215    -0.8  1.276     0.762    -0.8  0.800     0.511    -1.0  0.537
clk              insertion min  clk       0.451     0.0      -     0.289     0.0      -     0.203     0.0      -
clk              insertion max  clk       1.809     0.0      -     1.124     0.0      -     0.757     0.0      -
pclk             insertion min  pclk      0.608     0.0      -     0.390     0.0      -     0.270     0.0      -
pclk             insertion max  pclk      0.679     0.0      -     0.433     0.0      -     0.298    -0.0      -
================ ============== ===== ========= ======= ====== ========= ======= ====== ========= ======= ======

The views committed in ``handoff/`` were written from ``route-4`` before the views were timed with
sign-off's parasitics and without driving cells. Against the block they differ by up to 328 ps
(setup of ``psel`` at the slow corner), 111 ps at the typical corner and 81 ps at the fast one, so
they fail the check and must be written again (``make views handoff``). At the typical corner the
difference comes from the constraints' ``sg13g2_buf_4`` at the clock and data pins, which those
views include (83 ps on the insertion delay of ``clk``, 111 ps on that of ``pclk``). At the slow
and fast corners the unscaled capacitance adds to it.

Each corner's every edge, with the load used, is written to ``liberty_check.txt`` in the work
folder. The check was seen to fail on a typical view in which ``tests/cases/liberty_check/trig_setup.sed``
raised the rising setup of ``trig[0]`` to 0.5 ns (``make liberty-check`` runs this first)::

  port             check          clock typ view  diff ps OCV
  trig[0]          setup          clk       0.500  1043.5 -0.484
  fail: typ: trig[0] setup (rise) differs by 1043.5 ps
  liberty check: FAIL

Abstract
--------

``scripts/check_lef.py`` reads the abstract with the netlist and the outline in
``flow/tse/config.mk``, and checks:

- ``CLASS BLOCK``, a ``SIZE`` of the bounding box and the L as OVERLAP rectangles that cover the L
  exactly and nothing of the notch;
- every port of the netlist has one pin of its direction, a single rectangle on Metal4 at the edge
  of its group (table in doc/integration.rst), in order from west to east within its group and
  after the group before it, with ``clk`` nearest the notch's inner corner;
- ``VDD`` and ``VSS`` pins of their use, only north-south TopMetal1 straps of the grid's width,
  inside the L, each crossed at least once by a chip TopMetal2 strap of its own net (pairs every
  150 um, VDD at 37.5 um and VSS at 112.5 um, as in ``signoff/tse.toml``);
- obstructions on Metal1 to TopMetal1 that cover the L inside its core margins and nothing of the
  notch, and no obstruction or pin on TopVia2 or TopMetal2.

Its output on the abstract that ``flow/views.tcl`` writes from ``route-4``::

  lef build/tse/views/tse.lef
  outline 1337.28 x 1632.96 um, notch x 668.64 to 1337.28, y 0.0 to 816.48
  outline on OVERLAP: 2 rectangles, 1637794 of 1637794 um2 of the L, 0 um2 in the notch

  group                  side   layer    pins  x from um   x to um  order
  stream                 north  Metal4     69      14.25    624.15  s_axis_tdata[0] to s_axis_tvalid
  triggers               north  Metal4      2     643.53    673.59  trig[0] to trig[1]
  APB                    north  Metal4     89     691.05   1174.71  irq to pwrite
  resets, pclk, test     north  Metal4     21    1180.65   1323.99  pclk to test_mode
  clock                  notch  Metal4      1     670.41    670.71  clk to clk
  sample bus             notch  Metal4     32     679.05    828.15  dac_data[0] to dac_data[31]
  note: 214 of 214 signal pins carry no antenna area, so the chip's antenna check cannot judge the nets that cross the edge (not judged here)

  net  use     straps in arm in bar width um chip crossings
  VDD  POWER       19     10      9     6.00            155
  VSS  GROUND      15      6      9     6.00            120
  VDD strap centres, x um: 41.34 104.05 159.46 226.87 289.58 372.90 435.61 491.02 558.43 621.14 675.80 751.40 827.00 902.60 978.20 1053.80 1129.40 1205.00 1280.60
  VSS strap centres, x um: 72.69 171.46 258.23 404.25 503.02 589.79 665.80 741.40 817.00 892.60 968.20 1043.80 1119.40 1195.00 1270.60

  layer      rects L inside margins in notch um2
  Metal1         2           100.0%            0
  Metal2         2           100.0%            0
  Metal3         2           100.0%            0
  Metal4         2           100.0%            0
  Metal5         2           100.0%            0
  TopMetal1      2           100.0%            0

  lef check: PASS

The abstract committed in ``handoff/`` fails: it has no OVERLAP shapes, and each of its obstructions
is the bounding box, 545,931 um2 of it in the notch. ``write_abstract_lef`` writes the bounding box
whatever the outline, so ``flow/views.tcl`` now cuts the obstructions back to the L and adds it on
the OVERLAP layer. OpenROAD reads the result with no warning. Three edits under
``tests/cases/lef_check/`` were each seen to fail (``make lef-check`` runs them first): the OVERLAP shapes removed, ``dac_data[5]``
moved to the west edge, and an obstruction added on TopMetal2.

The check does not judge antenna areas, which the abstract does not carry, nor whether a chip grid
can connect through the TopMetal1 obstruction that covers the supply straps.
