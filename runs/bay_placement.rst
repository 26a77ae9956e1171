Bay placement
=============

In ``grt-2`` tone 0's bay logic stood in tone 1's channel. A map of the placed cells by tone
(bins of 40 um, each cell labelled through its nets from the registers' names) showed why: the
placer splits the bar by tone, tone 0 west of about x = 550 um and tone 1 east of it, and tone 1's
channel (x 458 to 542 um) lies in tone 0's half. About 1,300 of tone 0's cells stood in tone 1's
bay, more than tone 1's own, and their nets crossed tone 1's queue column on Metal5.

Attempts, each judged at placement or global route:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Outcome
   * - ``reg-1``
     - a global-placement region over the arm and the bar above it for the bay logic
     - cells placed over the SRAMs and in the notch; detailed placement failed on 319 cells;
       timing-driven mode stopped (RSZ-2008)
   * - ``seed-1``
     - bay cells moved into their bays after placement, then placed again from there
     - the tone split came back: 1,077 of tone 0's cells in tone 1's channel
   * - ``arm-1``
     - arm closed to global placement, bay cells laid into their rows afterwards
     - bays clean, but the lanes' multipliers were labelled as bay logic through the calibrated
       amplitude register: WNS -6.5 ns after the tree, run stopped
   * - ``grt-3``
     - as ``arm-1``, with the amplitude output register and the queue's pointers left in the bar;
       calibration cells at 12% beside their SRAM
     - overflow 2 (Metal5, over SRAM columns), none in the channels; WNS -0.491 ns after the
       tree, the calibration multiplier stretched over the bay
   * - ``grt-4``
     - as ``grt-3``, calibration cells at 35% beside their SRAM, bay links weighted 3
     - overflow 0; WNS -0.165 ns after the tree
   * - ``grt-5``
     - as ``grt-4``, calibration cells at 50%
     - overflow 5; WNS -0.100 ns after the tree

``grt-4`` is the flow as committed (``flow/bays.tcl``). Its global route ends with no overflow on
any layer, and the antenna repair ahead of detailed routing leaves none::

    Metal2          253554        145466           57.37%             0 /  0 /  0
    Metal3          314456        125566           39.93%             0 /  0 /  0
    Metal4          325024         47983           14.76%             0 /  0 /  0
    Metal5          377799          6302            1.67%             0 /  0 /  0
    Total          1270833        325317           25.60%             0 /  0 /  0

    channel           mean %     max %
    tone0_narrow        76.8     100.0
    tone0_wide          62.7      88.2
    tone1_narrow        77.6     100.0
    tone1_wide          63.2      90.0

The router's marker file still lists two cells at tone 0's calibration SRAM clock pin, on the SRAM
clock net (usage 203 against 13), which its own total does not count. The congestion map is
``grt-4_congestion.png`` and the stage summary ``grt-4_summary.txt``.

By the flow's estimate at global route, ``grt-4`` misses setup by 0.651 ns on 12 endpoints in the
amplitude cascade (``u_segment.advance`` to ``u_spline_amplitude.x``), against -0.165 ns after the
tree, and holds at +0.050 ns. Setup is judged again on the routed and extracted database.
