Implementation
==============

The block is implemented flat with OpenROAD-flow-scripts on the IHP SG13G2 platform. The project's
own Tcl in ``flow/`` is hooked into the stock stages (``flow/tse/config.mk``), and the root
``Makefile`` drives them into ``build/tse/``. Every stage leaves its database, and a stage runs
again only when the content of its inputs has changed.

Outline
-------

The bounding box is W x H with its origin at the southwest corner. The DAC interface macro takes
the southeast quarter, so the block is an L: a north bar W x H/2 and a west arm W/2 x H/2. The
quarter has a hard placement blockage, no rows and routing obstructions on Metal1 to TopMetal1.

H/2 holds the queue SRAM column: 7.56 um of core margin, 784.48 um of SRAM, 6 um of halos and
18 um of headroom, rounded to rows, so H = 1632.96 um. W follows from the starting utilization of
54% over the L, ``W = 4/3 x (cell area with scan + macro area) / 0.54 / H``. ``flow/outline.py``
computes it from the synthesized netlist, counting each flop at the area of its scan twin and
leaving out ABC's buffers, which the flow removes. For the RTL at ``TONES`` = 2 this gives
526,804 um2 of cells, 598,596 um2 with scan and 285,338 um2 of SRAM, so W = 1337.28 um and the L
covers 1.638 mm2.

Bays
----

Each tone has a bay in the west arm, tone 0 westmost: its queue SRAM rotated R90 (pins east), a
channel, and its calibration SRAM rotated R270 (pins west) at the south end of the column. The
backs of neighbouring bays are 10 um apart. ``flow/macros.tcl`` finds the SRAMs by master and by
the tone index in their instance names, places them and checks the pin faces.

The channel beside the calibration SRAM carries about 100 nets north. 160 tracks on Metal2 and
Metal4 at 0.48 um, of which the router keeps about 60% after pin access and the grid, need
160 x 0.48 / (2 x 0.6) = 64 um. The arm leaves 168 um for two channels, so each channel is
84 um, of which 78 um holds rows between the keep-outs. Above each calibration SRAM, 368 um of
its column is free for cells, and the channel widens to 203 um there.

For ``tse3`` the floorplan check also holds two limits that its flow settings give. No SRAM
output net may exceed 100 um of half-perimeter (``TSE_SRAM_OUTPUT_NET_MAX``), and each queue's
write register and its muxes must lie within 100 um of their bay's mouth in x and in y
(``TSE_WRITE_MOUTH_TOLERANCE``). The mouth is the north end of the channel between the queue and
calibration columns, on the channel's centre line at the top of the queue SRAM. The muxes are the
cells that synthesis names after the register and the first logic cell on each flop's data
input. The register's 64 scan flops and 128 muxes take about 5,200 um2, so the 200 um square
about the mouth holds them three times over at the 40% fill of the bay's wide part.

Placement
---------

Left alone, global placement splits the bar by tone, tone 0 west of about x = 550 um and tone 1
east of it. Tone 1's channel then fills with tone 0's bay logic, whose nets cross tone 1's queue
column, where only Metal5 is free: that floorplan overflowed by 733 at global route. So the arm is
closed to global placement by a hard blockage (``flow/place_pre.tcl``), and each tone's bay logic
is laid into its own bay afterwards (``flow/bays.tcl``). SRAM keep-outs are 3 um wide: at 2 um the
cells at the row ends left less than the kit's 1.8 um of PWell between their NWell and the SRAM's
(rule NW.b1).

The bay logic is the SRAM side of each tone: the queue's write register with the flags and
addresses that enable it (``held_q``, ``used_q``, the entry, segment and write addresses), SRAM
controls, capture registers, decoder and read register, and the calibration SRAM's controls,
write register and read capture register. Synthesis names that capture register after its
output port (``reg_rdata``). The calibration read is captured beside its SRAM pins and then goes
north to the multiplier in the bar and to the APB read-back, so every SRAM output drives a short
local net. Registers are sorted by name, and each
combinational cell takes the label held by most cells on its nets. Every bay cell gets a target
point, the mean of its SRAM pins, of the channel mouth for each net leaving the bay, and of its
bay neighbours' targets, which count three times (``TSE_BAY_LINK_WEIGHT``) to keep the
multiplier and the decoder compact. The rows beside the calibration SRAM take the calibration
cells first, up to 35% of their width (``TSE_BAY_NARROW_FILL``), and the wide part above takes the
rest at about 40%, each row filled in order of target height and then of target x. Detailed
placement then legalizes the rows.

