.. ----------------------------------------------------------------------
   R25_eco_closure_trial.rst   ECO of release 1.1 with the closure loop
   ----------------------------------------------------------------------

========================================
R25 ECO of Release 1.1 with Closure Loop
========================================

1 Run
=====

Run R25 built the ECO of release 1.1 at commit ``f098456`` on the release
1.0 database of run R24, which has R20's figures. A clean clone of
``f098456`` was given a copy of R24's build folder, and ``make eco-final``
ran the ECO's stages whose inputs had changed since R24, from the route
on. Synthesis, functional patch and placement had the same inputs as in
R24 (their stamps agreed) and were kept. ``ECO_THREADS=8``. The sign-off
command then ran on the result with ``-j 6 --record``, side by side with
``make eco-own-checks``, and ``make views`` followed. Nothing else ran on
the machine.

The run is not a release run: release 1.0 was not rebuilt, and its purpose
was to show whether the spacing rounds of commit ``439a464`` and the
closure loop of ``f098456`` clear the routing and hold misses of run R24.

2 Cause and fix
===============

Run R24 left 13 corner-to-corner spacings on M3 between rerouted and held
wires, and its partial trial (run R23, section 6) showed two more faults:
7 spacings between two rerouted nets, which the spacing check did not count,
and a hold miss of 5.1 ps at FF on ``u_macro/wd_in[29]`` of bank 0 of
group 1, after a spacing round that ran after the repair took up the held
net ``wdata[29]``.

Commit ``439a464`` makes each round copy held shapes on the layers above
and below each guide as obstructions, and route again both nets of a
spacing between two rerouted nets. Commit ``f098456`` replaces the single
repair and second route by ``eco/close_timing.sh``: every route, spacing
rounds included, is followed by extraction and a repair on all nets routed
so far, and the loop ends when a repair changes no cell. It also routes
again the nets of a resized cell, and keeps the setup repair from removing
held buffers.

3 Tool lines
============

First route and its spacing rounds:

::

    route_held: 182 held nets over new cells routed as well
    route_held: 7 violations against held nets, taking up 7 more nets: ... (attempt 1)
    route_held: 0 violations in the router's report (attempt 2)
    route_held_drc: 117 violations between a routed net and a held or earlier routed net
    route_held: 183434 held shapes near routed guides copied as obstructions (round 1)
    route_held_drc: 1 violations between a routed net and a held or earlier routed net
    route_held_drc: 0 violations between a routed net and a held or earlier routed net
    route_held_check: 29093 held nets compared, 0 changed
    route_held_check: 630 routed nets, 630 connected, 0 open

Closure loop:

::

    close_timing: pass 1, repair: before, worst setup 30.8 ps, worst hold -4.8 ps, 1 slew and 0 capacitance misses
    close_timing: pass 1, repair: 6 cells added or resized
    close_timing: pass 1, repair: 10 nets to route again
    route_held_drc: 6 violations between a routed net and a held or earlier routed net
    route_held_drc: 0 violations between a routed net and a held or earlier routed net
    route_held_check: 21 routed nets, 21 connected, 0 open
    close_timing: pass 2, repair: before, worst setup 31.1 ps, worst hold 3.7 ps, 0 slew and 0 capacitance misses
    close_timing: pass 2 changed no cell, 5_pass1_routed.odb is the result

Sign-off of the ECO's database:

::

    PASS  slack        36 of 36 items passed
    PASS  frozen       7 of 7 items passed
    FAIL  routing      6 of 7 items passed
            fail pending/rules/Corner_Spacing/M3: nothing fails under the pending row ...: remove the row
    FAIL  drc          3 of 4 items passed
            fail pending/rule/M3.S.6: nothing fails under the pending row ...: remove the row
    PASS  goals        7 of 7 items passed
    FAIL  record       0 of 1 items passed
            fail pending/run: nothing fails under the pending row ...: remove the row
    SIGNOFF FAIL tcon_pixel-pol_inv (not signed off): 26 passed; failed: routing, drc, record;
    not applicable: lock, antenna, rebuilt, levels, faults

Each of the three failures is the pending row of R24, under which nothing
failed any more. The rows are removed in the commit that follows this run,
and ``--record`` wrote the figures of release 1.1 into ``runs/signoff.csv``.
The routing check found no violation and the DRC deck none in its windows.

4 Figures
=========

The table compares the ECO of run R24 with this run.

==================================  ======================  ======================
Figure                              R24                     R25
==================================  ======================  ======================
Corner spacings, routing check      13 on M3                0
M3.S.6 in the DRC deck's windows    7                       0
Setup, func SS                      +35.7 ps                +33.7 ps
Hold, worst (shift, FF)             +0.8 ps                 +2.3 ps
Hold, func FF                       +3.6 ps                 +3.7 ps
Cells added, removed, moved         215, 6, 0               213, 6, 0
Nets routed again (changed wire)    678                     624
Nets named by the routes            705                     645
ECO route to GDS                    1 h 17 min (shared)     52 min
Spacing rounds of the first route   4 rounds, 37 min        2 rounds, 21 min
==================================  ======================  ======================

The own checks of ``make eco-own-checks`` passed: four-state (200 cycles),
clock report at SS, TT and FF in both modes (``clk`` skew 58.7 ps,
insertion 341.1 to 399.8 ps at SS, tree slew at most 51.7 ps), SLVT 8.2% of
28,339 cells, the floorplan check, the scan flush of all 16 chains and the
bank latency at SS and FF.

``make views`` passed every check except the comparison of the committed
pin tables, which differed only in the ``clk`` reference edge of the func
budgets (354.9, 274.4 and 228.6 ps at SS, TT and FF, against 355.2, 274.6
and 228.8 in R24's views) and in the second reference edge of the same
heading (342.2 ps at SS, 341.9 in R24).
The tables from this run's views are committed with the run.

The layout picture of release 1.1, ``runs/tcon_pixel_1_1_route.png``, is
now made from this run's final database by ``flow/picture.tcl``
(``make eco-picture``).

5 Not checked
=============

Release 1.0 was not rebuilt in this run, and the ECO's synthesis, patch
and placement were taken from R24's build folder, so this is not the
release run that the ECO needs. That is run R26, a ``make signoff`` from a
clean checkout of the commit that carries this run's record.
