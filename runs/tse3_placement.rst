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

Timing is the flow's report (``make reports STAGE=3_place``) at the slow corner in ``func``.

=========  =====================  ===============  ============  ===========  ===========
Run        Change                 reg to reg (ns)  crossing (ns) SRAM output  write mouth
=========  =====================  ===============  ============  ===========  ===========
place3-a   ``tse``'s flow         -5.230           -5.684        not read     not read
place3-e   presum, slices,        -1.789           -1.255        265.3 um     347.9 um
           repair
place3-f   shared boxes, chains   -1.610           -1.553        265.3 um     347.9 um
           removed
place3-g   capture, mouth rows    -1.402           -1.444        33.1 um      161.1 um
place3-h   start flags, end flag, -1.116           -1.217        39.5 um      87.6 um
           mouth window
=========  =====================  ===============  ============  ===========  ===========

In ``place3-e`` the worst path ran through a chain of 48 ``rebuffer`` cells (5 ns) that the
repair had put on it, and the register read mux lay along a strip 2 mm long on the north edge.
In ``place3-h`` every floorplan limit of ``scripts/check_floorplan.py`` holds, the accumulators
have +0.831 ns, and the worst paths end at tone 1's committed count, through glue cells that the
placer had put into the sum box and the stream box.
