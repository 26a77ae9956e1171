First full pass of tse3
=======================

``dual-1`` is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit ``13020bb``
with an empty ``build/``: ``tse`` at 6 threads and ``tse3`` at 8, side by side, each in its own
build folder and log.

tse
---

``tse`` ran from synthesis to sign-off in 104 minutes and ended::

    SIGNOFF PASS tse: 29 passed; not applicable: lock, frozen, levels, faults, record

Its databases are release 1.0.1's, compared with the build of ``release-6``: ``3_place.odb``,
``4_cts.odb`` and ``5_route_pre_eco.odb`` the same bytes, ``6_final.def`` and ``6_final.v`` the
same bytes, and ``6_final.gds`` the same shapes (``strmcmp`` exit 0). The eight hand-off views
equal the committed ones byte for byte, sign-off's ``rebuilt`` passed 9 of 9, the own checks 10
of 10, and the figures it recorded equal ``runs/signoff.csv`` line for line. Its lines are in
``signoff_dual-1_tse.txt``. So the RTL changes of the derivative, which sit behind
``ROTATION_PRESUM``, and the flow changes, which sit behind settings that only ``tse3`` makes,
left ``tse`` as released.

tse3
----

Placement gave the database of ``place3-m`` byte for byte (tse3_placement.rst), at -0.564 ns of
setup before the tree. The clock tree took 10 minutes:

::

    clock tree: registers 2.961 ns mean, SRAMs 1.139 ns latest, lead 1.822 ns
    worst slack max -0.40
    worst slack min 0.05

The first global route of the stage had no overflow, 30.2% of the tracks in use:

::

    Metal2          405388        223678           55.18%             0 /  0 /  0
    Metal3          504737        241552           47.86%             0 /  0 /  0
    Metal4          521215         83514           16.02%             0 /  0 /  0
    Metal5          605808         66515           10.98%             0 /  0 /  0
    Total          2037148        615259           30.20%             0 /  0 /  0

The stage then repaired slew and capacitance, legalized, and routed the changed nets again
incrementally, which stopped the build::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The congestion report put about 20 gcells at an overflow of 1, all in the register box on the
north edge (x 1590 to 1850 um, y 1526 to 1598 um), where the register file's counters, its read
mux and tone 2's phase logic meet. The incremental route runs no congestion iterations of its
own, so it fails where the first route had resolved the same demand. ``tse3`` now skips the
repair at global route and leaves timing to the ECO on the routed block (``SKIP_INCREMENTAL_REPAIR``
in ``flow/tse3/config.mk``, commit ``3bd4581``). The build was continued from its clock-tree
database with that setting, which changes no earlier stage. The second global route had no
overflow, and its antenna repair placed 263 diodes in three rounds and left none. Timed on the
global route's parasitics (``make reports STAGE=5_1_grt``) at the slow corner in ``func``:

::

    utilization over L 61.2%  (NW 60.4%, NE 59.2%, SW 64.1%)
    clk reg to reg        -0.582     -14.54     96  u_segment.head_sel_q -> u_segment.remain_q[13] (tone 2)
    accumulators          -0.067      -0.07      1  u_spline_frequency.x[37] -> u_phase.acc_q[44] (tone 2)
    inputs                -0.428     -25.77    126  s_axis_tvalid -> u_stream_in.data_q[0][9]
    crossings back        -1.142     -87.62    186  u_apb.held_address[8] -> u_regs.flags_q[22]
    total  setup WNS -1.142 ns (slow), hold WNS 0.048 ns (fast)
    clock  registers 2.964 ns mean at slow, SRAMs 1.162 ns latest, lead 1.802 ns

The SRAM clock lead holds its limit of 1.0 ns with 0.8 ns to spare, hold holds at the fast
corner, and every SRAM read and input path has over 2.5 ns. Setup misses on the paths that the
placement record names, and on the register file's flags from the APB address, a crossing
bounded at 7.0 ns.

Detailed routing started from 39,860 violations, against 10,045 for ``tse``, and came down to
20,722, 19,722 and 5,691 in the next three iterations, where the build was stopped, so ``tse3``
reached neither the ECO, GDS, its views nor sign-off in this pass. Its routed database, the own checks that need it and the
whole sign-off are the open part of the first full pass. The build of ``dual-1`` up to global
route stays in the build cache, so the next run starts at detailed routing.

What was not run
----------------

For ``tse3``: detailed routing to the end, the ECO, GDS, the views, the loop report and the other
own checks on the routed block, power on the workload and ``signoff run signoff/tse3.toml``.
