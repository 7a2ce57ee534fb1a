.. ----------------------------------------------------------------------
   interface.rst       Ports, registers and port behaviour
   ----------------------------------------------------------------------

==================================
tcon_pixel Interface and Registers
==================================

1 Interfaces
============

``tcon_pixel`` has four data interfaces and an APB slave. DSI payload enters
on the left edge, the frame memory is on the bottom edge, the source drivers
are on the top edge, and APB and the test pins are on the right. The DSI,
frame memory and source-driver ports are in the ``clk`` domain. The APB
ports are in the ``pclk`` domain. Every output is driven by a register, and
no input reaches an output in the same cycle. The structure behind the ports
is given in *tcon_pixel Pixel Path Specification*.

2 Ports
=======

The ports are listed below. "In reset" gives the value while the logic
behind the port is in reset (section 9).

=======================  ====  =====  ======  =========  ==========================================================
Port                     Dir   Width  Clock   In reset   Function
=======================  ====  =====  ======  =========  ==========================================================
``clk``                  in    1                         core clock, 941 ps
``rst_n``                in    1      async              core reset, active low
``pclk``                 in    1                         APB clock, 10 ns, asynchronous to ``clk``
``presetn``              in    1      async              APB reset, active low
``dsi_valid``            in    1      clk                beat valid
``dsi_ready``            out   1      clk     0          beat accepted at an edge where both are 1
``dsi_data``             in    64     clk                eight payload bytes, byte 0 in [7:0] first
``dsi_sof``              in    1      clk                first beat of a frame, also starts a line
``dsi_sol``              in    1      clk                first beat of a line
``fm_rd_valid``          in    1      clk                read word valid
``fm_rd_ready``          out   1      clk     0          read word accepted
``fm_rd_data``           in    32     clk                code word of one 4-pixel group
``fm_rd_sof``            in    1      clk                first word of the stored frame
``fm_rd_restart``        out   1      clk     0          one-cycle pulse, restart the read stream
``fm_wr_valid``          out   1      clk     0          write word valid
``fm_wr_ready``          in    1      clk                write word accepted
``fm_wr_data``           out   32     clk                code word of one 4-pixel group
``fm_wr_sof``            out   1      clk                first word of a frame
``sd_valid``             out   1      clk     0          beat valid, no back-pressure
``sd_data``              out   64     clk                eight bytes, packed as on DSI
``sd_latch``             out   1      clk     0          one-cycle pulse after the last beat of a line
``sd_pol``               out   1      clk     0          polarity of the line being sent
``apb_psel``             in    1      pclk               select
``apb_penable``          in    1      pclk               access phase
``apb_pwrite``           in    1      pclk               write
``apb_paddr``            in    12     pclk               byte address, ``[1:0]`` ignored
``apb_pwdata``           in    32     pclk               write data
``apb_prdata``           out   32     pclk               read data, valid with ``apb_pready``
``apb_pready``           out   1      pclk    0          transfer complete
``apb_pslverr``          out   1      pclk               error, valid with ``apb_pready``
``scan_en``              in    1                         shift enable and clock-gate test enable, 0 in func
``scan_mode``            in    1                         reset synchronizers bypassed, 0 in func
``scan_in``              in    16                        chain inputs, used after stitching
``scan_out``             out   16                        chain outputs, 0 before stitching
=======================  ====  =====  ======  =========  ==========================================================

``fm_wr_data``, ``fm_wr_sof`` and ``sd_data`` are defined only while their
valid is 1. ``sd_pol`` is 0 after a core reset until the first line is sent.

3 Port timing
=============

The external delays of each interface in the functional mode are given
below, with the time left inside the block after the 30 ps setup uncertainty.
Minimum delays are 0 ps. Every port is driven by a ``BUFx4_ASAP7_75t_R`` and
loaded with 10 fF. Each port register is placed next to its pins.

