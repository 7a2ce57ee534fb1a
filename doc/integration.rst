.. ----------------------------------------------------------------------
   integration.rst     Integration notes for the chip level
   ----------------------------------------------------------------------

=============================
tcon_pixel Integration Notes
=============================

1 Design
========

``tcon_pixel`` is the pixel path of the timing controller, one flat ASAP7
block with 22 SRAM macros. It is laid out as a strip between the
source-driver latch chain above it and the compressed frame memory below it.
DSI payload enters on the left short edge, and APB and the test pins are on
the right short edge. The function, ports and registers are given in
*tcon_pixel Pixel Path Specification* and *tcon_pixel Interface and
Registers*. These notes give what the chip level and the two neighbours need
to place, time, power and test the block.

Release 1.1 adds the field ``POL_INV`` (``CTRL[2]``), which inverts
``sd_pol`` on every line. It is delivered as a functional ECO on the release
1.0 database. The ECO adds 21 registers and 186 gates and removes six gates,
and its timing repair adds six cells (run R31). Every other cell keeps its
place and no pin moves. Only the nets of the ECO and held nets near its cells
are routed again, and 619 nets have a changed wire in run R31. The changes
seen by each neighbour are given below.

==================  ==============================================================  =======
Neighbour           Change in release 1.1                                           Section
==================  ==============================================================  =======
Source drivers      ``sd_pol`` is inverted on every line of a frame while           7.2
                    ``POL_INV`` is 1, otherwise as in release 1.0
Frame memory        none                                                            8.5
DSI                 none
APB master          ``CTRL[2]`` is written and read back, where release 1.0 reads   7.2
                    it as 0
==================  ==============================================================  =======

In run R25 the functional ``clk`` reference of the budgets was 354.9 ps at
SS, 0.9 ps later than the 354.0 ps of release 1.0 of that time. The views of
releases 1.0 and 1.1 were not written in run R31.

Release 1.2 adds 426 spare cells and 75 tie cells (run R31) to the base
layers of release 1.1, so that a later fix can be made in the metal layers
alone (*tcon_pixel Pixel Path Specification*, section 18). It changes no
function and no pin, and every cell of release 1.1 keeps its place. Only the
tie nets and the held nets that stood over a new flop, in a violation or in
a spacing round were routed again, 184 nets in run R31. In run R28, with
475 spares, the timing model differences against release 1.1 were at most
0.68 ps on the ``sd_`` and ``fm_`` arcs (section 8.6). In run R31 the
functional ``clk`` reference of the hand-off views is 364.2 ps at SS
(section 4.2).

Releases 1.0 (run R20), 1.1 (run R26) and 1.2 (run R28, a trial) gave
SIGNOFF PASS under constraints that timed the SRAM inputs against the
views' 50 ps of setup and hold, not the 55 ps of the 10% derate (section
5.1), so none of them is signed off against the specification. Run R31
built releases 1.0 and 1.1 again with that derate and gave SIGNOFF PASS for
both, with a worst setup slack of 19.4 and 18.2 ps at SS and a worst hold
slack of 4.6 ps at FF in both. Release 1.2 was built on that release 1.1 in
run R31 as well, after a fix of its spare placement, and passed every check
of the sign-off but the record, since its setup slack is 7.6 ps, 10.6 ps
below release 1.1's (*tcon_pixel Pixel Path Specification*, section 18.6).
A second sign-off with its record renewed gave SIGNOFF PASS. Run R32, a
``make signoff`` from a clean checkout into an empty build folder, built
the three releases again with the same databases and views as run R31,
byte for byte but the date records, and gave SIGNOFF PASS for each, so
every figure of run R31 below is that of the release run as well.

Every measured figure below names its run. The hand-off views are those of
release 1.2, written by the views script of ``make views`` from the final
database of run R31 (section 11). The figures of sections 4.2 and 11.2 were
measured on those views and that database, and those of section 4.3 on the
release 1.0 database of run R31. The pin tables of sections 7.5 and 8.4
are those of the R31 views. Their pin rows equal those of the R28 and R25
views, and their headings give reference latencies 7.2 to 8.3 ps later than
R28's (section 4.2). The figures of sections 7.3, 8.2, 10.4 and 11.3 were
measured on the R31 views and the release 1.2 database of run R31. Those of
section 8.5 are of run R25, and those of section 8.6 and of the shift model
comparison in section 11.3 of run R28. The
outline, the block pins, the supply pins and the pin order are those of run
R19 in every release.

Run R19 differs from run R17, whose views were delivered earlier, in the
orientation of the top macro row (section 2.1), in the clock tree and in
the reference registers of the port budgets (section 4.2). A neighbour's
timing set up from the R17 views must be moved to the references of section
4.2.

2 Outline and keep-outs
=======================

2.1 Outline
-----------

The core height is set by the two rows of 42 um ring banks and the central
channel, and the core width by the cell and macro area at 54% utilization
(*tcon_pixel Pixel Path Specification*, section 12.1). The die adds a margin
of 2.16 um on every side of the core. The outline of the current floorplan
is given below.

=====================  ==========================
Figure                 Value
=====================  ==========================
Die                    360.126 x 93.960 um
Core                   355.806 x 89.640 um
Margin, every side     2.16 um
Die area               33,837 um2
Aspect ratio (core)    3.97
=====================  ==========================

The abstracts of runs R19 and R25 have this outline, and the chip floorplan
should reserve it.

The 16 ring banks stand in two rows of eight, flush with the top and bottom
core edges, with the hub gap at the centre of the strip. The six table
macros stand near the left end, three along each of these edges. Every macro
lies inside the core. The macros of the top row (the top-row banks and the
lane-0 table macros) are mirrored about the x axis, in orientations R180 and
MX, so that their clock and address pins face the central channel. The
abstract obstructs the whole die, so the orientation does not reach the chip
level.

2.2 Layers and keep-outs
------------------------

Signals route on M1 to M7 inside the block, and M8 and M9 carry only the
supply mesh. The abstract obstructs M1 to M9 and the implant layers over the
whole die, so nothing of the chip or of a neighbour may be placed or routed
over the block. The use of each layer is given below.

==========  =========================================  ==========================================
Layers      Inside the block                           At the chip level
==========  =========================================  ==========================================
M1 to M7    signal routing and the signal pins         no shape over the die, signals reach the
                                                       pins at the die edge on the pin's layer
M8, M9      supply mesh and the supply pins            no shape over the die, the chip's bumps
                                                       feed the M9 straps from above
Implants    standard cells and macros                  no shape over the die
==========  =========================================  ==========================================

The 2.16 um margin belongs to the block. It holds no cells, only the wires
from the pins to the core.

3 Pins
======

3.1 Edges
---------

Each interface is on the edge that faces its neighbour. The 325 signal pins
are divided among the edges as below.

========  ==================================  =====  =====  ===========================================
Edge      Neighbour                           Pins   Layer  Interfaces
========  ==================================  =====  =====  ===========================================
Top       source-driver latch chain           67     M5     ``sd_``
Bottom    frame memory, chip clock and reset  73     M5     ``fm_rd_``, ``fm_wr_``, ``clk``, ``rst_n``
Left      DSI protocol layer                  68     M4     ``dsi_``
Right     APB master and test controller      117    M4     ``apb_``, ``pclk``, ``presetn``, ``scan_``
========  ==================================  =====  =====  ===========================================

Every signal pin is a 0.024 x 0.084 um shape at the die edge, and adjacent
pins of a group are 0.192 um apart. The supply pins are given in section 10.1.

