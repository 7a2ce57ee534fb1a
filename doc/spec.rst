.. ----------------------------------------------------------------------
   spec.rst            Pixel path specification
   ----------------------------------------------------------------------

=====================================
tcon_pixel Pixel Path Specification
=====================================

1 Design
========

``tcon_pixel`` is the pixel path of the timing controller in an LCD driver
for 1080 x 2460 panels refreshed at up to 144 Hz. It accepts video-mode
payload from the DSI protocol layer, overdrives every pixel against the
previous frame, keeps about ten lines in an SRAM line ring and sends each
line to the source-driver latch chain with line-inversion polarity. The
previous frame is held outside the block in a frame memory, written and read
in a fixed 3:1 code.

The block is one flat level in ASAP7 with 22 SRAM macros. Sixteen
``fakeram_256x64`` macros form the ring and six ``fakeram7_256x32`` macros
hold the overdrive tables. The core clock ``clk`` runs at 941 ps, and the
APB clock ``pclk`` at 10 ns is asynchronous to it. The parameter ``LANES``
gives the number of pixel lanes. Only ``LANES = 2``, the largest allowed, is
built and tested.

Release 1.0 synthesizes to 24,934 cells and places 28,132 with the clock
tree, hold and repair buffers (run R20). The plan's first estimate was
about 50,000 cells after scan insertion. The trial synthesis of run R01
counted 24,330 cells at two lanes and 17,937 at one, so the estimate was
corrected to about 25,000 synthesized and 31,000 placed cells, and the
outline was sized from it (section 12).

The ports, the registers and the behaviour seen at them are given in
*tcon_pixel Interface and Registers*. This document gives the structure and
derives the sizes and margins behind them.

2 Units and pipeline
====================

2.1 Units
---------

The data flow runs from the left edge of the strip to the right. The units
are listed below in that order.

=====================  ===========================================================  =========================
Unit                   Function                                                     Storage
=====================  ===========================================================  =========================
``dsi_unpack``         Accepts DSI beats, forms one pixel pair a cycle, keeps        16-byte window
                       framing, owns ``dsi_ready`` and the ``go`` register
``fm_prefetch``        Reads the previous frame's code words ahead of the line       flop FIFO, 16 words
``frame_encode``       Assembles 4-pixel groups, encodes them, writes ``fm_wr_``     write FIFO, 8 words
``frame_decode`` x 2   Decodes the previous word and the group's own word            none
``od_lane`` x 2        Previous value, table lookup, bilinear interpolation          3 table macros each
``ring_pack``          Packs overdriven pairs into 64-bit words                      up to 48 bits and a word
``ring_hub``           Pointers, write buffer, arbitration, descriptors, return      4-word buffer, 16 entries
``ring_group`` x 4     Request registers, four banks, 4:1 read mux register          4 bank macros
``scan_ctrl``          Line timer, frame sequencing, polarity, ``sd_`` registers     none
``apb_regs``           APB slave and settings registers (``pclk``)                   settings
``cfg_cdc``            Settings shadow, status, table and status access (``clk``)    shadow, sticky status
=====================  ===========================================================  =========================

Every SRAM, clock gate and synchronizer is reached through a wrapper
(``ring_bank``, ``od_table_ram``, ``clock_gate``, ``sync_2ff``,
``reset_sync``). Both lanes hold the same three tables, and a table write from
APB goes to both.

2.2 Flow control
----------------

Pixel pairs leave the unpacker only while the ``go`` register at the left
edge is 1, and this holds for pad pixels as well as for pixels taken from the
DSI beats. The register loads

``go = ring_ok AND desc_ok AND pf_ok AND wr_ok AND NOT tbl_hold``

every cycle, and it is also held at 0 while a frame start waits for the
pipeline to drain (section 2.4). ``ring_ok`` is decoded from the pointer
registers at the hub and reaches the left edge in the same cycle (section
3.3). ``desc_ok`` is the descriptor reservation of section 4.2 and acts only
at the first pair of a line. ``pf_ok`` is 1 while the prefetch holds at least
3 words (always 1 in a frame that does not use the previous frame), because
five more pairs, from three groups, can still read the head word after it
falls. ``wr_ok`` is 1 while the 8-word write FIFO holds at most 6 words,
because three more pairs, completing two groups, can still arrive. ``tbl_hold``
is set while a table write is pending. These three are registered near the
left edge. Each flag is an early flag in the sense of *Designing a Robust Ring Buffer FIFO in VHDL
Block RAM*, section "Back pressure", and of *How to Make an AXI FIFO in Block
RAM Using the Ready/Valid Handshake*, section "AXI solves the one-cycle delay
problem". It falls while the storage still has room for everything already
on its way.

Every accepted beat is first taken into a plain 8-byte beat register, and
every decision of the unpacker is made from registered signals. A beat is
used in the cycle after it was accepted, merged into the 16-byte window or
taken as a line start. A beat that follows a held line start waits in the
beat register until that line has started. ``dsi_ready`` is a register. It
loads 1 when ``go`` loads 1, no line start is held, and the window has room
for the beats that can still arrive. A beat may enter the beat register in
any cycle in which ``dsi_ready`` is 1, and a waiting beat counts the same.
With such a beat the window must hold 6 bytes or fewer after the current
cycle, because the beat adds 8 bytes and the pair emitted with it takes 6.
With the beat register free the limit is 14 bytes, because the pair emitted
in the next cycle makes room. While beats are being dropped (after a core
reset before ``dsi_sof``, or in lines beyond the frame height) ``dsi_ready``
does not wait for ``go``. One pair is emitted in every cycle with ``go`` = 1
in which the window, together with the beat in the beat register, holds at
least 6 bytes. The window and the beat register hold 24 bytes together,
which keeps the input at 0.75 beats a cycle.

2.3 Pipeline depth
------------------

A pair moves one register a cycle and never stalls once it has left the
unpacker. Each byte of the frame code depends on one pixel only (section 5),
so a pair needs only its own codes and does not wait for the other pair of
its group. The prefetch word of a group is popped with the group's second
pair. The registers from the unpacker to the ring head are listed below.

===============================================  ==================  ========
Stage                                            Holds               Cycles
===============================================  ==================  ========
``dsi_unpack`` pair register                     pair                1
``frame_encode`` pair stage, codes of the pair   pair                1
``group_feed``, decoded previous and own pixels  pair                1
``od_lane`` (``LATENCY``)                        pair                7
``ring_pack`` word register                      word                1
Total, pair emitted to word at the hub                               11
===============================================  ==================  ========

A pair emitted in cycle ``e`` reaches the lane inputs in ``e + 3``, its table
read in ``e + 4`` and the hub as a word in ``e + 11``. ``ring_pack`` also
holds up to 48 bits of the pairs before.

The seven lane stages are, in order, the previous value, the table read with
the weights, the macro output register, the corner differences, the
interpolation along ``new``, the partial sums along ``prev``, and rounding
with the bypass select. The table address is presented in the second stage
(``TABLE_STAGE`` = 1).

Section 3.3 derives the margin ``K`` from these counts.

2.4 Frame start
---------------

An accepted ``dsi_sof`` beat is held in the unpacker, with ``dsi_ready`` low,
while the line before it is padded (if it was short) and until the pipeline
has drained. The drain lasts until ``DRAIN`` = 10 cycles have passed since the
last emitted pair, one less than the 11-cycle path to the hub, and
``frame_encode`` reports ``wr_idle``, which means every word of the previous
frame has been accepted by the frame memory. The unpacker then captures all
settings for the frame (``frm_*``) and decides

``frm_use_prev = prev_valid AND OD_EN AND (previous frame whole at the input) AND (width, height) equal to the previous frame``.

When ``frm_use_prev`` is 1 it pulses a restart to the prefetch, which empties
its FIFO, pulses ``fm_rd_restart`` and drops words until one carries
``fm_rd_sof``. Settings are then static for the whole frame at the input end.
The scan takes its own copy with the frame's first descriptor (section 8.1).

