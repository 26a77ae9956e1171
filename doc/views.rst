Hand-off views
==============

``make views`` writes the block's views from the routed database, one OpenROAD session a corner
(``flow/views.tcl``). Each Liberty view is written by ``write_timing_model`` from the block with
sign-off's parasitics for its corner: the extracted SPEF with its capacitance scaled by 1.12 at
the slow corner and by 0.88 at the fast one, and unscaled at the typical one. The views are timed
from the block's own pins, without the constraints' driving cells, and without OCV, which
``write_timing_model`` sets aside. The abstract LEF is written in the slow session by
``write_abstract_lef``, cut back to the L and given its antenna figures and open supply straps.
The netlist ``tse.v`` is written in the same session with the antenna diodes kept and the fill,
tap and decap cells left out, and the constraints of each mode are resolved for each corner by
``flow/views_sdc.tcl``.

Three scripts check the views against the block, and the integration trial places the abstract on
a chip of its own. Each fails on any miss and on anything it cannot read, and none judges the
block itself. All four run in ``make own-checks``.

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

The table below is the driver's output for the views of ``dual-4``, the block built by
``make signoff`` from a clean checkout of commit ``5a75fe9``. These are the views committed in
``handoff/``. Each cell holds the later of the rising and falling edge in ns, the larger
difference in ps, and the block's figure with OCV in ns.

================ ============== ===== ========= ======= ====== ========= ======= ====== ========= ======= ======
port             check          clock slow view diff ps OCV    typ view  diff ps OCV    fast view diff ps OCV
================ ============== ===== ========= ======= ====== ========= ======= ====== ========= ======= ======
s_axis_tdata[0]  setup          clk      -0.129     0.0  0.061    -0.158     0.0 -0.043    -0.177     0.0 -0.103
s_axis_tdata[63] setup          clk      -0.116     0.0  0.074    -0.105     0.0  0.012    -0.092     0.0 -0.014
s_axis_tvalid    setup          clk       0.182     0.0  0.376     0.069     0.0  0.193     0.000     0.0  0.081
s_axis_tlast     setup          clk      -0.240    -0.0 -0.056    -0.176     0.0 -0.062    -0.135     0.0 -0.059
s_axis_tdest[1]  setup          clk      -0.233     0.0 -0.048    -0.180     0.0 -0.067    -0.145     0.0 -0.070
trig[0]          setup          clk      -1.339     0.0 -1.215    -0.875     0.0 -0.798    -0.609     0.0 -0.558
trig[1]          setup          clk      -1.062     0.0 -0.918    -0.667     0.0 -0.578    -0.458     0.0 -0.399
paddr[2]         setup          pclk      0.079     0.0  0.167     0.031    -0.0  0.084    -0.005     0.0  0.029
psel             setup          pclk      2.604     0.0  2.815     1.455     0.0  1.579     0.839     0.0  0.914
penable          setup          pclk      1.238     0.0  1.383     0.741     0.0  0.829     0.453     0.0  0.510
pwrite           setup          pclk      0.843     0.0  0.967     0.447     0.0  0.520     0.222     0.0  0.266
pwdata[31]       setup          pclk      0.394     0.0  0.497     0.203     0.0  0.265     0.095     0.0  0.134
pstrb[0]         setup          pclk      0.614     0.0  0.727     0.322     0.0  0.389     0.150     0.0  0.191
dac_data[0]      output         clk       3.087    -0.2  3.242     1.897    -0.4  1.992     1.242    -0.3  1.304
dac_data[15]     output         clk       2.841    -0.3  2.983     1.756    -0.4  1.845     1.160    -0.3  1.218
dac_data[16]     output         clk       2.843    -0.5  2.986     1.757    -0.5  1.845     1.159    -0.5  1.218
dac_data[31]     output         clk       2.807    -0.9  2.948     1.740    -0.6  1.828     1.153    -0.7  1.212
s_axis_tready    output         clk       2.722    -0.5  2.859     1.694    -0.4  1.780     1.129    -0.3  1.185
pready           output         pclk      1.861    -0.4  1.955     1.135    -0.5  1.192     0.731    -0.4  0.768
pslverr          output         pclk      1.848    -1.1  1.941     1.130    -1.0  1.188     0.726    -1.1  0.763
prdata[0]        output         pclk      1.728    -0.6  1.815     1.063    -0.6  1.117     0.690    -0.5  0.725
prdata[31]       output         pclk      1.714    -1.3  1.801     1.056    -1.5  1.110     0.685    -1.6  0.720
irq              output         pclk      1.560    -0.2  1.638     0.962    -0.3  1.011     0.630    -0.3  0.662
clk              insertion min  clk       0.746     0.0      -     0.470     0.0      -     0.315     0.0      -
clk              insertion max  clk       2.283     0.0      -     1.429     0.0      -     0.960     0.0      -
pclk             insertion min  pclk      0.983     0.0      -     0.605     0.0      -     0.395    -0.0      -
pclk             insertion max  pclk      1.040     0.0      -     0.642     0.0      -     0.421     0.0      -
================ ============== ===== ========= ======= ====== ========= ======= ====== ========= ======= ======

