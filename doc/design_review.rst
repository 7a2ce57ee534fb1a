.. ----------------------------------------------------------------------
   design_review.rst   Design review findings and their coverage
   ----------------------------------------------------------------------

=========================
tcon_pixel Design Review
=========================

1 Review
========

The architecture was reviewed before design work by reviewers who had no part
in it and were given only the requirements and the architecture description.
They worked concrete cases through it (area and pins against the floorplan,
timing budgets across boundaries and corners, clocks, power and the design's
own hazards) and reported only faults that they could show. That review gave
DR-1 to DR-9 and one note. A second review on the same terms gave R2-1 to
R2-6. Every case held for the architecture as it then stood, and each fix is
now part of the design. The floorplan was changed from 3.45:1 to 3.97:1 after
the first sign-off runs, and the changed floorplan and power grid (S 12, S 13)
were reviewed once more by a reviewer who had only the requirements and those
sections. That review gave FP-1 to FP-6 (section 3). The mirrored top
macro row that followed run R17 had a review of its own on the same terms,
which gave FP-7 (section 4). The change of release 1.1 and its delivery as
an ECO were reviewed on the same terms from the two documents alone, which
gave PI-1 to PI-5 (section 5). The spare cells of release 1.2 were
reviewed on the same terms from the requirements and their section of the
specification, which gave SP-1 to SP-9 (section 6).

Severity is high where pixels, lines or frames come out wrong, data is lost
or the block hangs, and medium where the fault is limited to one corner case,
one mode or one check. Sections marked S are those of *tcon_pixel Pixel Path
Specification* and sections marked I those of *tcon_pixel Interface and
Registers*. Bench runs are named by their ``+test=`` argument.

2 Findings
==========

