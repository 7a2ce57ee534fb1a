.. ----------------------------------------------------------------------
   R27_spares_trial.rst   First spare-cell ECO of release 1.2
   ----------------------------------------------------------------------

==============================
R27 First Spare-Cell ECO Trial
==============================

1 Run
=====

Run R27 placed the spare cells of release 1.2 on the release 1.1 database
of run R26 and routed their tie nets with the held route of release 1.1.
The database of R26 was copied with its dates into a scratch build folder,
so no stage of release 1.0 or 1.1 ran again (their stamps agreed), and
``eco/place_spares.tcl``, ``eco/route_held.sh`` (8 threads), the final
and GDS scripts and ``signoff run signoff/tcon_pixel_spares.toml -j 6``
ran step by step. The run is a trial: its placement script differs from
the release one in three ways given in section 4.

Two earlier attempts stopped before sign-off. In the first, a query of the
placed database showed the clock pins of all 49 spare flops floating: the
script took only pins of signal type SIGNAL as inputs, and ``CLK`` of
``SDFHx1`` has the type CLOCK. The script now ties every input of either
type and checks before it writes the database that every spare input is on
a tie net and every output unconnected. In the second, the sign-off
command's netlist step stopped on the first tie net:

::

    ERROR: Cannot add cell `\sparetie_g00_0' because a signal with the same
    name was already created

The tie nets had the names of their tie cells, which a Verilog netlist
cannot hold. They are now named after the cell and its pin
(``sparetie_g00_0_L``). R27's database had its tie nets renamed in place
before its sign-off.

2 Placement and route
=====================

The placement made 36 groups (34 in the first cover, 2 for logic that the
spread of two channel groups left beyond 25 um), 445 spares and 82 tie
cells, and removed 495 fill cells where they stand. Gates found places
clear of held M1 and clock wiring in every group. The flops of 13 groups
stood under held M2 wiring, 48 nets in all, most of them in the central
channel (9 under the flop of one group), where no site near a group is
free of it.

::

    held_def: 29679 nets held as special, 82 left to route, 48 more over new cells
    route_held: 18 violations against held nets, taking up 17 more nets
    route_held: 0 violations in the router's report
    route_held_drc: 73 violations between a routed net and a held or earlier routed net
    route_held_drc: next round routes 115 nets, 2 keep-outs added
    route_held_drc: 4 violations between a routed net and a held or earlier routed net
    route_held_drc: 0 violations between a routed net and a held or earlier routed net
    route_held_check: 29592 held nets compared, 0 changed
    route_held_check: 219 routed nets, 219 connected, 0 open

Most of the corner spacings of the first round lay between held nets that
the route had taken up for the flops and their held neighbours, so each
held net under a flop brought about two more into the rounds.

3 Sign-off
==========

The sign-off command passed 26 checks, equivalence, LVS, DRC, routing,
timing, IR drop, gate simulation and the bench among them, and failed
three:

::

    FAIL  frozen       7 of 8 items passed
            fail listed: 1 frozen.except names that match no change: sparetie_*
    FAIL  goals        6 of 7 items passed
            fail cells_added: 527 (at most 524)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for tcon_pixel-spares

The frozen check sees the spare flops as new registers and clock-tree
sinks and the tie cells as no change of a kept kind, so the except list
now names ``spare_*`` alone. The goal had been set from a count that left
out the three tie cells that the tied clock pins added, and the record
row is written once the release configuration stands.

The figures against release 1.1 are given below.

======================================  ===================  ===================
Figure                                  Release 1.1 (R26)    R27
======================================  ===================  ===================
Setup, func SS                          +33.7 ps             +23.2 ps
Hold, shift FF                          +2.3 ps              +0.8 ps
Hold, func FF                           +3.7 ps              +3.6 ps
Cells added, removed, resized, moved    \-                   527, 0, 0, 0
Nets with a changed wire                \-                   212
Static IR drop, VSS                     1.83%                1.83%
Port skew, pclk port registers, SS      40.9 ps              40.9 ps
Utilization, sign-off figure            55.84%               56.03%
======================================  ===================  ===================

The worst setup path is that of release 1.1, from ``u_core_reset.logic_n``
through the reset fan-out buffers to the enable of the clock gate of
``u_ring_hub.g_buffer[2]``, and it lost 10.5 ps. Its net ``net2340``
(``place2340/Y``, 7 loads) lies in the central channel under the spare
flops of two groups and was routed again. It had 33.7 ps of setup slack at
SS in release 1.1.

4 Fix
=====

Three changes to ``eco/place_spares.tcl`` followed, two of them from a
review of the placed database against the plan:

* A base flop no longer takes up a net within 100 ps of setup or 30 ps of
  hold slack at SS, read from release 1.1's parasitics; such nets are kept
  off like clock nets and nets to an SRAM pin. 2,036 nets fall under the
  rule.
* A held net under a base flop costs 4 um of distance to the group's
  centre instead of 1.5 um, so a flop takes a place under fewer nets where
  one is near, and a later group covers the logic that this leaves beyond
  the rule.
* NOR2 follows the buffers and inverters in the order of the extras,
  because the patch of release 1.1 used 20 OR gates, which a fix builds
  from NOR2 and INV.

A trial of the second change alone put its flops under 40 nets and still
took up ``net2340``, and was stopped during its route.

5 Not checked
=============

The project's own checks did not run on R27's database, and it was not
signed off after the fixes of section 3. The hold change in the shift mode
(+2.3 to +0.8 ps) was not traced to a net; its path
(``scan_in[15]`` to ``u_ring_hub.g_group[3].u_group.ret_data[9]/SI``) runs
through no routed net.
