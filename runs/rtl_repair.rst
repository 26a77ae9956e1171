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