The findings, their fixes and the tests or runs that cover them are listed
below. The bench runs, the lane test and the four-state check run in every
landing's checks and passed in runs R11 and R19, as did the sign-off checks
named here, except the drop of DR-9 in run R11 (3.92% on VDD). In run R19
the drop reads 1.56% on VDD and 1.83% on VSS (S 15).

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-1
     - A static textured image. The lossy code makes the lane see new = X
       against prev = D(E(X)), for example 128 against 124, so a rising cell
       drives 132 in every frame and the panel never settles.
     - high
     - The current group is also encoded and decoded, and prev = clamp(new +
       D(previous word) - D(E(current group))), so a static pixel has prev =
       new. The extra stages are in the margin K (S 3.3, S 6.3).
     - ``+test=model``: a textured frame three times with a realistic table
       whose diagonal is the identity, ``sd_data`` equal to the input from
       the second frame.
   * - DR-2
     - Static white, new = prev = 255, reads cell {15, 15} at 15/16 and
       gives 254.
     - medium
     - Grid points 0, 16, ..., 240, 255, with weight (f + f[3]) / 16 in the
       top cell (S 6.2).
     - ``tests/run_od_lane.sh``: identity table, all 65,536 pairs of one
       color against the model.
   * - DR-3
     - The width changes from 1,080 to 720 at ``dsi_sof`` with old lines in
       the ring. The scan reads them as 270-word lines and runs past head.
       A change of inversion mode or line period lands on old lines too.
     - high
     - A 16-entry line descriptor FIFO with each line's word count and frame
       marks. The input end takes settings at ``dsi_sof`` and the scan its
       copy at a first-of-frame line (S 4.1, S 8.1).
     - ``+test=settings``: width, inversion mode and line period changed
       with two or more lines queued.
   * - DR-4
     - After both resets frame 0 waits for prefetched words from an empty
       frame memory and hangs, or is overdriven against stale words. The same
       follows a geometry change or a cut frame.
     - high
     - A previous-frame flag. While it is clear the lanes pass pixels
       through, ``fm_rd`` is not read and the prefetch does not hold the
       input (S 2.4).
     - ``+test=resets``: memory model that returns nothing for an unwritten
       frame, frame 0 passed unchanged without a stall, frame 1 overdriven.
   * - DR-5
     - A core reset alone at beat 200 of line 1,000. Beat 201 is taken as a
       line start, 1,600 bytes is not a multiple of 3, colors rotate, and
       the ring and ``fm_rd`` stay out of step. A 402- or 408-beat line or a
       missing ``dsi_sol`` does the same.
     - high
     - After a core reset, beats are dropped until ``dsi_sof`` and words
       until ``fm_rd_sof``. The byte phase restarts at every ``dsi_sol``, and
       bad lines and frames are padded or dropped with a status bit (I 4.2).
     - ``+test=resets``, ``+test=framing``: output matches the model and
       realigns at the next frame, status bits set.
   * - DR-6
     - ``sd_`` registers gated by a line-active enable. A core reset in
       mid-line closes the gate at its first edge and ``sd_valid`` stays high
       through the reset. From a random start gated registers stay unknown.
     - medium
     - ``clock_gate`` ORs its domain's reset into the enable (S 10.1).
     - ``+test=resets`` with ``sd_valid`` high at the reset, and the
       four-state reset simulation starting from X in every register.
   * - DR-7
     - An APB write in the first ``pclk`` cycle after ``presetn`` rises is
       lost while the register is still in reset. ``rst_n`` falling with
       ``dsi_valid`` high lets a beat be accepted and discarded.
     - medium
     - The synchronizer has a port stage that closes the ports one edge
       before the logic enters reset and opens them on the edge it leaves
       (S 10.1, I 9).
     - ``+test=resets``: each reset asserted and released in every phase of
       a transfer on each port, and an access in the first cycle after it.
   * - DR-8
     - The 7 um channels between paired banks keep about 3 um of rows after
       the halos. Straps on a 10.8 um pitch from x 1.5 miss all eight
       channels and tap insertion skips such rows, so hold buffers there
       would have no supply and no taps.
     - high
     - Pin channels are routing channels under a placement blockage. Group
       registers and hold buffers go in the central channel and the hub gap,
       which get their own M5 strap pairs (S 12.3, S 13).
     - Floorplan check (no cell in a pin channel), ``signoff`` grid run and
       the tap rule at floorplan and placement.
   * - DR-9
     - About 97 mW on 390 x 96 um is 2.6 W/mm2. Fed over every M9 strap the
       drop reads under 1% whatever the grid, while point feeds scale to
       about 4.7%.
     - medium
     - The drop is computed with the chip's bumps as point sources on a
       50 um pitch, each feeding the M9 straps under a 16 um pad (S 14).
     - ``signoff`` IR run with those sources, both rails within 3%.
   * - Note
     - The single-cycle early-full loop from the pointers to ``dsi_ready``
       closes with about 40 ps to spare at SS in RVT by hand estimate.
     - none
     - Not a fault. The loop is built in LVT and read from the first
       placement (S 3.3).
     - Setup at SS on the ``ring_ok`` path in the early ``signoff`` run after
       placement and in the final run.
   * - R2-1
     - A static pixel of 8 in cell (0, 0) with both weights 8/16 and a real
       table (T(0,0) = 0, T(1,0) = 40, T(0,1) = 0, T(1,1) = 16) gives 14 in
       every frame. An identity table hides it.
     - high
     - The lane outputs new unchanged, per channel, whenever prev equals new
       (S 6.3).
     - ``tests/run_od_lane.sh`` with a realistic asymmetric table on all
       65,536 pairs, and ``+test=model``.
   * - R2-2
     - A core reset after 10 lines of a frame. Once the flag sets, the
       prefetch must discard about 661,500 words to reach ``fm_rd_sof``,
       which holds the input for about 220 line times. After a geometry
       change the FIFO keeps old words, and a flag set in mid-frame pairs
       word 0 with a later group.
     - high
     - The flag is sampled once at the frame start. Each frame that uses the
       previous frame empties the prefetch, pulses ``fm_rd_restart`` and
       drops words until ``fm_rd_sof`` (S 2.4, I 5.2).
     - ``+test=resets`` (core resets at random points of a frame, later
       frames overdriven against the restarted stream, with the bench's
       no-progress check armed) and ``+test=settings`` (geometry change).
   * - R2-3
     - 480-pixel lines (180 words) sent in bursts of one per 240 cycles
       against one per 2,999 at the scan. The ring holds 22 such lines but
       there are 16 descriptors, and at the 17th line about 1,035 words are
       free, so a descriptor is lost and later lines take the wrong words.
     - high
     - A descriptor is reserved at the line's first pair, and no line starts
       while 16 are reserved (S 4.2).
     - ``+test=narrow``: narrow lines in bursts until the descriptors are
       the limit.
   * - R2-4
     - 100 free words, then a 1,080-pixel line of one beat followed by
       ``dsi_sol``. The unpacker generates 404 words of padding that no
       early flag holds back, and head passes tail by about 305 words. The
       write FIFO, the prefetch and a table write can be overrun the same way.
     - high
     - Pad pixels are emitted only while ``go`` is 1, under the same flags
       and margins as received pixels (S 2.2).
     - ``+test=short`` (short lines with the ring and the write FIFO
       nearly full) and ``+test=stalls``.
   * - R2-5
     - The scan starts a line as soon as its descriptor is there, so no
       reserve builds up. At 144 Hz a host line 100 cycles late breaks the
       panel's line period, and every further delay does so again.
     - high
     - A frame's first line waits until ``START_LINES`` lines (default 4) or
       the frame's last line are stored (S 8.1).
     - ``+test=underflow``: jittered host lines at the panel rate send every
       line on time, and a longer gap sets ``SCAN_UNDERFLOW``.
   * - R2-6
     - The input takes settings at ``dsi_sof`` but the scan read them again
       at the frame's first line, up to ten line times later. A height
       change from 2,460 to 1,920 in between leaves 540 lines without a
       first-of-frame mark, sent as a false frame or blocking the ring.
     - high
     - All settings are captured once at ``dsi_sof``, and the scan's
       settings travel with the frame's descriptors (S 4.1, S 8.1).
     - ``+test=settings``: height change between ``dsi_sof`` and the
       frame's first line at the scan.