==========================  =======  ===========  ============  ===================
Interface                   Clock    Input delay  Output delay  Left in the block
==========================  =======  ===========  ============  ===================
``dsi_``                    clk      380 ps       380 ps        531 ps
``fm_rd_``, ``fm_wr_``      clk      420 ps       420 ps        491 ps
``sd_``                     clk                   470 ps        441 ps
``apb_``                    pclk     4 ns         4 ns          5.97 ns
==========================  =======  ===========  ============  ===================

In the shift mode both clocks run at 10 ns and every port, the ``scan_`` pins
included, has 4 ns of external delay. ``scan_en`` and ``scan_mode`` are held at
0 in the functional mode and at 1 in the shift mode.

4 DSI input
===========

4.1 Transfer and packing
------------------------

A beat is transferred at a rising ``clk`` edge at which ``dsi_valid`` and
``dsi_ready`` are both 1, as in *How to Make an AXI FIFO in Block RAM Using the
Ready/Valid Handshake*, section "The ready/valid handshake". ``dsi_sof`` and
``dsi_sol`` are read only with a transferred beat. The source may raise
``dsi_valid`` without waiting for ``dsi_ready``.

A pixel is 24 bits, ``{R[23:16], G[15:8], B[7:0]}``, sent as the bytes R, G, B
of pixel 0, then pixel 1, and so on. Byte ``k`` of a line is in beat ``k/8``,
bits ``[8 (k mod 8) + 7 : 8 (k mod 8)]``. A line of ``W = 8 x WIDTH8`` pixels
is ``3 x WIDTH8`` beats, 405 at 1,080 pixels. A beat that carries the last
bytes of a line and more has its extra bytes ignored without status.

At full rate the block takes 6 bytes a cycle, so ``dsi_ready`` is high in
about three cycles of four and a 1,080-pixel line is accepted in 540 cycles
or fewer. Every accepted beat is registered at the port before it is used,
and ``dsi_ready`` never depends on ``dsi_valid`` or on the beat being
transferred. The block holds up to 24 bytes, a 16-byte window and the 8-byte
beat register. ``dsi_ready`` also falls while any storage flag of the pixel
path holds the input (ring, line descriptors, frame memory read or write
FIFO, a table write). A beat with ``dsi_sol`` or ``dsi_sof`` that arrives
before the current line is complete is accepted and held (a ``dsi_sol``
that starts a line beyond the frame height is dropped instead, and while
the pad pixels of the line before it are sent ``dsi_ready`` is high at
least every other cycle, whatever the storage flags), and ``dsi_ready``
stays low while the rest of that line is padded. One more beat can be
accepted in the cycle after such a beat, and it waits in the block until the
new line starts. After an accepted ``dsi_sof`` it also
stays low until the pipeline has drained (*tcon_pixel Pixel Path
Specification*, section 2.4). The number of low cycles is not fixed.

4.2 Framing
-----------

A frame is ``H`` lines (``HEIGHT``) of ``W`` pixels. ``dsi_sol`` marks the
first beat of each line and ``dsi_sof`` the first beat of a frame, which also
counts as a line start. At each line start the byte phase restarts. Input
that breaks the geometry is handled as below, and each case sets a sticky bit
in ``STATUS``.

===========================================  ==================================================  ====================
Input                                        Handling                                            Status
===========================================  ==================================================  ====================
``dsi_sol`` before the line's last beat      rest of the line padded with its last complete      ``SHORT_LINE``
                                             pixel (0 if none), partial pixel discarded, then
                                             the new line starts
Beats after the line's last beat without     dropped (accepted while the storage flags allow     ``LONG_LINE`` or
``dsi_sol``                                  input, as in section 4.1) until the next            ``UNMARKED_LINE``,
                                             ``dsi_sol`` or ``dsi_sof``                          see below
``dsi_sof`` before line ``H`` has started    current line padded if partial, frame ends, the     ``SHORT_FRAME``, and
                                             frame written to memory is cut short                ``SHORT_LINE`` if
                                                                                                 padded
Lines beyond ``H`` before the next           dropped                                             ``LONG_FRAME`` for
``dsi_sof``                                                                                      each line, whatever
                                                                                                 its length, and no
                                                                                                 other bit