The placer's own regions were tried first. With a region it placed cells over the SRAMs and in
the notch, and its timing-driven mode stopped on the region (RSZ-2008). Seeding the bay cells into
their bays and placing again from there did not hold, because the placer drew them back, and a
placement of the bay cells alone, with every other cell held, stopped at once (GPL-0301, the held
cells counted as 258% of the core).

Placement of tse3
-----------------

``tse3`` is placed by the same stages with the settings of ``flow/tse3/config.mk``, which
includes those of ``tse``. Its bar is 2116.80 um wide against 1337.28 um, and the paths between a
bay, its tone's logic and the shared logic cross it, so its placement is designed from the data
flow rather than left to the placer.

The bar is cut into three slices, west to east in the order of the bays (``flow/slices.tcl``).
A tone's cells are those under its ``u_tone[t]`` scope, and a cell without a name takes the label
held by most cells on its nets of low fanout. Shared logic takes three boxes: the stream input in
a strip along the bar's south edge above the bays' mouths, and the tone sum on the notch's
horizontal inner edge at the inner corner, 16 rows tall, each sized from its own cells at 50%
(``TSE_SHARED_DENSITY``); and the register file and the APB slave in the top rows of the middle
slice, on the north edge, at 45% (``TSE_REGISTER_DENSITY``). The sum's cells are its registers and
the logic back to the registers that feed them. The rotation presum reads every tone's head and
feeds every tone's phase, so it goes with the middle tone's slice. The bay cells are fenced into
the arm. During global placement every cell is held to its fence, and afterwards the fences go
and the bays are laid out as in ``tse``.

Every fence is one rectangle, since the global placer spreads a fence's cells over its bounding
box: slices drawn round the shared boxes took them in again, and ``dual-2`` legalised tone 2's
cells and the registers together at up to 99% of the area, where detailed routing did not end
(``runs/tse3_pass.rst``). Each slice therefore runs from the top of the boxes below it to the
core's top, the middle one to the register box, and the widths give every slice the same
density: the other slices take a/(d h) of the width and the middle one (a/d + R)/h, with a a
slice's cells, h its height and R the register box's area, and the widths are found again until
the heights they give stand. ``place3-e`` started every slice at 55%.

The placer counts every placement blockage of the core against each fence, so the notch's blockage
is lifted while the fences stand and set again after them. The notch has no rows, so the placer
keeps out of it. The timing-driven mode stops on fences (RSZ-2008), so ``tse3`` is placed by
wirelength, and the ports are buffered after global placement, because a buffer that the placer's
own port buffering adds would join no fence.

Two rules of the bays are ``tse3``'s own. Every SRAM output is captured in the row of its pin, just
outside the keep-out (``TSE_CAPTURE_AT_PINS``), so no output net runs along the column. Each
queue's write register and the cells on its data inputs fill the top rows of the bay, within 80 um
of the channel's centre (``TSE_BAY_MOUTH_REACH``), at the mouth, where the stream and register
data arrive. The committed count and the prefetch reader join the bay (``TSE_BAY_EXTRA``).

Setup is repaired once before the tree with 0.1 ns of margin (``TSE_PLACE_REPAIR_MARGIN``). That
repair strings ``rebuffer`` cells into chains of up to 48 on paths that it then fails on, so every
chain of three or more is removed afterwards, and ``repair_design`` mends the slew that they leave.
The repair reads ``flow/rc.tcl`` again first: the stock detailed placement step sources the
platform's nominal RC after loading the design, and on that the repair stopped 0.43 ns short of
what the report of the same database read at sign-off's scale (``place3-m``: -0.138 against
-0.564 ns; ``place3-n``: -0.230 ns). The runs that led here are in ``runs/tse3_placement.rst``.

Pins
----

``flow/pins.tcl`` places the stream, trigger, APB, reset, ``pclk`` and test ports on the north edge,
the stream ports above the bays, and ``clk`` at the inner corner of the notch followed by
``dac_data[31:0]`` along its horizontal inner edge, facing the DAC interface.