3 Floorplan at 3.97:1
=====================

The findings on the changed floorplan are listed below. The reviewer worked
them on the trial placement at 3.97:1 with the tree of run R11 (run R12).

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - FP-1
     - The tree builder put two register-tree buffers on the top edge of the
       top bank row, 42.6 um (158 rows) from the nearest channel row and
       beyond the legalizer's reach of 100 rows, so the tree stage stopped
       (DPL-0036). Any cell placed over the banks more than 27 um from a row
       has no legal site.
     - high
     - The trunk of ``clk`` runs along the central channel and its taps
       stand there (S 9). Cells that repair puts over the macros are moved
       to the nearest rows before each legalization (``flow/off_macros.tcl``).
     - tree stage of run R13 without DPL-0036; the floorplan check
   * - FP-2
     - With 5% OCV at FF, four ``addr_in`` pins of one bank fail hold by
       up to 5.6 ps, since that SRAM's clock led its launch register by
       only 12.5 ps in the trial tree.
     - medium
     - The SRAM clocks hang on tree nets about 90 ps at SS ahead of the
       balance target, before the balancing (S 9), so every SRAM leads its
       registers by that much.
     - sign-off hold at FF; the tree stage prints each SRAM's lead
   * - FP-3
     - Static drop with bumps every 50 um: the rows beside the table macros
       are fed from one end, and the drop there rises 6 mV from the last
       strap to the row end. At the placed design's own 53.7 mW of logic the
       worst rail reads 3.35%.
     - medium
     - A strap pair 2.5 um outside each end of every run of macros (S 13).
     - sign-off ir check
   * - FP-4
     - 42 of the 67 ``sd_`` pins lie over bank 0 of group 0, not over the
       hub gap.
     - medium
     - The ``sd_`` pins are constrained to the hub gap, found by query.
     - pin-order table of the source-driver edge
   * - FP-5
     - Pins follow the text order of their names (``sd_data[1]`` between
       ``[19]`` and ``[20]``), so the order handed to the neighbours is not
       the bit order.
     - medium
     - Each interface is one pin group in bit order, bus first, then its
       handshake.
     - generated pin-order tables and their check in ``make views``
   * - FP-6
     - Two of the strap pairs in the channel lose one strap each, dropped by
       the grid generator for spacing to a core strap of the same net 0.37
       and 0.44 um away.
     - low
     - No fix: the core strap of the same net serves those rows, with 42 via
       stacks on every channel rail.
     - reviewer's strap count on the trial grid