Every figure of the views lies within 1.6 ps of the block's (clock-to-output of ``prdata[31]`` at
the fast corner), and the insertion delays agree to the 0.1 ps that the table prints.

Each corner's every edge, with the load used, is written to ``liberty_check.txt`` in the work
folder. The check was seen to fail on a typical view in which ``tests/cases/liberty_check/trig_setup.sed``
raised the rising setup of ``trig[0]`` to 0.5 ns (``make liberty-check`` runs this first). On
the views of ``dual-4`` it reports::

  port             check          clock typ view  diff ps OCV
  trig[0]          setup          clk       0.500  1375.0 -0.798
  fail: typ: trig[0] setup (rise) differs by 1375.0 ps
  liberty check: FAIL

Constraints
-----------

``constraints/tse_func.sdc`` and ``constraints/tse_shift.sdc`` source the SDC procedures of the
sign-off installation, read the flow variable ``::clock_tree_built`` and find the crossing nets with a
procedure that queries cells, so a plain STA session cannot read them. ``make views`` resolves
them on the routed database instead (``flow/views_sdc.tcl``), in one OpenROAD session for each
mode and corner. The session reads the corner's libraries, the database and the corner's SPEF,
sets ``::clock_tree_built``, sources the mode's constraints and writes them back with OpenSTA's
``write_sdc``. The result holds only values and named objects: the clocks with their uncertainty
and propagation, the derates, case analysis, loads and driving cells, every port delay with its
``-reference_pin``, and the crossing exceptions on the nets that the constraints found. The four
files are ``tse_func_slow.sdc``, ``tse_func_fast.sdc``, ``tse_shift_slow.sdc`` and
``tse_shift_fast.sdc``. They carry no date and no absolute path, and a second run wrote them
again byte for byte. ``write_sdc`` drops comments, so each file's header lists the reasons of its
exceptions in the order of the source, taken from the comment above each exception in
``constraints/``.

The port delays are referred to the register clock pin whose latency is nearest the mean of its
clock's registers, and the procedures of the sign-off installation choose that pin from the
corners loaded in the session.
Sign-off times each corner in a session of its own and so refers the fast corner's budgets to
another pin, as the first table shows for ``dual-4``. Timed at the fast corner with the pins chosen
at the slow corner, the functional constraints gave setup and output setup slacks 17.0 ps away
from sign-off's and a hold slack 4.6 ps smaller (second table), so each corner has a file of its
own, written with that corner's parasitics alone. The second table was made by hand on ``dual-4``
with ``scripts/sdc_check.py``, given ``tse_func_slow.sdc`` as the file of the fast corner.

=====  ======  ================================================================================
Clock  Corner  Reference pin
=====  ======  ================================================================================
clk    slow    ``u_tone[1].u_tone.u_segment.g_buffer[0].g_word[0].word_q[24]$_DFF_P_/CLK``
clk    fast    ``u_tone[0].u_tone.u_segment.g_buffer[1].g_word[6].word_q[39]$_DFF_P_/CLK``
pclk   slow    ``u_apb.prdata[27]$_DFFE_PN0P_/CLK``
pclk   fast    ``u_apb.held_wdata[16]$_DFFE_PP_/CLK``
=====  ======  ================================================================================

============  ==================  =======================  =========
Class         Sign-off fast (ns)  Slow corner's pins (ns)  Diff (ps)
============  ==================  =======================  =========
setup         2.346               2.36293                  +16.96
hold          0.044062            0.03945                  -4.61
output setup  2.6604              2.64348                  -16.96
output hold   0.16059             0.157761                 -2.83
============  ==================  =======================  =========

