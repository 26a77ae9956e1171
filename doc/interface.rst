Eskilstuna-TSE interface
========================

This is what the engine shows at its ports and registers. The arithmetic and the timing of
segment decisions are in the specification. ``TONES`` is 2 in ``tse`` and 3 in ``tse3``, whose top
module instantiates ``tse`` with ``TONES`` = 3 (specification, Size). Everything below holds for
both blocks, with ``t`` a tone from 0 to ``TONES`` - 1. Where they differ, both values are given.

=============================  ===================  ===================
Item                           ``tse``              ``tse3``
=============================  ===================  ===================
``TONES``                      2                    3
Trigger port                   ``trig[1:0]``        ``trig[2:0]``
TDEST with a queue             0, 1                 0, 1, 2
TDEST without a queue          2, 3                 3
``ID``                         ``0x54534502``       ``0x54534503``
``BEAM`` after reset           ``0x04``             ``0x24``
Bits and addresses of tone 2   reserved, unlisted   as listed below
=============================  ===================  ===================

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
``s_axis_tdest``           in     2       clk      tone, in both blocks
``trig``                   in     TONES   clk      trigger of tone ``t`` on ``trig[t]``, rising edge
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
the ``clk`` domain has performed the access and its acknowledge has returned. Each handshake
must return to idle before the next request is passed on, so an access that starts as soon as the
previous one ends waits for that too. The access phase, counted in ``pclk`` periods from its first
clock to the edge that samples ``pready`` high, is bounded as follows with ``pclk`` at 50 MHz and
``clk`` at 140 MHz. APB4 allows these wait states.

==============================================================  ==========================================
Access                                                          ``pclk`` periods
==============================================================  ==========================================
Register, previous handshake idle                               4 to 5
Calibration write, previous handshake idle                      5 to 6
Calibration read, previous handshake idle                       6
Any of these, started as soon as the previous ends              one or two more, 8 at most
Calibration write that waits for its tone's write register      10 at most (specification, Tone queue)
Any access while the ``clk`` domain is in reset                 2 to 4, with ``PSLVERR`` (2 once the APB
                                                                side has seen the reset)
Access that meets ``rst_n``                                     11 at most
Access phase that the master holds through ``presetn``          no bound while ``presetn`` is low; served
                                                                after it rises
==============================================================  ==========================================

A calibration write is acknowledged at the edge at which its SRAM writes, two ``clk`` edges after
it takes the write register, so a ``clk`` reset that cancels the write also withholds its
``OKAY``.

``s_axis_tdest`` selects the tone's queue. A word whose TDEST has no queue is taken in the clock in
which it reaches the head of the skid buffer, discarded and flagged with ``BAD_DEST``, whatever
its TLAST, so it never holds the stream. The specification (Coefficient stream) gives what the
framing check then does with the segment that lost the word.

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
``0x008``                ``BEAM``            RW      see text  bits ``2t+1:2t``: beam (0 to 3) of tone ``t``,
                                                               and reset puts tone ``t`` on beam ``t``
``0x00C``                ``STATUS``          RO,     0         bit ``t``: tone ``t`` in ``RUN`` or ``HOLD`` (RO);
                                             W1C               sticky flags, cleared by writing 1:
                                                               bit ``8+t`` ``UNDERRUN``, bit ``12+t``
                                                               ``TRIG_DROP``, bit ``16+t`` ``FRAMING``, bit
                                                               ``20+t`` ``UNCORRECTABLE``, bit ``24+t``
                                                               ``CORRECTED``, bit 28 ``BAD_DEST``
``0x010``                ``IRQ_ENABLE``      RW      0         one enable for each sticky flag, at the same bit
``0x020`` ``+ 0x10*t``   ``QUEUE_t``         RO      0         bits 8:0 committed words whose prefetch read
                                                               has not been issued, bits 17:16 segment
                                                               buffers whose word 7 has been written and
                                                               that have not been loaded
``0x024`` ``+ 0x10*t``   ``COUNT_t``         RO,     0         bits 7:0 dropped triggers, 15:8 underruns, 23:16
                                             write             corrected words, 31:24 uncorrectable segments;
                                             clears            each saturates at 255; any write clears all four
``0x400`` ``+ 0x400*t``  calibration         RW      kept      entry ``k`` of tone ``t`` at ``0x400*(t+1) +
                                                               4*k``: bits 15:0 ``BASE_k``, 31:16 ``SLOPE_k``
=======================  ==================  ======  ========  =================================================

The bits and addresses of each tone are these:

===========================  ==================  ==================  ==================
Item                         Tone 0              Tone 1              Tone 2
===========================  ==================  ==================  ==================
``CTRL`` enable              bit 0               bit 1               bit 2
``BEAM`` field               bits 1:0            bits 3:2            bits 5:4
``STATUS`` ``RUN`` or        bit 0               bit 1               bit 2
``HOLD``
``UNDERRUN``                 bit 8               bit 9               bit 10
``TRIG_DROP``                bit 12              bit 13              bit 14
``FRAMING``                  bit 16              bit 17              bit 18
``UNCORRECTABLE``            bit 20              bit 21              bit 22
``CORRECTED``                bit 24              bit 25              bit 26
``QUEUE_t``                  ``0x020``           ``0x030``           ``0x040``
``COUNT_t``                  ``0x024``           ``0x034``           ``0x044``
Calibration table            ``0x400`` to        ``0x800`` to        ``0xC00`` to
                             ``0x7FC``           ``0xBFC``           ``0xFFC``
===========================  ==================  ==================  ==================

A read of ``STATUS`` shows all its bits as they stood after one ``clk`` edge. Bit ``t`` follows
the tone's state as the specification defines it (Segment control): it is set from the state after
a segment's load edge ``L`` and clears at the edge after the last ``RUN`` or ``HOLD`` state. Flags
and counts follow their events at these edges:

