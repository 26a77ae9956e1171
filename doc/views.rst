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
same parasitics and constraints are reproduced to 2 ps (table below). The block is timed without derates, as the views are
written, and with the constraints' 5% OCV for the margin that the views do not carry.

The table below is the driver's output for the views of ``release-1``, the block built by
``make signoff`` from a clean checkout of commit ``2d5b3e2``. The views committed in ``handoff/``
are those of ``release-2``, whose Liberty and LEF checks also passed in its own ``make signoff``. Each cell holds the later of the rising and falling edge in ns, the
larger difference in ps, and the block's figure with OCV in ns.

================ ============== ===== ========= ======= ====== ========= ======= ====== ========= ======= ======
port             check          clock slow view diff ps OCV    typ view  diff ps OCV    fast view diff ps OCV
================ ============== ===== ========= ======= ====== ========= ======= ====== ========= ======= ======
s_axis_tdata[0]  setup          clk      -0.765     0.0 -0.568    -0.541     0.0 -0.421    -0.423     0.0 -0.345
s_axis_tdata[63] setup          clk      -0.360     0.0 -0.146    -0.272     0.0 -0.140    -0.220     0.0 -0.133
s_axis_tvalid    setup          clk       0.017     0.0  0.249    -0.040     0.0  0.103    -0.089     0.0  0.004
s_axis_tlast     setup          clk      -0.179     0.0  0.031    -0.181     0.0 -0.052    -0.173     0.0 -0.088
s_axis_tdest[1]  setup          clk      -0.423     0.0 -0.211    -0.317    -0.0 -0.187    -0.254     0.0 -0.169
trig[0]          setup          clk      -1.109     0.0 -0.927    -0.736     0.0 -0.624    -0.523     0.0 -0.449
trig[1]          setup          clk      -1.395     0.0 -1.239    -0.873     0.0 -0.775    -0.599     0.0 -0.533
paddr[2]         setup          pclk      0.086     0.0  0.182     0.034     0.0  0.091    -0.008     0.0  0.029
psel             setup          pclk      2.645     0.0  2.866     1.511     0.0  1.642     0.930     0.0  1.013
penable          setup          pclk      1.185     0.0  1.333     0.717    -0.0  0.807     0.441     0.0  0.498
pwrite           setup          pclk      1.216     0.0  1.365     0.643     0.0  0.730     0.327     0.0  0.379
pwdata[31]       setup          pclk     -0.401     0.0 -0.332    -0.234     0.0 -0.191    -0.155     0.0 -0.127
pstrb[0]         setup          pclk      0.292    -0.0  0.399     0.143     0.0  0.207     0.049     0.0  0.089
dac_data[0]      output         clk       3.152    -0.1  3.310     1.955    -0.3  2.053     1.301    -0.3  1.367
dac_data[15]     output         clk       3.132    -0.3  3.289     1.945    -0.6  2.043     1.295    -0.5  1.360
dac_data[16]     output         clk       3.280    -0.3  3.445     2.029    -0.5  2.131     1.344    -0.3  1.412
dac_data[31]     output         clk       3.146    -0.8  3.304     1.953    -0.6  2.051     1.301    -0.5  1.366
s_axis_tready    output         clk       3.096    -0.3  3.251     1.926    -0.4  2.023     1.282    -0.4  1.346
pready           output         pclk      1.736    -0.6  1.823     1.065    -0.4  1.118     0.689    -0.4  0.723
pslverr          output         pclk      1.858    -1.6  1.952     1.133    -1.7  1.191     0.727    -1.5  0.765
prdata[0]        output         pclk      1.646    -0.5  1.729     1.012    -0.3  1.063     0.658    -0.4  0.692
prdata[31]       output         pclk      1.768    -0.3  1.857     1.083    -0.6  1.137     0.700    -0.4  0.735
irq              output         pclk      1.762    -0.4  1.851     1.076    -0.5  1.130     0.693    -0.4  0.729
clk              insertion min  clk       0.747     0.0      -     0.472     0.0      -     0.318     0.0      -
clk              insertion max  clk       2.655     0.0      -     1.655     0.0      -     1.112     0.0      -
pclk             insertion min  pclk      1.057     0.0      -     0.648     0.0      -     0.422     0.0      -
pclk             insertion max  pclk      1.107     0.0      -     0.678     0.0      -     0.440     0.0      -
================ ============== ===== ========= ======= ====== ========= ======= ====== ========= ======= ======

Every figure of the views lies within 1.7 ps of the block's (clock-to-output of ``pslverr``), and
the insertion delays agree to the 0.1 ps that the table prints.

Each corner's every edge, with the load used, is written to ``liberty_check.txt`` in the work
folder. The check was seen to fail on a typical view in which ``tests/cases/liberty_check/trig_setup.sed``
raised the rising setup of ``trig[0]`` to 0.5 ns (``make liberty-check`` runs this first). On
``release-1`` it reports::

  port             check          clock typ view  diff ps OCV
  trig[0]          setup          clk       0.500  1236.3 -0.624
  fail: typ: trig[0] setup (rise) differs by 1236.3 ps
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

Its output on the abstract of ``release-1``, which is the one in ``handoff/``::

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

``write_abstract_lef`` writes every obstruction as the bounding box whatever the outline, which
would put 545,931 um2 of each in the notch, so ``flow/views.tcl`` cuts the obstructions back to the
L and adds it on the OVERLAP layer. OpenROAD reads the result with no warning. Three edits under
``tests/cases/lef_check/`` were each seen to fail on the abstract of ``release-1``
(``make lef-check`` runs them first): the OVERLAP shapes removed, ``dac_data[5]`` moved to the
west edge, and an obstruction added on TopMetal2.

The check does not judge antenna areas, which the abstract does not carry, nor whether a chip grid
can connect through the TopMetal1 obstruction that covers the supply straps.
