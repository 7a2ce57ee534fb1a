.. ----------------------------------------------------------------------
   R26_release_run_1_1.rst   Release run of release 1.1
   ----------------------------------------------------------------------

==============================
R26 Release Run of Release 1.1
==============================

1 Run
=====

Run R26 is a ``make signoff`` from a clean clone of commit ``a6b251f`` into
an empty build folder, on the fixed thread counts of the Makefile
(``THREADS=4``, ``ROUTE_THREADS=8``, ``ECO_THREADS=8``, the sign-off command
with ``-j 6``). It started at 17:53 and nothing in the clone was changed
while it ran. It built release 1.0 from the committed files to GDS, signed
it off, built the ECO of release 1.1 on its database while release 1.0's
sign-off ran, signed that off, ran the own checks on both databases and
wrote the views of release 1.1 with their checks.

2 Sign-off
==========

The sign-off command passed both configurations:

::

    SIGNOFF PASS tcon_pixel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcon_pixel-pol_inv: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``lock`` is not applicable because the clone has no locked files beside it.
The ECO's ``frozen`` check passed with its 6 removed cells and 21 new clock
sinks, its goals passed (213 cells added, 6 removed, 0 moved, 624 nets with
a changed wire against a bound of 645), and its ``record`` check passed
against the figures that run R25 recorded.

::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 6 changes
            note: clock_tree: frozen.except allows 21 changes
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       17 of 17 items passed

Release 1.0 came out with R20's figures (setup +43.9 ps at SS, hold +1.8 ps
in the shift mode at FF, 28,132 placed cells, port skew 40.4 ps (``pclk``), static drop
1.83%). The 99 figures of release 1.1 in the sign-off report equal those of
run R25, apart from the bench's simulation time.

==================================  ======================  ======================
Figure                              Release 1.0             Release 1.1
==================================  ======================  ======================
Setup, func SS                      +43.9 ps                +33.7 ps
Hold, worst (shift, FF)             +1.8 ps                 +2.3 ps
Placed cells                        28,132                  28,339
Routing and DRC violations          0                       0
Port skew, clk port registers, SS   24.8 ps                 25.2 ps
Port skew, pclk port registers, SS  40.4 ps                 40.9 ps
Static IR drop, worse rail          1.83%                   1.83%
==================================  ======================  ======================

3 The ECO
=========

The ECO repeated run R25 line for line:

::

    functional_patch: 4607 points compared, 2 registers changed, 21 added, 0 removed, 186 gates in the cones
    apply_patch: 207 cells added, 6 removed
    route_held_drc: 117 violations between a routed net and a held or earlier routed net
    route_held_drc: 1 violations between a routed net and a held or earlier routed net
    route_held_check: 630 routed nets, 630 connected, 0 open
    close_timing: pass 1, repair: 6 cells added or resized
    route_held_check: 21 routed nets, 21 connected, 0 open
    close_timing: pass 2, repair: before, worst setup 31.1 ps, worst hold 3.7 ps, 0 slew and 0 capacitance misses
    close_timing: pass 2 changed no cell, 5_pass1_routed.odb is the result

4 Run time
==========

The times below are taken from the build folder's files.

==========================================  ==========  ==================
Step                                        Time        Duration
==========================================  ==========  ==================
Start                                       17:53
Release 1.0 GDS                             19:40       1 h 47 min
ECO synthesis, patch and placement          19:45       5 min
ECO first route and spacing rounds          20:24       38 min
ECO closure loop                            20:34       10 min
ECO GDS                                     20:34       55 min in all
``make signoff`` ended, status 0            21:11       3 h 18 min in all
==========================================  ==========  ==================

The ECO ran while release 1.0's sign-off shared the machine.

5 Own checks and views
======================

Every own check passed on both databases. The figures of release 1.1
equal those of run R25.

==================================  ======================  ======================
Check                               Release 1.0             Release 1.1
==================================  ======================  ======================
Four-state, 200 cycles              pass                    pass
``clk`` skew and insertion, SS      57.9 ps, 340.5 to       58.7 ps, 341.1 to
                                    398.3 ps                399.8 ps
Clock tree slew, worst pin          50.8 ps (SS)            51.7 ps (SS)
SLVT share                          8.0% of 28,132 cells    8.2% of 28,339 cells
Floorplan check                     pass                    pass
Scan flush, 16 chains               pass                    pass
Bank latency at SS and FF           5 edges, every bank     5 edges, every bank
==================================  ======================  ======================

``make views`` wrote the views of release 1.1 from the ECO's database, and
every check passed: the pin tables agree with the committed ones, the LEF
with the GDS and the pin order, the timing models of both modes at SS, TT
and FF with the database (32 of 32 scan ports with arcs in the shift
models), and the netlist with the database in both modes.