``write_sdc`` keeps ``-ignore_clock_latency``, ``-reference_pin``, the hold false paths and the
case analysis. It adds ``-add_delay`` to every port delay, merges the hold false paths to one
capture clock into one command, writes the derates without ``-cell_delay`` and ``-net_delay``
(OpenSTA then derates cell and net delays, as the constraints do), writes the loads with
``-pin_load`` and gives the driving cells an explicit input transition of zero. None of these
changes a worst slack, as the check below shows, so the generator keeps the text of
``write_sdc`` and replaces only its banner with a note of the generator and the source. It fails
where a max delay has lost ``-ignore_clock_latency`` or a port delay its reference pin.

A plain session must read the libraries that sign-off reads. These are the standard cells of the
flow's platform (``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3) and the SRAM models of
the PDK (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib``). The platform's copy of the 256x64
SRAM model differs from the PDK's only in one ``max_capacitance``, which it gives in farads, and
sign-off reads a corrected copy that equals the PDK's file. The PDK's own standard-cell Liberty
(revision 0.1.4) has other tables, and a plain session with it gave a functional setup slack of
0.198 ns at the slow corner instead of 0.425 ns (``scripts/sdc_check.py`` run by hand on
``dual-4`` with that file in place of the platform's).

The flow's own netlist leaves out the antenna diodes (102 in ``dual-4``), which it treats as
physical-only cells. A plain session on it misses their input capacitance on the nets that they
protect. On the block of ``release-5``, the hold check from ``s_axis_tdata[51]`` at the fast
corner, whose net carried ``ANTENNA_12``, read 0.93 ps less slack than sign-off. That comparison
was not repeated on ``dual-4``. ``tse.v`` therefore keeps the diodes, and the plain session then
finds every pin of the SPEF.

``scripts/sdc_check.py`` runs ``scripts/sdc_check.tcl`` in two sessions for each mode and
corner. One is a plain ``sta`` session with the corner's libraries, ``tse.v``, the corner's SPEF
from the views folder and the hand-off SDC. The other is an OpenROAD session on the routed
database with the corner's SPEF, ``::clock_tree_built`` and the mode's constraints, read as
sign-off reads them, with the SPEF read again after the constraints. Both enable recovery,
removal and clock gating checks. Each session gives the worst slack over every endpoint in each
check class, and the check fails where a class differs by more than 1 ps or is timed in one session
only, and where a session stops, prints an error or a warning other than the missing common
period of ``clk`` and ``pclk``. ``make sdc-check`` runs it with
``NUM_CORES`` threads. On ``dual-4`` it reports::

  ===== ====== ============ ========= ========= =======
  mode  corner class        sta ns    block ns  diff ps
  ===== ====== ============ ========= ========= =======
  func  slow   setup           0.4250    0.4250    0.00
  func  slow   hold            0.1747    0.1747    0.00
  func  slow   output_setup    1.5817    1.5817    0.00
  func  slow   output_hold     0.4679    0.4679    0.00
  func  slow   recovery        0.5636    0.5636    0.00
  func  slow   removal         0.6472    0.6472    0.00
  func  fast   setup           2.3460    2.3460    0.00
  func  fast   hold            0.0441    0.0441    0.00
  func  fast   output_setup    2.6604    2.6604    0.00
  func  fast   output_hold     0.1606    0.1606    0.00
  func  fast   recovery        4.6595    4.6595    0.00
  func  fast   removal         0.2301    0.2301    0.00
  shift slow   setup           0.5446    0.5446    0.00
  shift slow   hold            0.1748    0.1748    0.00
  shift slow   output_setup   17.0258   17.0258    0.00
  shift slow   output_hold     0.4680    0.4680    0.00
  shift fast   setup           4.6016    4.6016    0.00
  shift fast   hold            0.0441    0.0441    0.00
  shift fast   output_setup   18.1043   18.1043    0.00
  shift fast   output_hold     0.1606    0.1606    0.00
  ===== ====== ============ ========= ========= =======
  sdc check: PASS

The shift mode holds both resets released, so it has no recovery or removal check. The check was
seen to fail on a functional slow file in which ``tests/cases/sdc_check/dac_data_delay.sed``
raised the output delay of ``dac_data`` from 2.5 to 6.5 ns (``make sdc-check`` runs this
first; ``signoff-4``)::

  fail: func slow: output_setup differs by -2379.68 ps (dac_data[4] against scan_out[6])

On ``tse3`` the same edit gives ``output_setup differs by -1983.15 ps (dac_data[31] against
s_axis_tready)``.

The table below sets the plain session's figures beside sign-off's own run in ``dual-4``,
which reports five significant digits. The differences of up to 0.33 ps come from that rounding.

=====  ======  ============  =============  ========  =========
Mode   Corner  Class         Sign-off (ns)  sta (ns)  Diff (ps)
=====  ======  ============  =============  ========  =========
func   slow    setup         0.42498        0.424983  +0.00
func   slow    hold          0.17472        0.174716  -0.00
func   slow    output setup  1.5817         1.5817    -0.00
func   slow    output hold   0.46794        0.467936  -0.00
func   slow    recovery      0.56358        0.563577  -0.00
func   slow    removal       0.64722        0.647224  +0.00
func   fast    setup         2.346          2.34597   -0.03
func   fast    hold          0.044062       0.044062  +0.00
func   fast    output setup  2.6604         2.66044   +0.04
func   fast    output hold   0.16059        0.160593  +0.00
func   fast    recovery      4.6595         4.65952   +0.02
func   fast    removal       0.23014        0.230136  -0.00
shift  slow    setup         0.5446         0.544599  -0.00
shift  slow    hold          0.1748         0.174795  -0.01
shift  slow    output setup  17.026         17.0258   -0.18
shift  slow    output hold   0.46797        0.467973  +0.00
shift  fast    setup         4.6016         4.6016    +0.00
shift  fast    hold          0.044087       0.044087  +0.00
shift  fast    output setup  18.104         18.1043   +0.33
shift  fast    output hold   0.1606         0.160601  +0.00
=====  ======  ============  =============  ========  =========

No SDC is written for the typical corner, whose SPEF is not among the views, and the check does
not compare pulse width, skew, slew, capacitance or fanout.

Abstract
--------

``write_abstract_lef`` writes every obstruction as the bounding box whatever the outline, which
would put 545,931 um2 of each in the notch, so ``flow/views.tcl`` cuts the obstructions back to the
L and adds it on the OVERLAP layer. It then opens the supply straps on TopMetal1 and gives every
signal pin its antenna figures, both from the routed database. OpenROAD reads the result with no
warning.

The chip reaches the block's supply by dropping TopVia2 from its TopMetal2 straps onto the block's
TopMetal1 straps, so the TopMetal1 obstruction leaves each strap pin open with a clearance of
1.64 um. That is the only TopMetal1 spacing in the kit's tech LEF (a plain ``SPACING``, no width
table), so a tool that reads the obstruction as metal finds no spacing fault beside a strap. The
rest of the L stays obstructed on TopMetal1, 87 rectangles in all, and Metal1 to Metal5 keep the two
rectangles of the L. Between the paired straps of the bar, which stand 4 um apart, a strip of
0.72 um is left obstructed. Before it cuts the obstruction, ``flow/views.tcl`` confirms from the
database that TopMetal1 holds nothing but the straps: every TopMetal1 shape of the special wiring,
wires and via pads, lies inside a strap pin of its own net, no signal wire reaches TopMetal1, and
no cell or SRAM has a shape on it. The session stops with an error otherwise.

