Placement from a clean copy
===========================

``make ci`` on a clean copy of the tree committed as ``ab8b6b3`` with 4 threads ran the source sign-off
(design, bench, coverage and mutants pass), the flow through detailed placement, the early
sign-off run on ``3_place.odb`` (lock N/A outside the project's checkout; sdc 23 items,
constrained 19 and exceptions 3 pass) and the floorplan check::

    PASS utilization: cells 598531 um2 + macros 285338 um2 over the L of 1637794 um2 = 54.0%
    PASS notch: no instance, row, wire or pin in the southeast quarter
    PASS macros: 4 SRAMs fixed in the west arm: tone 0 calibration R270 west, tone 0 queue R90 east, ...
    PASS pins: 214 signal pins; notch edge from the inner corner: clk dac_data[0] dac_data[1] ...
    PASS chains: 8 chains, 4946 scan flops: 0:clk:693 1:clk:693 ... 6:clk:694 7:pclk:94
    check_floorplan: 10 passed, 0 failed

The run before it failed the check on 8,124 supply pins of repair buffers on no net, and on the
grid's via-stack fill on Metal3, which the check took for a strap. The flow now connects supplies
after detailed placement and after the tree, and the check skips the grid's fill shapes.

Both levels
-----------

``make ci`` runs each level's sign-off of the sources beside its flow through placement, and the
two levels side by side, each with its own log. ``.ci/run`` on a clean copy of commit
``71a26de``, with an empty ``HOME`` and 2 placement threads a level (``CI_CORES=2``, while a flow
run took 14 threads of the machine), took 18 minutes and ended::

    tse ci tse: 4 passed, 0 failed
    tse3 ci tse3: 4 passed, 0 failed

For ``tse3``, the source sign-off passed lock (not applicable outside the project's checkout),
design, bench, coverage and mutants, the early run on ``3_place.odb`` passed sdc, constrained
and exceptions, and the floorplan check passed 12 items, the SRAM output nets and the write
registers at their bays' mouths among them. Each bad-input case of the check failed as it
should (``clk`` on the north edge, an SRAM output's load and a write register moved to the
bar's northeast corner).
