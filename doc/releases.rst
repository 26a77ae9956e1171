Releases
========

A release is named by its commit. Each was signed by ``make signoff`` from a clean checkout with
an empty ``build/``, and its records are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 10 12 38 40

   * - Release
     - Commit
     - Signed by
     - Changes
   * - 1.0
     - ``42b7a25``
     - ``release-3``, ``make signoff`` of ``03cf2a4``, which differs from the release commit only
       in records, documents and comments. ``release-4``, ``make signoff`` of ``42b7a25``, gave
       the same figures, views and loop report. Both end SIGNOFF PASS with 29 passed.
     - First release: the routed block, its views and the loop report.
   * - 1.0.1
     - ``e79ab43``
     - ``release-5``, ``make signoff`` of ``28f11fa``, which differs from the release commit only
       in records and documents. SIGNOFF PASS with 29 passed and every figure of 1.0. The routed
       block is release 1.0's layout (the same DEF, netlist and GDS shapes), and sign-off
       compared all nine views with the committed ones. ``release-6``, ``make signoff`` of
       ``e79ab43``, gave the same database, figures, views and loop report.
     - The hand-off views read on their own. Each mode's SDC is resolved at the slow and fast
       corners for a plain STA session, the abstract carries the antenna figures of every signal
       pin and leaves the supply straps open on TopMetal1, and the netlist keeps the antenna
       diodes. The own checks add the SDC check and an integration trial of the abstract. The
       layout picture names the SRAMs and marks the notch.
   * - 1.0.2
     - ``f5074d0``
     - ``release-7``, ``make signoff`` from a clean checkout of ``ec52d31``, which differs from
       the release commit only in records and documents. SIGNOFF PASS with 29 passed, own checks
       10 of 10. Its final DEF and netlist are the same bytes as those of ``dual-4`` (a clean
       ``make signoff`` of ``5a75fe9``, whose RTL, constraints and layout scripts are the same),
       and sign-off compared the nine views with the committed ones of ``dual-4``.
       ``signoff-4``, ``make signoff`` of ``ec52d31`` in ``dual-4``'s build folder, gave the same
       verdict and figures.
     - A calibration write is acknowledged at the edge at which its SRAM writes, so a ``clk``
       reset that cancels the write also withholds its ``OKAY``. The ``RUN``/``HOLD`` bit of
       ``STATUS`` follows the state one edge later, so an underrunning tone always shows that bit
       or ``UNDERRUN``. The block is a new layout at the frozen outline, with new views.
