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