``prev_valid`` is set when the last word of a frame (the group that holds the
last pixel of line ``H``) is accepted by the frame memory. It is cleared by a
core reset and by a frame start that comes before the previous frame's last
word. Every frame is written to the frame memory, whatever ``OD_EN``.

3 Line ring
===========

3.1 Organisation
----------------

The ring holds 4,096 words of 64 bits in 16 banks of 256 rows. Word address
``w`` (12 bits) is in bank ``w[3:0]``, row ``w[11:4]``, and group
``w[3:2]`` holds banks ``4g`` to ``4g+3``. Consecutive words are in
consecutive banks, so a stream of one word a cycle visits every bank once in
16 cycles. Lines are whole words and follow each other without gaps.

Each bank read is registered: the macro presents its data after the edge that
captures the address, as in *Designing a Robust Ring Buffer FIFO in VHDL Block
RAM*, sections "Inferring block RAM" and "Ditching the valid signal". The
output of a bank that was not read in a cycle is undefined and is never
captured.

3.2 Pointers
------------

``head`` is the next write address and ``tail`` the next read address. Both
are 12-bit registers at the hub. ``head`` advances for every word that
``ring_pack`` hands to the hub, words still in the write buffer included.
``tail`` advances for every read request of the scan. The free count is

``free = (tail - head - 1) mod 4096``

so one slot always stays open, the ring is empty when ``head = tail``, and
4,095 words are usable (*Designing a Robust Ring Buffer FIFO in VHDL Block
RAM*, sections "Empty state" and "Full state"). Ten 1,080-pixel lines take
4,050 words.

A slot freed by a read request can be written only after that request has
been registered at the hub. The write and read paths from the hub to a bank
have the same number of registers (section 3.4), so the read always reaches
the bank first.

3.3 Early-full margin
---------------------

``ring_ok = free >= K`` with ``K = 32``. The flag is decoded from the two
pointer registers and loads the ``go`` and ``dsi_ready`` registers at the left
edge in the same cycle, over about 250 um of wire. This is the only path that
crosses the strip in one cycle.

``K`` must cover every word that can still reach the hub after the flag falls.
Let ``free >= 32`` in cycle ``c-1`` and ``free < 32`` in cycle ``c``. ``go``
is still 1 in cycle ``c``, so the unpacker can emit a pair at the end of
``c-1`` and one more at the end of ``c``. Counted from the pointers of cycle
``c-1``, the words still to come are bounded as follows. The pairs are those
in the ``Sp`` pair registers and the two just mentioned, and ``ring_pack``
may hold up to 48 bits of earlier pairs, so at 48 bits a pair they make at
most ``floor((48 + 48 (Sp + 2)) / 64) = floor(0.75 (Sp + 3))`` words.

====================================================  ===========================
Source                                                Words, at most
====================================================  ===========================
Pairs in flight and the bits held in ``ring_pack``    ``floor(0.75 (Sp + 3))``
Word registers between ``ring_pack`` and the hub      ``Sw``
Words in the write buffer                             0 (counted in ``head``)
====================================================  ===========================

The condition is ``floor(0.75 (Sp + 3)) + Sw <= K``. The pipeline of section
2.3 has ``Sp = 10`` pair registers and ``Sw = 1`` word register, so at most
``floor(9.75) + 1 = 10`` words can still arrive, and ``K = 32`` leaves 22
words spare. The same ``K`` would cover up to 39 pair registers.
``K = 32`` also makes the compare a test of ``free[11:5]`` against zero.

With the input held back at 32 free words, the ring still stores
4,095 - 32 = 4,063 words before input stops, which is more than ten
1,080-pixel lines.

The single-cycle loop was estimated by hand at about 40 ps of slack at SS in
RVT (98 ps clock to output, 400 ps for the 12-bit subtract and compare, 220 ps
for 250 um of buffered wire). It is built in LVT and read from the first
placement.

3.4 Scan-read latency
---------------------

A scan read is in the hub read-data register exactly five edges after the
edge that loads the hub request register, for every bank and without
contention. The stages are given below.

======  ================================================================  ==========================
Edge    Read                                                              Write
======  ================================================================  ==========================
0       hub request register (bank select, row)                           hub request register, data
1       group request register (``ce``, row)                              group request and data register
2       macro captures the address                                        macro writes
3       group 4:1 read mux register                                       
4       hub return register, after the group-to-hub wire (up to 100 um)   
5       hub read-data register, after the 4:1 group mux                   
======  ================================================================  ==========================

The group mux register loads only after a read and its select is one-hot, so
an undefined macro output never reaches it. The scan then registers the word
into ``sd_data`` one edge later, six edges after the hub request register.

3.5 Bank conflicts and the write buffer
---------------------------------------

Each cycle the hub registers at most one read (the word at ``tail``) and one
write (the word at the head of the write buffer). When both address the same
bank the read goes and the write waits a cycle in the buffer. The request
register then never holds a read and a write for one bank, and since both
paths have the same stages, no macro is read and written in one cycle.

After a conflict the read is one bank ahead of the write. The read advances
one bank every cycle during a line, and the write at most one, so they cannot
meet again until the read has gone once round the 16 banks. Conflicts are
therefore at least 16 cycles apart, and each delays one write by one cycle.
``ring_pack`` delivers at most three words in any four cycles, so the buffer
holds at most two words, and the four-word buffer never fills. The input
side is never held back by a conflict.

4 Line descriptors
==================

4.1 Descriptor FIFO
-------------------

Beside the pointers the hub keeps a FIFO of 16 line descriptors of 33 bits.
An entry is written when the last word of a line enters the write buffer and
counts as stored once that word has left the write buffer for its bank. The scan starts
only a line whose descriptor is stored, so every word of the line is in the
ring. The fields are listed below.

=========  =====================  =============================================
Bits       Field                  Meaning
=========  =====================  =============================================
[8:0]      ``words``              words in the line, ``3 x WIDTH8`` (405 at 1080)
[9]        ``fof``                first line of a frame
[10]       ``lof``                last line of a frame (line ``H``)
[11]       ``inv_mode``           ``INV_MODE`` of the line's frame
[27:12]    ``line_period``        ``LINE_PERIOD`` of the line's frame
[31:28]    ``start_lines``        ``START_LINES`` of the line's frame
[32]       ``pol_inv``            ``POL_INV`` of the line's frame
=========  =====================  =============================================

Release 1.0 has 32-bit entries without ``pol_inv``. Release 1.1 adds the
field at the top of the entry, so the other fields keep their bits.

The settings fields are the ``frm_*`` values of the line's frame, which are
static while the frame is in flight. The hub also gives the scan the number
of stored entries (0 to 16) and whether a ``lof`` entry is stored.

4.2 Reservation
---------------

The FIFO has no full flag. Instead the unpacker counts the lines that it has
started and the scan has not yet popped. The count rises at the first emitted
pair of a line and falls at each ``line_pop`` pulse from the scan, which
arrives two cycles after the pop. A line may start only while the count is
below 16. Pops can only arrive late, so the count is never below the number of
lines between the unpacker and the scan, and the FIFO cannot overflow at any
width.

The table below shows which store limits the lines held at three widths.

=========  ==============  =======================  =============
Width      Words a line    Lines the ring can hold  Lines held
=========  ==============  =======================  =============
1080       405             10                       10 (ring)
720        270             15                       15 (ring)
480        180             22                       16 (descriptors)
=========  ==============  =======================  =============

5 Frame code
============

The frame memory holds one 32-bit word for every group of four pixels, in
raster order. Byte ``i`` of the word (bits ``[8i+7:8i]``) holds pixel ``i`` of
the group in RGB 3-3-2 form, as given below.

=============  ============
Word bits      Content
=============  ============
[8i+7:8i+5]    ``R[7:5]``
[8i+4:8i+2]    ``G[7:5]``
[8i+1:8i]      ``B[7:6]``
=============  ============

Decoding restores each channel at the centre of its step: ``R = 32 r + 16``,
``G = 32 g + 16`` and ``B = 64 b + 32``. The decode of a word depends on that
word alone, so the prefetch can run ahead of the line. The worst-case error
``|D(E(x)) - x|`` is 16 for red and green and 32 for blue. A 1,080-pixel line
is 270 words and a 1080 x 2460 frame is 664,200 words.

