.. ----------------------------------------------------------------------
   R29_release_run_sram_derate.rst   Release run with the SRAM check derate
   ----------------------------------------------------------------------

==================================================
R29 Release Run with the SRAM Check Derate
==================================================

1 Cause
=======

The specification signs off setup and hold with a further 10% derate on
the SRAM macros, whose views are typical only (*tcon_pixel Pixel Path
Specification*, section 9). Both mode constraints applied it with
``set_timing_derate -cell_delay`` alone. In OpenSTA that scales the delay
arcs of a macro, its clock-to-output, but not its setup and hold checks,
which ``-cell_check`` scales. Every run up to R28 therefore timed the SRAM
inputs against the typical view's 50 ps, not 55 ps. In the sign-off of run
R28 the worst SRAM input in the functional hold report at FF had 4.6 ps
(``wd_in[7]`` of ``u_ring_hub.g_group[0].u_group.g_bank[0]``), so it would
have missed the 55 ps by 0.4 ps.

Both constraint files now add ``-cell_check 1.10`` early and late on the
SRAM views. In OpenSTA the early check derate scales a hold requirement and
the late one a setup requirement. ``scripts/sram_check_time.tcl`` reads the
library hold and setup times that timing reports at a data and an address
input of one SRAM of each kind at FF, in each mode, and fails below 1.10
times the view's own. It runs in CI on the placed database and in the own
checks of every release, with a probe on the constraints without the new
lines. On the placed database of a CI run it gave, with the constraints of
``ecbb0cb`` and then with those of ``c039d9c``:

::

    SRAM FAIL func: u_ring_hub.g_group[0].u_group.g_bank[0].u_bank.u_macro/wd_in[0] library hold time 50.00 ps, view 50.00 ps, needed 55.00 ps
    SRAM FAIL func: 8 SRAM check times without the 10% derate or not read
    SRAM FAIL shift: 8 SRAM check times without the 10% derate or not read

    SRAM PASS func: u_ring_hub.g_group[0].u_group.g_bank[0].u_bank.u_macro/wd_in[0] library hold time 55.00 ps, view 50.00 ps, needed 55.00 ps
    SRAM PASS func: every SRAM setup and hold time checked carries the 10% derate
    SRAM PASS shift: every SRAM setup and hold time checked carries the 10% derate

The first version of the check found no path to ``wd_in[0]`` in the shift
mode, because the write-data registers sit behind clock gates whose ``SE``
is held at 1 there. It now marks those ``SE`` pins don't-care, as the clock
report does.

The change moves the layout of release 1.0 from its placement on, so the
size goals of the two ECOs, which were the exact figures of runs R25 and
R28, were given bounds before this run: the logic counts stay exact, the
repair of release 1.1 may add 16 cells, and the route and spare counts 10%
over the most seen.

2 Run
=====

Run R29 is a ``make signoff`` from a clean clone of commit ``c039d9c`` into
an empty build folder, on the fixed thread counts of the Makefile. It
started at 08:47 and nothing in the clone was changed while it ran. Two
earlier starts, at ``5d4b6a4`` and ``1afdabc``, were stopped within their
first 15 minutes to take in the goals and the shift-mode fix of the check.

3 Release 1.0
=============

Release 1.0 reached GDS at 11:12 (2 h 25 min). The sign-off failed on two
checks:

::

    SIGNOFF FAIL tcon_pixel (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    hold/shift/TT fail -0.004129 ns (at least 0), scan_in[15] to u_ring_hub.g_group[3].u_group.ret_data[9]$_DFF_P_/SI; 1 of 12508 endpoints miss
    hold/shift/FF fail -0.007904 ns (at least 0), scan_in[15] to u_ring_hub.g_group[3].u_group.ret_data[9]$_DFF_P_/SI; 1 of 12508 endpoints miss
    setup_slack_ns fail 0.005229, recorded as 0.043889 (within 0.0188)

Every SRAM input meets its hold with the 55 ps requirement at every corner
in both modes. The worst is ``addr_in[2]`` of
``u_ring_hub.g_group[2].u_group.g_bank[1]`` at +0.3 ps at FF, in both
modes:

::

    u_ring_hub.g_group[2].u_group.g_bank[1].u_bank.u_macro/addr_in[2] (fakeram_256x64)
                                  0.0550    0.2918   library hold time
                                            0.0003   slack (MET)

The miss is the shift hold of the first register of chain 15, a path
without an SRAM, whose capture clock comes through the read gate of group 3
40 ps after the reference register of the input delay. It was +1.8 ps in
run R20 and +2.3 ps in run R26. The global-route stage repairs the chain
inputs with a margin of 10 ps, but the repair after the detailed route
(``flow/eco.tcl``) times the functional constraints, which hold the chain
inputs, so it never saw this path. Timed on the routed database before that
stage, with the shift constraints at FF, it was already at -8.1 ps. A
session with the chain inputs free, as in the global-route stage, gave
+1.1 ps for the same path on the same parasitics, because that session
takes the reference register over SS and FF in the functional mode and the
sign-off one for each mode and corner. The fix and its trial are in run
R30.

Setup is met at +5.2 ps at SS, on a path from
``g_lane[0].u_od_lane.tbl_color[1]$_SDFF_PP0_``, clocked 408 ps after the
pin through the payload gate of ``cfg_cdc``, to ``addr_in[5]`` of the
table macro ``g_lane[1].u_od_lane.g_color[0]``, whose clock arrives 240 ps
after the pin and whose setup time is now 55 ps. Release 1.0 of run R20 had
+43.9 ps, so the ``record`` check failed by 38.7 ps against its bound of
18.8 ps (2% of the period). The record follows a layout that the change
to the constraints replaced; run R30 renews it.

==================================  ======================  ======================
Figure                              R20, release 1.0        R29, release 1.0
==================================  ======================  ======================
Setup, func SS                      +43.9 ps                +5.2 ps
Hold, func FF                       +5.0 ps                 +0.3 ps (SRAM input)
Hold, shift FF                      +1.8 ps                 -7.9 ps (``scan_in[15]``)
Hold, shift TT                      not recorded            -4.1 ps (``scan_in[15]``)
SRAM hold and setup time            50 ps                   55 ps
Placed cells                        28,132                  28,211
Routing and DRC violations          0                       0
Static IR drop, VDD and VSS         1.56%, 1.83%            1.56%, 1.83%
==================================  ======================  ======================

4 Releases 1.1 and 1.2
======================

The ECO of release 1.1 repeated the patch of runs R25 and R26 on the new
database, and its route passed its own check. Its closure loop then
stopped:

::

    functional_patch: 4607 points compared, 2 registers changed, 21 added, 0 removed, 186 gates in the cones
    apply_patch: 207 cells added, 6 removed
    route_held: 182 held nets over new cells routed as well
    close_timing: pass 1, repair: before, worst setup -1.4 ps, worst hold -4.3 ps, 1 slew and 0 capacitance misses
    close_timing: pass 1, repair: 6 cells added or resized
    route_held_check: PASS
    close_timing: FAIL, repair of pass 2

The repair of the ECO may change only the cells on the ECO's nets, so the
hold of chain 15, which no ECO net touches, stays as release 1.0 left it.
The repair session of the second pass ended with an error, which the
attempt that ``make`` started again for the views of release 1.1 repeated:

::

    final |  ...  |   -1.623 |    -8191.6 |       -3.8 |      7 | g_lane\[1\].u_od_lane.g_color\[0\].u_table.u_macro/addr_in[5]
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_38963_/Y' and net '_20226_' at grid (224295, 62985): found route to 1 pins, expected 4

The repair found the global route of net ``_20226_`` reaching one of its
four pins and stopped. Why that net's route was incomplete in the second
pass was not traced. On the ECO's own extraction the table-macro path of
release 1.0's worst setup was 1.6 ps short, and the repair, which may not
change cells off the ECO's nets, could not mend it either. Release 1.1 has no final database in this run, and
release 1.2 was not built, so neither was signed off and no views were
written.

5 Run time
==========

==========================================  ==========  ==================
Step                                        Time        Duration
==========================================  ==========  ==================
Start                                       08:47
Release 1.0 placed                          08:50       3 min
Release 1.0 detailed route                  09:59       1 h 12 min
Release 1.0 repair and second route         11:11       1 h 12 min
Release 1.0 GDS                             11:12       2 h 25 min in all
Release 1.0 sign-off ended                  11:33       21 min
ECO of release 1.1, closure loop stopped    12:55       1 h 43 min
``make signoff`` ended, status 2            13:30       4 h 43 min in all
==========================================  ==========  ==================

``make`` started the ECO of release 1.1 again for its own checks and for the
views, and both attempts stopped in the same way.

The run shared the machine with run R30 from 11:37, and the ECO took longer
than in run R26 (55 min) for that reason and for its longer spacing rounds.

6 Not checked
=============

The own checks of release 1.0 ran after the stop of the ECO. The four-state
reset simulation, the scan flush of all 16 chains, the bank latency at SS
and FF, the floorplan check, the SLVT share (8.0% of 28,211 cells) and the
SRAM check-time check with its probe passed. The clock report failed: the
``clk`` slew at ``clock_centre/A``, the input of the tree's centre buffer,
is 65.7 ps at SS against the limit of 60 ps (``signoff/pending``). Releases
1.1 and 1.2 were not checked, and no views were written. The ``lock``
check was not applicable in the clone.