4 Mirrored top row
==================

After run R17 the top bank row and the lane-0 table macros were mirrored
about the x axis (S 12.2), so that their clock and address pins face the
central channel. The change and the macro pin positions were reviewed once
more by a reviewer who had only the requirements and the changed floorplan
section. That review gave FP-7, below. It found no fault in the wire
lengths (every top-row path now equals its bottom-row mirror), the 5-edge
read latency, the SRAM input timing with the clock advance, the pin-channel
track demand, the macro grid, the orientations' legality or the block's own
pins and views.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - FP-7
     - A pin at height h of a mirrored macro lies at origin + 42 um - h.
       With the origin on a multiple of the 0.048 um M4 pitch, as for the
       unmirrored row, every one of the 1,337 pins of the eleven mirrored
       macros falls halfway between two M4 tracks (``rd_out[0]`` of a top
       bank at y 91.716 um, track index 1910.5).
     - high
     - The top row's origin is half a pitch off the grid (y 49.800 um),
       which also puts the row flush with the top core edge and gives the
       5.64 um channel of S 12.2.
     - the floorplan check (pins on the M4 tracks) in every landing's
       checks; trial R18

5 Release 1.1
=============

Release 1.1 adds ``POL_INV`` (S 8.3, S 17, I 6, I 7.2) and delivers it as an
ECO on the release database (S 17.2). The change and the ECO plan were
reviewed from the specification and interface documents alone, without the
RTL, the patches or the flow.

