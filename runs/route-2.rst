Routed runs after the first
===========================

``route-2`` is the flow with the fixes from ``route-1``: 3 um SRAM keep-outs, the calibration
multiplier and the SRAM address register in the bar, and 20% slew and capacitance margin in
repair. ``route-3`` is ``route-2`` after a first timing ECO that routed the block again inside
its own session; it met more timing but broke the router's rules. ``route-4`` is ``route-2``
after the ECO as committed (``make eco``), which hands the repaired database to the stock
routing stages. ``route-4`` is the block as handed off.

Placement and routing
---------------------

``route-2`` met setup after the tree (+0.004 ns, flow's estimate) and its global route ended
with no overflow and no antenna violation. Detailed routing reached zero violations and the
antenna repair after it left none (22 minutes on 11 threads). The flow's own extraction of the
routed database read +0.01 ns of setup and -0.01 ns of hold.

The ECO of ``route-3`` worked from that extraction. It inserted 22 buffers for slew and
capacitance, resized 18 cells for setup (to a 0.3 ns margin), inserted 75 hold buffers and 9 port
buffers on the scan ports, and routed the block again from scratch::

    worst slack max 0.26
    worst slack min 0.04
    tns max 0.00

A first version of the ECO routed only the nets that the repair touched. The router could not
read back its own jogs at SRAM and port pins (DRT-1010), and with those nets ripped up as well it
started at 450,765 violations, so that version was dropped for a full reroute.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - ``route-2``
     - ``route-3``
     - ``route-4``
   * - setup, func, slow corner
     - -0.396 ns, 28 endpoints (clock-gate enables behind a slow enable net)
     - -0.058 ns, 1 endpoint (``u_queue.held_q`` to ``u_queue.write_q[7]`` of tone 0)
     - -0.227 ns, 3 endpoints (the same path); shift -0.059 ns on 1 crossing endpoint
   * - hold, fast corner
     - -0.012 ns, 6 endpoints (scan inputs of the amplitude cascade)
     - met
     - met
   * - slew, slow corner
     - 8 pins, worst 3.59 ns against 2.51 ns
     - 2 pins, worst 2.59 ns against 2.51 ns
     - none over
   * - capacitance, slow corner
     - 10 pins, worst 79.4 fF against 64 fF (calibration SRAM outputs)
     - 4 pins, worst 72.9 fF against 64 fF
     - 1 pin, 68.5 fF against 64 fF
   * - ports without a buffer
     - 11 scan ports
     - none
     - none
   * - antenna
     - clean
     - 1 net, ratio 270 against 200 on Metal2
     - clean
   * - routing rules
     - pass
     - Min_Area 8,504 on Metal2, 1,082 on Metal3, 71 on Metal4; Metal2 spacing 12
     - pass
   * - DRC, LVS, IR drop
     - pass (IR drop 0.25% on VSS, 0.15% on VDD)
     - LVS and IR drop pass; DRC not finished, the run was stopped
     - pass (IR drop 0.23% on VSS, 0.15% on VDD)

The ECO's own detailed route ended with no violations by the router's count, yet sign-off's
rule check of its database found the Min_Area misses above; the stock routing stage's database
of ``route-2`` has none. The cause was not found. So the ECO now repairs, removes every wire and
writes the database back as the tree stage's output, and the stock global and detailed routing
stages route it again. With 0.5 ns of setup margin and 40% slew and capacitance margin it
inserted 117 buffers for slew and capacitance, resized 54 cells for setup, inserted 75 hold
buffers and 9 port buffers; global routing again ended with no overflow and detailed routing
took 26 minutes on 8 threads (``route-4``). The flow's own extraction of ``route-4`` reads
+0.195 ns of setup and +0.044 ns of hold (``route-4_summary.txt``); sign-off reads -0.227 ns on
three endpoints, the write register of tone 0's queue behind its held-word flag, a path from the
bar into the bay.

The whole sign-off of ``route-4`` (``runs/signoff_route-4.txt``, recorded in ``signoff.csv``)
ends SIGNOFF OPEN with 27 checks passed and slack and electrical open, each miss listed in
``signoff/pending``. A ``make signoff`` run just before it used the pending list of ``route-2``,
so it failed on those rows, which no longer matched a miss, and on the record; its six own
checks passed, as they do in ``own_checks.txt``.