Beats after a core reset, before             dropped (accepted)                                  none
``dsi_sof``
===========================================  ==================================================  ====================

A run of dropped beats after a line's last beat is classed by its length.
The first dropped beat pulses ``LONG_LINE``. Each further whole line's worth
of dropped beats (``3 x WIDTH8``) pulses ``UNMARKED_LINE`` once, so a line
sent without its ``dsi_sol`` sets both bits and a line of 408 beats at a
width of 1,080 sets ``LONG_LINE`` alone.
A ``dsi_sof`` during line ``H``, the last line of the frame, pads that line
and sets ``SHORT_LINE`` alone. The padded line completes the frame.
A missing ``dsi_sof`` shows as ``LONG_FRAME`` for every line after line
``H``. Pad pixels are subject to the same storage flags as received pixels,
so padding pauses, and nothing is lost, while the ring or a FIFO is full.

5 Frame memory
==============

5.1 Write
---------

The block writes one 32-bit code word for every 4-pixel group (bit layout in
*tcon_pixel Pixel Path Specification*, section 5) in raster order, ``2 x
WIDTH8`` words a line (270 at 1,080 pixels). ``fm_wr_sof`` is 1 on the first
word of every frame. The handshake is the ready/valid rule of section 4.1, and
``fm_wr_valid``, ``fm_wr_data`` and ``fm_wr_sof`` are held while
``fm_wr_valid`` is 1 and ``fm_wr_ready`` is 0, except in a core reset. Every
frame is written, whatever ``OD_EN``. A frame cut short at the input
(``SHORT_FRAME``) ends early, and the next ``fm_wr_sof`` begins the next
frame. A core reset also ends the frame being written, and
the next word written after it carries ``fm_wr_sof``. The block never reads
a frame that was cut short.

At full rate the block writes 0.5 words a cycle. While ``fm_wr_ready`` is 0
the 8-word write FIFO fills, and the input is then held.

5.2 Read and restart
--------------------

The block reads only in a frame that uses the previous frame
(``frm_use_prev``, *tcon_pixel Pixel Path Specification*, section 2.4). In any
other frame ``fm_rd_ready`` stays 0. At the start of every frame that uses the
previous frame the block pulses ``fm_rd_restart`` for one cycle. The memory
must then restart its read stream at the first word of the last frame written
and mark that word with ``fm_rd_sof``. At the pulse every word of the previous
frame has been accepted on ``fm_wr_`` and no word of the new frame has been
written, so the last frame written is the one begun by the most recent
``fm_wr_sof``. The memory must keep that frame intact while the new frame is
written.

``fm_rd_ready`` is 0 in the cycle of the pulse. From the next cycle the block
accepts and drops words until one carries ``fm_rd_sof``, so words in flight
from the old stream are harmless. The memory may take any number of cycles to
restart, and the input waits for the
words. ``fm_rd_sof`` outside this search is not examined. Words after the
last word of the frame are not used, since the next frame begins with a new
restart. At full rate the block reads 0.5 words a cycle from a 16-word
prefetch FIFO.

6 Source drivers
================

The scan sends each line as consecutive beats, one a cycle, with the byte
packing of section 4.1 and the overdriven pixels. ``sd_latch`` pulses in the
cycle after the last beat. ``sd_pol`` takes the line's polarity with its first
beat and holds it until the next line's first beat. There is no
back-pressure. The waveform of one line is given below, with ``N = 3 x
WIDTH8`` beats and the effective period ``P`` of the line's frame.

==================  ==========  =============  ===========  ==============
Cycle               sd_valid    sd_data        sd_latch     sd_pol
==================  ==========  =============  ===========  ==============
``t - 1``           0           undefined      0            previous line
``t``               1           word 0         0            this line
``t + k``           1           word ``k``     0            this line
``t + N - 1``       1           word ``N-1``   0            this line
``t + N``           0           undefined      1            this line
``t + N + 1``       0           undefined      0            this line
``t + P``           1           next word 0    0            next line
==================  ==========  =============  ===========  ==============