PI-1 to PI-3 have one cause. The netlist edit connects the new cells by the
names of registers, ports and macro pins, and the enable of a clock gate is
in no register's fan-in cone, so the gate that the RTL puts a new register
behind does not reach the database. The clock step then hangs the register
on the leaf of its nearest register, which can belong to another gate or to
an ungated branch. The settings, shadow and descriptor registers are gated
banks (S 11). Moved to another gate, such a register misses its loads.
Moved to an ungated leaf, it loads in every cycle wherever the RTL keeps its
load enable only in the gate. The input and scan frame copies
(``frm_pol_inv``, ``frame_pol_inv``) are exposed in the same way whenever
their nearest register is on a gate with another enable.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - PI-1
     - ``POL_INV`` goes from 0 to 1 between frames F and F+1. The first
       descriptor of F+1 is written to entry k, whose new bit hangs on the
       leaf of entry k+12's gate. At most ten lines are stored at 1,080
       pixels, so that entry was last written four lines earlier in frame F,
       and the scan starts F+1 with ``pol_inv`` = 0 and sends the whole frame
       uninverted. After a core reset with ``POL_INV`` = 1 the bit of entry 0
       on entry 12's leaf still holds its reset value, and the first frame is
       sent uninverted in the same way.
     - high
     - No fault in the ECO. A new register takes the leaf of the nearest
       register whose clock pin is on the same net in the synthesized
       netlist, so each descriptor bit stays behind its own entry's gate.
       S 17.2 now says so.
     - ``equiv`` of ``tcon_pixel-pol_inv`` compares each register's clock
       source; ``+test=polarity`` in ``gatesim``
   * - PI-2
     - ``u_apb_regs.pol_inv`` is placed beside the read mux of
       ``apb_prdata[2]`` and hangs on the leaf of the ``GEOM`` gate. A
       ``CTRL`` write of 0x404 then reads back 0x400 and ``sd_pol`` stays
       uninverted. Where the gated bank takes ``apb_pwdata`` without a mux,
       a ``GEOM`` write of the defaults (0x099C0087, bit 2 set by ``WIDTH8``
       = 135) sets ``POL_INV`` instead, so software written for release 1.0
       sees ``sd_pol`` inverted.
     - high
     - No fault. ``u_apb_regs.pol_inv`` is clocked from ``pclk`` itself,
       like ``inv_mode``, and its write enable is in its copied fan-in
       cone.
     - ``equiv`` (clocks and next state); ``+test=pol_reset``
   * - PI-3
     - ``cfg_hold[42]`` hangs on the ungated leaf of the handshake's request
       flop and follows ``u_apb_regs.pol_inv`` one ``pclk`` edge later. With
       ``CTRL`` = 0x402 in a copy, a write of 0x404 changes the bit while the
       request is up. The shadow then takes ``POL_INV`` = 1 with ``INV_MODE``
       = 1, a set never written (I 10 allows no mix), or goes metastable when
       the change meets its capture edge, and a frame start before the next
       copy runs with it. On the leaf of another gate the bit misses its
       load, and ``POL_INV`` = 1 reaches the core only after a write that
       opens that gate. The shadow bit ``cfg_pol_inv`` on an ungated ``clk``
       leaf fails in the same way.
     - high
     - No fault. ``cfg_hold[42]`` takes the leaf of ``cfg_clock`` beside
       the other ``cfg_hold`` bits, and ``cfg_pol_inv`` that of the
       shadow gate, as the synthesized netlist clocks them.
     - ``equiv`` (clocks); ``crossings`` (``cfg_hold`` is qualified);
       ``+test=pol_meet``
   * - PI-4
     - Every ASAP7 scan flop (``SDFHx*``, ``SDFLx*``) has only a QN output
       and inverts its scan input. The 19 new ``clk`` registers are spread
       over chains 1 to 15 by placement, so at least one chain takes an odd
       number of them and the bits shifted through it reach ``scan_out``
       inverted, and chain 0 takes both new ``pclk`` registers and becomes
       two registers longer. The chain test and patterns of release 1.0
       then fail with ``POL_INV`` = 0, against the statement of S 17.1 that
       every port behaves as in release 1.0, and S 17.2 gives neither the
       new lengths nor a step that regenerates the chain description and
       patterns.
     - medium
     - Accepted. The chains are longer and their parity changes, so the
       chip's scan patterns must be generated again for release 1.1. The
       integration notes give the new lengths, and S 17.1 limits the
       statement of equal behaviour to the functional mode.
     - scan flush of release 1.1 on all 16 chains, with the added
       registers counted
   * - PI-5
     - The routing step reroutes the changed nets with every other net's
       wires kept, which is the incremental mode that stopped on DRT-1231 in
       runs R14, R15 and R17 (section 7). A kept wire end on a pin that
       crosses a worker's box edge stops this reroute in the same way. The
       release flow avoids it only by routing the whole block again, and
       S 17.2 gives no measure against it.
     - medium
     - The changed nets are routed in a scratch design in which every
       other net is special wiring, so no kept wire end can stop that
       route. Held wires over new cells, held nets in a violation and
       the net of a pin that DRT-1231 names are routed as well. The
       router does not check corner spacing against special wiring, but
       does against obstructions, so spacing rounds route the nets of
       each such spacing again with the held shapes near them copied as
       obstructions (S 17.2). New cells are legalized clear of held clock
       wiring, so no clock net is routed again for them. Every route is
       followed by extraction and a repair until a repair changes no cell.
     - runs R22, R23, R24 and R25

The areas below were worked through and held.

With each new register on its own bank's gate, the settings path held for a
``CTRL`` write racing the handshake (a second copy follows it), a ``CTRL``
write meeting the input's frame start (the shadow changes on one edge, so
the frame takes either set), ``INV_MODE`` and ``POL_INV`` written together,
and a settings write during a frame.