6 Overdrive
===========

6.1 Table format
----------------

Each color has a 17 x 17 table ``T(a, b)``, the drive for a new value
``g(a)`` against a previous value ``g(b)``, with grid values ``g(k) = 16 k``
for ``k < 16`` and ``g(16) = 255``. The table macro holds one word per cell
``{i, j}`` (``i, j`` = 0 to 15) with the four corners of the cell, as below.
The APB address of a word is given in *tcon_pixel Interface and Registers*,
section 7.2.

=========  ==================
Bits       Corner
=========  ==================
[7:0]      ``T(i, j)``
[15:8]     ``T(i+1, j)``
[23:16]    ``T(i, j+1)``
[31:24]    ``T(i+1, j+1)``
=========  ==================

6.2 Interpolation
-----------------

For each channel the lane reads the word at ``{new[7:4], prev[7:4]} = {i, j}``
and computes

| ``wn = new[3:0] + (i == 15 ? new[3] : 0)``
| ``wp = prev[3:0] + (j == 15 ? prev[3] : 0)``
| ``a0 = T(i, j) (16 - wn) + T(i+1, j) wn``
| ``a1 = T(i, j+1) (16 - wn) + T(i+1, j+1) wn``
| ``s = a0 (16 - wp) + a1 wp``
| ``out = (s + 128) >> 8``

``a0`` and ``a1`` fit in 12 bits and ``s`` in 16 bits (at most 65,280), so
``out`` is never above 255. The extra weight in the top cell lets 255 reach
the last grid point. With an identity table (``T(a, b) = g(a)``) the result
is ``new`` for every pair of inputs: below the top cell ``s = 256 new``, and
in the top cell ``s = 16 (3840 + 15 wn)``, which rounds to ``240 + new[3:0]``
for every ``new[3:0]``.

6.3 Previous value and bypass
-----------------------------

The previous frame is known only through its lossy code, so the lane does
not compare a new pixel with a decoded one. For each channel it forms

``prev = clamp(new + D(previous word) - D(E(current group)), 0, 255)``

where ``E`` and ``D`` are the encoder and decoder of section 5. A static pixel
then has ``prev = new`` exactly. Since each code byte depends on one pixel,
``D(E(current group))`` for a pixel is the decode of its own byte.

Interpolation reproduces the input only at grid points. With a real table,
``new = prev = 8`` in cell (0, 0) with ``T(0,0) = 0``, ``T(1,0) = 40``,
``T(0,1) = 0`` and ``T(1,1) = 16`` would give 14. The lane therefore outputs
``new`` unchanged, per channel, whenever ``prev == new``. It also outputs
``new`` for every pixel of a frame with ``frm_use_prev = 0``. Pixels that
bypass the table do not read it.

7 Throughput
============

The figures at ``W = 1080`` and two lanes are derived below.

=======================================  =============================================  ================
Figure                                   Derivation                                     Value
=======================================  =============================================  ================
Bytes a line                             3 x 1080                                       3,240
DSI beats a line                         3,240 / 8                                      405
Line in                                  540 pairs at one pair a cycle                  540 cycles
DSI acceptance rate                      6 of 8 bytes a cycle                           0.75 beats/cycle
Ring words a line                        3 words per 4 pairs                            405
Line out                                 one word a cycle                               405 cycles
Frame memory words a line                1080 / 4, each direction                       270
Frame memory rate during a line          270 / 540                                      0.5 words/cycle
Line time at 144 Hz                      1 / (144 x 2460) = 2.823 us at 941 ps          2,999 cycles
=======================================  =============================================  ================

The line time is rounded down to a whole cycle so that 2,460 lines fit in one
refresh at 144 Hz, and it is the default ``LINE_PERIOD``. Both ends run far
faster than the panel, so the ring only absorbs the jitter between the host's
lines and the panel's. The testbench workload reports ``FIGURE
line_in_cycles N`` (first to last accepted beat of a line, inclusive, with
neither the ring nor the frame memory holding the input back, target 540 or
fewer) and ``FIGURE line_out_cycles N`` (``sd_valid`` beats of a line, target
405).

8 Scan output
=============

8.1 Frame and line start
------------------------

The scan pops descriptors in order and reads each line's words at one a
cycle. A line marked first-of-frame starts when at least its ``start_lines``
descriptors are stored (every stored entry counts) or a last-of-frame
descriptor is stored. It also starts no earlier than one effective period of
the previous frame after the previous line started. With the default of four
lines the ring holds a reserve of three lines behind the one being sent, so a
late host line does not break the panel's line period. ``START_LINES`` = 0
acts as 1, since a line needs its own descriptor.

At that start the scan takes ``inv_mode``, ``pol_inv``, ``line_period`` and
``words`` from the descriptor and holds them for the frame. The later lines of the frame
start every effective period

``P = max(line_period, words + 2)``

after the first. A last-of-frame line ends the frame. A first-of-frame
descriptor at the head ends the current frame as well, so after a frame cut
short at the input the next frame's first line starts as soon as the
first-of-frame conditions above hold. Because the settings travel in the
descriptors, lines of the old frame still in the ring are sent with the old
settings, whatever has been written since.

The scan decides on a descriptor view one cycle old and raises ``rd_req``
for the first word in the cycle after a start. The first ``sd_valid`` beat
comes seven cycles after that request: one edge into the hub request
register, five in the ring and one into the ``sd_`` registers.

8.2 Underflow
-------------

When a start time inside a frame comes with no descriptor stored, the scan
pulses ``st_underflow`` (``SCAN_UNDERFLOW`` in ``STATUS``) and sends nothing
in that period. The line starts at the next start time at which its
descriptor is there, and later lines keep the period grid from that start.
After a frame cut short at the input, the scan stays in that frame until the
next first-of-frame descriptor is stored, so every start time in between
counts as an underflow.

8.3 Polarity
------------

``frame_pol`` toggles at each first-of-frame line. It is 0 after a core
reset, so the first frame after reset has ``frame_pol = 1``. For line ``n``
of a frame (from 0)

``sd_pol = frame_pol XOR POL_INV XOR (INV_MODE ? n[1] : n[0])``

with ``INV_MODE`` and ``POL_INV`` taken from the frame's first descriptor.
``POL_INV`` = 1 inverts every line of the frame, which suits a latch chain
of the opposite polarity convention. Release 1.1 added ``POL_INV``. In
release 1.0 the term is 0, and with ``POL_INV`` = 0 release 1.1 drives
``sd_pol`` exactly as release 1.0.

9 Clocks
========

The constraints create the two clocks below. They are asynchronous to each
other in both modes.

=========  ===========  ================  ============  ================
Clock      Port         Functional        Shift         Uncertainty
=========  ===========  ================  ============  ================
``clk``    ``clk``      0.941 ns          10 ns         30 ps setup, 8 ps hold
``pclk``   ``pclk``     10 ns             10 ns         30 ps setup, 8 ps hold
=========  ===========  ================  ============  ================

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV
derates and a further 10% on the delays and on the setup and hold times of
the SRAM macros, whose Liberty views are typical only. Figures that rest on
those views are estimates. The logic is pipelined to about 12 levels of
simple gates, or one 8 x 5 multiply and an add, between registers. A signal that travels more than about 120 um gets a
register stage, except the ``ring_ok`` loop of section 3.3.

Every crossing between the domains is a request and acknowledge handshake
through ``sync_2ff``. The payload is held in a register that does not change
while the request is up.