``P = max(LINE_PERIOD, N + 2)`` with the values of the frame's first line, so
a line has at least one idle cycle after its latch pulse. Lines of a frame
start exactly ``P`` cycles apart except after an underflow, when a line
starts a whole number of periods after the one before. The first line of a
frame starts at least one period of the frame before it after that frame's
last line. The start rule, the
underflow rule and the polarity are given in *tcon_pixel Pixel Path
Specification*, section 8. ``POL_INV`` of the line's frame inverts
``sd_pol`` on every line of that frame. After a core reset ``sd_pol`` is 0
until the first line, whatever ``POL_INV``. With ``POL_INV`` = 1 the first
line after the reset has polarity 0 as well, so ``sd_pol`` shows no edge at
that line. At full rate a line takes 405 cycles.

7 APB registers
===============

7.1 Register map
----------------

The registers are 32 bits at word-aligned byte addresses, as below. Fields
not listed read 0.

================  ===============  ========  ==========================================
Offset            Name             Access    Contents
================  ===============  ========  ==========================================
0x000             ``CTRL``         RW        overdrive enable, inversion mode and sense, start lines
0x004             ``GEOM``         RW        width and height
0x008             ``LINE_PERIOD``  RW        scan line period
0x010             ``STATUS``       R, W1C    sticky framing and scan status
0x400 to 0x7FC    ``TABLE_R``      W         red table, 256 words
0x800 to 0xBFC    ``TABLE_G``      W         green table, 256 words
0xC00 to 0xFFC    ``TABLE_B``      W         blue table, 256 words
================  ===============  ========  ==========================================

Every other offset (0x00C and 0x014 to 0x3FC), and every read of a table,
completes with no wait state, ``apb_pslverr`` = 1, ``apb_prdata`` = 0 and no
effect.

7.2 Fields
----------

The fields and their defaults are given below.

=================  =========  ==================  =========  ==================================================
Register           Bits       Field               Default    Meaning
=================  =========  ==================  =========  ==================================================
``CTRL``           [0]        ``OD_EN``           0          overdrive against the previous frame
``CTRL``           [1]        ``INV_MODE``        0          0 = 1-line inversion, 1 = 2-line inversion
``CTRL``           [2]        ``POL_INV``         0          1 = ``sd_pol`` inverted on every line, for latch
                                                             chains of the opposite polarity convention
                                                             (release 1.1, reads 0 in release 1.0)
``CTRL``           [11:8]     ``START_LINES``     4          lines stored before a frame's first line is
                                                             sent, and above 8 reads back as written and
                                                             acts as 8
``GEOM``           [7:0]      ``WIDTH8``          135        width / 8, and 0 or above 135 reads back as
                                                             written and acts as 135
``GEOM``           [27:16]    ``HEIGHT``          2460       lines a frame, and 0 acts as 1
``LINE_PERIOD``    [15:0]     ``LINE_PERIOD``     2999       ``clk`` cycles between line starts at the scan,
                                                             at least ``3 x WIDTH8 + 2`` in effect
``STATUS``         [0]        ``SHORT_LINE``      0          sticky, write 1 to clear
``STATUS``         [1]        ``LONG_LINE``       0          sticky, write 1 to clear
``STATUS``         [2]        ``UNMARKED_LINE``   0          sticky, write 1 to clear
``STATUS``         [3]        ``SHORT_FRAME``     0          sticky, write 1 to clear
``STATUS``         [4]        ``LONG_FRAME``      0          sticky, write 1 to clear
``STATUS``         [5]        ``SCAN_UNDERFLOW``  0          sticky, write 1 to clear
``STATUS``         [8]        ``PREV_VALID``      0          read only, a whole previous frame is stored
=================  =========  ==================  =========  ==================================================