3.2 Order
---------

The floorplan places each interface as one group in bit order. A bus runs
from bit 0 upward, lowest bit first along the edge (left to right on the top
and bottom edges, bottom to top on the left and right edges), and its
handshake follows it. The groups of each edge are listed below in that order.

========  ==========================================================================================
Edge      Order along the edge
========  ==========================================================================================
Top       ``sd_data[0]`` to ``sd_data[63]``, ``sd_valid``, ``sd_latch``, ``sd_pol``, above the hub
Bottom    ``fm_rd_data[0]`` to ``fm_rd_data[31]``, ``fm_rd_sof``, ``fm_rd_valid``, ``fm_rd_ready``,
          ``fm_rd_restart`` in the left half of the codec window (core x 74 to 124 um), then
          ``fm_wr_data[0]`` to ``fm_wr_data[31]``, ``fm_wr_sof``, ``fm_wr_valid``, ``fm_wr_ready``
          in its right half, and ``rst_n`` and ``clk`` below the hub
Left      ``dsi_data[0]`` to ``dsi_data[63]``, ``dsi_sol``, ``dsi_sof``, ``dsi_valid``, ``dsi_ready``
Right     ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
          ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, then ``scan_en``,
          ``scan_mode``, ``scan_in``, ``scan_out``
========  ==========================================================================================

``make views`` writes every pin with its position into ``pin_order.csv``
and one table per edge. The tables of the two neighbours are included in
sections 7.5 and 8.4.

4 Clocks
========

4.1 Clocks and insertion
------------------------

The block has two clocks, which are asynchronous to each other in both
modes. Both are buffered inside the block from their pins, and the ports
are timed from their rising edges.

=========  ========  ========================  =======================  ==================
Clock      Pin edge  Period, func / shift      Uncertainty              Registers, R25
=========  ========  ========================  =======================  ==================
``clk``    bottom    941 ps / 10 ns            30 ps setup, 8 ps hold   5,365
``pclk``   right     10 ns / 10 ns             30 ps setup, 8 ps hold   173
=========  ========  ========================  =======================  ==================

The ECO's registers are clocked from the leaves of the existing trees. The
insertion delay from each clock pin is given below. The clock report of run
R25 gives the late arrival at the register clock pins, SRAMs excluded, with
the 5% OCV derate at SS in the functional mode. The timing models of run R25
give the clock tree path from the pin without derates.

==========================================  ==========================  ==========================
Figure, run R25                             ``clk``                     ``pclk``
==========================================  ==========================  ==========================
Insertion to the registers, SS              341.1 to 399.8 ps           89.0 to 186.1 ps
Clock tree path in the model, SS            203.1 to 406.2 ps           61.7 to 172.2 ps
Clock tree path in the model, TT            159.6 to 306.7 ps           48.0 to 127.0 ps
Clock tree path in the model, FF            134.7 to 252.1 ps           40.2 to 102.3 ps
Pin capacitance in the model, SS, TT, FF    2.6, 2.8, 3.0 fF            5.7, 5.8, 6.0 fF
==========================================  ==========================  ==========================

The specification limits the insertion of ``clk`` to 470 ps and its register
skew to 94 ps (*tcon_pixel Pixel Path Specification*, section 9). Run R25
meets both at SS, with insertion up to 399.8 ps and a register skew of 58.7
ps, against 398.3 and 57.9 ps in run R19. The ``clk`` tree of run R19 has a
copy of a clock gate in every eighth of the strip that holds registers of
that gate, a first trunk level split per quarter and strong leaf buffers. In
run R25 the ``clk`` registers from x 160 um to the right end of the strip
are clocked 1.0 to 2.3 ps later than in release 1.0 (mean of each 40 um
region at SS), and those to the left of it 0.5 to 0.6 ps later. No clock pin
is over the clock slew limit of 60 ps at any corner in either release. The
worst clock slew of run R25 is 51.7 ps, at the input of the ``clk`` tree's
centre buffer at SS, and the worst at a register is 48.0 ps (``pclk``, SS).

4.2 Reference edge of the budgets
---------------------------------

Every external delay counts from the rising edge at the clock pin of one
reference register of its clock, not from the ``clk`` or ``pclk`` pin. The
reference is the register whose latency is nearest the mean latency of all
registers of that clock at every corner, and it is chosen again for each
database. Its latency is taken midway between its early and late arrival.
The references of the hand-off views of run R31 (release 1.2) are given
below, from the reference files of the views, as latency in ps from the
clock pin. They are the registers of run R19. The functional ``clk``
reference is 8.3, 7.5 and 7.2 ps later than in the views of run R28 at SS,
TT and FF, since the repair stage of release 1.0 and the route after it
were made again in run R31.

=====  ========  ==========================================================  ======  ======  ======
Mode   Clock     Reference register clock pin                                SS      TT      FF
=====  ========  ==========================================================  ======  ======  ======
func   ``clk``   ``u_ring_hub.desc_entries[105]$_DFF_P_/CLK``                364.2   282.6   236.4
func   ``pclk``  ``access_hold[23]$_DFFE_PP_/CLK``                           86.9    63.7    51.4
shift  ``clk``   ``g_lane[0].u_od_lane.g_color[0].cell_c[1]$_DFF_P_/CLK``    351.5   272.9   228.1
shift  ``pclk``  ``access_hold[18]$_DFFE_PP_/CLK``                           88.1    65.4    53.2
=====  ========  ==========================================================  ======  ======  ======

At SS the early and late arrival of the functional ``clk`` reference are
337.4 and 391.0 ps. The chip level must give each neighbour its clock edge
at the block's clock pin edge plus this latency, or take the difference off
the neighbour's budget.

The references are not those of the R17 views, whose functional ``clk``
budgets counted from ``dsi_ready$_SDFF_PP0_/CLK`` at 371.5, 284.4 and 235.0
ps. A neighbour's timing set up from the R17 views must be moved to the
registers and latencies above.

Not every port register is clocked at the reference latency. The sign-off
report compares the clock arrival of each port register with the mean
arrival of all registers of its clock, which the specification limits to
47.1 ps for ``clk`` and 500 ps for ``pclk``. Its figures for ``clk`` in the
functional mode of release 1.2 in run R31 are given below, with the offset
of the farthest port register from the mean (positive when it is clocked
later).

======  =========  ============================  ===========  ==============
Corner  Mean (ps)  Farthest register             Offset (ps)  Over the limit
======  =========  ============================  ===========  ==============
SS      352.1      ``fm_wr_data[31]$_DFFE_PP_``  -25.0        0 of 230
TT      273.1      ``fm_wr_data[31]$_DFFE_PP_``  -18.7        0 of 230
FF      228.2      ``sd_pol$_SDFFE_PP0P_``       +15.0        0 of 230
======  =========  ============================  ===========  ==============

No ``clk`` port register is beyond the limit at any corner. Run R25 gave
``fm_wr_data[31]`` at every corner, with offsets of -25.2, -18.9 and -15.0
ps. The ``pclk`` port registers are within their limit at every corner, at
most 40.9 ps from the mean (SS). Note that this mean is the sign-off command's own measure and
is not the reference latency of the table above, from which the budgets
count. The figures of the timing models in sections 7.3 and 8.2 include the
clock arrival of every port register.

4.3 SRAM clock advance
----------------------

