Integration
===========

The engine is handed to the chip as the hard block ``tse``: an L-shaped outline that wraps the DAC
interface macro, its supply on TopMetal1 straps, and every signal pin on Metal4 along the north
edge and along the inner edge of the notch. Its views are in ``handoff/`` (abstract LEF, Liberty at
the slow, typical and fast corners, constraints of each mode at the slow and fast corners), and
``make views`` writes the GDS, the netlist and the parasitics beside them. The views and their checks are described in
doc/views.rst.

The figures below come from ``dual-4``, the block built by ``make signoff`` from a clean
checkout of commit ``5a75fe9``, and from the script named with each. Figures marked *views* come
from the views that ``flow/views.tcl`` wrote in that run. The routed block of ``dual-4`` is a new
layout of the RTL of commit ``233a629``, whose RTL, constraints and flow ``5a75fe9`` shares, on the
frozen outline of 1337.28 x 1632.96 um. The views now committed in ``handoff/`` are those of
``d6``, the same RTL laid out again with the SRAMs' antenna diodes on the same outline and pins
(runs/antenna_strict.rst); sign-off's view checks passed on them (``s6``), but the figures of
this document were not measured again on them, except where ``d6`` is named.

Outline
-------

The outline is the bounding box W x H, with its origin at the southwest corner, less its
southeast quarter, which is left for the DAC interface macro. The block keeps out of the
notch: it has no rows there, and its placement blockage and routing obstructions cover the quarter
on Metal1 to TopMetal1.

==================================  ==============================================
Item                                Value
==================================  ==============================================
Bounding box (W x H)                1337.28 x 1632.96 um
Notch (DAC interface macro)         x 668.64 to 1337.28 um, y 0 to 816.48 um
North bar                           x 0 to 1337.28 um, y 816.48 to 1632.96 um
West arm                            x 0 to 668.64 um, y 0 to 816.48 um
Area of the L                       1,637,794 um2
LEF                                 ``CLASS BLOCK``, ``FOREIGN tse 0 0``, ``SIZE`` of the bounding box
==================================  ==============================================

The abstract gives the L as two rectangles on the OVERLAP layer, and its obstructions on Metal1 to
Metal5 cover the same two rectangles, so the DAC interface macro may stand in the notch and abut
both inner edges. On TopMetal1 the obstruction covers the L except around the supply straps
(Power, below). A placer or checker that reads only ``SIZE`` sees the bounding box and must be
told that the notch is free.

Outline of tse3
---------------

The three-tone derivative is handed over as the block ``tse3``, with its own outline, the same
ports (``trig[2:0]`` in place of ``trig[1:0]``) and the same rules at its edges. Its notch is the
southeast quarter of its own bounding box, so its DAC interface macro is larger than that of
``tse`` and must fill the notch for the sample bus budget to hold.

==================================  ==============================================
Item                                Value
==================================  ==============================================
Bounding box (W x H)                2116.80 x 1632.96 um (3,456,649.728 um2)
Notch (DAC interface macro)         x 1058.40 to 2116.80 um, y 0 to 816.48 um
North bar                           x 0 to 2116.80 um, y 816.48 to 1632.96 um
West arm                            x 0 to 1058.40 um, y 0 to 816.48 um
Area of the L                       2,592,487 um2
``clk`` pin                         notch's horizontal inner edge, centre at x = 1060.32 um
``dac_data[31:0]``                  same edge, centres from x = 1068.96 to 1217.76 um, 4.8 um apart
LEF                                 ``CLASS BLOCK``, ``FOREIGN tse3 0 0``, ``SIZE`` of the bounding box
==================================  ==============================================

Pins
----

Every signal pin is a 0.3 x 1.0 um rectangle on Metal4, at the edge of the outline and on a Metal4
track. North pins span y 1631.96 to 1632.96 um. Notch pins span y 816.48 to 817.48 um, on the bar's
lower edge facing the DAC interface macro. Within each group the pins stand from west to east in
the order of their names, bus bits in rising order. The table is printed by
``scripts/check_lef.py`` (*views*, ``dual-4``).