The ``clk`` tree is designed from the floorplan. A root buffer beside the
pin at the hub takes the clock from the board's driver over a short net and
drives a centre buffer in the central channel at the middle of the strip.
From there a binary trunk runs along the channel, whose branches all have
the same length: a repeater at the middle of each half, a buffer at the
centre of each half and one at the centre of each quarter. The buffer at
the centre of a half is two buffers side by side, one for each quarter, so
that every trunk net runs one way only. No trunk net is longer than a
quarter of the strip. Each of the eight eighths has a tap
buffer at its centre, driven by its quarter's buffer, which feeds the free
registers of that eighth through a local tree built by the tree builder.
Each eighth also has a gate buffer one trunk level higher, which feeds that
eighth's clock gates through a tree of its own, since a gate and its own
tree take about one trunk level longer than a local tree. The two gate
buffers of a quarter stand beside the quarter's trunk buffer on the same
net, so that every branch sees the same trunk wire. Every trunk buffer is
the LVT ``BUFx16f`` and stands on a free site at its place, fixed before the
other cells are legalized. The trunk nets are routed on M4 to M7. The
global router left parts of three of them on M2 and M3 in runs R29 and
R30, which put 67.6 ps of slew on the centre buffer's input, so the last
route of the flow moves their guides from M2 to M4 and from M3 to M5
first. A clock gate whose registers lie in several eighths gets a copy in each that holds any of them, with the same enables,
and every gate stands at the centre of its registers. A register that the
tree builder hangs on a leaf more than 60 um away gets, with its neighbours,
a leaf buffer of its own beside that leaf. The gates are
the LVT cell ``ICGx2_ASAP7_75t_L``: the RTL's RVT gate is slower at SS
relative to the LVT tree buffers than at FF, and left branches that were
balanced at SS up to 87 ps apart at FF.

Each SRAM is clocked through a buffer of its own from the nearest ungated
tree net below the trunk whose edge is about 90 ps at SS ahead of the
registers, so that few hold buffers are needed for its input hold time of
55 ps (the views' 50 ps and the 10% derate). Every branch
(a tap's local tree or a gate's tree) is then delayed with buffers to the
latest branch. The scan chains are reordered after the tree so that the
registers of one leaf follow each other in a chain, which leaves few chain
links across two leaves. Each chain keeps its last register, since the path
from it to ``scan_out`` may share a buffer with functional loads. The
``pclk`` tree is built by the tree builder alone. The table gives the tree's
limits, which the clock report of the final layout checks at SS, TT and FF
in both modes.

=========  =========================  ==============================
Clock      Register skew              Insertion delay at registers
=========  =========================  ==============================
``clk``    94 ps (10% of the period)  470 ps (half the period)
``pclk``   100 ps                     470 ps
=========  =========================  ==============================

SRAM clock pins are left out of the skew, since their advance is designed.
Clock pins at the registers must not exceed 60 ps of slew at TT.
Every pin of the clock trees, from the clock ports through the buffers and
clock gates to the register and SRAM clock pins, must not exceed 60 ps of
slew at SS, TT and FF in both modes.

10 Resets
=========

10.1 Synchronizers and port stage
---------------------------------

``rst_n`` and ``presetn`` are each synchronized in both domains by
``reset_sync``. Its three flops (two in ``sync_2ff`` and one more) give the
logic reset from the third flop and the port reset from the second and third,
so the port registers close one edge before the logic enters reset and open
on the edge at which it leaves. The four instances are listed below.

================  ===========  ========================  ============================================
Instance          Clock        Outputs                   Resets
================  ===========  ========================  ============================================
core              ``clk``      ``core_rst``,             core logic, and the port registers ``dsi_ready``,
                               ``core_port_rst``         ``fm_rd_ready``, ``fm_rd_restart``,
                                                         ``fm_wr_valid``, ``sd_valid``, ``sd_latch``
APB               ``pclk``     ``apb_rst``,              APB registers, and ``apb_pready``
                               ``apb_port_rst``
core in pclk      ``pclk``     ``core_rst_p``            APB half of the crossing handshakes
APB in clk        ``clk``      ``apb_rst_c``             core half of the crossing handshakes
================  ===========  ========================  ============================================

Every register has a synchronous reset or none. The clock-gate wrapper ORs
its domain's reset into the enable, so gated registers see every reset edge.

10.2 One reset alone
--------------------

The effect of each reset applied alone is listed below.

==================================  ==============================================  =================================================
Item                                Core reset alone                                APB reset alone
==================================  ==============================================  =================================================
Pipeline and codec FIFOs            cleared                                         kept
Ring pointers and descriptors       cleared                                         kept
Scan state and ``frame_pol``        cleared                                         kept
``prev_valid``                      cleared                                         kept
Core-side ``STATUS`` bits           cleared                                         kept
Core settings shadow                defaults, then the APB values sent again        receives the defaults
APB registers                       kept                                            defaults
Table contents                      kept                                            kept
DSI input afterwards                beats dropped until ``dsi_sof``                 new settings taken at the next frame start
Frame memory read afterwards        words dropped until ``fm_rd_sof``               unchanged
Scan afterwards                     waits for a first-of-frame line                 new settings at its next first-of-frame line
==================================  ==============================================  =================================================

10.3 Minimum length
-------------------

Either reset, alone or together with the other, must be held low for at
least 4 ``pclk`` cycles (40 ns). The length is set by the crossing handshakes,
whose two halves are reset from the two domains. The steps that bound it are
given below.

=====================================================  ===================
Step after the pin falls                               ``pclk`` edges
=====================================================  ===================
First clean sample, since the nearest edge may fail    1
Second and third synchronizer flops                    2
Registers take the synchronous reset                   1
=====================================================  ===================

So the ``pclk`` half of each handshake holds its reset values at most 40 ns
after the pin falls. The ``clk`` half, reset by the ``clk`` copy of the same
reset, leaves reset about three ``clk`` cycles (2.8 ns) after the pin rises.
Its ``sync_2ff`` needs two ``clk`` cycles (1.9 ns) to pass the ``pclk``-side
reset values, so a stale request can never be served if the pin stays low
for at least 40 + 1.9 - 2.8 = 39.1 ns, which 4 ``pclk`` cycles cover. The
handshake also arms only after it has seen the request low. In the ``clk``
domain 40 ns is 42 cycles, well over the four edges needed there, and one
reset edge clears every pipeline register because all resets are synchronous.

10.4 Scan mode
--------------

With ``scan_mode`` = 1 both outputs of every ``reset_sync`` follow the pin
directly, so the test controller sets and releases resets without a clock.

11 Scan and clock gating
========================

Every register, the reset synchronizers included, is a plain scan flop with
a synchronous reset, because ASAP7 has no scan flop with an asynchronous
reset. After placement the registers are stitched into 16 chains from
``scan_in[i]`` to ``scan_out[i]``. Chain 0 holds the ``pclk`` registers and
chains 1 to 15 the ``clk`` registers in slices along the strip, so each chain
has one clock and needs no lockup latch. In the RTL ``scan_out`` is tied to 0.
A synchronizer's first flop never ends a chain. The shift mode holds
``scan_en`` and ``scan_mode`` at 1 and runs both clocks at 10 ns. The
functional mode holds both at 0.

Clock gates are the kit's ``ICGx1_ASAP7_75t_R`` behind ``clock_gate`` (the
tree stage swaps each for ``ICGx2_ASAP7_75t_L``, section 9), with
``scan_en`` on the test enable and the domain's reset ORed into the enable.
They are used for register banks of 16 bits or more whose load enable is
idle most of the time: FIFO and write-buffer entries, descriptor entries,
settings and shadow registers, the group write-data register, the return
registers and the ``sd_data`` register.

12 Floorplan
============

12.1 Outline
------------

The floorplan follows the data flow: pixels enter at the left, pass the
lanes and the codec, are stored in the ring at the centre, and leave from the
hub to the source drivers on the top edge. The frame memory sits below the
codec on the bottom edge and APB on the right. The outline is set from the
synthesized netlist at a starting utilization of 54%, counted as cells and
macros over the core area.

The core height is set by the two rows of 42 um banks and a central channel
of at least 5.4 um, at 332 rows of 0.27 um (89.64 um). The macro sizes from
the kit's abstracts are 16.72 x 42.0 um for ``fakeram_256x64`` and 8.36 x
42.0 um for ``fakeram7_256x32``, so the 22 macros cover 13,342.6 um2. The
frozen netlist has 3,879.6 um2 of standard cells after scan replacement. At
54% the core area is (3,879.6 + 13,342.6) / 0.54 = 31,893 um2, which gives
the outline below with margins of 2.16 um (a whole number of sites, M4
tracks and rows).

