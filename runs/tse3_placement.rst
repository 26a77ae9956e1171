Placement of tse3
=================

The derivative was first placed with the flow of ``tse`` unchanged (``place3-a``): the arm closed
to a timing-driven global placement, each bay laid out afterwards, no repair before the tree. At
the slow corner in ``func``, with ideal clocks, scan flops, clock gates, OCV and uncertainty in:

::

    clk reg to reg        -5.230    -929.29    828  held_q -> u_queue.write_q[37] (tone 1)
    accumulators          -0.813      -6.67     27  u_phase.acc_q[3] -> acc_q[47] (tone 2)
    crossings back        -5.684    -734.08    326  u_apb.held_write -> u_queue.write_q[37]

The placer kept the tones roughly apart, tone 0 in the west of the bar and tone 2 in the east, but
tone 1's segment buffers spread over 830 um, the write registers' select nets ran on ``buf_1``
chains across the bays, and the shared logic lay wherever its nets pulled it. A setup repair of
that placement (an experiment on a copy, 0.1 ns of margin) stopped at -1.07 ns on ``rot_q``: the
start decision of tone 0, its rotation request, a wire across the bar and a three-input 32-bit
adder in tone 2, all in one clock.

Changes
-------

Each change below went into the next run. All runs are on the same floorplan scripts with the
outline of the RTL of their time.

- Rotation presum (RTL, ``ROTATION_PRESUM``, ``tse3`` only): the subset sums of the tones'
  rotation fields are registered a clock ahead, so the start decision only selects one.
- Tone slices: each tone's bar cells are fenced into a slice during global placement, the bay
  cells into the arm, and the shared logic into boxes sized from its own cells (``flow/slices.tcl``).
  The placer's timing-driven mode stops on fences (RSZ-2008, wire step options empty), so it
  places by wirelength, and every placement blockage counts against every fence (the notch's is
  lifted while the fences stand, since the notch has no rows).
- A setup repair before the tree (``flow/place_post_dp.tcl``). It strings ``rebuffer`` cells
  into chains of up to 48 on paths that it then fails on, so chains of three or more are removed
  and ``repair_design`` mends their slew.
- Every SRAM output captured in the row of its pin, and each queue's write register and its
  muxes in a window of 80 um about the bay's mouth (``flow/ties.tcl``, ``flow/bays.tcl``).
- The start decision reads its flags through its own select register and the end of a segment
  from a register (RTL, behind the same parameter), and the committed count and prefetch reader
  move into the bay.
- The shared logic fenced too, since a cell of the queue's glue logic left free went to the sum
  box at the inner corner, 500 um from its bay; the ports are then buffered after global
  placement.

Results
-------

Timing is the flow's report (``make reports STAGE=3_place``) at the slow corner in ``func``. The
limits are 100 um for an SRAM output net and for a write register's distance from its bay's
mouth, and "within" marks a run that met them.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - reg to reg (ns)
     - crossing back (ns)
     - longest SRAM output net
     - write register from the mouth
   * - place3-a
     - ``tse``'s flow
     - -5.230
     - -5.684
     - not read
     - not read
   * - place3-e
     - presum, slices, repair
     - -1.789
     - -1.255
     - 265.3 um
     - 347.9 um
   * - place3-f
     - shared boxes, chains removed
     - -1.610
     - -1.553
     - 265.3 um
     - 347.9 um
   * - place3-g
     - capture at the pins, mouth rows
     - -1.402
     - -1.444
     - 33.1 um
     - 161.1 um
   * - place3-h
     - start flags, end flag, mouth window
     - -1.116
     - -1.217
     - 39.5 um
     - 87.6 um
   * - place3-j
     - every cell fenced, sum and read cones
     - -1.405
     - -1.533
     - within
     - within
   * - place3-k
     - stream box above the bays' mouths
     - -0.862
     - -0.988
     - 36.0 um
     - 85.7 um
   * - place3-l
     - write muxes two levels deep at the mouth
     - -0.617
     - -0.912
     - within
     - within
   * - place3-m
     - logic with its sinks, cones out of the bays
     - -0.564
     - -0.483
     - 44.7 um
     - within
   * - place3-n
     - repair on sign-off's RC scale
     - -0.210
     - -0.230
     - 44.7 um
     - within

In ``place3-e`` the worst path ran through a chain of 48 ``rebuffer`` cells (5 ns) that the
repair had put on it, and the register read mux lay along a strip 2 mm long on the north edge.
In ``place3-h`` every floorplan limit of ``scripts/check_floorplan.py`` holds, the accumulators
have +0.831 ns, and the worst paths end at tone 1's committed count, through glue cells that the
placer had put into the sum box and the stream box.