The kit's tech LEF gives the routing layers Metal1 to TopMetal2 a cumulative area ratio
(``ANTENNACUMAREARATIO 200``, with a diffusion-dependent table) and the cut layers Via1 to TopVia2
an area ratio (``ANTENNAAREARATIO 20``). It gives no side-area ratio, so the abstract carries
``ANTENNAPARTIALMETALAREA`` for each routing layer and ``ANTENNAPARTIALCUTAREA`` for each cut layer
that the pin's net uses inside the block. The figures are found as follows:

- ``ANTENNAGATEAREA``, under ``ANTENNAMODEL OXIDE1``, on every input: the sum of the gate areas
  of the cell inputs on the pin's net. Each cell input gives the largest of its entries in the
  kit's cell LEF, because the kit repeats the same gate for each layer that reaches it.
- ``ANTENNADIFFAREA`` on every output: the diffusion area of the cell output that drives it. An
  input carries one as well where an antenna diode (``sg13g2_antennanp``) stands on its net.
- ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA``: the area of the pin's net on each
  layer, merged so that overlaps count once. It includes every wire segment as routed, with its
  extension of half a width at each end unless the route gives another, both metal pads and the
  cut of every via, every patch, and the pin's own rectangle on Metal4. The metal inside the cell
  pins is not added, because odb has no query for it, and the cells on the port nets carry none in
  the kit's LEF.