=====================  ==========================
Figure                 Value
=====================  ==========================
Core                   355.806 x 89.640 um
Die                    360.126 x 93.960 um
Die area               33,837 um2
Aspect ratio (core)    3.97
=====================  ==========================

A 4:1 core of the same area would be 89.37 um high (331 rows) and leave a
5.37 um channel. The next row up gives 3.97:1, the outline nearest 4:1 that
the bank rows allow. The first routed outline (runs R10 and R11) was 3.45:1
with a 12 um channel.

12.2 Regions
------------

The ring keeps its full length of 190.3 um, and the rest of the width is
split 150:50 between the input end and the control end, as in the
first floorplan. The regions from left to right are given below (core x).

============  ============  ====================================================================
Region        x (um)        Contents
============  ============  ====================================================================
Input end     0 to 124      ``dsi_`` pins on the left edge, ``dsi_unpack``, the lanes, the six
                            table macros in two rows (lane 0 along the top core edge, lane 1
                            along the bottom), the codec at x 74 to 124 over the ``fm_`` pins
Ring          124 to 314    16 banks in two rows of eight, the hub in a central gap
Control end   314 to 356    ``scan_ctrl`` timer, ``apb_regs``, ``cfg_cdc``, ``apb_`` and
                            ``scan_`` pins on the right edge
============  ============  ====================================================================

The two bank rows take 2 x 42 = 84 um of the 89.64 um height, flush with the
top and bottom core edges, and leave a 5.64 um central channel. The bank pins
are on M4 along one vertical edge, so banks are placed as pin-facing pairs
(MY and R0) with backs abutted, and never turned by 90 degrees. The clock,
enable, write-enable and address pins lie at the top end of that edge, the
read data at the bottom end. The top row is therefore mirrored about the x
axis (R180 and MX), so that the clock and address pins of every bank face
the central channel, and the read data of both rows is at the core edge. The
table macros of lane 0 along the top edge are mirrored in the same way. A 24 um hub
gap at the centre splits each row into two groups of four banks. A row is
then 8 x 16.72 + 4 c + 24 um long for a pin channel of width ``c``. The
floorplan uses ``c`` = 8.12 um, which gives 190 um (186 to 198 um over the
allowed 7 to 10 um). The farthest bank centre is 86.8 um from the hub.

``ring_hub`` sits in the hub gap with the ``sd_`` pins on the top edge above
it and the scan output registers at the top of the gap. ``clk`` and ``rst_n``
enter on the bottom edge at the hub, ``pclk`` and ``presetn`` on the right
edge.

12.3 Channels, halos and layers
-------------------------------

The macro pins lie on one vertical edge, so the halos differ by edge. The
vertical edges keep 2 um, and the edges along the rows keep 0.54 um (two
rows), which leaves the central channel 16 rows (4.32 um) of cells. The pin
channels between paired banks are routing channels under a placement
blockage, since their rows would be about 4 um wide, too short for tap cells
and missed by the straps. The group registers and the other cells that serve
the banks are placed by the placer in the central channel, the hub gap and
the strip ends beside the ring. The SRAM inputs need no hold buffers, since
each SRAM is clocked ahead of its registers (section 9). Signals route on M1
to M7, and M8 and M9 carry power only. At most 32% of the cells are SLVT,
counted by the project's own script.

13 Power grid
=============

The standard-cell rows have M1 and M2 rails. Sparse straps join the rails to
an M8 and M9 mesh, which carries the block's supply pins. A macro grid joins
the M4 supply pins of every macro through M5 straps. The layers of the grid
are listed below.

==============  ============  ===========  ===========================================
Layer           Width (um)    Pitch (um)   Use
==============  ============  ===========  ===========================================
M1, M2          0.018         0.54         rails along the rows
M5              0.12          10.8         core straps, VDD and VSS 0.072 um apart
M6              0.288         10.8         core straps
M7              0.544         5.4          core straps
M8              1.6           4.8          mesh and supply pins
M9              1.6           4.8          mesh and supply pins
M5 over macros  0.12          4.0          macro grid to the M4 supply pins
==============  ============  ===========  ===========================================

The core M5 pitch does not line up with the ring, so the central channel and
the hub gap, where the group registers are placed, get strap pairs of their
own. Each bank column gets one pair at its centre, which survives only in
the central channel, and the hub gap gets two pairs 6 um either side of its
centre. A row that ends at a macro's halo is fed from one end only, up to the
last core strap, so each run of macros (the table pairs and the two bank
groups of a row) also gets a pair 2.5 um outside each end. Their positions
are found by query from the placed macros. Where such a pair falls within
0.4 um of a core strap of the same net, the grid generator drops that strap
of the pair, and the core strap serves the row instead (two straps in the
3.97:1 outline). The pin channels hold no cells and need no rails.

The macro grid keeps no halo along the rows. With a 2 um halo there (runs
R10 and R11), the core M5 straps stopped 10 nm short of the VDD rail of the
first channel row above the bottom bank row, which was fed only from the
strip's ends across 83 um of the left bank group. That row read the worst
VDD drop of run R11, 27.5 mV (3.92%), while every other row was within 3%
and VSS passed. In run R11 that rail had 14 via stacks to M5 along the
strip, the rail above it 41. In the 3.97:1 grid every channel rail has 42.
The first drop analysis (run R10), with M7 straps every 21.6 um and M8 and
M9 straps every 24 and 12 um, read 8.1% on VDD and 8.4% on VSS, so the upper
straps were made denser (run R11).

14 Power and IR drop
====================

The power at full rate is estimated below. The kit's SRAM views carry only
a placeholder power, the same for both sizes (1.345 pJ an edge and 128.9 uW
of leakage), so the macro figures are the specification's fixed estimates.
The sign-off command's power figure of run R11, 130.3 mW, is about the sum
of the views' placeholder power (65.7 mW), the fixed estimates (57 mW) and
the logic and clock (7.6 mW). The project's own ``scripts/power_parts.tcl``
counts the fixed estimates in place of the placeholder, 64.6 mW in run R11
(integration notes section 10). The drop check of the sign-off command is
computed at its own figure.

===================  =======================  ==========
Part                 Basis                    Power
===================  =======================  ==========
Ring banks           16 x 3 mW                48 mW
Table macros         6 x 1.5 mW               9 mW
Logic and clock      to be measured           about 40 mW
Total                                         about 97 mW
===================  =======================  ==========

At 0.7 V the total is about 139 mA a rail, or 2.6 W/mm2 over 390 x 96 um.
The static drop limit is 3% a rail, 21 mV at 0.7 V. Fed over every M9 strap
the grid would read under 1% whatever its lower layers, so the drop is
computed with the chip's feeds as point sources (``power.sources``): the
bumps of each rail on a 50 um pitch along the strip, about eight a rail, each
feeding the M9 straps under a 16 um pad. The kit's bump-fed figure (2.7% at
1.6 W/mm2 with feeds 50 um apart) scales to about 4.7% at this density, so the
grid is designed for the point feeds rather than taken from the stock
settings. The integration notes state the feed assumption.

15 Measured results
===================

The figures below come from two whole runs from a clean checkout: R17
(commit ``11a6981``, the 3.97:1 outline and the first trunk of section 9)
and R19 (commit ``324158d``, the mirrored top row of section 12.2 and the
tree of section 9), each with the bench and the project's own checks on its
database. The ECO stage of run R17 did not complete (its reroute stopped on
DRT-1231), so its figures are those of the routed database without the
ECO's repair. Run R19's sign-off figures are those of the sign-off command
run on its database after the pending list was emptied, which gave SIGNOFF
PASS. The release run R20 (commit ``5a44998``, the flow of R19 with the
emptied pending list, from a clean checkout into an empty build folder)
gave SIGNOFF PASS with the same figures. Figures that rest on the SRAM
views are estimates, since those views are typical only. These runs timed
the SRAM inputs against the views' 50 ps. Release 1.0 of run R31, the
first signed off with the 10% on the SRAM setup and hold times (section
9), has setup +19.4 ps at SS, hold +4.6 ps at FF, a ``clk`` register skew
of 58.6 ps and an insertion of 349.9 to 408.5 ps at SS, and a clock tree
slew of at most 55.6 ps. Its other figures are given in the README. Run
R32, a ``make signoff`` from a clean checkout into an empty build folder,
built every release again with the same databases as run R31 and gave
SIGNOFF PASS for each.

