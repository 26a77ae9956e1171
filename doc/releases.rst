Releases
========

A release is named by its commit. Each was signed by ``make signoff`` from a clean checkout of
that commit with an empty ``build/``, and its records are in ``runs/``.

=======  ==========  ===================================  ===========================================
Release  Commit      Signed by                            Changes
=======  ==========  ===================================  ===========================================
1.0      ``42b7a25`` ``release-3`` (``make signoff`` of   First release: the routed block, its views
                     ``03cf2a4``, which differs only in   and loop report, SIGNOFF PASS, 29 passed.
                     records and documents) and
                     ``release-4`` (``make signoff`` of
                     ``42b7a25``, the same figures, views
                     and loop report)
=======  ==========  ===================================  ===========================================