Power grid
----------

Metal1 rails follow the rows. Metal5 straps run east-west between rails, and TopMetal1 straps run
north-south; the TopMetal1 straps are the block's supply pins and land on the chip's TopMetal2
straps, which run east-west in VDD and VSS pairs every 150 um. Each SRAM has three TopMetal1
straps over the common span of its VDD!, VDDARRAY! and VSS! bars (Metal4, east-west once
rotated), joined by stacked vias, and each channel has a VDD and a VSS strap. The block has no
TopMetal2.

Scan
----

``flow/floorplan.tcl`` replaces every flop by its mux-scan twin before the grid is built, and
``flow/scan_stitch.tcl`` stitches 8 chains by location after global placement: 7 in the ``clk``
domain and 1 in the ``pclk`` domain. No chain ends on a synchronizer's first stage.

Clock tree
----------

The ``clk`` tree starts at the inner corner. Leaves drive at most 8 sinks (``CTS_CLUSTER_SIZE``),
the library's fanout limit. The SRAM clock pins are taken from the root onto a branch of their
own (``flow/cts_post.tcl``): a buffer at the clock port, repeaters at most 300 um apart toward the
SRAMs, and, where the SRAMs are more than ``TSE_SRAM_CLOCK_GROUP`` (4 in ``tse``, 2 in ``tse3``),
a buffer for each group of that many pins in order of x, so that each pin and its antenna diode
stay under the fanout limit. The register tree is delayed behind the branch by delay cells at its
root, so that the SRAM clocks lead the register tree by at least 1.0 ns at the slow corner
(``TSE_SRAM_LEAD``). After the tree the SDC is read again
with ``::clock_tree_built`` set, so port budgets follow the tree, and timing is repaired.

Parasitics
----------

Sign-off extracts the routed block with the kit's OpenRCX rules and 20 ohm a via cut (22 ohm a
contact), and times the slow corner with the extracted capacitance scaled by 1.12 and the fast
corner by 0.88. The flow takes the same scales at every stage. Before routing, ``flow/rc.tcl``
gives each loaded corner the platform's nominal layer and wire values with the capacitance
scaled, and sign-off's via resistances. After routing, ``flow/parasitics.tcl`` extracts as
sign-off does and writes a copy of the SPEF for each corner with its capacitance unit scaled
(``*C_UNIT 1.12 PF``), which the ECO, the final report, the loop and clock reports and the
views read. Without the scale the flow read +0.195 ns on a path that sign-off read at -0.227 ns.

Routing and ECO
---------------