=======================================  ==================  ======================  ======================
Target                                   Limit               R17                     R19
=======================================  ==================  ======================  ======================
Layout equivalent to the RTL             yes                 yes                     yes
Setup, ``clk`` at SS, func               941 ps              +2.6 ps slack           +43.9 ps slack
Hold, func and shift, SS, TT and FF      0 ps slack          -0.526 ps, 1 endpoint   +1.8 ps slack
Scan-read latency, all 16 banks          5 edges             5 edges, SS and FF      5 edges, SS and FF
``line_in_cycles``                       540 or fewer        540                     540
``line_out_cycles``                      405                 405                     405
Cells after scan insertion               about 50,000        24,934 synthesized      24,934 synthesized
Utilization at the first floorplan       54%                 54.00%                  54.00%
Core aspect ratio                        about 4:1           3.97                    3.97
SLVT share                               32% or less         7.7%                    8.0%
Static IR drop, VDD                      21 mV (3%)          10.9 mV (1.56%)         10.9 mV (1.56%)
Static IR drop, VSS                      21 mV (3%)          12.8 mV (1.83%)         12.8 mV (1.83%)
Power at full rate                       about 97 mW         131.1 mW                130.9 mW
Slew over 0.32 ns                        none                33 pins                 none (worst 0.287 ns)
``clk`` register skew at SS              94 ps               88.2 ps                 57.9 ps
``clk`` insertion at SS                  470 ps              445.7 ps                398.3 ps
Port-register skew at SS                 47.1 ps             24.3 ps                 24.8 ps
Clock slew at register pins, TT          60 ps               104.2 ps, 3 pins        41.6 ps
Clock tree slew, SS, TT and FF           60 ps               109.5 ps, 26 pins       50.8 ps
=======================================  ==================  ======================  ======================

Each bank's scan-read latency on the routed netlist of run R19, with SDF
delays from its extracted parasitics, is given below. Every bank returned
its 12 reads with correct data.

========  ============  ============
Bank      SS            FF
========  ============  ============
0 to 15   5 edges each  5 edges each
========  ============  ============

16 RTL freeze
=============

The RTL is frozen at commit ``ba5fe92``. The whole sign-off run on the first
routed database and the runs after it called for no change of the RTL: the
misses they found lie in the flow and its constraints. From the freeze on, a
change of the RTL needs a reason from a report, a review or a failing test,
named in its commit.

17 Release 1.1
==============

17.1 Change
-----------

Release 1.1 adds ``POL_INV`` (``CTRL[2]``) and changes nothing else. The
field follows ``INV_MODE`` through every stage that carries the frame
settings, as listed below. Every other field keeps its bits and every
register of release 1.0 keeps its name.

=========================  ===========================================  ===========================
Stage                      Register                                     Taken
=========================  ===========================================  ===========================
APB register               ``u_apb_regs.pol_inv``                       at a ``CTRL`` write
Settings crossing          ``cfg_hold[42]``, shadow ``cfg_pol_inv``     with the other settings
Input frame copy           ``frm_pol_inv``                              at the input's frame start
Line descriptor            ``g_desc[0..15].entry_pol_inv``              with the line's descriptor
Scan copy                  ``u_scan_ctrl.frame_pol_inv``                at the frame's first line
=========================  ===========================================  ===========================

The polarity of each line (section 8.3) and the ``CTRL`` read data take
the new term. With ``POL_INV`` = 0 every port behaves as in release 1.0 in
the functional mode. The scan chains that take the new registers are
longer, and the parity of some of them changes, so the chip's scan patterns
must be generated again for release 1.1 (the integration notes give the
chains).

17.2 Delivery as an ECO
-----------------------

Release 1.0 stays as it was signed off. Its RTL, testbench, model and flow
are unchanged, so ``make`` still rebuilds its database exactly. The RTL
change and the test changes stand as patches in ``eco/pol_inv``, which
``make`` applies to a copy under ``build``. The steps below then turn a
copy of the release database into release 1.1, and no stage of the base
flow runs again.

=====================  ==================================================================
Step                   Action
=====================  ==================================================================
Synthesis              the patched RTL through the frozen synthesis script
Functional patch       ``eco/functional_patch.py`` compares the two synthesized netlists
                       register by register with Yosys and takes the fan-in cones of the
                       registers whose next state differs and of the new registers
Netlist edit           ``eco/apply_patch.tcl`` copies those cones into the database,
                       connects them by the names of registers, ports and macro pins,
                       and removes the gates that the old cones leave without a load
Placement              each new cell starts beside the cells that it connects to and is
                       legalized with every other cell locked, and with placement
                       blockages over the held clock wiring on M1 and M2, a site wider
                       on each side, so that no new cell stands under a clock wire
Clock and scan         each new register takes the clock leaf of the nearest register
                       that the synthesized netlist clocks from the same net (the same
                       clock gate or clock port), and is stitched into that register's
                       chain just ahead of it
Routing                the nets whose pins changed, and the held nets whose wires lie
                       over a new cell on a layer that the cell uses, are routed in a
                       scratch design in which every other net is special wiring, and
                       their wires are copied back; a held net in a violation, or on a
                       pin that DRT-1231 names, is routed in the next attempt as well
Spacing rounds         the router's checker on the routed database names the spacings
                       between routed and held nets; a round routes those nets again,
                       the held signal net too, with the held shapes near their guides
                       and on the layers above and below copied as obstructions, and a
                       keep-out where the held net is a clock net; both nets of a
                       spacing between two routed nets are routed again; every other
                       wire, earlier routes included, is held
Repair                 slew, capacitance, setup and hold on extracted parasitics, with
                       every net outside the ECO held and no held buffer removed, and
                       the repaired nets (with the nets of any resized cell) routed in
                       the same way, spacing rounds included
Closure                a round can take up a held net and change its delay, so every
                       route is followed by extraction and a repair on all nets routed
                       so far, until a repair changes no cell (``eco/close_timing.sh``,
                       at most four passes)
=====================  ==================================================================

The router does not check corner-to-corner spacing against special
wiring, but does against obstructions (run R23), so the held route left
such spacings between routed and held wires, which sign-off reported in
run R22; the spacing rounds find and route them again. Rounds that copied
held shapes on the guide's own layer left 13 on M3 in run R24. Copies on
the layers above and below as well, with both nets of a spacing between
two routed nets routed again, left none in run R25. A held clock net
that is routed again moves the clock arrival of the registers behind it,
which cost up to 4.2 ps of hold at FF in run R22. There 65 of the 207
new cells stood under or within a site of held clock wiring on M1 and M2,
whose nets the route then took up; the placement blockages keep them
clear of it (run R23).

The sign-off configuration ``tcon_pixel_pol_inv.toml`` (``tcon_pixel-pol_inv``)
includes the same limits, starts its ``[frozen]`` check from the release
database and bounds the size of the ECO by goals.

17.3 Measured results
---------------------