::

    PASS view_pin_tables: doc/pin_order_source_driver.rst (top, 67 pins) and doc/pin_order_frame_memory.rst (bottom, 73 pins) agree ...
    PASS view_lef: abstract agrees with tcon_pixel.gds and pin_order.csv; 325 signal pins, 185 supply shapes on M8 and M9 ...
    PASS view_liberty shift SS: 960 arcs, setup and hold within 0.002 ps, clock to output within 1.31 ps, 32 of 32 scan ports with arcs
    PASS view_netlist shift: 715 worst endpoints over SS, TT and FF, slacks within 0.0000 ps; 28339 logic ...

6 Worst paths
=============

The worst setup and hold path of each mode at its binding corner is given
below for release 1.1, from the path reports of the sign-off command's
timing sessions in this run. Setup binds at SS and hold at FF in both modes
of both releases. No timing session was run again for this section. A path
starts at a register or port and ends at the pin named, and slacks are in
ps.

=====  ========  ===================================================================  ===========  ======  =========
Mode   Check     Start point and end point                                            Clocks       Slack   ECO cell
=====  ========  ===================================================================  ===========  ======  =========
func   setup SS  ``u_core_reset.logic_n$_DFF_P_``                                     ``clk``      +33.7   none
                 ``u_ring_hub.g_buffer[2].u_gate.u_icg/ENA`` (clock gating check)
func   hold FF   ``u_ring_hub.desc_entries[131]$_DFF_P_``                             ``clk``      +3.7    none
                 ``u_ring_hub.desc_entries[39]$_DFF_P_/SI``
shift  setup SS  ``cfg_hold[18]$_SDFF_PP0_``                                          ``pclk`` to  +462.1  none
                 ``cfg_height[2]$_SDFF_PP1_/D`` (crossing bound of 941 ps)            ``clk``
shift  hold FF   ``scan_in[15]``                                                      ``clk``      +2.3    none
                 ``u_ring_hub.g_group[3].u_group.ret_data[9]$_DFF_P_/SI``
=====  ========  ===================================================================  ===========  ======  =========

Release 1.0 is given below for comparison. Its paths are the same in the
shift mode.

=====  ========  ===================================================================  ===========  ======  =========
Mode   Check     Start point and end point                                            Clocks       Slack   ECO cell
=====  ========  ===================================================================  ===========  ======  =========
func   setup SS  ``fm_wr_ready``                                                      ``clk``      +43.9   none
                 ``fm_wr_data[19]$_DFFE_PP_/D``
func   hold FF   ``u_ring_hub.g_group[0].u_group.g_bank[0].u_bank.wdata[7]$_DFF_P_``  ``clk``      +5.0    none
                 ``u_ring_hub.g_group[0].u_group.g_bank[0].u_bank.u_macro/wd_in[7]``
shift  setup SS  ``cfg_hold[18]$_SDFF_PP0_``                                          ``pclk`` to  +468.0  none
                 ``cfg_height[2]$_SDFF_PP1_/D`` (crossing bound of 941 ps)            ``clk``
shift  hold FF   ``scan_in[15]``                                                      ``clk``      +1.8    none
                 ``u_ring_hub.g_group[3].u_group.ret_data[9]$_DFF_P_/SI``
=====  ========  ===================================================================  ===========  ======  =========

The ECO's cells were found by comparing the instance names of the two
databases. Apart from fillers and decaps, release 1.1 adds 213 instances
(186 prefixed ``pol_inv``, the 21 new registers and the 6 buffers of the
repair) and removes the 6 dead gates of the frozen check's list. None of
them lies on a path above, on the data path or on either clock path.

Two of the functional paths of release 1.1 lost slack next to ECO cells.
The setup path was the second worst of release 1.0 at +44.1 ps. In release
1.1 the ECO gate ``pol_inv_35764`` is a fourth load on the output of
``u_core_reset.logic_n$_DFF_P_`` (2.57 to 3.46 fF), which delays the
register by 5.7 ps and the arrival at the clock gate by 11.0 ps, so the path
loses 10.4 ps and becomes the worst. The worst path of release 1.0 is at
+43.5 ps in release 1.1. The hold path was at +7.6 ps in release 1.0, and
the entry clock leaves of ``g_desc[4]`` and ``g_desc[1]``, which clock its
two registers, each took one of the new ``entry_pol_inv`` registers as a
sink. In the shift mode the second worst setup path of release 1.1 is a new
one, from ``cfg_hold[42]$_DFF_P_`` to ``cfg_pol_inv$_SDFF_PP0_`` at +466.7
ps, and it is made of ECO cells throughout.

7 Not checked
=============

The ``lock`` check was not applicable in the clone, as in runs R20 and
R24. Exit criterion 3, the neighbours' acceptance of the views, cannot be
checked in the repository.