The SRAM clock pins are not sinks of the balanced tree. Each SRAM is clocked
through a buffer of its own (``BUFx12_ASAP7_75t_L``) from an earlier net of
the ``clk`` tree, chosen to clock the SRAM ahead of the registers that drive
its inputs (*tcon_pixel Pixel Path Specification*, section 9).
The advance is internal to the block. It is held in the timing models, it
does not move the reference edge, and the SRAM clock pins are left out of
the register skew, so the chip level has nothing to balance for it.

The advance was measured in run R31 with ``scripts/sram_advance.tcl`` on
the final database of release 1.0 and its parasitics, in the functional
mode at SS with the 5% OCV derate of the constraints. For each SRAM the
launch registers are the ``clk`` registers whose outputs reach an SRAM
input through logic alone, 61 for each table macro and 74 for each bank.
The advance is the latest rising ``clk`` arrival at a launch register less
that at the SRAM clock pin. Both are late arrivals, so the advance is not a
hold slack. The figures are given below for each SRAM, with the earliest
and the latest of its launch registers.

==================================================  ===========  ========  ======  =======================
SRAM, run R31                                       Buffer in    SRAM pin  Launch  Advance, earliest /
                                                    (ps)         (ps)      regs    latest register (ps)
==================================================  ===========  ========  ======  =======================
``g_lane[0].u_od_lane.g_color[0].u_table``          232.8        273.1     61      96.7 / 124.5
``g_lane[0].u_od_lane.g_color[1].u_table``          204.6        244.3     61      131.7 / 153.3
``g_lane[0].u_od_lane.g_color[2].u_table``          262.6        302.9     61      71.6 / 94.7
``g_lane[1].u_od_lane.g_color[0].u_table``          232.7        272.8     61      96.9 / 124.8
``g_lane[1].u_od_lane.g_color[1].u_table``          205.8        246.6     61      122.2 / 151.0
``g_lane[1].u_od_lane.g_color[2].u_table``          262.6        302.1     61      63.5 / 95.5
``u_ring_hub.g_group[0].u_group.g_bank[0].u_bank``  299.9        341.7     74      31.7 / 66.8
``u_ring_hub.g_group[0].u_group.g_bank[1].u_bank``  300.7        342.1     74      31.3 / 66.4
``u_ring_hub.g_group[0].u_group.g_bank[2].u_bank``  336.3        375.8     74      -2.4 / 21.4
``u_ring_hub.g_group[0].u_group.g_bank[3].u_bank``  200.2        240.5     74      132.9 / 157.4
``u_ring_hub.g_group[1].u_group.g_bank[0].u_bank``  326.2        367.9     74      12.1 / 16.3
``u_ring_hub.g_group[1].u_group.g_bank[1].u_bank``  327.1        369.3     74      10.6 / 17.5
``u_ring_hub.g_group[1].u_group.g_bank[2].u_bank``  242.9        284.5     74      95.4 / 100.0
``u_ring_hub.g_group[1].u_group.g_bank[3].u_bank``  243.8        286.0     74      93.9 / 98.5
``u_ring_hub.g_group[2].u_group.g_bank[0].u_bank``  299.8        341.2     74      49.5 / 67.1
``u_ring_hub.g_group[2].u_group.g_bank[1].u_bank``  300.6        342.4     74      48.3 / 63.0
``u_ring_hub.g_group[2].u_group.g_bank[2].u_bank``  336.3        375.9     74      14.8 / 22.6
``u_ring_hub.g_group[2].u_group.g_bank[3].u_bank``  200.5        241.1     74      149.6 / 158.4
``u_ring_hub.g_group[3].u_group.g_bank[0].u_bank``  326.0        367.3     74      12.1 / 21.1
``u_ring_hub.g_group[3].u_group.g_bank[1].u_bank``  327.0        368.8     74      10.6 / 19.6
``u_ring_hub.g_group[3].u_group.g_bank[2].u_bank``  242.8        284.6     74      94.9 / 103.8
``u_ring_hub.g_group[3].u_group.g_bank[3].u_bank``  243.8        286.0     74      93.4 / 102.4
==================================================  ===========  ========  ======  =======================