A table word at index ``{i, j}`` (``i = new[7:4]``, ``j = prev[7:4]``) is at
offset ``base + 4 (16 i + j)``, so ``paddr[9:2]`` is the index. The word
holds the four corners of the cell as given in *tcon_pixel Pixel Path
Specification*, section 6.1. Tables have no reset and must be written before
``OD_EN`` is set. They keep their contents through either reset.

7.3 Access timing
-----------------

``CTRL``, ``GEOM`` and ``LINE_PERIOD`` are held in the ``pclk`` domain and
take no wait state. The block raises ``apb_pready`` from the setup phase, so
it is high in the first access-phase cycle, and a write takes effect at that
edge. The zero-wait write is shown below.

=========  ========  ===========  ==========  ==========================
Cycle      psel      penable      pready      Event
=========  ========  ===========  ==========  ==========================
T1         1         0            0           setup phase
T2         1         1            1           access phase, write done
T3         0 or 1    0            0           idle or next setup phase
=========  ========  ===========  ==========  ==========================

Each settings write marks the settings for copying. The APB side then copies
``CTRL``, ``GEOM`` and ``LINE_PERIOD`` to the core shadow in one handshake,
and sends a new copy when a write came during the last one. The core shadow
holds the new values at most six ``pclk`` and four ``clk`` cycles (64 ns)
after the write completes, a copy in flight included. The write itself does
not wait. The core's input end takes the shadow at its next frame start and
the scan takes that frame's copy with the frame's first line.

A ``STATUS`` read, a ``STATUS`` write and a table write need the core. The
access phase holds ``apb_pready`` at 0 until the core has acknowledged through
the synchronizers, three or four wait states for ``STATUS`` and three to
five for a table write, outside the resets, whatever the traffic. A
``STATUS`` read returns the sticky bits as the core holds them at its
acknowledge. The access with wait states is shown below.

=============  ========  ===========  ==========  ==========================================
Cycle          psel      penable      pready      Event
=============  ========  ===========  ==========  ==========================================
T1             1         0            0           setup phase, request sent to the core
T2 to Tn       1         1            0           access phase, waiting for the acknowledge
Tn+1           1         1            1           complete, ``prdata`` and ``pslverr`` valid
=============  ========  ===========  ==========  ==========================================

A table write stops
pixel emission (``dsi_ready`` falls and padding pauses), waits until the lane
pipeline has passed its table read, writes the word into the table of that
color in both lanes in one cycle, and resumes.

8 Test pins
===========

``scan_en`` shifts the chains and holds every clock gate open through its
test enable. ``scan_mode`` connects the reset pins straight to the logic and
the port registers, past the synchronizers. Chain 0 holds the ``pclk``
registers and chains 1 to 15 the ``clk`` registers. The chains exist only
after stitching, and ``scan_out`` is 0 in the RTL.

9 Resets at the ports
=====================

No port completes a transfer while the logic behind it is in reset. The port
registers of a domain close one edge before its logic enters reset and open on
the edge at which it leaves. The ``clk`` ports concerned are ``dsi_ready``,
``fm_rd_ready``, ``fm_rd_restart``, ``fm_wr_valid``, ``sd_valid`` and
``sd_latch``, and in the ``pclk`` domain ``apb_pready``. A beat accepted on the
edge before the logic enters reset is discarded by the reset. An APB access
whose setup phase fell inside the APB reset completes after the reset ends,
and an access that starts in the first cycle after it completes normally.
Either reset must be held for at least 4 ``pclk`` cycles (40 ns), alone or
together. What each reset clears is given in *tcon_pixel Pixel Path
Specification*, section 10.