Run R22 built release 1.1 on the database of run R20, step by step in
scratch folders. Run R24, a ``make signoff`` whose clone was moved forward
while it ran, built release 1.0 again (SIGNOFF PASS, R20's figures) and
the ECO on it, and left 13 corner spacings. Run R25 built the ECO with the
closure loop on R24's database of release 1.0, from the route on, and
every check of the sign-off command and every own check passed on it. Run
R26, the release run of 1.1, is a ``make signoff`` from a clean checkout of
one commit into an empty build folder. It gave SIGNOFF PASS for both
releases with exactly R25's figures for 1.1, so the last column stands for
both runs. The figures below are the sign-off command's and the project's
own checks' on their databases. All these runs timed the SRAM inputs
against the views' 50 ps (section 9). Run R29, the first release run with
the 10% on the SRAM setup and hold times, stopped the ECO in its closure
loop on a repair error, with the hold of chain 15 in release 1.0 under it
failed and a table-macro setup path 1.6 ps short, which the ECO's repair
may not mend since it changes only the cells on the ECO's nets. Run R31
built release 1.0 again from R29's routed database, with setup repaired to
20 ps and the clock trunk kept on M4 to M7 in the last route, and then the
ECO, whose closure loop ended in its second pass. It gave SIGNOFF PASS for
both releases with the 10% derate. Release 1.1 of run R31 has setup +18.2
ps at SS and hold +4.6 ps at FF, 28,423 placed cells, 213 cells added, 6
removed and none moved, and 619 nets routed again. Run R32, the release
run from a clean checkout, built the same database and gave SIGNOFF PASS
with the same figures. Its figures are given
with release 1.0's in the README and in the record of run R31, and the
table below holds the earlier runs.

=======================================  ==================  ======================  ======================  ======================
Target                                   Limit               R22                     R24                     R25 and R26
=======================================  ==================  ======================  ======================  ======================
Setup, ``clk`` at SS, func               941 ps              +26.0 ps slack          +35.7 ps slack          +33.7 ps slack
Hold, func and shift, SS, TT and FF      0 ps slack          -4.2 ps (shift, FF)     +0.8 ps (shift, FF)     +2.3 ps (shift, FF)
Routing                                  clean               103 corner spacings     13 corner spacings      clean
                                                             on M2 and M3            on M3
DRC                                      clean               68 on M2 and M3         7 on M3 (74 windows)    clean
LVS, equivalence, frozen placement       pass                pass                    pass                    pass
Scan-read latency, all 16 banks          5 edges             5 edges, SS and FF      5 edges, SS and FF      5 edges, SS and FF
Cells, synthesized and placed            \-                  25,307 and 28,339       25,307 and 28,341       25,307 and 28,339
Cells added, removed, moved              \-                  213, 6, 0               215, 6, 0               213, 6, 0
Nets with a changed wire                 \-                  534                     678                     624
SLVT share                               32% or less         8.2%                    8.2%                    8.2%
Static IR drop, VSS                      21 mV (3%)          12.8 mV (1.83%)         12.8 mV (1.83%)         12.8 mV (1.83%)
``clk`` register skew at SS              94 ps               69.2 ps                 59.5 ps                 58.7 ps
``clk`` insertion at SS                  470 ps              410.3 ps                400.3 ps                399.8 ps
Port-register skew, ``clk``, SS          47.1 ps             not recorded            not recorded            25.2 ps (R20: 24.8 ps)
Port-register skew, ``pclk``, SS         500 ps              40.9 ps (R20: 40.4 ps)  41.1 ps                 40.9 ps
Clock slew at register pins, TT          60 ps               54.1 ps                 42.7 ps                 42.7 ps
Clock tree slew, SS, TT and FF           60 ps               58.8 ps                 51.0 ps                 51.7 ps
=======================================  ==================  ======================  ======================  ======================

18 Release 1.2
==============

18.1 Spare cells
----------------

Release 1.2 adds spare cells to the base layers of release 1.1 and changes
no function. A later fix can then be made in the metal layers alone, by
connecting spares, without a new set of base masks. The fix is not known
today, so the spares are general.

The mix follows the cells that the release 1.1 patch and its repair used
and the changes that the known weaknesses point to (*tcon_pixel Design
Review*, section 7). The patch of 186 gates was mostly buffers (71),
inverters (26), exclusive-OR gates (18, two of them XNOR), two-input NAND
(16), OA211 (10), OR gates of two to five inputs (20) and AO21 (7), and it
added 21 registers. The repair used two-input buffers only. The weaknesses
point to buffering of long nets from weak drivers (the read-mux nets) and
to hold margins of a few ps at the SRAM inputs, which call for buffers, and
a functional change such as ``POL_INV`` calls for gates and registers.
Wider AND and OR functions are built from NAND2, NOR2 and INV spares, so
NOR2 follows the buffers and inverters in the order of the extras below.
Every spare is RVT logic or an LVT flop, as synthesis maps the block, so
the SLVT share does not grow. The flow's don't-use list stands, with one
exception: the scan flop ``SDFH*`` is on the list only to keep sizing and
buffering from using it, and the block's own scripts place it for every
register (section 11), so the spare flops are placed in the same way.

The table lists the base set, which every group holds.

===========  =========================  ======  ====================================
Type         Cell                       Inputs  Evidence
===========  =========================  ======  ====================================
INVx1        ``INVx1_ASAP7_75t_R``      1       26 in the 1.1 patch
BUFx2        ``BUFx2_ASAP7_75t_R``      1       71 in the patch, the repair, hold
NAND2x1      ``NAND2x1_ASAP7_75t_R``    2       16 in the patch
NOR2x1       ``NOR2x1_ASAP7_75t_R``     2       3 in the patch, ORs with INVx1
AOI21x1      ``AOI21x1_ASAP7_75t_R``    3       AND-OR inverting, 257 in the block
OAI21x1      ``OAI21x1_ASAP7_75t_R``    3       2 in the patch
AO21x1       ``AO21x1_ASAP7_75t_R``     3       7 in the patch
OA211x2      ``OA211x2_ASAP7_75t_R``    4       10 in the patch
XOR2x2       ``XOR2x2_ASAP7_75t_R``     2       18 in the patch (XNOR with INVx1)
SDFHx1       ``SDFHx1_ASAP7_75t_L``     4       21 registers added by the patch
===========  =========================  ======  ====================================

The groups of the first cover hold 1.5% of the 28,339 placed logic
cells, or the base set in each group if that is more. The cells beyond the
base sets go to these groups in proportion to the logic nearest to each, in
the order BUFx2, INVx1, NOR2x1, SDFHx1, XOR2x2, NAND2x1, OA211x2, AO21x1,
OAI21x1 and AOI21x1. A group added in a later round to cover logic beyond
the rule (section 18.3) holds the base set, so the total is 1.5% plus ten
cells a later group.

18.2 Flops
----------

The spare flop is the block's scan flop, ``SDFHx1_ASAP7_75t_L``, because
every register of the block is a scan flop (section 11). A plain flop would
leave a register that a later fix adds out of the chains, untested, and a
metal change cannot turn it into a scan flop. Its clock pin is tied low
like its other inputs. A clock pin on the nearest leaf would add a sink to
that leaf now and move the arrival of its registers, and the closed timing
of release 1.1 would change for a flop that may never be used.

A metal-only change that uses a spare flop must therefore do four things.
It connects the clock pin to the leaf net of the nearest register on the
same clock (or the same clock gate). That routes a held clock net again,
which moves the arrival of every register on the leaf (4.2 ps of hold at
FF in run R22), so the skew and slew of the leaf and the hold at FF of every
register on it are checked again in both modes. It stitches the flop into
that register's chain, from the previous scan output to ``SI`` and from
``QN`` to the next scan input, with ``SE`` on the chain's ``scan_en`` net;
the two new links are short shift paths, whose hold at FF is checked, with
a spare BUFx2 in a link as the metal remedy. It regenerates the scan
patterns of that chain, whose length and parity change.

18.3 Groups and places
----------------------

The spares stand in groups, each with its own tie cells
(``TIELOx1_ASAP7_75t_L``). Every input of a spare, the clock pin included,
is on a tie net, a tie cell drives at most 16 inputs, and every spare output
is unconnected. Spares are named ``spare_<group>_<cell>_<n>`` and tie cells
``sparetie_<group>_<n>`` (group ``g00`` upwards from left to right), so
``spare_*`` finds every spare. A spare inverter with its input tied low is
also a constant one for a fix.

Every placed logic cell of release 1.1 must lie within 25 um (Manhattan,
centre to centre) of each type of one group. The groups are placed by a
greedy cover of the logic in 1 um bins with a reach of 22 um, which leaves
3 um for the bin and the spread of a group, among places with room for a
group. Of places that cover as much logic, the one nearest to that logic is
taken, and no place is taken twice. Where the spread of a group leaves
logic beyond 25 um, further groups with the base set cover it. The central channel and the hub gap
carry groups of their own, since the bank interface and the ring hub sit
there. ``eco/place_spares.tcl`` places every spare on sites that hold only
fill, outside every placement blockage and clear of held M1 wiring and of
held clock wiring on M1 and M2, so that the held route takes up no net for a
gate. A flop has M2 shapes over nearly all its tracks, and in the central
channel no site within 20 um of a group is free of held M2 wiring. Each
base flop takes the place that minimizes its distance to the group's centre
plus 4 um for each held net over it, first within 4 um of the centre, and
those nets are routed again. Logic that a flop's distance leaves beyond
the rule is covered by a later group.
Nets to an SRAM pin, whose hold margin at FF is a few ps, and nets within
100 ps of setup or 30 ps of hold slack at SS in release 1.1 are never taken
up in this way, so no path near a limit is routed again for a flop (run
R27 lost 10.5 ps of setup on the reset fan-out net ``net2340`` before this
rule). ``scripts/spare_distance.tcl`` measures the rule on the
database and fails on a gap.

The groups and every spare are listed in *tcon_pixel Spare Cells*, which
``scripts/spare_table.tcl`` generates from the database.

18.4 Delivery as an ECO
-----------------------

The steps below turn a copy of the release 1.1 database into release 1.2.
No stage of the base flow or of the release 1.1 ECO runs again.

=====================  ==================================================================
Step                   Action
=====================  ==================================================================
Placement              ``eco/place_spares.tcl`` places the groups and their tie cells
                       on free sites and connects the tie nets; fill gives way only
                       where a spare or tie cell stands, and the gaps beside them are
                       filled again; every other cell keeps its place, size and
                       orientation
Routing                the tie nets, and the held nets over new cells, are routed with
                       the held route of release 1.1 (``eco/route_held.sh``: attempts
                       with DRT-1231 take-up, spacing rounds and the connectivity
                       check), and every other wire is held
Final                  the base flow's final and GDS scripts, which write the database,
                       DEF, netlists and parasitics and change no cell or wire
=====================  ==================================================================

No repair runs. The nets of release 1.1 that change are those that the
route takes up (the held nets over a flop, those in a violation of an
attempt and those of the spacing rounds), and their timing is judged by
the sign-off of release 1.2 beside release 1.1's figures (section 18.6).

18.5 Metal-only changes
-----------------------

A later fix on the spares may change only wires, vias and the connections
of existing cells: no cell is added, removed, moved or resized, fill
included. The functional patch and repair of release 1.1 add and resize
cells, so they do not serve. A metal-only fix maps the changed logic by
hand or by script onto the spare types, takes free spares near the logic
(``scripts/spare_find.tcl`` lists the nearest free spares of each type to
given cells or a place, where a spare is free if no output has a load),
moves their inputs from the tie net to the logic, and fixes slew and hold
only with free BUFx2 spares. It is a script on a copy of the release 1.2
database, its nets are routed with the held route, and its sign-off
configuration keeps ``base_layers`` in its ``[frozen]`` table, which
compares every cell and its place, fill too, with the start in the
sign-off command's frozen check.

18.6 Measured results
---------------------

Run R27 built a first placement of the spares on the release 1.1 database
of run R26, and run R28 the placement of the release script, each from the
placement on. Both are trials: releases 1.0 and 1.1 were not rebuilt. R28
gave SIGNOFF PASS for ``tcon_pixel-spares`` and passed every own check. The
figures below are the sign-off command's and the project's own checks' on
their databases, beside those of release 1.1. Both runs timed the SRAM
inputs against the views' 50 ps (section 9). Run R31 built release 1.2
with the 10% on the SRAM setup and hold times, on its own release 1.1
database (last column). Its placement covered the logic in one round with
36 groups, 426 spares and 75 tie cells. Every check of the sign-off command
passed but the record, which then held run R28's setup, and every own
check passed. With the record renewed from run R31, run R32, the release
run from a clean checkout, built the same database and gave SIGNOFF PASS
with every check of the sign-off command, and every own check passed.

=======================================  ==================  ======================  ======================  ======================  ==============================
Target                                   Limit               R26, release 1.1        R27                     R28                     R31
=======================================  ==================  ======================  ======================  ======================  ==============================
Setup, ``clk`` at SS, func               941 ps              +33.7 ps slack          +23.2 ps slack          +33.3 ps slack          +7.6 ps slack (1.1: +18.2)
Hold, shift, FF                          0 ps slack          +2.3 ps                 +0.8 ps                 +1.1 ps                 +4.7 ps (1.1: +4.6)
Hold, func, FF                           0 ps slack          +3.7 ps                 +3.6 ps                 +3.7 ps                 +4.7 ps (1.1: +4.6)
Routing, DRC, LVS, equivalence           clean, pass         pass                    pass                    pass                    pass
Frozen placement, clock tree, logic      pass                \-                      pass                    pass                    pass
Spare groups, spares, tie cells          \-                  \-                      36, 445, 82             39, 475, 88             36, 426, 75
Worst distance to a whole group          25 um               \-                      24.06 um                24.11 um                24.41 um
Nets routed again, with a changed wire   tie nets only       \-                      219, 212                224, 219                184 (sign-off)
Held nets under spare flops              \-                  \-                      48                      46                      40
``clk`` register skew at SS              94 ps               58.7 ps                 not run                 59.9 ps                 59.3 ps (1.1: 59.0)
Clock tree slew, SS                      60 ps               51.7 ps                 not run                 51.7 ps                 56.8 ps (1.1: 57.1)
Scan flush, 16 chains                    pass                pass                    not run                 pass                    pass
Scan-read latency, all 16 banks          5 edges             5 edges, SS and FF      not run                 5 edges, SS and FF      5 edges, SS and FF
SLVT share                               32% or less         8.2%                    not run                 8.0%                    8.0%
Static IR drop, VSS                      21 mV (3%)          12.8 mV (1.83%)         12.8 mV (1.83%)         12.8 mV (1.83%)         12.8 mV (1.83%)
Leakage, sign-off figure                 \-                  2.8931 mW               2.8932 mW               2.8932 mW               2.8930 mW
=======================================  ==================  ======================  ======================  ======================  ==============================

The 426 spares and 75 tie cells of R31 leak 146 nW at TT (*tcon_pixel
Spare Cells*), and their 2,978 stuck-at faults, 1.46% of all faults before
collapsing, are untestable, so the fault coverage over all faults falls by
that share and the test coverage does not change. R28's 475 spares and 88
tie cells leaked 176 nW and had 3,358 such faults (1.66%). The starting
utilization stays 54.00%, and the sign-off utilization of the placed cells
goes from 55.85% in release 1.1 to 56.02% in run R31.

The route takes up more nets than the tie nets, so the target of routing
no other net is open (``signoff/pending``). In R27 the flop of a channel
group took up the reset fan-out net on the worst setup path, which lost
10.5 ps; with the nets near a limit kept off, R28's setup is within 0.4 ps
of release 1.1's. The hold loss of 1.2 ps in the shift mode lies on a path
that no route touched: the sign-off command counts the input delay of
``scan_in[15]`` from another reference register in release 1.2 (0.9 ps
earlier), and the capture clock is 0.4 ps later through the coupling of
its held wires to new ones.

In R31 the route took up 109 held nets beside the 75 tie nets, 40 of them
under spare flops and the others in violations of its first attempts and in
its spacing rounds. One of those taken up in a violation is the reset
fan-out net ``net2340``, on the path from ``u_core_reset.logic_n`` to the
enable of a clock gate in ``u_dsi_unpack``, which became the worst setup
path of release 1.2 at +7.6 ps, 10.6 ps below release 1.1's worst. The
placement keeps flops off nets near a timing limit, but the route's take-up
of a held net in a violation does not, so release 1.2 does not keep the
timing of release 1.1 within what the tie wires explain (section 18.4).