========================  ======  ====  ===========  ======================================================
Group                     Edge    Pins  x (um)       Order from west to east
========================  ======  ====  ===========  ======================================================
Coefficient stream        north   69    14.25 to     ``s_axis_tdata[0]`` .. ``[63]``, ``s_axis_tdest[0]``,
                                        624.15       ``[1]``, ``s_axis_tlast``, ``s_axis_tready``,
                                                     ``s_axis_tvalid``
Triggers                  north   2     643.53 to    ``trig[0]``, ``trig[1]``
                                        673.59
APB4 and interrupt        north   89    691.05 to    ``irq``, ``paddr[0]`` .. ``[11]``, ``penable``,
                                        1174.71      ``pprot[0]`` .. ``[2]``, ``prdata[0]`` .. ``[31]``,
                                                     ``pready``, ``psel``, ``pslverr``, ``pstrb[0]`` ..
                                                     ``[3]``, ``pwdata[0]`` .. ``[31]``, ``pwrite``
Resets, ``pclk``, test    north   21    1180.65 to   ``pclk``, ``presetn``, ``rst_n``, ``scan_en``,
                                        1323.99      ``scan_in[0]`` .. ``[7]``, ``scan_out[0]`` .. ``[7]``,
                                                     ``test_mode``
Sample clock              notch   1     670.41 to    ``clk``, at the inner corner
                                        670.71
Sample output             notch   32    679.05 to    ``dac_data[0]`` .. ``[31]``
                                        828.15
========================  ======  ====  ===========  ======================================================

No pin stands on the west, south or east edges or on the notch's vertical edge.

Every signal pin carries the antenna figures of its net inside the block, so that the chip's
antenna check can judge a net that crosses the edge. Each input has a gate area (``ANTENNAGATEAREA``)
and each output the diffusion area of its driver (``ANTENNADIFFAREA``). Each pin also has the
metal area of its net on every layer it uses (``ANTENNAPARTIALMETALAREA``) and the cut area on
every via layer it uses (``ANTENNAPARTIALCUTAREA``), because the kit's rules count area, not side
area, on both. doc/views.rst describes how they are found. The figures are from the output of
``scripts/check_lef.py`` (*views*).

=======================  ====  =================  ================================
Figure                   Pins  Range (um2)        Note
=======================  ====  =================  ================================
Gate area, inputs        138   0 to 0.2132        0 on the five unconnected inputs
                                                  (``paddr[1:0]``, ``pprot[2:0]``)
Diffusion area, outputs  76    0.7068 and 0.7086  one buffer drives each output
Diffusion area, inputs   23    2.0154             an antenna diode on the net
Metal area, Metal1       209   0.0609 to 0.1827
Metal area, Metal2       209   0.1459 to 62.76
Metal area, Metal3       209   0.1459 to 80.70
Metal area, Metal4       214   0.3000 to 96.23    the pin's own 0.3 um2 included
Metal area, Metal5       28    0.4420 to 71.77
Cut area, Via1           209   0.0361 to 0.1083
Cut area, Via2           209   0.0361 to 0.3249
Cut area, Via3           209   0.0361 to 0.2527
Cut area, Via4           28    0.0722
=======================  ====  =================  ================================

Power
-----

The block's supply pins are its TopMetal1 straps, 6 um wide and running north-south. The straps in
the west arm run the whole height of the block. Over each SRAM column they are the three straps
that feed the macro's VDD!, VDDARRAY! and VSS! bars, and each channel has a VDD and a VSS strap.
The straps in the bar start at its lower edge (y 818.12 um) and stand in VDD and VSS pairs at a
75.6 um pitch. The block contains no TopMetal2 and no TopVia2 (``scripts/check_gds_layers.py``,
``dual-4``).

===  ======  =======  ======  ====================================================================
Net  Straps  In arm   In bar  Centres (x, um)
===  ======  =======  ======  ====================================================================
VDD  19      10       9       41.34, 104.05, 159.46, 226.87, 289.58, 372.90, 435.61, 491.02,
                              558.43, 621.14, 675.80, 751.40, 827.00, 902.60, 978.20, 1053.80,
                              1129.40, 1205.00, 1280.60
VSS  15      6        9       72.69, 171.46, 258.23, 404.25, 503.02, 589.79, 665.80, 741.40,
                              817.00, 892.60, 968.20, 1043.80, 1119.40, 1195.00, 1270.60
