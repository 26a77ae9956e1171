Routed runs after the first
===========================

``route-2`` is the flow with the fixes from ``route-1``: 3 um SRAM keep-outs, the calibration
multiplier and the SRAM address register in the bar, and 20% slew and capacitance margin in
repair. ``route-3`` is ``route-2`` after the timing ECO (``make eco``). ``route-2`` is the block
as handed off: ``route-3`` met more timing but broke the router's rules.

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
   * - setup, func, slow corner
     - -0.396 ns, 28 endpoints (clock-gate enables behind a slow enable net)
     - -0.058 ns, 1 endpoint (``u_queue.held_q`` to ``u_queue.write_q[7]`` of tone 0)
   * - hold, fast corner
     - -0.012 ns, 6 endpoints (scan inputs of the amplitude cascade)
     - met
   * - slew, slow corner
     - 8 pins, worst 3.59 ns against 2.51 ns
     - 2 pins, worst 2.59 ns against 2.51 ns
   * - capacitance, slow corner
     - 10 pins, worst 79.4 fF against 64 fF (calibration SRAM outputs)
     - 4 pins, worst 72.9 fF against 64 fF
   * - ports without a buffer
     - 11 scan ports
     - none
   * - antenna
     - clean
     - 1 net, ratio 270 against 200 on Metal2
   * - routing rules
     - pass
     - Min_Area 8,504 on Metal2, 1,082 on Metal3, 71 on Metal4; Metal2 spacing 12
   * - DRC, LVS, IR drop
     - pass (IR drop 0.25% on VSS, 0.15% on VDD)
     - LVS and IR drop pass; DRC not finished, the run was stopped

The ECO's own detailed route ended with no violations by the router's count, yet sign-off's
rule check of its database found the Min_Area misses above; the stock routing stage's database
of ``route-2`` has none. The cause was not found. The timing misses of ``route-3`` are margins,
since sign-off's maximum RC is 1.12 times the nominal extraction that the ECO used; a second ECO
with 0.5 ns of setup margin, 40% slew and capacitance margin and up to three rounds of antenna
repair (the settings now committed) was stopped unfinished, when the routing misses showed.
