.. ----------------------------------------------------------------------
   R32_clean_release_run.rst   Release run from a clean checkout
   ----------------------------------------------------------------------

=====================================
R32 Release Run from a Clean Checkout
=====================================

1 Run
=====

Run R32 is a ``make signoff`` of commit ``cfc6599`` in a new clone, into an
empty build folder. Run R31 had reused run R29's stages up to the detailed
route and built release 1.2 in a second clone, so it was not a release run.
``cfc6599`` differs from the last stamped flow change of R31, ``29b4b7e``,
in documents alone.

The run started at 17:57 and was interrupted at 19:01, during the repair
stage of release 1.0, after the detailed route had ended at 18:49. A second
``make signoff`` in the same folder went on at 19:34. The stamps kept every
stage up to the detailed route, and the repair stage ran again from its
start. The clone was moved forward twice while the run went on, as given below.

=====  ===========  ==========================================================================
Time   Commit       Files changed
=====  ===========  ==========================================================================
18:09  ``a885f92``  SRAM check-time check (its report file), README
20:09  ``23ab174``  README, integration notes, interface, run record R31, and the ECO size
                    goals of the 1.1 and 1.2 sign-off configurations
=====  ===========  ==========================================================================

Neither move changed an input of a stamped stage. The sign-offs of
releases 1.1 and 1.2 started after the second move, so they read the goals
set from run R31's figures (213 cells added, 6 removed, 0 moved and 619
nets for 1.1; 501 cells added, none removed, resized or moved, and 184
nets for 1.2). The thread counts are those of the Makefile, and ``make
signoff`` ended with exit status 0 at 22:38.

2 Results
=========

Each sign-off passed, the record included:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tcon_pixel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tcon_pixel-pol_inv: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tcon_pixel-spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check does not apply in the clone, which has no locked limits
beside it. ``signoff run --only lock`` of each of the three configurations
in the main checkout passed, so the limits that the run read are the
locked ones.

Every database of the run is byte for byte that of run R31, by MD5 sum, as
given below. The GDS files and the SPEF of the views differ only in their
date records (the BGNLIB and 174 BGNSTR records of each GDS, the ``*DATE``
line of each SPEF), and every other file of the views is the same.

====================================  ==========================  ==============
File                                  R31 copy compared           Same
====================================  ==========================  ==============
``build/flow/1_synth.v``              R31's build folder          yes
``build/flow/4_place.odb``            R31's build folder          yes
``build/flow/5_cts.odb``              R31's build folder          yes
``build/flow/6_eco.odb``              R31's build folder          yes
``build/flow/6_final.odb``, ``.v``    R31's build folder          yes
``build/eco/pol_inv/6_final.odb``     R31's build folder          yes
``build/eco/spares/2_placed.odb``     R31's second clone          yes
``build/eco/spares/6_final.odb``      R31's second clone          yes
Views: Liberty, LEF, netlist, SDC     R31's second clone          yes
Views: pin order and pin tables       R31's second clone          yes
====================================  ==========================  ==============

The figures of every sign-off report equal those of the R31 sign-offs but
the run time of the RTL simulation. The main ones are given below.

==================================  ==============  ==============  ==============
Figure                              Release 1.0     Release 1.1     Release 1.2
==================================  ==============  ==============  ==============
Setup, func SS                      +19.4 ps        +18.2 ps        +7.6 ps
Hold, func and shift FF             +4.6 ps         +4.6 ps         +4.7 ps
Placed cells                        28,216          28,423          28,924
Cells added, removed, moved         \-              213, 6, 0       501, 0, 0
Nets routed again                   \-              619             184
Wire length                         308,829 um      310,898 um      311,526 um
SLVT share                          8.0%            8.1%            8.0%
``pclk`` register skew, SS          97.0 ps         98.7 ps         98.5 ps
==================================  ==============  ==============  ==============

3 Own checks and views
======================

Every own check passed on the three databases: the four-state reset
simulation (3 of 3), the clock report in both modes at SS, TT and FF (18
of 18), the SLVT share, the floorplan check, the scan flush of all 16
chains, the bank latency at SS and FF (12 of 12), the SRAM check-time check
with its probe, and the spare distance check with its probe:

::

    sram-check-time-probe: PASS, the check fails in both modes without -cell_check
    SCAN FLUSH PASS all 16 chains
    spare_distance: PASS worst 24.408 um, limit 25.0 um, 28423 cells, 36 of 36 groups complete
    spares-distance-probe: PASS, the check fails without g10

``make views`` wrote the views of release 1.2 and every views check passed,
the pin tables check among them, since the committed tables are those of
the R31 views:

::

    PASS view_pin_tables: doc/pin_order_source_driver.rst (top, 67 pins) and doc/pin_order_frame_memory.rst (bottom, 73 pins) agree with pin_order.csv
    PASS view_netlist func: 732 worst endpoints over SS, TT and FF, slacks within 0.0000 ps; 28924 logic, 6 fakeram7_256x32, 16 fakeram_256x64

4 Run time
==========

==========================================  ==========  ==================
Step                                        Time        Duration
==========================================  ==========  ==================
Start, empty build folder                   17:57
Detailed route of release 1.0 ended         18:49       52 min from the start
Interrupted in the repair stage             19:01
Resumed at the repair stage                 19:34
Release 1.0 GDS                             20:26       52 min from the resume
Release 1.0 sign-off ended                  20:37       11 min
Release 1.1 GDS                             21:21
Release 1.1 sign-off ended                  21:34       13 min
Release 1.2 GDS                             22:06
Release 1.2 sign-off ended                  22:19       13 min
Own checks, views and their checks ended    22:38
==========================================  ==========  ==================

Without the interruption the run takes about 3 h 56 min on this machine.

5 Not checked
=============

The run was interrupted once and resumed from its stamps, and its clone was
moved forward twice, each time by files that no stamped stage reads. The
open items of run R31 stand: release 1.2 loses 10.6 ps of setup against
release 1.1 through the take-up of ``net2340``, and its route takes up 109
held nets beside the 75 tie nets (``signoff/pending``). The integration
notes' figures of section 8.6 and the shift model comparison of section
11.3 were not measured again.