Gate and diffusion areas are written without a layer, so they apply on every layer. The cell
figures are queried from the kit's cell LEFs in the database (``getDefaultAntennaModel``,
``getGateArea`` and ``getDiffArea`` of each ``dbMTerm``). odb's Tcl interface has no such query,
so ``flow/abstract_antenna.py`` runs them through odb's Python interface on the same database,
within the slow session. It writes the figures, in the order of the pins and layers, to
``abstract_antenna.txt`` in the reports folder, and ``flow/views.tcl`` puts them into the pin
blocks ahead of each ``PORT``.

``scripts/check_lef.py`` reads the abstract with the netlist, the outline in
``flow/tse/config.mk``, the routed block's DEF and the kit's tech and cell LEFs, and checks:

- ``CLASS BLOCK``, a ``SIZE`` of the bounding box and the L as OVERLAP rectangles that cover the L
  exactly and nothing of the notch;
- every port of the netlist has one pin of its direction, a single rectangle on Metal4 at the edge
  of its group (table in doc/integration.rst), in order from west to east within its group and
  after the group before it, with ``clk`` nearest the notch's inner corner;
- every input's gate area and every output's diffusion area, and the diffusion area of any diode
  on an input's net, equal to the sum over the cells that the DEF puts on the pin's net, with each
  cell's figures taken from the kit's cell LEF;
- every partial area on a layer where the kit's antenna rules count that kind of area, above 0,
  and equal to the area of the pin's net on that layer as the check itself rebuilds it from the
  DEF's routing and the tech LEF's vias, merged by KLayout rather than by the sweep that
  ``flow/abstract_antenna.py`` uses;
- ``VDD`` and ``VSS`` pins of their use, only north-south TopMetal1 straps of the grid's width,
  inside the L, each crossed at least once by a chip TopMetal2 strap of its own net (pairs every
  150 um, VDD at 37.5 um and VSS at 112.5 um, as in ``signoff/tse.toml``);
- obstructions on Metal1 to Metal5 that cover the L inside its core margins and nothing of the
  notch, and no obstruction or pin on TopVia2 or TopMetal2;
- a TopMetal1 obstruction that keeps the tech LEF's TopMetal1 spacing clear of every strap pin and
  covers the rest of the L.

