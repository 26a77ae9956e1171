First routed run
================

``route-1`` is ``grt-4`` taken through detailed routing, filler cells and GDS, and then through
the whole ``signoff run signoff/tse.toml``.

Routing
-------

The first attempt placed filler cells ahead of detailed routing. The router then ended with no
violations, but the antenna repair after it found 44 violations and no room for its diodes, and
the stage stopped::

    [INFO GRT-0012] Found 44 antenna violations.
    [WARNING DPL-0037] Use remove_fillers before detailed placement.
    [ERROR DPL-0036] Detailed placement failed.

With the filler cells placed after routing, as the stock flow does, the router reached zero
violations at its fifth iteration and the antenna repair left none (about 25 minutes on 12 threads).

Sign-off
--------

The whole run passed 24 checks, among them LVS, routing, antenna, clocks, crossings, power
(39.9 mW on the workload run) and the equivalence of the final netlist with the RTL. It failed
six:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - structure
     - 5 unread inputs
     - ``paddr[1:0]`` and ``pprot`` are unread by design but were not listed
   * - ir
     - not run
     - the ``[power]`` sources were written from an older grid and lay on no strap
   * - drc
     - NW.b1, 343 markers
     - cells at the row ends 2 um from an SRAM edge leave less than 1.8 um of PWell between
       their NWell and the SRAM's, along the queue SRAMs' east edges, the calibration SRAMs'
       west edges and tone 1's queue SRAM west edge
   * - slack
     - -1.396 ns func, -0.943 ns shift, slow corner
     - the calibration multiplier spread over the bay (87 endpoints); register reads across
       the crossing on weak repair buffers (7.56 ns against the 7.0 ns bound)
   * - electrical
     - slew 3.30 ns on clock-gate enables (limit 2.51 ns), 123 fF on calibration SRAM outputs
       (limit 64 fF)
     - repair judged the wires by the flow's estimate, which sign-off's maximum RC exceeds
   * - record
     - no row
     - ``runs/signoff.csv`` did not exist yet

Hold was met at every corner (+0.013 ns). The flow's own report on the extracted database read
-0.925 ns, against sign-off's -1.396 ns, whose maximum RC is 1.12 times the nominal extraction.

Fixes for the next run: the unread inputs are listed with their reasons, the sources are
written again from the routed grid, the SRAM keep-out grows to 3 um (the arm's headroom gives up
the 2 um, so the outline is unchanged), the calibration path from its capture register on and
the SRAM address register leave the bay for the bar, repair keeps 20% below the slew and
capacitance limits, and a timing ECO on the routed database repairs setup to 0.3 ns.