Signals use Metal2 to Metal5 on tracks at the cells' own pitches (0.48 um across, 0.42 um along
the rows). The global router derates Metal2 by 30%, Metal3 by 25% and Metal4 and Metal5 by 10%,
repairs slew, capacitance and setup on the global-route parasitics, and repairs antennas with
jumpers and diodes before detailed routing. Filler cells (no decap, whose Metal1 breaks the
kit's spacing rule) go in after routing, so that the antenna repair after it finds room for its
diodes.

Antenna diodes at the SRAMs (``flow/diodes.tcl``). A gate's metal counts against the antenna
rule up to the layer at which a driver or diode joins it. The router's ``check_antennas`` reads
an SRAM from its LEF and leaves out the SRAM's own metal, and the kit's antenna deck counts any
diffusion on a net, on whatever layer it joins; neither sees a gate inside an SRAM whose input
wire reaches its driver only over a higher layer, nor a gate whose wire from an SRAM output does
so. Each SRAM input pin therefore gets an ``sg13g2_antennanp`` in the row at the pin, just
outside the halo, and each gate that an SRAM output drives gets one beside it: after detailed
placement (and the placement repair of ``tse3``), again before global routing for the SRAM
clock pins, whose branch the tree builds (``flow/cts_pre.tcl``), and for gates that repair added,
and in the ECO. A net that a diode would take over the Liberty's fanout limit of 8 gets none, and
the script lists it; sign-off counts a diode as capacitance and not as fanout. The floorplan
check holds a diode within 20 um of each such pin (``TSE_DIODE_REACH``). In ``tse3`` the tree's
and the antenna repair's legalizations pushed four diodes 20.0 to 26.7 um from their pins
(``d6``), so ``tse3`` holds each diode where its pass has legalized it (``TSE_DIODE_FIXED``; the
farthest then stood 17.6 um away after global routing, ``g1``). The strict antenna
check (``scripts/antenna_strict.sh``, doc/verification.rst) reads the GDS with the SRAMs' own
metal and gates. A diode beside the pin is not enough where the router joins it over Metal3 and
runs a long Metal2 wire from the pin: in ``d5`` that left one input of ``tse``, tone 0's queue
``A_ADDR[0]``, with 37.3 um2 of Metal2 on the pin's side and a cumulative ratio of 228.55 in the
strict check, where ``check_antennas``, without the SRAM's own 8.90 um2, read 182.99 against 200.
So that the router counts that metal too, ``flow/sram_antenna.tcl`` lowers each SRAM input's
gate area in the database, before global routing and again in the ECO, to the LEF's gate area
less the pin's partial metal area over the cumulative ratio of 200; the router's ratio then
reaches the limit where the routed and the SRAM's own metal together do. ``A_BIST_EN``, whose own
metal alone is over the limit, keeps a tenth of its gate area. The GDS is not changed. On
``d5``'s routed ``tse`` the lowered areas made ``check_antennas`` read 235.08 on that net and find
no other net over. ``tse`` routed from the start with them in ``d6`` left no gate over in the
strict check, and ``tse3`` no gate at an SRAM (runs/antenna_strict.rst).

The timing ECO (``flow/eco_incremental.tcl``) is a stage of ``make final``. It extracts the
routed block as sign-off does, in an OpenROAD session of its own, since extracting in the routing
session rewrites the wires that the router then misreads at off-grid pins (DRT-1010). It reads
the constraints again once the parasitics are in, so that the port budgets take sign-off's clock
arrivals, and repairs slew, capacitance and fanout with a 10% margin, setup to 0.4 ns and hold to
0.05 ns. Since the parasitics are sign-off's own, the margins cover only the wires that the
routing after the repair changes: in release-1 a full reroute took one path from +0.203 to
-0.128 ns at 0.1 ns of margin, so setup keeps 0.4 ns (``runs/closing.rst``). Existing cells stay
locked while the new and resized ones are legalized, the wires of every net whose pins changed or
moved are removed, and global and detailed routing run incrementally on those nets. The tree's
non-default rule is lifted from kept wires while the router runs, since their pin vias, read back,
break its doubled spacing. Antenna repair then takes up to three rounds: jumpers only while
they lower the count of nets over, then diodes as well. ``repair_antennas`` names its diodes
``ANTENNA_<n>`` from the first free ``n`` and stops (signal 11) at a taken name, so the ECO first
renames the stock stages' diodes, before it removes those on nets over the fanout limit. The routed database before the ECO is kept as ``5_route_pre_eco``, and a
checksum of the database that the ECO wrote marks it as done, so the ECO runs once for each new
route. The record is ``runs/eco_incremental.rst``.

``tse3`` keeps 0.1 ns of setup in the ECO and bounds its repair to 4,000 iterations. Its global
route repairs nothing (``SKIP_INCREMENTAL_REPAIR``), and its detailed route runs to its end with
the stock antenna rounds after it. On ``tse3``'s routed block the ECO has not yet come through.
In ``d6`` its repair stopped with RSZ-0074 (no tree from the global routes for ``net5182``, a
route to 1 of 4 pins); in ``d5`` it came through its repair and stopped in its diode round, at the
taken diode name above. In ``dual-4`` its first repair move stopped with GRT-0703 (the incremental global route finds no
segment at a pin). In ``dual-3`` it crashed the tool (signal 11 in ``rsz::Resizer::stitchTrees``,
reached from the buffer-removal move), and in copies of that route the other modes stopped too
(``runs/tse3_pass.rst``). ``TSE_ECO_KEEP_ROUTE = 1`` lets a stopped ECO leave the routed database
to fill and GDS as it is: the stage writes ``5_route_eco.failed`` with the ECO log's last lines and
says so on every later ``make``, and the misses that the ECO would have repaired stand in sign-off.

The former ECO (``flow/eco.tcl``, ``make eco-reroute``) makes the same repair, then removes every
wire and routes the whole block again through the stock stages. It is kept for comparison and is
not in the chain: on release-2's routed database it took 41 minutes at 10 threads and ended at
+0.082 ns of setup, where the incremental ECO took 21 minutes at 4 threads and ended at
+0.226 ns (``eco-incremental-2``).

Accumulator loop report
-----------------------

Every accumulator closes its loop in one ``clk`` cycle, so these paths bound the clock once the
block is placed. ``scripts/loop_report.py`` (run by ``make own-loops``, part of ``make
own-checks`` and ``make signoff``, and copied into ``handoff/tse_loops.txt``) times them on the
routed database at the slow corner, with the functional constraints (5% OCV and the setup
uncertainty in) and sign-off's slow-corner parasitics: the final extraction with its capacitance
unit scaled to 1.12 PF (``6_final_slow.spef``). It stops on a SPEF of any other scale.

Loops are found by query from the register names. Every register named ``acc_q``, ``x_q`` (or
``x``, which synthesis takes from the spline's output port), ``d1_q``, ``d2_q`` or ``d3_q`` is
grouped by its scope, and the tone index is read from the scope's name. Each phase accumulator
is one loop (``acc`` into itself). Each spline cascade gives three: ``x`` from ``x`` and ``d1``,
``d1`` from ``d1`` and ``d2``, and ``d2`` from ``d2`` and ``d3``. At two tones that is 20 loops,
and 30 at three. The tone count is the block's own, from ``TONES`` in its flow parameters or in
its top module's instance of ``tse``. The report fails when a tone lacks a cascade or its
accumulator, when the count differs, when a loop has no timed path or is unconstrained, or when
any slack is not positive.

Synthesis merges a cascade register with an equal register elsewhere in its tone when both take
the same D, and the merged flop keeps the other name. In ``tse3`` bits 12 to 18 of each amplitude
``x`` are merged with ``u_amp_cal.fraction_q2[0]`` to ``[6]``, which take the same bits of the
next amplitude. When the ``x``, ``d1`` or ``d2`` of a cascade holds fewer registers than the
widest of its four terms, the report searches the tone for flops whose D input is in the fan-out
of the term's source registers and whose Q reaches the D input of the term's own registers or
its own D input. These flops join the term's loop as source and destination, and the lines
below the table name them (``x[12..18] merged into u_amp_cal.fraction_q2[0..6]``). The report
fails when the four terms still differ in register count after the search, because the missing
registers then carry another name and their paths go untimed. The report of ``tse`` has no
merged registers and is unchanged.

``tests/cases/loop_report/merged_d_cut.tcl`` cuts the D input of tone 1's ``fraction_q2[3]`` in
a copy of a ``tse3`` database (run by ``openroad`` with ``PLACED_DB`` and ``CASE_DB`` set). On
the edited copy the report finds six merged flops for that cascade's ``x`` and fails on the line
``x 27 (6 merged) d1 28 d2 28 d3 28 registers``.

Where the block's flow settings give ``TSE_LOOP_SPREAD_MAX`` (300 um for ``tse3``), each loop
whose registers spread further in x or in y is listed on a ``MISS`` line, and a count of the
misses follows. A register that stands more than half the limit from the group's median is a
stray. When a quarter of the registers or fewer stray and the rest fit within the limit, the line
names the farthest stray, and otherwise it gives the span of the middle half of the group, which
points to the placement of the whole loop. Registers in the west arm are counted as well. A miss
leaves the verdict to the slack, and the report of ``tse``, whose settings give no limit, is
unchanged.

===========  ================================================================================
Column       Meaning
===========  ================================================================================
slack ns     setup slack of the worst path from the loop's source registers to its destination
depth        cells between launching and capturing register, buffers and inverters in brackets
regs         source registers of the loop
width um,    bounding box of the source registers' centres
height um
far um       longest straight line between two of those registers
===========  ================================================================================

Constraints
-----------

``constraints/tse_func.sdc`` and ``constraints/tse_shift.sdc`` hold the clocks, uncertainty, 5%
derates, drivers, loads and port budgets of each mode, counted from the mean clock arrival.
Crossings between ``clk`` and ``pclk`` and the reset inputs are bounded by ``set_max_delay
-ignore_clock_latency`` of 7.0 ns with their hold checks cut; each exception has its reason
beside it.