Lines of the old frame still in the ring, a frame cut short with a
``POL_INV`` change behind it, underflows until the next first-of-frame line
and the descriptor FIFO at 16 lines held, because the bit travels in every
descriptor, the scan reads it only at a first-of-frame line, and the 33rd bit
changes neither the reservation nor the 16-entry limit.

A core reset alone in mid-frame with ``POL_INV`` = 1 held (``sd_pol`` is 0
until the first line and that line has polarity 0 as well, as I 6 states),
and so did an APB reset alone (the frame in flight keeps ``POL_INV`` = 1 from
its descriptors and the next frame takes the default). A ``dsi_sof`` that
comes before the copy sent after a core reset gives one frame with
``POL_INV`` = 0, which is the order-free outcome that I 10 gives every
setting.

With ``POL_INV`` = 0 the functional ports held: ``CTRL`` bit 2 reads 0 as in
release 1.0, the reset value is 0, and ``sd_pol`` keeps its register with an
XOR of 0 added in front of it.

The stitching itself held. A new register never becomes the last of its
chain, so no chain comes to end on a synchronizer's first flop and no path
to ``scan_out`` changes, and the short link into the register behind it
stays on one leaf like the links that the reorder of S 9 already makes, with
hold repaired on the new nets.

6 Release 1.2
=============

Release 1.2 adds spare cells to the base layers of release 1.1 (S 18). The
plan of S 18 was reviewed from the requirements and that section alone,
with read-only queries of the placed database of run R27. The first query
of an earlier placement had shown the clock pins of every spare flop
floating, since only pins of signal type SIGNAL were tied, and that
placement was not routed. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - SP-1
     - The flops of 13 groups stand under held M2 wiring of 48 nets, most
       in the central channel, where no site within 20 um of a group is
       free of it. The route takes those nets up, with more in its spacing
       rounds, so more than the tie nets are routed again and no repair
       follows. ``net2340``, on the worst setup path, lost 10.5 ps.
     - high
     - No flop takes up a net within 100 ps of setup or 30 ps of hold
       slack at SS, a clock net or a net to an SRAM pin. The other nets
       under flops are routed again and stay listed (S 18.3); the sign-off
       of release 1.2 judges their timing beside release 1.1's figures.
     - sign-off of runs R27 and R28 (S 18.6)
   * - SP-2
     - A later metal-only fix delivered like release 1.1 adds, legalizes
       and resizes cells, so its ``base_layers`` check would fail, and the
       patch of release 1.1 needs OR3 to OR5, OA222 and AND3 gates that
       are no spare type.
     - high
     - S 18.5 now describes the metal-only flow: the changed logic mapped
       onto the spare types, inputs moved off the tie nets, slew and hold
       fixed with free BUFx2 spares only.
     - none yet; a metal-only change has not been made
   * - SP-3
     - A spare flop that a fix clocks from the nearest leaf routes that
       held clock net again and moves every register on it (4.2 ps of hold
       at FF in run R22); its two new scan links are short shift paths.
     - medium
     - S 18.2 requires the hold at FF of every register on the leaf in
       both modes and of both links, with a spare BUFx2 in a link as the
       remedy.
     - none yet
   * - SP-4
     - The plan said that a flop stands under the fewest held nets, but
       the score was distance plus 1.5 um a net: one flop stood under 7
       nets with a site under 1 net 10.2 um away.
     - medium
     - The cost is now 4 um a net, with later groups covering what a
       further flop leaves beyond the rule, and S 18.3 states the score.
     - placement log of run R28
   * - SP-5
     - The patch of release 1.1 used 20 OR gates, which a fix builds from
       NOR2 and INV, yet NOR2 came eighth in the order of the extras and
       got none.
     - medium
     - NOR2 now follows the buffers and inverters.
     - spare table of run R28
   * - SP-6
     - The plan said that no don't-use cell is used, while the spare flop
       ``SDFHx1`` matches the don't-use entry ``SDF*``.
     - medium
     - S 18.1 states the exception and its reason: the entry keeps sizing
       from the scan flop, which the block's own scripts place for every
       register.
     - \-
   * - SP-7
     - S 18.4 runs the base flow's final script again.
     - medium
     - That script only writes the database, DEF, netlists and parasitics
       and changes no cell or wire; the frozen check compares the result
       with release 1.1.
     - ``frozen`` of ``tcon_pixel-spares``
   * - SP-8
     - The size rule of 1.5% or the base sets gives 425, while the
       database holds 445 spares, since later groups add their base sets.
     - medium
     - S 18.1 now gives the total as 1.5% plus ten cells a later group;
       ``cells_added`` is bounded at the recorded count.
     - ``goals`` of ``tcon_pixel-spares``
   * - SP-9
     - The distance check took its types from the spares it found, so a
       database without any ``OA211x2`` spare would pass.
     - medium
     - The check now requires the ten types of S 18.1.
     - ``scripts/spare_distance.tcl``, run on a copy without a type

