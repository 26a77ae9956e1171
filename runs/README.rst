Runs
====

One row a run of the flow that decided something. Timing is the flow's own report at the slow
corner in ``func`` (5% OCV and uncertainty in), before extraction; overflow is the global router's
total over Metal2 to Metal5. Area is the standard-cell area of the stage. The records beside this
table give cause and fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-count
     - synthesis at 3 and 2 tones
     - 
     - 
     - 
     - 
     - 
     - 49,755 and 32,943 logic cells
     - synthesis_count.rst
   * - place-1
     - clock tree
     - -1.52
     - -206.35
     - not read
     - not run
     - not run
     - not read
     - place_timing.rst
   * - place-2
     - clock tree
     - -0.29 placed, -0.49 after the tree
     - -3.84
     - not read
     - not run
     - not run
     - not read
     - place_timing.rst
   * - grt-1
     - global route
     - 0.00 placed, -0.53 after the tree
     - 
     - not read
     - 13,068
     - not run
     - not read
     - global_route.rst
   * - grt-2
     - global route
     - +0.009 after the tree and at global route (-0.093 placed)
     - 0.00
     - +0.050 at the fast corner
     - 733
     - not run
     - 703,768 um2, 60.4% over the L
     - global_route.rst
   * - grt-3
     - global route
     - -0.491 after the tree, -0.553 at global route
     - -5.88
     - +0.050 at the fast corner
     - 2, none in the channels
     - not run
     - 710,791 um2, 60.8% over the L
     - bay_placement.rst
   * - grt-4
     - global route, antenna repair
     - -0.165 after the tree, -0.651 at global route
     - -1.93
     - +0.050 at the fast corner
     - 0
     - not run
     - 710,187 um2, 60.8% over the L
     - bay_placement.rst
   * - grt-5
     - global route
     - -0.100 after the tree
     - 
     - +0.050 at the fast corner
     - 5
     - not run
     - not read
     - bay_placement.rst
   * - ci-1
     - placement, from a clean copy
     - 
     - 
     - 
     - 
     - 
     - 598,531 um2 with scan; 54.0% over the L
     - ci_placement.rst

The loop report before routing is in loop_report_cts.rst (all 20 loops positive, estimated
parasitics, on the database after the tree of ``grt-1``).

No run has reached detailed routing, so no DRC count, hold after routing, extracted timing or
sign-off figure exists yet.
