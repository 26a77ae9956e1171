Eskilstuna-TSE interface
========================

This is what the engine shows at its ports and registers. The arithmetic and the timing of
segment decisions are in the specification (doc/specification.rst). ``TONES`` is 2 (see the
specification, Size).

Ports
-----

=========================  =====  ======  =======  ==============================================
Port                       Dir    Width   Clock    Function
=========================  =====  ======  =======  ==============================================
``clk``                    in     1                sample clock, 140 MHz, from the DAC interface
``rst_n``                  in     1                ``clk`` domain reset, active low
``pclk``                   in     1                APB clock, 50 MHz, asynchronous to ``clk``
``presetn``                in     1                ``pclk`` domain reset, active low
``dac_data``               out    32      clk      sample 1 in 31:16, sample 0 in 15:0, two's
                                                   complement; a register output
``s_axis_tvalid``          in     1       clk      AXI4-Stream valid
``s_axis_tready``          out    1       clk      AXI4-Stream ready; a register output
``s_axis_tdata``           in     64      clk      one (64,57) codeword
``s_axis_tlast``           in     1       clk      word 7 of a segment
``s_axis_tdest``           in     2       clk      tone
``trig``                   in     TONES   clk      trigger of each tone, rising edge
``paddr``                  in     12      pclk     APB4 byte address; bits 1:0 are ignored
``psel``, ``penable``,     in     1       pclk     APB4 control
``pwrite``
``pwdata``                 in     32      pclk     write data
``pstrb``                  in     4       pclk     byte strobes
``pprot``                  in     3       pclk     ignored
``pready``                 out    1       pclk     transfer done
``prdata``                 out    32      pclk     read data, valid with ``pready``
``pslverr``                out    1       pclk     error response, valid with ``pready``
``irq``                    out    1       pclk     interrupt, level, active high
``scan_en``                in     1       both     scan shift enable; 0 in operation
``test_mode``              in     1                test mode; 0 in operation
``scan_in``                in     8       both     scan chain inputs
``scan_out``               out    8       both     scan chain outputs; 0 in operation
=========================  =====  ======  =======  ==============================================

A stream transfer takes place at a ``clk`` edge that samples ``s_axis_tvalid`` and
``s_axis_tready`` high. APB transfers follow AMBA APB4 with wait states: ``pready`` stays low until
the ``clk`` domain has performed the access and its acknowledge has returned. An access phase
takes 3 to 6 ``pclk`` periods, and back-to-back accesses follow about every 160 ns, because each
handshake must return to idle before the next request.

Registers
---------

Every register is 32 bits, in the ``clk`` domain, and reached through the APB handshake. Writes to
``CTRL``, ``BEAM``, ``STATUS`` and ``IRQ_ENABLE`` honour ``pstrb`` byte by byte. Any write to
``COUNT_t`` clears all four counts, whatever ``pstrb`` holds. Writes to ``ID`` and ``QUEUE_t`` are
ignored and end with ``OKAY``. Reserved bits read 0. An address that is not listed ends with
``PSLVERR``, and a write there changes nothing. Every transfer that ends with ``PSLVERR`` returns
``prdata`` 0.

=======================  ==================  ======  ========  =================================================
Address                  Name                Access  Reset     Contents
=======================  ==================  ======  ========  =================================================
``0x000``                ``ID``              RO      see text  ``0x54534500 + TONES``
``0x004``                ``CTRL``            RW      0         bit ``t``: tone ``t`` enabled
``0x008``                ``BEAM``            RW      0x04      bits ``2t+1:2t``: beam of tone ``t``
                                                               (reset: tone ``t`` on beam ``t``, so 0x24 at
                                                               3 tones)
``0x00C``                ``STATUS``          RO,     0         bit ``t``: tone ``t`` in ``RUN`` or ``HOLD`` (RO);
                                             W1C               sticky flags, cleared by writing 1:
                                                               bit ``8+t`` ``UNDERRUN``, bit ``12+t``
                                                               ``TRIG_DROP``, bit ``16+t`` ``FRAMING``, bit
                                                               ``20+t`` ``UNCORRECTABLE``, bit ``24+t``
                                                               ``CORRECTED``, bit 28 ``BAD_DEST``