=================================================  ============================================
Flag and count                                     Set or counted at
=================================================  ============================================
``UNDERRUN``, ``TRIG_DROP``, ``UNCORRECTABLE``     the edge after the decision edge
and their counts
``CORRECTED`` and its count                        the edge after the decoder's register
``BAD_DEST``                                       the edge after the word leaves the skid buffer
``FRAMING``                                        the edge at which the failing word moves
=================================================  ============================================

A tone that underruns therefore clears bit ``t`` and sets ``UNDERRUN`` at the same edge, and every
read from the segment's start until the flag is cleared shows one of the two.

Tone 2 exists only in ``tse3``. In ``tse`` its bits in ``CTRL``, ``BEAM``, ``STATUS`` and
``IRQ_ENABLE`` are reserved, ``0x040`` and ``0x044`` are unlisted, and its calibration page ends
with ``PSLVERR`` (Calibration windows). In both blocks the bits of a fourth tone are reserved.

``irq`` is high while any sticky flag and its enable are both set. It is registered in the ``clk``
domain, synchronized into ``pclk`` and driven by a ``pclk`` register, so it follows a change after
up to 4 ``pclk`` periods.

Calibration windows
~~~~~~~~~~~~~~~~~~~

A calibration access of tone ``t`` is performed only while bit ``t`` of ``CTRL`` is clear. It ends
with ``PSLVERR``, and is not performed, while the bit is set, for a tone ``t`` of ``TONES`` or more,
and for a write whose ``pstrb`` is not ``1111``.

Only the addressed tone's bit counts, so a stopped tone's table can be read and written while the
other tones play. In ``tse`` the page from ``0xC00`` to ``0xFFC`` belongs to no tone, so every
access to it ends with ``PSLVERR``. In ``tse3`` every address from ``0x400`` up belongs to a tone.

Requests that meet
------------------

=========================================  ===================================================================
Case                                       Outcome
=========================================  ===================================================================
Stream words for different tones           One word a clock leaves the skid buffer, for one tone. Each tone
                                           has its own write register and queue SRAM, so the queue writes
                                           and prefetch reads of different tones never meet. A word that
                                           cannot move holds every word behind it, for any tone
                                           (specification, Tone queue).
Stream word against a prefetch read on     The read wins. The word waits in the tone's write register and is
one queue SRAM                             written in the next clock without a read. Further words for the
                                           same tone hold the stream (specification, Tone queue).
Stream word against a calibration write    They take the tone's write register one after the other. Either
of the same tone                           order is possible. Each is written with its own data and neither
                                           is lost.
Stream word against a calibration access   No common resource. The word moves as if there were no access. A
of another tone, or a calibration read     calibration read never takes a write register.
of the same tone
Calibration accesses of two tones          They never meet. The APB slave passes one access at a time, and
                                           the register file takes the next only after a calibration access
                                           has been performed.
APB calibration access against a running   ``PSLVERR``, and nothing is read or written. The SRAM is read every
tone                                       clock while the tone is enabled. Only the addressed tone's enable
                                           bit counts.
APB calibration access in the clock the    The access is judged by ``CTRL`` as it stands when the ``clk`` side
tone is enabled or stopped                 performs it. A write that clears the enable bit completes before
                                           the next access is taken, so a calibration access that follows it
                                           on the bus always succeeds.
``CTRL`` write against a start decision    The controller reads ``CTRL`` at each decision edge, and a start
                                           decided before the write loads at the next edge. A write that
                                           changes several enable bits reaches every tone at the same edge.
Frame rotations of two or three tones on   Every contribution is added, modulo ``2**32``, into every tone of
one beam in one clock                      that beam at the same edge. A stopped or silent tone on the beam
                                           takes it too, because its phase accumulator keeps integrating.
Beam remap against starts                  The rotation sums of every tone use ``BEAM`` as it stands at the
                                           decision edge. Every start decided at one edge, on any number of
                                           tones, therefore sees the same map, wholly the old or wholly the
                                           new one.
Triggers of several tones in one clock     Each tone decides alone. Segments that these triggers start reach
                                           ``dac_data`` at the same edge, 11 clocks after the trigger, and
                                           add in the tone sum, which saturates.
Trigger against a running segment          With a complete waiting segment and 8 or more clocks since the last
                                           load, the trigger starts it and cuts the running one short.
                                           Otherwise it is dropped and counted.
Trigger sampled less than 6 edges after    Dropped and counted: a trigger sampled at edge ``T`` loads at
a load                                     ``T`` + 2, which must be at least 8 edges after the last load.
Word for a TDEST without a queue           Discarded at once (Ports). It never waits for a write register and
                                           changes no tone's word count.
Clearing a ``STATUS`` flag against a       A flag that is set by an event in the same clock as a write of 1
new event of that flag                     that clears it stays set.
``COUNT_t`` write against an event         Tone ``t``'s counts are cleared, and its event of that clock is not
                                           counted. Other tones' counts are not touched.
``rst_n`` during a stream transfer         Words accepted before ``s_axis_tready`` falls are lost with the
                                           queue. None is accepted while the stream logic is in reset.
``rst_n`` during an APB access             The access ends with ``PSLVERR`` if it had not been performed.
                                           One performed just before the reset stays performed and may
                                           end with ``OKAY`` or ``PSLVERR``.
``presetn`` during an APB access           The access is abandoned on the APB side. If the request had
                                           reached the ``clk`` side, the access is performed once with the
                                           held address and data. Otherwise it is not performed. A master
                                           that holds the access phase through ``presetn`` has it served
                                           again after the release, so that access can be performed
                                           twice with the same address and data.
=========================================  ===================================================================