In ``place3-j`` the queue's handshake with the stream input crossed the bar three times: a
glue cell of the queue in the stream box on the north edge, the next back in the bay, and the
calibration write data mux in the register box. Moving the stream box from the north edge to
the row above the bays' mouths (``place3-k``) made that handshake local and left only the port
paths crossing the bar. ``place3-l`` put the write data muxes two levels deep at the mouth with
the register, and ``place3-m`` gave each unnamed cell the label of the cells that it drives,
rather than of all its neighbours, and kept the read response's mux out of the bays, whose own
labelling had pulled it back to the calibration SRAMs.

``place3-m`` was the placement of ``dual-1``. It missed the target of -0.357 ns (5% of the
period) by 0.21 ns:

::

    clk reg to reg        -0.564     -48.46    299  u_queue.capture_q[23] -> u_queue.read_data[52] (tone 2)
    accumulators           0.753       0.00      0  u_spline_frequency.x[30] -> u_phase.acc_q[44] (tone 0)
    inputs                -0.329     -10.20     57  s_axis_tvalid -> u_stream_in.data_q[0][16]
    crossings back        -0.483     -13.26     95  u_apb.held_address[7] -> u_regs.response_rdata[19]

The worst path runs through the SEC-DED decoder of tone 2's queue, between the capture registers
at the SRAM pins and the read register. The stream input's data registers now stand 780 um
below the ``s_axis`` pins, and the 3.6 ns input budget leaves them 3.5 ns for that wire and the
skid buffer's mux. The register file's read response still gathers its data from all three
bays. These three are the open placement items of ``tse3``; the flow's own repair, which times
with ``scan_en`` free, read -0.138 ns on the same database.

``layout_tse3_placed.png`` is the outline of ``place3-m`` drawn by ``flow/image.py`` (``make
reports STAGE=3_place``), with the six SRAMs named and the notch marked. ``tse3`` has no routed
picture yet.

Repair on sign-off's scale (place3-n)
-------------------------------------

The flow's repair before the tree read -0.138 ns on the database of ``place3-m`` where the report
read -0.564 ns. Loading the same database once with the flow's constraints and once with the
functional ones gave -0.564 ns both times, so the constraints were not the cause. The stock
detailed placement step sources the platform's ``setRC.tcl`` after loading the design, which
puts back the nominal wire capacitance at every corner and 2 ohm a via cut, in place of the
1.12 times the capacitance at the slow corner and 20 ohm a cut that every other stage reads
(``flow/rc.tcl``). The repair therefore worked on the nominal parasitics and stopped 0.43 ns short
on the report's. ``flow/place_post_dp.tcl`` now reads ``flow/rc.tcl`` again before its repair;
``tse`` runs no repair there and is unchanged.

``place3-n`` ran the detailed placement step of ``place3-m`` again with that change (4 threads,
on ``place3-m``'s global placement). The repair started from -5.776 ns on its own parasitics, where
it had started from -4.916 ns, and ended at -0.173 ns; after the removal of 28 chained
``rebuffer`` cells and the legalization, the report read:

::

    cells              69677, 1066985 um2; macros 428007 um2
    utilization over L 57.7%  (NW 54.8%, NE 55.2%, SW 63.0%)
    clk reg to reg        -0.210      -3.05     37  u_amp_cal.amp[1] -> u_lane_1.lower_q8[23] (tone 2)
    accumulators           0.729       0.00      0  u_spline_frequency.x[37] -> u_phase.acc_q[44] (tone 2)
    SRAM read              1.154       0.00      0  u_queue_ram.u_sram/A_DOUT[61] -> u_queue.capture_q[61] (tone 2)
    inputs                -0.165      -3.87     34  s_axis_tvalid -> u_stream_in.data_q[0][4]
    crossings back        -0.230      -2.15     32  u_apb.held_address[9] -> u_regs.response_rdata[20]
    total  setup WNS -0.230 ns (slow), hold WNS -0.221 ns (fast)

That is within the target of -0.357 ns with 0.13 ns to spare. The floorplan check passed 12 of
12 on it: the longest SRAM output net 44.7 um, the write registers at most 76.2 um from their
bays' mouths. The paths that ``place3-m`` named (tone 2's SEC-DED decoder, the stream input, the
read response) are now repaired with the other endpoints; the repair added 270 buffers and
upsized 547 cells, 0.4% of the area. The hold figure is that of the SRAM inputs before the tree,
which the tree and the hold repair settle.

