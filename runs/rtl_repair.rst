Calibration-write acknowledge and RUN/HOLD status
=================================================

Two faults at the ports were repaired in commit ``233a629``, in the one RTL tree of both blocks.

A calibration write was acknowledged at the edge at which its tone took the write register, two
edges before the SRAM wrote. ``reg_req`` in ``tse_queue`` and the SRAM controls in ``tse_amp_cal``
are cleared by the ``clk`` reset, so a reset entered at either of those edges cancelled the write
while ``acknowledge`` could already have been sampled by the ``pclk`` synchronizer, and the write
ended with ``OKAY``. ``tse_regs`` now holds the acknowledge in ``cal_write_wait_q`` for two edges
after the take and takes no new access meanwhile.

``STATUS`` bit ``t`` came from ``state_q``, the state decided for the next edge, so it fell one edge
before the tone left ``RUN``, while ``UNDERRUN`` is set one edge after the decision edge. One state
showed neither bit. ``active`` is now registered one edge later.

Tests
-----

The cases ``rst_n`` at a calibration write (run ``clk_reset``) and ``STATUS`` at an underrun (run
``underrun``) were added first (doc/verification.rst). ``signoff run --only bench`` on commit
``b42f750``, whose RTL is that of ``8db98b8``:

::

    tse   underrun:  BENCH FAIL 4 mismatches, first: edge 3078 read 00c: 00000000 shows a tone of
                     00000003 in neither bit t nor 8+t, or a bit outside 00000303
    tse   clk_reset: BENCH FAIL 2 mismatches, first: edge 45828 read 978: b622fd3f expected
                     7a748114 after an OKAY write
    tse3  underrun:  BENCH FAIL 4 mismatches, first: edge 3705 read 00c: 00000000 shows a tone of
                     00000007 in neither bit t nor 8+t, or a bit outside 00000707
    tse3  clk_reset: BENCH FAIL 2 mismatches, first: edge 47749 read d78: b622fd3f expected
                     7a748114 after an OKAY write

The other ten runs passed on both blocks. On commit ``233a629`` all 12 runs pass on both blocks,
with coverage and mutants at the figures of doc/verification.rst (Results).

APB access phases
-----------------

The interface's access-phase bounds come from a scratch monitor, not kept in the repository, that
counted the ``pclk`` periods of every access phase in the 12 runs of each block and sorted them by
the state of the handshake at the setup phase and by any reset within 12 ``pclk`` periods. The
runs are the bench of commit ``5a75fe9`` (the RTL of ``233a629`` with the earlier cases), the
earlier RTL beside it.

==============================================  ===========  ===========
Access (both blocks)                            Earlier RTL  Repaired
==============================================  ===========  ===========
register, handshake idle                        4 to 5       4 to 5
calibration write, handshake idle               5            5 to 6
calibration read, handshake idle                6            6
register, right after the previous transfer     5 to 6       5 to 6
calibration write, right after the previous     6 to 7       6 to 8
calibration read, right after the previous      7 to 8       7 to 8
calibration write that waited for the register  7            8
across a reset, ending with ``OKAY``            4 to 11      4 to 11
across a reset, ending with ``PSLVERR``         2 to 6       2 to 6
==============================================  ===========  ===========

Four idle calibration accesses on each block took 4 periods, all at the first access after a
reset. The bench's waiting writes are few (one or two a block), so the interface's bound of 10 for
a write that waits is the earlier bound of 9, found in the tests that found the fault, plus the
one period that two ``clk`` edges can add at 50 MHz.

Model
-----

The model set the decision flags one edge early, ``UNCORRECTABLE`` when a segment was read rather
than when it starts, ``CORRECTED`` once a segment, and ``FRAMING`` one edge late, and now follows
the design. Flag traces of the model (first timing variant) and of the repaired RTL over the 12
``tse`` runs agree edge for edge on every ``UNDERRUN``, ``TRIG_DROP`` and ``UNCORRECTABLE`` change.
``CORRECTED``, ``BAD_DEST`` and ``FRAMING`` differ by the stream timing, which the model spans with
its variants, and the clears by the APB timing. The model's first variant starts the reads of a
streamed segment 2 edges later than the design does. The cases are built so that no checked output depends on that timing, and every
generated case was unchanged by the model's new edges.

Layout
------

``dual-4`` is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of ``5a75fe9`` with an
empty ``build/``, ``tse`` at 6 threads and ``tse3`` at 8. Commit ``5a75fe9`` holds the RTL change of
``233a629``, committed ahead of the tests so that the layout could start, and main keeps it through
a merge (``ee51e4c``) that changes no file. Both outlines stayed frozen, although
``flow/outline.py`` derives W = 1340.16 um (``tse``) and 2110.08 um (``tse3``) from the new
netlists. The floorplan check compared the die with those widths and failed both blocks
(``FAIL outline: W x H = 1337.28 x 1632.96 um ... against W x H = 1340.16 x 1632.96``), and now
reads the frozen width from the block's config alone (``6a0a6bf``). The own SDC check passed its
bad input on ``tse3``, whose ``dac_data`` paths kept more slack than its worst output path after
a 2 ns rise, and the bad input now raises the delay by 4 ns (``1e7618f``).

=====================================  ====================  ====================  ====================
Figure (slow corner unless named)      ``tse`` earlier       ``tse`` dual-4        ``tse3`` dual-4
=====================================  ====================  ====================  ====================
logic cells, flip-flops                36,258, 4,946         36,623, 4,950         58,488, 7,485
setup, func (sign-off)                 +0.226 ns             +0.425 ns             -0.413 ns, 121 endpts
setup, shift (sign-off)                +0.479 ns             +0.545 ns             -0.413 ns, 28 endpts
hold, fast corner (sign-off)           +0.040 ns             +0.044 ns             -0.020 ns, 3 endpts
placed WNS before the tree             \-                    \-                    -0.625 ns
global route overflow                  0                     0                     0
detailed route                         0 violations          0 violations          0 violations
antenna (sign-off)                     none over             none over             2 nets over
slew (sign-off)                        none over             none over             2 pins over
loops, worst                           +0.399 ns             +0.737 ns             +0.238 ns
SRAM clock lead                        1.783 ns              1.360 ns              1.818 ns
power at typical                       39.6 mW               39.2 mW               60.1 mW
=====================================  ====================  ====================  ====================

The earlier ``tse`` column is ``release-5`` (release 1.0.1). ``tse3`` placed at -0.625 ns, where
``dual-3`` placed the earlier RTL at -0.215 ns, with the worst path on the stream input's TLAST
register, which the repair did not touch. Its detailed route reached 0 violations in six
iterations, and five antenna rounds after it left two nets over the ratio. The ECO stopped at its
first move:

::

    0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -0.413 | -53.4 | -15.4 | 243 | u_tse.u_regs.response_rdata\[25\]$_DFFE_PP_/D
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco_incremental.tcl, 129 GRT-0703

so the routed database went to fill and GDS as it was (``TSE_ECO_KEEP_ROUTE``), and its misses
stand in ``signoff/pending``.