``0x010``                ``IRQ_ENABLE``      RW      0         one enable for each sticky flag, at the same bit
``0x020`` ``+ 0x10*t``   ``QUEUE_t``         RO      0         bits 8:0 committed words not yet read, bits
                                                               17:16 complete segments in the buffers
``0x024`` ``+ 0x10*t``   ``COUNT_t``         RO,     0         bits 7:0 dropped triggers, 15:8 underruns, 23:16
                                             write             corrected words, 31:24 uncorrectable segments;
                                             clears            each saturates at 255; any write clears all four
``0x400`` ``+ 0x400*t``  calibration         RW      kept      entry ``k`` of tone ``t`` at ``0x400*(t+1) +
                                                               4*k``: bits 15:0 ``BASE_k``, 31:16 ``SLOPE_k``
=======================  ==================  ======  ========  =================================================

``irq`` is high while any sticky flag and its enable are both set. It is registered in the ``clk``
domain, synchronized into ``pclk`` and driven by a ``pclk`` register, so it follows a change after
up to 4 ``pclk`` periods.

Calibration windows
~~~~~~~~~~~~~~~~~~~

A calibration access of tone ``t`` is performed only while bit ``t`` of ``CTRL`` is clear. It ends
with ``PSLVERR``, and is not performed, while the bit is set, for a tone ``t`` of ``TONES`` or more,
and for a write whose ``pstrb`` is not ``1111``.

Requests that meet
------------------

=========================================  ===================================================================
Case                                       Outcome
=========================================  ===================================================================
Stream word against a prefetch read on     The read wins. The word waits in the tone's write register and is
one queue SRAM                             written in the next clock without a read. Further words for the
                                           same tone hold the stream (specification, Tone queue).
Stream word against a calibration write    They take the tone's write register one after the other. Either
of the same tone                           order is possible; each is written with its own data and neither
                                           is lost.
APB calibration access against a running   ``PSLVERR``; nothing is read or written. The SRAM is read every
tone                                       clock while the tone is enabled.
APB calibration access in the clock the    The access is judged by ``CTRL`` as it stands when the ``clk`` side
tone is enabled or stopped                 performs it. A write that clears the enable bit completes before
                                           the next access is taken, so a calibration access that follows it
                                           on the bus always succeeds.
``CTRL`` write against a start decision    The controller reads ``CTRL`` at each decision edge; a start
                                           decided before the write loads at the next edge.
Two tones' frame rotations on one beam     Both contributions are added, modulo ``2**32``, into every tone of
in one clock                               that beam at the same edge.
Beam remap against a start                 The rotation sums use ``BEAM`` as it stands at the decision edge,
                                           for all tones at once: a remap in the same clock as the decision
                                           is seen wholly before or wholly after it.
Trigger against a running segment          With a complete waiting segment and 8 or more clocks since the last
                                           load, the trigger starts it and cuts the running one short.
                                           Otherwise it is dropped and counted.
Trigger sampled less than 6 edges after    Dropped and counted: a trigger sampled at edge ``T`` loads at
a load                                     ``T`` + 2, which must be at least 8 edges after the last load.
Clearing a ``STATUS`` flag against a       A flag that is set by an event in the same clock as a write of 1
new event of that flag                     that clears it stays set.
``COUNT_t`` write against an event         The count is cleared; the event of that clock is not counted.
``rst_n`` during a stream transfer         Words accepted before ``s_axis_tready`` falls are lost with the
                                           queue; none is accepted while the stream logic is in reset.
``rst_n`` during an APB access             The access ends with ``PSLVERR`` if it had not been performed.
                                           One performed just before the reset stays performed and may
                                           end with ``OKAY`` or ``PSLVERR``.
``presetn`` during an APB access           The access is abandoned on the APB side. If the request had
                                           reached the ``clk`` side, the access is performed once with the
                                           held address and data; otherwise it is not performed.
=========================================  ===================================================================