10 Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is given
below. "Order free" means that either order can occur and both are correct.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Ring write and scan read on one bank in one cycle
     - The read goes and the write waits one cycle in the hub's write buffer.
       Nothing changes at the ports: ``sd_`` beats stay consecutive and the
       input is not held.
   * - Ring write to a slot that a scan read has just freed
     - The write is registered after the read and both take the same stages
       to the bank, so the line is always read before it is overwritten.
   * - APB table write against lane reads
     - The new word applies from one pixel pair onwards, in stream order, for
       both lanes together. Pixels sent on ``sd_`` before the access started
       use the old word, and pixels whose bytes arrive after
       ``apb_pready`` use the new one. For pairs in flight during the access
       the point of change is free, but it is never undone.
   * - Table write and frame start, both pending
     - Order free. Both hold the input and each completes, the table write
       with at most five wait states (section 7.3).
   * - APB access while the core is in reset
     - ``CTRL``, ``GEOM`` and ``LINE_PERIOD`` work as usual, and their values
       are copied to the core after it leaves reset. A ``STATUS`` read or
       write or a table write that starts while the core is in reset
       completes with ``apb_pslverr`` = 1, no effect, and ``apb_prdata`` = 0.
   * - Core reset during a ``STATUS`` or table access
     - The access completes with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0
       if the core had not acknowledged. A table write that had already
       reached the table in the last few ``clk`` cycles before the reset also
       ends this way, so after ``apb_pslverr`` the word is either old or new
       and must be written again. An access that completes with
       ``apb_pslverr`` = 0 has taken effect.
   * - APB reset during a table write
     - The master is reset with the block. The word is either old or new.
   * - Settings write during a frame
     - The register reads back the new value at once. The input end takes
       the copy at the next frame start, and the scan takes it with that
       frame's first descriptor. A frame start that meets a copy in flight
       takes either the old or the new set, never a mix.
   * - ``dsi_sof`` soon after a core reset
     - The core shadow holds the defaults until the copy sent after the
       reset arrives, three to four ``pclk`` cycles after the reset ends.
       Order free: a frame that starts before the copy arrives runs with the
       default settings.
   * - Settings write in the first cycle after the core leaves reset
     - Order free between the copy sent after reset and the copy of the new
       write. The shadow ends with the new values.
   * - ``STATUS`` event in the cycle of a write-1-to-clear
     - The bit stays set.
   * - ``STATUS`` read while events occur
     - The read returns the bits held at the core's acknowledge. Later events
       show on the next read.
   * - Frame memory read stall (``fm_rd_valid`` low)
     - In a frame that uses the previous frame the input is held
       (``dsi_ready`` low, padding paused) until words arrive. Nothing is
       lost. The scan goes on from the ring and reports an underflow if the
       ring runs out.
   * - Frame memory write stall (``fm_wr_ready`` low)
     - The write FIFO fills and the input is held. A frame start also waits
       until every word of the previous frame has been accepted.
   * - Scan underflow
     - ``SCAN_UNDERFLOW`` is set and no beat is sent in that period. The line
       goes at the next start time at which its descriptor is stored, and no
       beat is repeated or invented.
   * - DSI line too short or too long, unmarked lines
     - As in section 4.2.
   * - Early ``dsi_sof``
     - The frame is cut short as in section 4.2 and ``PREV_VALID`` clears, so
       the next frame is passed through without overdrive. The scan sends the
       stored lines of the cut frame, counts underflows until the next
       frame's first line is stored, and then starts that frame.
   * - Missing ``dsi_sof``
     - Lines after line ``H`` are dropped with ``LONG_FRAME`` until the next
       ``dsi_sof``.
   * - Line descriptors full
     - The first pair of a line is not emitted while 16 lines are reserved,
       so the input stops within two beats of the line start until the scan
       pops a line. A line already started is never held, and no descriptor
       is lost at any width.
   * - Padding under the full flags
     - Pad pixels are emitted only while every storage flag allows it, like
       received pixels. Padding pauses and resumes, and the new line's first
       beat is held in the block with ``dsi_ready`` low.
   * - Restart of the previous-frame read stream
     - ``fm_rd_restart`` pulses at the start of every frame that uses the
       previous frame. Words accepted after the pulse and before the next
       ``fm_rd_sof`` are dropped, and the prefetch FIFO is emptied first.
   * - Geometry change between frames
     - The new frame does not use the previous frame, because its size
       differs. It is passed through and written, and the frame after it can
       use it.