7 Known weaknesses
==================

The weaknesses below were found by the mutant runs, by the sign-off runs,
by the flow's trials or by reasoning. The last column gives their state.

.. list-table::
   :header-rows: 1

   * - Weakness
     - Found by
     - State
   * - A mutant that inverts ``frame_start`` as the condition that loads the
       scan's inversion mode survives every bench run. It loads the mode from
       the head descriptor in every cycle except at a frame start, where it
       keeps the head of the cycle before. It would differ only if the head
       changed in the cycle before a frame's first line starts, or if a later
       line of a frame carried another mode than the frame's first line.
       Neither can happen, because a line starts only on a head that was
       already stored a cycle earlier, the next line starts at least two
       cycles after a pop, and the settings fields are static for a frame
       (S 2.4, S 4.1).
       The mutant is proved equivalent on ``scan_ctrl`` by
       ``tests/formal/run_scan_inv_mode.sh`` (SBY, ``abc pdr`` after
       ``&scorr``, unbounded, about 3 s). The proof assumes these hub rules
       at the scan's ports: a stored head stays until it is popped, the
       stored count is cleared by the core reset, a line has at least one
       word, and every later line of a frame carries the mode of the frame's
       first descriptor. It also takes the port reset as high whenever the
       logic reset is (S 10.1). Three more tasks must fail and do: one
       without the head rule, one without the frame-mode rule, and one that
       sends a later line of a frame of the other mode. The hub rules hold in
       the functional mode under the reservation of S 4.2 and are not proved
       at the top level. The clock gate of ``sd_data`` is held open in the
       proof, which compares ``sd_data`` only with ``sd_valid``.
     - mutant run (49 of 50 caught)
     - proved equivalent under the hub rules, still counted as a survivor
       by the sign-off draw
   * - ``apb_prdata[31:28]`` are tied low, since no register field maps them.
     - sign-off structure check
     - listed under the configuration's allowed constant outputs
   * - The clock tree is balanced on the placement's estimate with the
       platform's clock wire model (51 ohm/um), which has one model for
       every clock net. With the gate buffers at the far end of a separate
       trunk net it put them 50 ps late, against 17 ps on the global
       routes, so the trunk now gives every branch the same trunk wire. The
       balance is still only as good as that model's relative error
       between branches, and the routed skew is measured by the clock
       report (S 15).
     - trials of runs R13 and R16
     - open, figure in S 15
   * - Part of each group's read and request registers is placed at the
       control end, beyond the ring, because the channel is full. Their
       4:1 read-mux nets then run up to 95 um from weak drivers, which was
       the cause of all 40 slew misses of run R11. Repair and the ECO stage
       buffer them; no placement region keeps the registers beside their
       group.
     - slew misses of run R11, placement pictures of runs R11 and R12
     - open
   * - In the shift mode OpenSTA passes no clock edge through a clock gate
       whose test enable is held at 1, so the block's own shift timing, the
       shift timing models and the clock report in shift leave the gated
       registers untimed. The sign-off command times them.
     - views checks, clock report, minimal case of run R21
     - fixed for the views and the clock report, which mark the test
       enable of such a gate as don't-care (run R21)
   * - Each level-1 trunk net of ``clk`` drove two level-2 buffers and four
       gate buffers spread over 89 um, and legalization had moved trunk
       buffers in the full channel by up to 37 um, so one routed trunk net
       crossed the hub over 160 um and its far ends saw edges of up to 291
       ps at SS. The trunk now has a root beside the pin, repeaters that
       keep every trunk net within a quarter of the strip, gate buffers beside
       the quarter's trunk buffer on the same net, and buffers fixed on
       free sites before legalization (S 9).
     - clock report of run R14, trials of run R16
     - fixed in the flow; run R17 reads 88.2 ps of skew and 445.7 ps of
       insertion (S 15)
   * - The right half's level-1 trunk net ran in the crowded central
       channel of the ring over 118 um on four layers, against 89 um on M4
       on the left, and read 61 ps of edge. The top row's SRAM clock pins
       sat at the top core edge, 42 um from the nearest row, and the global
       router, which keeps the clock layers for non-leaf clock nets only,
       ran those leaf nets on M3 to 81 ps. One leaf of the group
       write-data registers drove registers 75 um away and read 104.2 ps at
       TT. The top row is now mirrored so that its clock pins face the
       channel (FP-7), each half's first trunk level is two one-way nets,
       every eighth with registers of a gate gets the gate's copy, and
       builder leaves over 35 ps are upsized or split (S 9, S 12.2).
     - clock report and sign-off clock slew of run R17, trials of run R18
     - fixed in the flow; run R19 reads 50.8 ps at the worst tree pin and
       41.6 ps at the register clock pins at TT
   * - The ECO stage's partial reroute stopped on DRT-1231 in runs R14, R15
       and R17. The router's incremental mode sets up each worker's nets
       from the kept wire ends that touch a pin in its box, then needs one
       of that pin's access points in the same box; a pin across the box
       edge with a wire end on its far part has none. The stage now routes
       the whole block again after its repair, which costs about 47 min.
     - runs R14, R15 and R17, ECO trial of run R18
     - fixed in the flow; run R19's ECO stage routed clean
   * - The held route's router sees held wires as special wiring and does
       not check corner-to-corner spacing against them, so rerouted wires
       broke it against kept wires (103 in run R22). The spacing rounds
       route the nets of each such spacing again with the held shapes near
       their guides copied as obstructions, which the router does check.
       With copies on the guide's own layer the rounds left 13 in the
       release run R24. Copies on the layers above and below as well
       brought the spacings between a routed and a held net to none in a
       trial, but the check then missed 7 between two routed nets, which
       a round had routed with the other held; the check now counts
       those. A round after the repair also routed a held SRAM data net
       again and broke hold at FF by 5.1 ps (run R23), so every route is
       now followed by extraction and a repair until a repair changes no
       cell (S 17.2).
     - sign-off of runs R22, R24 and R25, trials of run R23
     - fixed in the flow; none in run R25, whose hold is +2.3 ps
   * - A new cell placed under held clock wiring on M1 or M2 blocked the
       access of its pins, and the route took that clock net up: routed
       again, the clock trunk's repeater net moved an SRAM clock by 10 ps
       and broke hold at FF (run R22). New cells are now legalized with
       placement blockages over that wiring.
     - sign-off of run R22, check on R22's placement in run R23
     - fixed in the flow; the first route of run R23 took up no clock net.
       In run R25 the first spacing round took up one ``pclk`` net
       (``clknet_3_5_0_pclk``), whose keep-out blocked a routed net; sign-off
       timing passes with it
   * - The trunk's first level is the least predictable part of the tree on
       the global-route estimate: two trials that differ only below the
       trunk read under 59.5 and 83.3 ps at the right repeater's input.
       Routing the clock layers on M6 and M7 alone did not converge.
     - trials of run R18
     - open; run R19's routed trunk is within 50.8 ps