In run R31 the ``clk`` registers are clocked at 349.9 to 408.5 ps (mean
376.2 ps), and the buffer and its wire add 39.5 to 42.2 ps before the SRAM
pin. Against its earliest launch register the advance of an SRAM ranges
from -2.4 ps (``u_ring_hub.g_group[0].u_group.g_bank[2]``, whose clock pin
is reached 2.4 ps after that register's) to 149.6 ps
(``u_ring_hub.g_group[2].u_group.g_bank[3]``), and against its latest from
16.3 to 158.4 ps. The table macros are at least 63.5 ps ahead, but six banks
have less than 25 ps against their earliest register. Without derates the
range is -2.3 to 142.5 ps.

The advance therefore does not by itself cover the hold at the SRAM inputs.
That hold is judged by the sign-off's hold analysis, which times the SRAM
input pins with every other endpoint, with the 8 ps hold uncertainty, the
derates of the constraints and the SRAM hold time of 55 ps (the views' 50 ps
and the 10% derate). In the sign-off of release 1.0 in run R31 hold is met
at every corner in both modes, with a worst slack of 4.6 ps at FF in both,
at the data input ``wd_in[33]`` of ``u_ring_hub.g_group[1].u_group.g_bank[0]``
from its write-data register. The sign-off counts paths
through the SRAMs as estimates, since the macro models are typical only.

5 Port timing
=============

5.1 Budgets
-----------

The external delays of the functional mode are given below as maximum /
minimum, each against the reference edge of its clock. The time left in the
block is the period less the maximum delay and the 30 ps setup uncertainty.

===============================  =======  ============  ============  ==================
Interface                        Clock    Input delay   Output delay  Left in the block
===============================  =======  ============  ============  ==================
``dsi_``                         clk      380 / 0 ps    380 / 0 ps    531 ps
``fm_rd_``, ``fm_wr_``           clk      420 / 0 ps    420 / 0 ps    491 ps
``sd_``                          clk                    470 / 0 ps    441 ps
``scan_out[1]`` to ``[15]``      clk                    100 / 0 ps    811 ps
``apb_``                         pclk     4 / 0 ns      4 / 0 ns      5.97 ns
``scan_out[0]``                  pclk                   100 / 0 ps    9.87 ns
===============================  =======  ============  ============  ==================

In the functional mode the ``scan_out`` pins carry register values that no
receiver samples, and the ``scan_in`` pins are held low. ``rst_n`` and
``presetn`` are bounded to 941 ps from the pin to the first synchronizer
stages without clock latency, and no hold applies to them. In the shift mode
both clocks run at 10 ns, every port, the scan pins included, has 4 / 0 ns
against the reference edges of the shift mode, and the resets are bounded to
4 ns.

The block's own analysis drives every input with a ``BUFx4_ASAP7_75t_R``
and loads every output with 10 fF, with 5% OCV derates and a further 10% on
the delays and on the setup and hold times of the SRAM macros.

5.2 Reading a budget
--------------------

For an output, the receiver has the maximum output delay before the next
reference edge for its wire, its setup time and any early offset of its
clock. The minimum of 0 ps means that the block may change an output at the
reference edge, so the receiver's hold time and any late offset of its clock
must be covered on the receiver's side. For an input, the
driver must deliver new data no later than the maximum input delay after the
reference edge and no earlier than the reference edge itself.

The block's own setup, hold and clock-to-output at the pins of the two
neighbours are given in sections 7.3 and 8.2, from the timing models of
release 1.2 in run R31.

6 Resets
========

6.1 Pins and length
-------------------

The block has one asynchronous active-low reset per clock domain. Each is
synchronized in both domains inside the block, and every register has a
synchronous reset or none. The reset pins are given below.

===========  ==========  =========================  ==============================================
Pin          Domain      Minimum low time           Resets
===========  ==========  =========================  ==============================================
``rst_n``    ``clk``     4 ``pclk`` cycles (40 ns)  core logic and the ``clk`` port registers
``presetn``  ``pclk``    4 ``pclk`` cycles (40 ns)  APB registers and ``apb_pready``
===========  ==========  =========================  ==============================================

The minimum holds for either reset alone or both together, and both clocks
must run during it. It is set by the crossing handshakes, whose two halves
are reset from the two domains (*tcon_pixel Pixel Path Specification*,
section 10.3). Either pin may fall and rise at any time relative to the
clocks.

The port registers ``dsi_ready``, ``fm_rd_ready``, ``fm_rd_restart``,
``fm_wr_valid``, ``sd_valid`` and ``sd_latch`` are 0 while the core logic is
in reset, and ``apb_pready`` while the APB logic is. They close one edge
before the logic enters reset and open on the edge at which it leaves, so no
port completes a transfer while the logic behind it is in reset. A beat or
word that the block accepts at the edge before the logic enters reset is
discarded by the reset.

6.2 One reset alone
-------------------

The effect of each reset applied alone is given below.

===================================  ==========================================  ==========================================
Item                                 ``rst_n`` alone                             ``presetn`` alone
===================================  ==========================================  ==========================================
Pipeline, ring, scan and polarity    cleared                                     kept
``prev_valid`` (previous frame)      cleared                                     kept
Core-side ``STATUS`` bits            cleared                                     kept
APB registers                        kept, copied to the core again              defaults, copied to the core
Tables                               kept                                        kept
DSI input afterwards                 beats dropped until ``dsi_sof``             new settings at the next frame start
Frame memory afterwards              read words dropped until ``fm_rd_sof``      unchanged
Source drivers afterwards            nothing sent until a first-of-frame line    new settings at the next first-of-frame
                                                                                 line
===================================  ==========================================  ==========================================

With ``scan_mode`` at 1 both resets bypass the synchronizers and act
directly, so the test controller can apply them without a clock.

7 Source-driver interface
=========================

7.1 Signals
-----------

The block sends each line to the source-driver latch chain as consecutive
beats, one a cycle, with no back-pressure. The signals are given below, all
outputs in the ``clk`` domain.

================  =====  ======================================================================
Pin               Width  Function
================  =====  ======================================================================
``sd_valid``      1      beat valid, 0 in reset
``sd_data``       64     eight bytes packed as on DSI, defined only while ``sd_valid`` is 1
``sd_latch``      1      one-cycle pulse in the cycle after the last beat of a line, 0 in reset
``sd_pol``        1      polarity of the line being sent, taken with its first beat, 0 in reset
================  =====  ======================================================================

A 1,080-pixel line is 405 beats, and every line has at least one idle cycle
after its latch pulse. The waveform of a line and the line period are given
in *tcon_pixel Interface and Registers*, section 6.

7.2 Polarity
------------

``sd_pol`` gives the polarity of each line (*tcon_pixel Pixel Path
Specification*, section 8.3). It alternates every line, or every second line
with ``INV_MODE`` = 1, and the pattern is inverted from one frame to the
next. Release 1.1 adds ``POL_INV`` (``CTRL[2]``, default 0), which inverts
``sd_pol`` on every line, for a latch chain of the opposite polarity
convention. With ``POL_INV`` = 0 the pin behaves exactly as in release 1.0.

``POL_INV`` follows the frame like ``INV_MODE``. A ``CTRL`` write is copied
to the core with the other settings, the input takes the copy at its next
frame start, and the scan takes that frame's copy with the frame's first
line. A change therefore takes effect at the first line of a frame, and
every line of a frame has the same setting.

``sd_pol`` is 0 after a core reset until the first line is sent, whatever
``POL_INV``. The first frame after the reset starts with the frame polarity
at 1, so with ``POL_INV`` = 1 its first line has ``sd_pol`` = 0 and the pin
shows no edge at that line. The polarity of the first four lines of the first
two frames after a core reset is given below for a constant setting.

==============  =============  ======================  ======================
``INV_MODE``    ``POL_INV``    Lines 0 to 3, frame 1   Lines 0 to 3, frame 2
==============  =============  ======================  ======================
0               0              1, 0, 1, 0              0, 1, 0, 1
0               1              0, 1, 0, 1              1, 0, 1, 0
1               0              1, 1, 0, 0              0, 0, 1, 1
1               1              0, 0, 1, 1              1, 1, 0, 0
==============  =============  ======================  ======================

The waveform of a line is the same for both settings (*tcon_pixel Interface
and Registers*, section 6).

7.3 Timing
----------

The outputs are budgeted 470 / 0 ps against the functional ``clk``
reference edge (section 5.1). The block's clock-to-output from the timing
models of release 1.2 in run R31 is given below at a 10 fF load, counted
from the reference edge, which is the model's figure less the reference
latency of section 4.2. The transition is from 10% to 90% of the swing.

===================================  ==================  ==================  ==================
Figure, run R31                      SS                  TT                  FF
===================================  ==================  ==================  ==================
Reference latency from ``clk``       364.2 ps            282.6 ps            236.4 ps
Clock to output, ``sd_``             111.5 to 192.7 ps   78.5 to 133.4 ps    58.3 to 100.0 ps
Output transition, ``sd_``           45.9 to 62.5 ps     32.5 to 40.6 ps     24.9 to 29.2 ps
===================================  ==================  ==================  ==================

The figures carry no OCV derate and no clock uncertainty. The model gives
the late arrival only, so a hold check on the model must take off the
difference to the early arrival. In run R31, without derates, the early
arrival of an ``sd_`` output is up to 23.2 ps earlier than its late arrival
on the same transition at SS and 13.9 ps at FF (section 11.3). The ``sd_``
registers are port registers of ``clk``, and their clock arrival against the
reference is given in section 4.2.

The latest output is ``sd_pol`` at every corner, 24.0 ps after
``sd_valid`` at SS, and the earliest is ``sd_data[38]``. The load of the
table is 10 fF on the model's load index. Note that OpenSTA adds the
model's output pin capacitance (0.18 to 1.09 fF) to a ``set_load``, which
gives the ``sd_`` outputs 112.0 to 195.0 ps at SS with ``set_load 10``. The
clock tree path of the model is an arc from the clock pin, so a session
that reads the model must propagate its clocks.

7.4 Reset
---------

During a core reset ``sd_valid`` and ``sd_latch`` are 0, so a line that is
cut by the reset ends without its latch pulse. ``sd_pol`` stays 0 after a
core reset until the first line is sent. The scan then sends nothing until a
first-of-frame line is stored, and the first line of that frame has
``sd_pol`` = 1, or 0 with ``POL_INV`` = 1 (section 7.2). ``POL_INV`` keeps
its value through a core reset. An APB reset alone does not act on these pins
at once, and the defaults that it restores, ``POL_INV`` = 0 among them, take
effect at the next first-of-frame line (section 6.2).

7.5 Pin order
-------------

The table below lists the 67 ``sd_`` pins of the top edge from left to
right, each an output on M5 at a 0.192 um pitch. The centres are in die
coordinates, from the lower left corner of the die. Each budget is given as
maximum / minimum in ps, counted from the rising edge at the reference
register that the table names for its mode. The pins are placed in bit
order, ``sd_data[0]`` to ``sd_data[63]`` first, then ``sd_valid``,
``sd_latch`` and ``sd_pol``, at x 220.764 to 233.436 um. The table is
generated by ``scripts/pin_order.tcl`` from the views of run R31, and its
heading names the reference registers and latencies of section 4.2. The
pins, their order, positions and budgets are those of release 1.0 (run
R19). The timing model to use is ``tcon_pixel_func_SS.lib``, ``_TT`` or
``_FF`` for the functional mode and ``tcon_pixel_shift_*.lib`` for test,
with the latencies of the reference files.

.. include:: pin_order_source_driver.rst

8 Frame-memory interface
========================

8.1 Signals
-----------

The block writes one 32-bit code word for every 4-pixel group of every frame
and reads the previous frame back in a frame that uses it. Both directions
use the ready/valid handshake, with a transfer at a rising ``clk`` edge at
which valid and ready are both 1. The signals are given below.

===================  ====  =====  ==========================================================
Pin                  Dir   Width  Function
===================  ====  =====  ==========================================================
``fm_wr_valid``      out   1      write word valid, 0 in reset
``fm_wr_ready``      in    1      write word accepted
``fm_wr_data``       out   32     code word, held while valid is 1 and ready is 0
``fm_wr_sof``        out   1      first word of a frame, defined while valid is 1
``fm_rd_valid``      in    1      read word valid
``fm_rd_ready``      out   1      read word accepted, 0 in reset and in frames not read
``fm_rd_data``       in    32     code word of one 4-pixel group
``fm_rd_sof``        in    1      first word of the stored frame
``fm_rd_restart``    out   1      one-cycle pulse, restart the read stream, 0 in reset
===================  ====  =====  ==========================================================

At full rate the block moves 0.5 words a cycle in each direction, 270 words
for a 1,080-pixel line. The write and restart rules, and the frame the
memory must keep, are given in *tcon_pixel Interface and Registers*,
section 5, and the word layout in *tcon_pixel Pixel Path Specification*,
section 5.

8.2 Timing
----------

Both directions are budgeted 420 / 0 ps against the functional ``clk``
reference edge (section 5.1). The block's own requirements and
clock-to-output from the timing models of release 1.2 in run R31 are given
below, counted
from the reference edge, which is the model's figure less the reference
latency of section 4.2. Setup is the time before the capturing reference
edge by which an input must be stable. Hold is the time after that edge until
which it must stay, so a negative hold closes the window before the edge.
Clock-to-output and transition (10% to 90%) are at a 10 fF load.

=====================================================  ==================  ==================  ==================
Figure, run R31                                        SS                  TT                  FF
=====================================================  ==================  ==================  ==================
Reference latency from ``clk``                         364.2 ps            282.6 ps            236.4 ps
Setup, ``fm_rd_data``, ``fm_rd_sof``, ``fm_rd_valid``  304.7 ps            206.7 ps            156.1 ps
Hold, ``fm_rd_data``, ``fm_rd_sof``, ``fm_rd_valid``   -137.7 ps           -94.7 ps            -70.7 ps
Setup, ``fm_wr_ready``                                 406.5 ps            282.5 ps            217.5 ps
Hold, ``fm_wr_ready``                                  -134.6 ps           -92.6 ps            -68.8 ps
Clock to output, ``fm_rd_ready``, ``fm_rd_restart``    145.0 to 169.3 ps   98.2 to 114.8 ps    69.8 to 82.1 ps
Clock to output, ``fm_wr_`` outputs                    112.1 to 200.7 ps   77.1 to 133.2 ps    55.6 to 94.6 ps
Output transition, ``fm_`` outputs                     45.9 to 63.5 ps     32.5 to 41.1 ps     24.9 to 29.6 ps
Input capacitance, ``fm_rd_`` inputs                   0.97 to 1.54 fF     0.99 to 1.57 fF     1.04 to 1.61 fF
Input capacitance, ``fm_wr_ready``                     0.72 fF             0.75 fF             0.79 fF
=====================================================  ==================  ==================  ==================

The figures carry no OCV derate and no clock uncertainty. Setup and hold are
the worst over the pins and both edges, and clock-to-output spans them. The
model gives the late arrival of the outputs only, so a hold check on the
model must take off the difference to the early arrival. In run R31, without
derates, the early arrival of an ``fm_`` output is up to 23.8 ps earlier
than its late arrival on the same transition at SS and 13.3 ps at FF
(section 11.3). The worst setup and hold of the ``fm_rd_`` inputs are both
at ``fm_rd_valid`` at every corner.

The figures above include the clock arrival of every port register, which
section 4.2 compares with the mean of the registers.

8.3 Reset and restart
---------------------

During a core reset ``fm_wr_valid``, ``fm_rd_ready`` and ``fm_rd_restart``
are 0, so the memory sees no transfer. The reset ends the frame being
written, and the next word written carries ``fm_wr_sof``. It also clears
``prev_valid``, so the first frame after a core reset is not read. Reading
starts again with an ``fm_rd_restart`` pulse at the start of the first frame
that uses the previous frame, and the block drops words until one carries
``fm_rd_sof``, so words still in flight from before the reset are harmless.
The block never reads a frame that was cut short. An APB reset alone has no
effect on these pins.

``prev_valid`` is cleared only by a core reset or by a frame start that
comes before the previous frame's last word. A frame memory that can lose
its stored frame, for example by a reset of its own, must therefore be reset
together with ``rst_n``.

8.4 Pin order
-------------

The table below lists the 73 pins of the bottom edge from left to right,
each on M5 at a 0.192 um pitch, with its direction. The centres are in die
coordinates, from the lower left corner of the die. Each budget is given as
maximum / minimum in ps, counted from the rising edge at the reference
register that the table names for its mode. The pins are placed in bit
order, the read group first, ``fm_rd_data[0]`` to ``fm_rd_data[31]``,
``fm_rd_sof``, ``fm_rd_valid``, ``fm_rd_ready`` and ``fm_rd_restart`` (x
90.588 to 97.308 um), then the write group, ``fm_wr_data[0]`` to
``fm_wr_data[31]``, ``fm_wr_sof``, ``fm_wr_valid`` and ``fm_wr_ready`` (x
114.972 to 121.500 um), and then ``rst_n`` and ``clk`` below the hub (x
217.500 and 217.692 um). The ``rst_n`` row gives 0 / 0 ps from the ``clk``
pin, and the reset is bounded from its pin to the first synchronizer stages
as section 5.1 gives. ``clk`` has no budget. The table is generated by
``scripts/pin_order.tcl`` from the views of run R31, and its heading names
the reference registers and latencies of section 4.2. The pins, their order,
positions and budgets are those of release 1.0 (section 8.5). The timing
model to use is ``tcon_pixel_func_SS.lib``, ``_TT`` or ``_FF`` for the
functional mode and ``tcon_pixel_shift_*.lib`` for test, with the latencies
of the reference files.

.. include:: pin_order_frame_memory.rst

8.5 Release 1.1
---------------

Nothing changed at the frame-memory edge in release 1.1. The pins, their
function, the handshakes, the word layout and the reset behaviour are those
of release 1.0, and the ``fm_`` arcs of the timing models differ by at most
0.67 ps. The functional ``clk`` reference latency is 0.9 ps later at SS
(section 4.2), so the budgets are counted from a slightly later edge. The
comparison of run R25 with release 1.0 is given below.

=====================================  ==============================================================
Item                                   Run R25 against release 1.0
=====================================  ==============================================================
Pins                                   every one of the 325 signal pins at the same place, on the
                                       same layer and with the same budget, in the final database
                                       and in ``pin_order.csv``
``fm_`` arcs in the timing models      the 284 tables (clock-to-output, transition, setup and hold)
                                       of the 71 ``fm_`` pins in each functional and shift model at
                                       SS, TT and FF, with the largest difference 0.67 ps at SS,
                                       0.55 ps at TT and 0.47 ps at FF (setup of ``fm_wr_ready``)
``fm_`` pin capacitance                unchanged in every model
Registers behind the ``fm_`` outputs   the 36 port registers, one for each output, none of them
                                       among the 23 registers that the ECO added or changed
Cells on the ``fm_`` paths             the same 418 cells and 82 registers as in release 1.0, and no
                                       cell of the ECO or of its repair among them
=====================================  ==============================================================

The arcs differ only through the clock. The clock tree that reaches the
frame-memory registers also drives the ECO's registers, and the
clock-to-output arcs of the ``fm_`` outputs are 0.51 to 0.61 ps later at SS
(at 10 fF). The functional ``clk`` reference latency moved by 0.8 to 0.9 ps
(section 4.2), so the figures of section 8.2, counted from the reference
edge, are 0.2 to 0.5 ps away from those of run R19. The models of release
1.0 were written again from its database, as rebuilt in run R24, with the
current flow, because the shift models of run R20 lacked most ``fm_`` arcs
(section 11.3). The functional models so written give the reference
latencies of run R19.

The registers and cells were found by a trace in the final database of run
R25 and in the release 1.0 database, from each ``fm_`` output back along
wires and through every cell to the first register, and from each ``fm_``
input forward to the register and macro pins. The cells of the ECO are
those that the release 1.1 database holds and the release 1.0 database does
not, apart from fill and decap: the 207 cells of the ECO's record
(``build/eco/pol_inv/patch/patch.json``) and the six buffers that its repair
step added after the ECO's route. The six gates that the ECO removed lie on
no ``fm_`` path of the release 1.0 database, and no other cell was moved or
resized.

8.6 Release 1.2
---------------

Release 1.2 changes nothing at the source-driver and frame-memory edges. It
adds spare and tie cells (426 and 75 in run R31) to the base layers, every spare input
on a tie net and every spare output unconnected, and it routes again only
the tie nets and the held nets that the route took up (*tcon_pixel Pixel
Path Specification*, section 18.4). The views of run R28 were compared with
those of release 1.1 (run R25) as given below.

=====================================  ==============================================================
Item                                   Run R28 against release 1.1
=====================================  ==============================================================
Pins                                   every one of the 325 signal pins and both supply pins with the
                                       same shapes on the same layer in the final database, and
                                       ``pin_order.csv`` and the abstract equal line for line, budgets
                                       and reference registers included
``sd_`` arcs in the timing models      the 268 tables of the 67 ``sd_`` pins in each functional and
                                       shift model, with the largest difference 0.65 ps at SS,
                                       0.49 ps at TT and 0.39 ps at FF (clock-to-output, later)
``fm_`` arcs in the timing models      the 284 tables of the 71 ``fm_`` pins in each model, with the
                                       largest difference 0.68 ps at SS, 0.47 ps at TT and 0.35 ps
                                       at FF (hold of ``fm_wr_ready``, smaller)
``sd_`` and ``fm_`` pin capacitance    unchanged in every model
Reference latency, functional ``clk``  355.9, 275.1 and 229.2 ps at SS, TT and FF, 1.0, 0.7 and
                                       0.6 ps later (shift mode ``clk`` 0.2 ps later, ``pclk``
                                       within 0.1 ps)
Spare and tie cells on port paths      none on the path of any of the 325 signal ports
=====================================  ==============================================================

No cell of release 1.1 was moved or resized (the frozen check of the
sign-off), so the arcs differ through the clock and the parasitics. No
clock net was routed again, but the extraction gives a changed capacitance
on 432 of the 1,085 clock nets, whose wires are held and whose neighbours
changed. At SS
the clock-to-output arcs of the ``sd_`` outputs are 0.41 to 0.65 ps later,
those of the ``fm_`` outputs 0.61 ps earlier to 0.34 ps later, the setup of
the ``fm_`` inputs 0.09 ps smaller to 0.52 ps larger and their hold 0.68 ps
smaller to 0.09 ps larger, and every transition is within 0.02 ps. The
functional ``clk`` reference moved by 1.0 ps at SS, so counted from the
reference edge the ``sd_`` outputs are about 0.4 to 0.6 ps earlier than
in release 1.1. The comparison of this section was not made again for
release 1.2 of run R31, whose views are the hand-off views. Its pin checks,
the pin tables (sections 7.5 and 8.4) and the figures of sections 7.3 and
8.2 were.

The spare and tie cells were looked for by a trace in the final database of
run R28, from each output port back along wires and through every cell to
the first register, and from each input port forward to the register and
macro pins. The trace reaches 3,058 cells and 5,692 registers and macros,
the same counts as in the release 1.1 database. The ``sd_`` paths hold 135
cells and 67 registers and the ``fm_`` paths 418 cells and 82 registers,
and none of them is a ``spare_`` or ``sparetie_`` cell. No spare output has
a load and every spare input is on a tie net. The trace compares counts,
not the names of the cells on each path, with release 1.1.

Outside these two interfaces two ports changed by more. The
clock-to-output of ``scan_out[5]`` is up to 21.2 ps later at SS in both
modes, because the wire net ``net3836`` on its path was routed again and
its capacitance rose from 9.9 to 14.0 fF. The setup of ``presetn`` against
``clk`` in the shift models is up to 19.4 ps larger (FF), and its cause was
not traced. Every other arc of the models is within 2.0 ps of release 1.1,
and no pin capacitance changed by more than 0.011 fF (``dsi_data[51]``).
The early and late arrivals of section 11.3 and the port register offsets
of section 4.2 were not measured again on run R28.

9 Scan and test
===============

9.1 Chains
----------

The block has 16 scan chains, stitched by placed location after placement.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Chain 0 holds every
``pclk`` register and chains 1 to 15 the ``clk`` registers in slices along
the strip, so no chain needs a lockup latch. The ECO stitched each of its
registers into the chain of the register beside it, just ahead of that
register. The lengths of runs R19 and R25 are given below.

=================================  ========  ==============  ==============
Chains                             Clock     Registers, R19  Registers, R25
=================================  ========  ==============  ==============
0                                  ``pclk``  171             173
1, 2, 4, 6, 7, 9, 11 and 14        ``clk``   356             356
3, 5 and 10                        ``clk``   357             357
8                                  ``clk``   357             359
12                                 ``clk``   356             364
13                                 ``clk``   357             365
15                                 ``clk``   357             358
=================================  ========  ==============  ==============

The lengths change with every placement. ``scripts/check_floorplan.tcl``
reads the chains from the placed database and prints one line for each, with
its input, length, clock and output, and the test program must take the
lengths from its output for the final database.

Every scan register is an ``SDFHx`` flop, whose only output is ``QN``, and
each link runs from ``QN`` to the next register's ``SI``. A bit applied at
``scan_in[i]`` therefore appears at ``scan_out[i]`` after as many edges as
the chain has registers, inverted if that number is odd. Patterns must be
generated from the netlist of the final database, which holds this
inversion. Chain 15 has 358 registers in run R25, so the bit no longer
appears inverted at ``scan_out[15]`` as it did in run R19.

9.2 Shift
---------

To shift, hold ``scan_en`` and ``scan_mode`` at 1, hold ``rst_n`` and
``presetn`` steady, and run both clocks at 10 ns. ``scan_en`` also opens
every clock gate through its test enable. The budgets of the shift mode are
given in section 5.1. In the functional mode ``scan_en`` and ``scan_mode``
must be held at 0.

10 Power
========

10.1 Supply pins
----------------

The block has one supply pair, ``VDD`` and ``VSS``, with no power switches.
The supply pins are the straps of the two top layers of the grid, given
below. ``VDD`` and ``VSS`` straps alternate 0.8 um apart, so each rail
repeats every 4.8 um.

=====  ======================  ==========  ==========  ===============
Layer  Direction               Width (um)  Pitch (um)  Extent
=====  ======================  ==========  ==========  ===============
M8     along the strip         1.6         4.8         core width
M9     across the strip        1.6         4.8         core height
=====  ======================  ==========  ==========  ===============

The abstract has 18 M8 straps of ``VDD`` and 19 of ``VSS``, and 74 M9 straps
of each rail, in runs R19 and R25 alike. The first ``VSS`` straps begin 2.36
um and the first ``VDD`` straps 4.76 um from the lower and left die edges,
and the abstract gives the position of every strap.

10.2 Feed assumption
--------------------

The static drop is computed with the chip's feeds as point sources. The
chip's bumps of each rail are assumed on a 50 um pitch along the strip, the
``VDD`` bumps a quarter pitch from the left die edge (12.5 um, then every
50 um) and the ``VSS`` bumps three quarters (37.5 um, then every 50 um). Each
bump feeds the M9 straps of its rail that lie under a 16 x 16 um pad centred
on the strip's centre line, at four points on each strap.
``scripts/power_sources.tcl`` writes these points from the grid of a
database.

The limit is 3% a rail (21 mV at 0.7 V) for the block alone, so the chip's
own drop to the bumps must be budgeted separately. Run R19 reads 1.56% (10.9
mV) on ``VDD``, at the ring bank
``u_ring_hub.g_group[3].u_group.g_bank[2].u_bank.u_macro`` (x 283.436, y
23.328 um), and 1.83% (12.8 mV) on ``VSS``, at the table macro
``g_lane[1].u_od_lane.g_color[2].u_table.u_macro`` (x 56.074, y 22.944 um),
so both rails are within the limit. Run R25 reads the same at the same
macros. If the chip's bumps stand farther apart, or feed fewer straps, the
drop rises and these figures no longer hold.

10.3 Power at full rate
-----------------------

The power at full rate is given below by part, for the final database of
run R25 at TT with its extracted parasitics. The activity is that of the
testbench's workload test (seed 1) on the final netlist at the signed-off
clock periods, as stored by ``signoff`` for R25. The test loads the three
tables over APB and then sends three frames of six 1,080-pixel lines with
overdrive on, without gaps and at the shortest line period of 407 cycles,
61,995 ``clk`` cycles in all. The macros are counted at the specification's
fixed estimates.

=================  =====  ==========================  ===========
Part               Count  Basis                       Power (mW)
=================  =====  ==========================  ===========
Ring banks         16     3 mW each, fixed            48.00
Table macros       6      1.5 mW each, fixed          9.00
Clock network             ``report_power``, TT        3.78
Logic                     ``report_power``, TT        4.33
Total                                                 65.11
=================  =====  ==========================  ===========

The clock network is the buffers, inverters and gates of the clock trees.
The logic is every other standard cell, the registers and their clock pins
included, with 3.60 mW internal, 0.67 mW switching and 0.05 mW leakage
power. At 0.7 V the total draws about 93 mA a rail. The figures were given
by ``scripts/power_parts.tcl``, run in the checkout on the build folder of
run R25:

::

    POWER_DB=build/eco/pol_inv/6_final.odb \
    POWER_SPEF=build/signoff/tcon_pixel-pol_inv/parasitics/TT.spef \
    POWER_ACTIVITY=build/signoff/tcon_pixel-pol_inv/activity/activity.tcl \
    openroad -exit -no_init -threads 1 scripts/power_parts.tcl

The same command on the R20 database with its own sign-off folder gives
3.77 mW for the clock network, 4.32 mW for the logic and 65.09 mW in all,
so the ECO adds 0.02 mW. The analysis also gives the SRAM views 65.74 mW of
their own, which is left out (section 10.4). The power figure of
``signoff`` for R25, 130.9 mW, counts both this and the fixed estimates, and
its drop analysis was made at that power.

10.4 Estimates
--------------

The SRAM views are typical only, and their power tables hold the same
placeholder energies for both macro sizes, so they carry no power that can
be used. The following figures are estimates for that reason.

* The power of the 22 macros, 57 mW of the total above, and with it the
  static drop of section 10.2.
* Every timing figure on a path through an SRAM. The SRAM views are read at
  every corner with a further 10% on their delays and on their setup and
  hold times (55 ps against the views' 50 ps), which covers the SRAM paths
  inside the block and the hold at the SRAM inputs.

No data path from a port reaches an SRAM without a register between them in
the final database of release 1.2 in run R31. The data inputs are every input but ``clk``,
``pclk``, ``rst_n``, ``presetn`` and the ``scan_`` pins, 149 in all. In the
functional mode at SS and at FF no timing path, constrained or not, runs
from them to any of the 1,458 input pins of the 22 SRAMs. Their fan-out
cones, 3,571 pins traced along wires and cell arcs up to the registers with
case analysis ignored, reach no SRAM pin either. Runs R20, R24 and R25 gave
the same result.
It is made by ``scripts/port_paths.tcl``, which also gives the arrivals of
section 11.3, and which fails if it finds such a path or has nothing to
check:

::

    PORT_DB=build/eco/spares/6_final.odb PORT_SPEF=build/eco/spares/6_final.spef \
    PORT_CORNER=SS openroad -exit -no_init -threads 1 scripts/port_paths.tcl

The timing models of run R31 hold no arc from an input straight to an
output, and every output has a clock-to-output arc in them, apart from
``apb_prdata[28]`` to ``[31]``, which are tied low. The port figures of
sections 7.3 and 8.2 therefore do not rest on the SRAM views.

11 Hand-off views
=================

11.1 Files
----------

``make views`` writes the views below into ``build/views`` from the final
database of the latest release, which for release 1.2 is the database of
the spare-cell ECO, ``build/eco/spares/6_final.odb``. Each timing model is
written in a session of its own, for one mode at one corner.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Content
   * - ``tcon_pixel.gds``
     - a copy of the final GDS with fill, the file that sign-off checked
   * - ``tcon_pixel.lef``
     - abstract written with the occupied layers bloated, 325 signal pins (M4 on the left and right edges, M5 on the top and bottom), the ``VDD`` and ``VSS`` pins as the M8 and M9 straps, and M1 to M9 and the implant layers obstructed over the whole die
   * - ``tcon_pixel_func_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models of the functional mode with the routed parasitics, without board driver, port load, OCV derate or clock uncertainty
   * - ``tcon_pixel_shift_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models of the shift mode, written the same way
   * - ``tcon_pixel.v``
     - routed netlist without taps, fill and decap, with the 426 spare and 75 tie cells of release 1.2 (run R31) and the SRAMs as black-box instances of ``fakeram_256x64`` and ``fakeram7_256x32``
   * - ``tcon_pixel_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics, three identical files, since the kit has one extraction rules file with one process corner and wire RC does not depend on the cell corner
   * - ``tcon_pixel_func.sdc``, ``tcon_pixel_shift.sdc``
     - the constraints as signed off, with the input drivers and the 10 fF loads
   * - ``tcon_pixel_func_reference.csv``, ``tcon_pixel_shift_reference.csv``
     - reference register of each clock and its early, late and mean latency at each corner
   * - ``pin_order.csv``
     - every signal pin by edge and order, with direction, layer, centre, clock, budgets and reference registers
   * - ``pin_order_*.rst``
     - one table per edge

The chip level applies its own drivers, loads, derates and uncertainty to
the timing models.

11.2 Checks
-----------

``make views`` checks each view against the block's own data as below. A
check that ends without a verdict fails.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Check
     - Comparison
     - Tolerance
   * - Pin tables
     - committed tables of the top and bottom edges against ``pin_order.csv``
     - exact
   * - Abstract
     - pins, supply shapes, obstructions and outline of the LEF against the GDS and ``pin_order.csv``
     - 0.5 nm
   * - Timing models, setup and hold
     - each arc of each model against the block's own STA with the routed parasitics, same engine and paths
     - 0.01 ps
   * - Timing models, clock to output
     - each output arc against the same STA
     - 0.01 ps plus the delay of the port net
   * - Netlist
     - worst endpoint slacks of the netlist with the SPEF against the database, each mode at SS, TT and FF
     - 0.01 ps

The clock-to-output of a model may differ by the delay of the port net,
because the model lumps the external load into its driver. Every check but
the pin tables check passed on the views of run R25. The functional models
hold 896 arcs and the shift models 960, with arcs on all 32 scan ports,
setup and hold within 0.002 ps and clock-to-output within 1.31 ps. The
netlist check compared the worst 732 endpoints of the functional mode and
715 of the shift mode over the three corners. The pin tables check failed
only on the headings, because the committed tables then gave the reference
latencies of run R24's views, 0.2 to 0.3 ps away from those of run R25. The
tables now committed are those of the R25 views.

On the views of release 1.2, written from the final database of run R28,
every check but the pin tables check passed against the tables then
committed, those of the R25 views. The models hold 896 and 960
arcs as before, with arcs on all 32 scan ports, setup and hold within 0.002
ps and clock-to-output within 1.31 ps. The netlist check compared the worst
732 endpoints of the functional mode and 716 of the shift mode, with 28,902
logic cells, the 563 spare and tie cells among them. The pin tables check
failed on the headings alone, and every pin row of both tables is the same.
The reference latencies in the headings of the R28 tables are given below
against those of the committed tables.

=====  ========  ======================  ======================
Mode   Clock     Committed, R25 (ps)     Run R28 (ps)
=====  ========  ======================  ======================
func   ``clk``   354.9, 274.4, 228.6     355.9, 275.1, 229.2
shift  ``clk``   342.2, 264.3, 220.3     342.4, 264.5, 220.5
=====  ========  ======================  ======================

The latencies are at SS, TT and FF, and the headings name the same
registers as before.

On the views of release 1.2 written from the final database of run R31,
every check but the pin tables check passed against the tables then
committed, those of the R28 views. The models hold 896 and 960 arcs, with
arcs on all 32 scan ports, setup and hold within 0.002 ps and
clock-to-output within 1.29 ps. The netlist check compared the worst 732
endpoints of the functional mode and 713 of the shift mode, with 28,924
logic cells. The pin tables check failed on the headings alone: the
functional ``clk`` reference is 364.2, 282.6 and 236.4 ps at SS, TT and FF
and the shift one 351.5, 272.9 and 228.1 ps, and every pin row of both
tables is the same. The tables now committed are those of the R31 views,
and the pin tables check passes on them against those views.

11.3 Weaknesses
---------------

The views have the weaknesses below.

* The clock-to-output of a model is the late arrival only, so a neighbour's
  hold check on the model is optimistic by the difference to the early
  arrival. The largest difference of each interface in run R31 is given
  in the table below.
* The kit's clock gate passes its rising clock edge only through a timing
  arc without a condition, which OpenSTA disables once the test enable is
  held at 1. The registers behind the 132 gates were therefore untimed in
  the flow's own shift analysis, while the ``signoff`` command reads the kit
  libraries with that condition removed and times them. The model sessions
  mark the test enable of these gates as don't-care, so every shift model
  has setup and hold arcs on all 16 ``scan_in`` ports and a clock-to-output
  arc on all 16 ``scan_out`` ports (runs R21, R25 and R28). In run R28 the
  shift models were also written at SS, TT and FF with the sign-off
  command's copies of the kit's sequential libraries and without the
  don't-care. Each model has 1,268 tables, 128 of them at the scan
  ports, and they are equal to those of the flow's models but for the fall
  insertion of the clock tree path. The flow's models give it up to 0.24 ps
  later for ``pclk`` and 0.19 ps later for ``clk`` (SS). Pin capacitance is
  equal in every model.
* The netlist view has no taps, fill or decap, so LVS at the chip level needs
  the GDS or the netlist with supply pins.
* The SRAM cells of the GDS are empty, since the kit has no layout for them,
  and every figure through an SRAM is an estimate (section 10.4).

The difference between the late and the early arrival of the outputs is
measured as the models are written, without derates and without the board
driver on the clock pin, from the launching edge of the same cycle. The
first figure compares arrivals of the same output transition, as a hold
check reads the model's rise or fall table. The second compares the earliest
arrival of either transition with the latest.

==================  ==================  ==================
Outputs, run R31    SS (ps)             FF (ps)
==================  ==================  ==================
``sd_``             23.2 / 32.7         13.9 / 13.9
``fm_``             23.8 / 30.0         13.3 / 13.6
``dsi_ready``       22.0 / 30.5         12.9 / 14.3
``apb_``            20.3 / 20.3         9.8 / 10.3
``scan_out``        29.1 / 31.3         17.5 / 25.6
All outputs         29.1 / 32.7         17.5 / 25.6
==================  ==================  ==================

The worst of the first figure is at ``scan_out[5]`` and of the second at
``sd_pol`` (SS) and ``scan_out[4]`` (FF). The late arrival so measured at
10 fF is 0.4 to 1.3 ps later than the model's clock-to-output at 10 fF plus
the model's output pin capacitance, the most at the outputs with the
largest pin capacitance (``sd_latch``, ``sd_pol``, ``sd_valid``), and the
cause was not traced. The figures are
given by ``scripts/port_paths.tcl`` in the functional mode at each corner,
with the command of section 10.4 and ``PORT_CORNER=FF`` for the fast
corner. ``PORT_TIMING=sdc`` keeps the driver and the derates of the
constraints instead.

11.4 Acceptance
---------------

Exit criterion 3 is met only when the source-driver and frame-memory owners
accept the views. The views of run R19, whose database passes sign-off,
replaced those of run R17 for release 1.0. The views of release 1.1 must be
written from a database that passes sign-off. Those of runs R25 and R26
are written from such a database (section 1), and every views check passed
in run R26. The views of release 1.2 of run R28 replace them for hand-off.
Their database passes sign-off (section 1), and the committed pin tables
are theirs (section 11.2). The criterion stays open until both teams have
accepted them.