The figures below come from the abstract of ``dual-4``, which is the one in ``handoff/``. The
check's output on it::

  outline 1337.28 x 1632.96 um, notch x 668.64 to 1337.28, y 0.0 to 816.48
  outline on OVERLAP: 2 rectangles, 1637794 of 1637794 um2 of the L, 0 um2 in the notch

  group                  side   layer    pins  x from um   x to um  order
  stream                 north  Metal4     69      14.25    624.15  s_axis_tdata[0] to s_axis_tvalid
  triggers               north  Metal4      2     643.53    673.59  trig[0] to trig[1]
  APB                    north  Metal4     89     691.05   1174.71  irq to pwrite
  resets, pclk, test     north  Metal4     21    1180.65   1323.99  pclk to test_mode
  clock                  notch  Metal4      1     670.41    670.71  clk to clk
  sample bus             notch  Metal4     32     679.05    828.15  dac_data[0] to dac_data[31]

  antenna figure                        pins above 0   min um2   max um2
  ANTENNAPARTIALMETALAREA Metal1         209     209    0.0609    0.1827
  ANTENNAPARTIALMETALAREA Metal2         209     209    0.1459   62.7647
  ANTENNAPARTIALMETALAREA Metal3         209     209    0.1459   80.7009
  ANTENNAPARTIALMETALAREA Metal4         214     214    0.3000   96.2250
  ANTENNAPARTIALMETALAREA Metal5          28      28    0.4420   71.7700
  ANTENNAPARTIALCUTAREA Via1             209     209    0.0361    0.1083
  ANTENNAPARTIALCUTAREA Via2             209     209    0.0361    0.3249
  ANTENNAPARTIALCUTAREA Via3             209     209    0.0361    0.2527
  ANTENNAPARTIALCUTAREA Via4              28      28    0.0722    0.0722
  ANTENNADIFFAREA (input)                 23      23    2.0154    2.0154
  ANTENNADIFFAREA (output)                76      76    0.7068    0.7086
  ANTENNAGATEAREA (input)                138     133    0.0000    0.2132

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
  TopMetal1     87            76.5%            0
  TopMetal1 obstruction: 34 straps left open with 1.64 um clearance (the layer's spacing), 1261527 um2 of the L covered, 376267 um2 open around the straps

  lef check: PASS

All 214 signal pins carry their figures. The 138 inputs include ``clk`` and ``pclk``. Five
inputs reach no cell, because the design leaves them unconnected (``paddr[0]``, ``paddr[1]`` and
``pprot[0]`` to ``[2]``), and carry a gate area of 0 with the metal of their pin alone. The other
133 inputs each drive one cell: 91 an ``sg13g2_buf_1`` (0.1807 um2), 10 an ``sg13g2_buf_2``
(0.2132 um2) and 32 an ``sg13g2_dlygate4sd3_1`` (0.1092 um2). Of them, 23 also carry an antenna
diode of 2.0154 um2. The 76 outputs are each driven by one ``sg13g2_buf_1`` (0.7086 um2, 68 pins)
or ``sg13g2_buf_2`` (0.7068 um2, 8 pins). Metal5 is used by the nets of 28 pins: 26 inputs
(``rst_n``, ``scan_en``, ``pstrb[0]``, four ``s_axis_tdata`` bits and nineteen ``pwdata`` bits) and
the outputs ``prdata[6]`` and ``prdata[31]``.

Nine edits under ``tests/cases/lef_check/`` were each seen to fail on this abstract (``make
lef-check`` runs them first and prints their failures): the OVERLAP shapes removed, ``dac_data[5]``
moved to the west edge, an obstruction added on TopMetal2, the antenna lines of
``s_axis_tdata[3]`` removed, the diffusion area of ``dac_data[5]`` set to 0, a Metal2 area of
``trig[0]`` given as a side area, a TopMetal1 obstruction over a VDD strap, one at 0.5 um from
it, and the first TopMetal1 obstruction rectangle removed.

The check builds no chip grid or route and runs no antenna check, which the integration trial
below does. It rebuilds the metal areas from the DEF that the same database wrote, so a fault
shared by the database and its DEF would pass.

Integration trial
-----------------

``make own-trial`` places the abstract as the one macro of a chip block of its own and runs on it
what the chip will run: supply straps, routing to every pin and the antenna check. It is one
OpenROAD session with four threads (``scripts/integration_trial.tcl``), run and judged by
``scripts/integration_trial.py``. The session reads only the kit's technology and cell LEFs and the
abstract, by default ``build/tse/views/tse.lef`` (``TRIAL_LEF`` names another). The driver also
reads the netlist, to tell an input that drives no gate from one that lacks its figure.

The chip's die is the block's bounding box with 48.00 um added on the west and east and 49.14 um
on the south and north, so that the block's origin falls on the 0.48 um track pitch and on whole
3.78 um rows. The chip's straps are 10 um TopMetal2 lines across the die at y = 37.5 + 150k um
(VDD) and 112.5 + 150k um (VSS) from the block's origin. ``pdngen`` builds them and joins them to
the block's TopMetal1 strap pins with TopVia2 arrays, through a macro grid on the instance
(``add_pdn_connect`` between TopMetal1 and TopMetal2). Lines 75 um apart leave 65 um between
them, well over the 5 um of the kit's TM2.bR.

Each signal pin gets a net of its own and one ``sg13g2_buf_1``, placed one row clear of the pin's
edge. The buffer's output drives an input pin, and an output pin drives the buffer's input. The
nets are routed on Metal2 to Metal5 by ``global_route`` and ``detailed_route``. No rows are made
and no cell rails are built, because the cells are placed on the row grid by the script and fixed.

The trial passes only when all of these hold:

- Every crossing of a block strap by a chip line of its own net holds a TopVia2 array, the
  crossings number 155 on VDD and 120 on VSS, and no array lands on the block's TopMetal1
  obstruction.
- TopMetal2 lines that run side by side for over 50 um, one of them wider than 5 um, are at least
  5 um apart.
- The global router routes every net, and each net's own wires join the block pin to its buffer
  pin. The script finds this by joining the net's shapes layer by layer and through their vias.
- The detailed router ends with no violation and writes an empty DRC report.
- Every input pin gives a gate area and every output pin a diffusion area. An input with a gate
  area of 0 must be one that the netlist leaves unused.
- ``check_antennas -verbose`` lists every input pin with a gate area as a gate of its net, and at
  the top layer of every gate's entry the required cumulative ratio is the kit's diffusion curve
  at the net's whole diffusion area (the buffer's and the block pin's). The block's figures are
  thus seen to enter the ratios.
- ``check_antennas`` finds no violation.

A session error, a missing report or figure, or a line of the antenna report that the driver
cannot read is a failure.

``make signoff`` ran the trial on the abstract of ``dual-4``, which is the one in ``handoff/``,
with its antenna figures and its TopMetal1 obstruction cut 1.64 um clear of the supply straps, and
with the netlist of ``dual-4``. The second column belongs to the earlier block: the abstract of
release 1.0 (``release-3``), which has neither, was run by hand with the same script and the
netlist of ``release-5``. That run was not repeated on ``dual-4``.

==========================================  ===========================  ==========================
Check                                       ``dual-4`` abstract          release 1.0 abstract
                                            (``handoff/``)               (``release-3``)
==========================================  ===========================  ==========================
Crossings joined by TopVia2, VDD            155 of 155                   155 of 155
Crossings joined by TopVia2, VSS            120 of 120                   120 of 120
TopVia2 arrays on the obstruction           0                            275
Least TopMetal2 spacing (wide lines)        65.0 um                      65.0 um
Nets routed, pins reached                   214 of 214                   214 of 214
Detailed router's violations                0                            0
Pins with their antenna figure              214 of 214                   0 of 214
Nets judged by ``check_antennas``           209, and 5 without a gate    76
Antenna violations                          0                            0
Verdict                                     PASS                         FAIL
==========================================  ===========================  ==========================

The five nets without a gate are those of ``paddr[0]``, ``paddr[1]`` and ``pprot[0]`` to
``pprot[2]``, which the block does not use, so their pins give a gate area of 0 and the chip's
antenna check has nothing to judge on them. Each of the two sessions of ``make own-trial``, the
trial and its failing case below, took 3 s in ``dual-4``. The trial was run again by hand on the
abstract and netlist of ``dual-4`` with four threads. Its report differed only in the paths that
it names, and its log only in run times and memory figures. The trial's output on the abstract with antenna
figures::

  lef build/tse/views/tse.lef
  log build/tse/own/trial/trial/trial.log, 3 s with 4 threads

  net  straps chip lines crossings expected connected on obstruction
  VDD      19         11       155      155       155              0
  VSS      15         11       120      120       120              0
  TopMetal2: 22 lines, 10.0 um wide, least spacing 65.0 um over a run of 1433.28 um (TM2.bR 5.0 um)

  signal pins 214: 138 inputs driven by sg13g2_buf_1/X, 76 outputs loading sg13g2_buf_1/A
  global route: 214 nets routed
  pins reached by their net's wires: 214 of 214
  detailed route: 0 violations at the end, 0 in the DRC report

  antenna figures: 133 of 138 inputs with a gate area (0.1092 to 0.2132 um2), 5 with a gate area of 0, 76 of 76 outputs with a diffusion area (0.7068 to 0.7086 um2)
  inputs without a gate area, unused in the netlist: 5 of 5 (paddr[0] paddr[1] pprot[0] pprot[1] pprot[2])
  check_antennas: 214 nets in the report, 209 judged, 5 without a gate, 209 with the block pin's own area, 0 required ratios off the pins' figures; 0 net and 0 pin violations

  integration trial: PASS

``make own-trial`` first runs the trial on a copy of the abstract from which
``tests/cases/integration_trial/no_antenna.sed`` removes every antenna figure, and requires it to
fail for that reason. On the abstract above it reports::

  detailed route: 0 violations at the end, 0 in the DRC report

  antenna figures: 0 of 138 inputs with a gate area (0.0000 to 0.0000 um2), 0 with a gate area of 0, 0 of 76 outputs with a diffusion area (0.0000 to 0.0000 um2)
  check_antennas: 214 nets in the report, 76 judged, 0 without a gate, 0 with the block pin's own area, 0 required ratios off the pins' figures; 0 net and 0 pin violations

  fail: 214 of 214 signal pins carry no antenna figure (clk first)
  fail: 138 of 214 nets are left unjudged by check_antennas (clk first)
  fail: 76 of 214 nets are judged without the block pin's area (dac_data[0] first)
  integration trial: FAIL

The trial does not run the kit's DRC deck on the chip's straps and vias, and it does not compare the
abstract's partial metal and cut areas with the block's own wiring.