===  ======  =======  ======  ====================================================================

The chip's TopMetal2 straps run east-west over the block in pairs every 150 um, VDD at
y = 37.5 + 150k um and VSS at y = 112.5 + 150k um, and connect to the straps of their own net by
TopVia2 where they cross them. That gives 155 VDD and 120 VSS crossings, and every strap is crossed
at least once by its own net (``scripts/check_lef.py``, *views*, ``dual-4``). These crossings are
the sources of the block's IR analysis (``[power]`` in ``signoff/tse.toml``), so the chip's pairs
must stand at exactly these heights, or the analysis must be run again with the new positions.
The spacing of TopMetal2 lines (the kit's rule TM2.bR) is the chip's to meet.

The abstract's TopMetal1 obstruction leaves every strap pin open, with 1.64 um of clearance on
each side and at each end, so that a TopVia2 can land anywhere on a strap. The clearance is the
TopMetal1 spacing of the kit's tech LEF, so a tool that reads the obstruction as metal sees no
spacing fault at a strap. The rest of the L stays obstructed on TopMetal1, since the block holds
no other TopMetal1 shape. The clearance zones are too narrow for a chip TopMetal1 wire, and
between the paired straps of the bar a 0.72 um strip stays obstructed (*views*).

Static IR drop
~~~~~~~~~~~~~~

The limit of 3% on each rail covers the drop from the chip's supply to every cell, and the drops of
the chip's grid and of the block's grid add. The block keeps 1% for itself, measured from the
TopMetal2 crossings above, and the chip's grid may drop the remaining 2% between its supply and
those crossings. The block's own sign-off still holds the whole 3% (``signoff/tse.limits.toml``),
so the 1% share is a figure of this document, which ``dual-4`` meets on both rails.

======  ======================  ========================================================
Rail    Drop on ``dual-4``      Source
======  ======================  ========================================================
VSS     2.58 mV, 0.21%          ``signoff run``, ir check, ``dual-4``: 1.2 V, 39.2 mW
VDD     2.39 mV, 0.20%          on the workload run at the typical corner
======  ======================  ========================================================

Clocks
------

``clk`` enters at the notch's inner corner and ``pclk`` on the north edge. Both trees are built
inside the block, so the chip's tree ends at the two pins. The ``clk`` tree takes the SRAM clock
pins early, from its root, and delays the register tree behind them, so the earliest sinks are the
four SRAM clock pins and the latest are registers. The insertion delays below are the Liberty
views' ``min_clock_tree_path`` and ``max_clock_tree_path`` (rising edge), which
``scripts/liberty_check.py`` finds equal to the block's own within 1 ps (*views*, ``dual-4``):
from the pin, with sign-off's parasitics for the corner, without OCV.

=======  ======  ===========  ===========
Clock    Corner  Min (ns)     Max (ns)
=======  ======  ===========  ===========
clk      slow    0.746        2.283
clk      typ     0.470        1.429
clk      fast    0.315        0.960
pclk     slow    0.983        1.040
pclk     typ     0.605        0.642
pclk     fast    0.395        0.421
=======  ======  ===========  ===========

The chip's tree should treat each pin as a sink with the maximum figure as its insertion delay,
because that is where the registers are clocked. The SRAMs lead the registers on purpose, by at
least 1.0 ns at the slow corner (1.360 ns on ``dual-4``, ``scripts/clock_report.py``), and the
minimum figure belongs to them. Note that OpenSTA, with ideal clocks at the chip, takes the views'
clock-to-output less the maximum insertion delay (0.804 ns instead of 3.087 ns for
``dac_data[0]`` at the slow corner and 10 fF, *views*), so port timing at the chip means something
only once its clocks are propagated.

Port budgets
------------

The constraints of each mode are in ``constraints/``. Every input is driven by ``sg13g2_buf_4``
in sign-off. Budgets are counted from the mean arrival of the port's clock at the block's
registers, not from the clock pin: an input budget of 3.6 ns lets data reach the pin 3.6 ns after
the clock edge reaches the registers. Setup uncertainty is 3% of the period, hold uncertainty
50 ps.

The two kinds of analysis at the chip take different files:

- A hierarchical analysis reads the block as its Liberty view and times the block's ports with the
  chip's own constraints. The view's arcs count from the clock pin and already include the
  block's insertion delay, so no SDC of the block is read. Referred to the clock pin, each budget
  below moves by its clock's mean insertion delay at the corner, and the arcs already count
  that delay.
- A flat analysis reads the netlist ``tse.v`` with the SPEF of the corner and the hand-off SDC of
  the mode at that corner (``tse_func_slow.sdc`` with ``tse_slow.spef``, and so on), with the
  standard cells of the flow's platform and the kit's SRAM models. These files give every value
  resolved and refer the port budgets to a register clock pin inside the block, which differs
  between the corners, so a file is used only at its own corner.

==========================================  =====  =============  =============  =========
Ports                                       Clock  func (ns)      shift (ns)     Load (fF)
==========================================  =====  =============  =============  =========
``dac_data`` (output)                       clk    2.5            20.0           10 (func),
                                                                                 20 (shift)
``s_axis_tvalid``, ``s_axis_tdata``,        clk    3.6            20.0
``s_axis_tlast``, ``s_axis_tdest``,
``trig`` (input)
``s_axis_tready`` (output)                  clk    3.6            20.0           20
``paddr``, ``psel``, ``penable``,           pclk   8.0            20.0
``pwrite``, ``pwdata``, ``pstrb``,
``pprot`` (input)
``pready``, ``prdata``, ``pslverr``,        pclk   8.0            20.0           20
``irq`` (output)
``scan_in[6:0]``, ``scan_out[6:0]``         clk    3.571          20.0           20
``scan_in[7]``, ``scan_out[7]``             pclk   10.0           20.0           20
``scan_en``, ``test_mode``                  both   held at 0      20.0
``rst_n``                                   clk    7.0 (max)      held at 1
``presetn``                                 pclk   7.0 (max)      held at 1
==========================================  =====  =============  =============  =========

Each budget is the largest external delay on its side. The smallest is 0, and hold is checked
against it. In ``func``, ``rst_n`` and ``presetn`` are bounded by ``set_max_delay 7.0
-ignore_clock_latency`` to their synchronizers and have no hold check. In ``shift``, both clocks
run at 25 MHz (40 ns) and every port takes half the period.

The views carry no OCV, because ``write_timing_model`` sets the derates aside. The chip must apply
its own derates to the block's arcs, and the block's own figures with its 5% OCV are given beside
the views' in doc/views.rst. At the slow corner, OCV makes the setup at the inputs 0.09 to 0.21 ns
larger and the clock-to-output 0.08 to 0.15 ns later (*views*, ``dual-4``).

Resets and test
---------------

Both resets are active low and may be asserted and released at any time. Each is synchronized, in
assertion and in release, by a chain of three flops, so its clocks must run while it is held. Each
domain's reset may be used alone, and the two may come in either order.

=============  =====================================================================
Reset          Least length
=============  =====================================================================
``rst_n``      16 ``clk`` periods and 6 ``pclk`` periods (120 ns at 50 MHz)
``presetn``    4 ``pclk`` periods
=============  =====================================================================

While ``clk`` is in reset, ``s_axis_tready`` is low and every APB access ends with ``PSLVERR``.
``scan_en`` and ``test_mode`` must be held at 0 in operation, and ``scan_out`` is then 0. In
``test_mode`` the reset synchronizers pass ``rst_n`` and ``presetn`` straight to the flops.

For scan shift, ``test_mode`` and ``scan_en`` are 1, ``rst_n`` and ``presetn`` are held at 1, and
both clocks run at 25 MHz. The chains are mux-scan, stitched by location, and no chain mixes the
two clock domains. The longest chain needs 694 shift cycles, 27.8 us at 25 MHz. Lengths are from
``scripts/scan_shift.sh`` on ``dual-4``, which shifts a pattern through every chain.

=============  =====  =======  ===========================
Chain          Clock  Flops    Ports
=============  =====  =======  ===========================
0 and 3        clk    693      ``scan_in[n]``, ``scan_out[n]``
1, 2, 4 to 6   clk    694      ``scan_in[n]``, ``scan_out[n]``
7              pclk   94       ``scan_in[7]``, ``scan_out[7]``
=============  =====  =======  ===========================

The shift mode meets setup on ``dual-4``, by 0.545 ns at the slow corner.

SRAM pins
---------

The four SRAMs (``RM_IHPSG13_1P_256x64_c2_bm_bist`` for the queues and
``RM_IHPSG13_1P_256x32_c2_bm_bist`` for the calibration tables) are tied in their wrappers
(``rtl/tse_queue_ram.sv``, ``rtl/tse_cal_ram.sv``):

================================  ==========================================================
Pin                               Tied to
================================  ==========================================================
``A_DLY``                         1
``A_BM``                          all ones, every bit written
``A_BIST_EN``, ``A_BIST_CLK``,    0, so the BIST port is never selected
``A_BIST_MEN``, ``A_BIST_WEN``,
``A_BIST_REN``, ``A_BIST_ADDR``,
``A_BIST_DIN``, ``A_BIST_BM``
``A_MEN``                         the wrapper's enable, forced low while ``scan_en`` is 1
================================  ==========================================================

The SRAMs therefore have no test access of their own. Scan does not reach their arrays, and a
memory test must go through the functional paths (APB for the calibration tables, the coefficient
stream and ``dac_data`` for the queues).

What was checked
----------------

The block was built in ``dual-4`` and checked by the whole ``signoff run`` and by the project's
own checks (``make own-checks``) in ``signoff-4``, ``make signoff`` of commit ``ec52d31`` in the
build folder of ``dual-4``, which rebuilt no stage of the layout. The sign-off report ends with
this verdict::

  SIGNOFF PASS tse: 29 passed; not applicable: lock, frozen, levels, faults, record

The own checks passed 10 of 10 (``runs/own_checks.txt``). The views were checked by
``scripts/liberty_check.py``, ``scripts/check_lef.py``, ``scripts/sdc_check.py`` and the
integration trial (doc/views.rst).

=========================================  ==========================================================
Check                                      Result on ``signoff-4``
=========================================  ==========================================================
DRC and LVS, the kit's rules               clean; the SRAMs' insides are the kit's and not checked
Antennas inside the block                  none over the ratio of 200
Static IR drop                             0.21% on VSS, 0.20% on VDD, from the chip's crossings
Setup at the slow corner, 5% OCV           met in func, +0.425 ns
                                           (``u_tone[0].u_tone.u_queue.capture_q[61]`` to
                                           ``u_tone[0].u_tone.u_queue.read_data[55]``);
                                           met in shift, +0.545 ns
Hold at the fast corner                    met, +0.044 ns
Capacitance                                met: 63.0 fF at most, on a queue SRAM output
                                           (``u_tone[1]``, ``A_DOUT[27]``), against 64 fF
TopMetal2 in the layout                    none
Floorplan check on the routed block        10 of 10
Liberty views against the block            within 1.6 ps at every corner
Hand-off SDC in a plain STA session        every class of both modes at the slow and fast corners
                                           equal to the block's within 1 ps
Abstract LEF                               passes, with the L and the notch free, every signal pin
                                           carrying its antenna figures and every strap open on
                                           TopMetal1
Integration trial                          155 VDD and 120 VSS crossings joined, 214 of 214 pins
                                           routed, no router violation, no antenna violation
Views in ``handoff/``                      equal to the views of this run (``rebuilt``)
=========================================  ==========================================================

Every note of that sign-off run is listed below with what covers the item instead. A note says
what a check left out or estimated.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Note of the sign-off run
     - What covers it instead
   * - The locked limits were not compared, because the run's clone has no locked copy beside it.
     - CI compares them on every landing.
   * - Coverage leaves out 4 points in constant functions, or in code that constants switch off.
     - Nothing. The points cannot change value.
   * - Four mutants survive (all: 29 of 30, control: 17 of 20), and 105 control mutants were set
       aside by the tool's rule without proof and redrawn, each changing only a RAM's idle pins,
       unused reads, the order of words or scan mode.
     - doc/verification.rst gives, for each survivor, why no stimulus within the interface's
       protocol shows it. Nothing covers the mutants that were set aside.
   * - Equivalence of the final and synthesized netlists with the RTL holds only with ``scan_en``
       and ``test_mode`` at 0.
     - The scan shift simulation shifts a pattern through all eight chains of the final netlist,
       and shift mode meets setup and hold. The ``clk_reset`` bench run drives ``test_mode`` high
       with both resets released and with a pulse on ``rst_n``, and passes on the RTL and on both
       netlists.
   * - ``scan_out[0]`` to ``scan_out[7]`` are not compared.
     - The scan shift simulation checks each chain at its ``scan_out``.
   * - Five unread inputs are listed.
     - Each has its reason under ``[[allow]]`` in ``signoff/tse.toml`` (``paddr[1:0]`` select no
       register, ``pprot`` is not decoded).
   * - Crossings were not searched in ``shift``, which only shifts the chains.
     - Each chain runs on one clock (0 to 6 on ``clk``, 7 on ``pclk``), which the scan shift
       check traces on the final database, and ``shift`` meets setup and hold.
   * - An input that the constraints time against a clock is taken as synchronous unless a
       crossing names it.
     - The stream, trigger and sample ports belong to ``clk`` and the APB ports to ``pclk`` by the
       interface (doc/interface.rst). The two resets are named as crossings.
   * - The crossing search judges structure only, and leaves the stability of the held data to
       the bench.
     - The bench's APB handshake and reset sweeps (doc/verification.rst) check that each access
       completes with its data across the two clocks.
   * - The configuration freezes nothing.
     - Nothing is needed. The ECO is a stage of the chain, not a change to a frozen design.
   * - The router's checker skips the technology LEF's via enclosure rules (Cont, Via1 to Via4,
       TopVia1 and TopVia2), which OpenROAD reads as enclosure rules without a cut class.
     - The kit's KLayout deck checks the same enclosures and finds no violation: V1.c to V4.c,
       TV1.c, TV1.d, TV2.c and TV2.d among its main rules, and M1.c to M5.c, M1.c1 to M5.c1 and
       V1.c1 to V4.c1 among its extra rules.
   * - Nets with a non-default rule were held to the LEF's spacing, not to the rule's.
     - The rule doubles the spacing of the upper clock tree's nets. Nothing checks the doubled
       spacing. Their coupling enters timing through the extracted parasitics, and crosstalk on
       the tree was not analysed.
   * - Power takes its activity from a run without cell delays, so glitch power is left out.
     - Nothing.
   * - IR drop is static, with ideal supplies at the 155 VDD and 120 VSS crossings of the chip's
       straps.
     - The chip's share of the drop is given under Static IR drop. Dynamic drop was not analysed.
   * - DRC and LVS treat the two SRAM macros as black boxes.
     - The SRAMs are the kit's, and their DRC and LVS belong to it.
   * - DRC does not check metal density.
     - Nothing. The chip's fill and density check must cover the block's area.
   * - The kit's RC rules are nominal only, so the slow and fast corners take the extracted
       capacitance times 1.12 and 0.88.
     - Nothing. The hand-off SPEFs are scaled the same way.
   * - ``presetn`` and ``rst_n`` are timed by ``set_max_delay`` alone, with no port budget.
     - Both are asynchronous and synchronized inside the block. Their least lengths are given under
       Resets and test, and the bench's reset cases apply them at those lengths.
   * - No partition is a hardened block with a GDS and no netlist.
     - Nothing is needed, since the block is flat.
   * - No fault-injection case is listed.
     - Nothing.
   * - The recorded figures were written to ``runs/signoff.csv`` and not compared.
     - ``signoff run --release`` compares them with the committed record.

The comparison of the final netlist with the RTL proved every compare point in ``dual-4`` (68
outputs, 5006 register next states and 872 macro inputs), so none rests on random cycles.
``signoff run --release`` leaves the kit's extra DRC rules out for a block of over 10,000 cells,
and the DRC of ``make signoff`` runs them and finds no violation.

These were not checked either:

- OCV in the views, which the chip applies itself.
- The chip's own antenna check and grid on a chip-length net. The integration trial (doc/views.rst)
  routes short nets only, and does not run the kit's DRC deck on the chip's straps and vias.
