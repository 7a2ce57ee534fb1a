.. ----------------------------------------------------------------------
   R23_eco_spacing_trials.rst   ECO trials on corner spacing and clock nets
   ----------------------------------------------------------------------

================================
R23 ECO Spacing and Clock Trials
================================

1 Run
=====

Run R23 takes up the two misses that run R22 left in release 1.1: the
corner-to-corner spacings between routed and held wires, and the hold
misses at FF after held clock nets were routed again. Every trial starts
from the final database of run R20 with the synthesized netlist and
functional patch of run R22, and was made step by step in scratch folders,
on 8 threads, while the base flow of run R24 ran beside it. The scripts
are those of ``eco/`` at the commits named below; the findings went into
commits ``efa2b57``, ``53b9c93`` and ``c916415``.

2 Why the router leaves corner spacings
=======================================

The held route routes the changed nets in a scratch design in which every
other net is special wiring. In a 4 x 4 um window at 224.6 22.1 um of run
R22's first route, the router's checker (``drt::check_drc``) gave:

=============================================================  =========
Scratch design in the window                                   Markers
=============================================================  =========
R22's routed database, every net regular                       4, among them ``_00594_`` to ``net3997``, Corner Spacing M3
R22's wires, every held net special wiring                     0
the same, ``net3997`` a regular net with its wiring            1, ``_00594_`` to ``net3997``
the same, ``net3997`` special, its shapes also obstructions    2, ``_00594_`` to the obstructions
=============================================================  =========

So the router does not check corner spacing between a routed wire and
special wiring, and does between a routed wire and an obstruction. Over
the area of all routed nets the checker took 1 to 2 min on R22's first
route and found 312 markers, 102 of them between a routed and a held net
(101 corner spacings, one end-of-line keep-out). The others name one net
alone, or two held nets, and the sign-off check reported none of them on
R22; they are read in kept wires of the release database, as the router
pass over the whole database of R22 found.

3 Clock wiring over new cells
=============================

In R22's placement 65 of the 207 new cells stood under held clock wiring
on M1 or M2, or within a site of it (a check run on R22's patched
database with the procedures that ``eco/legalize.tcl`` now has). The
router cannot move those wires, so it took their clock nets up, among
them the repeater net of the clock trunk, which moved the SRAM clock and
broke hold at FF.

``eco/legalize.tcl`` now puts a hard placement blockage over every held
clock shape on M1 and M2, a site wider on each side (35,998 blockages),
while it legalizes the new cells, and fails if a new cell still stands
under one. On the same patch no new cell did, and 241 fill cells gave way
(247 in R22). The first attempt of the route then ended with 7 violations,
all against held signal nets, against 23 with seven clock nets in R22:

::

    route_held: 182 held nets over new cells routed as well
    route_held: 7 violations in the router's report
    route_held: 7 violations against held nets, taking up 7 more nets: {u_ring_hub.g_group\[1\].u_group.g_bank\[0\].u_bank.wdata\[63\]} net3928 net2341 net2683 _00328_ _00321_ net5804

The second attempt routed clean in 8 min, 522 nets in all, and no clock
net was taken up.

4 Spacing trials
================

Each trial checks the routed database with ``eco/route_held_drc.tcl`` and
acts on the violations between a routed and a held net. On the clean first
route of section 3 it found 116 (113 corner spacings).

==========================================  ==========================================================
Trial                                       Result
==========================================  ==========================================================
Keep-outs: each violation's box, 2 nm       the next attempt left 15 violations: 4 routed nets
wider, an obstruction in the next attempt   shorted the keep-out at their own pin access, which no
of the whole route                          take-up can clear; stopped
Rounds: route again only the two nets of    116 violations fell to 70 in the first round, since the
each violation, all else held               round's 178 new routes met other held wires; stopped
Copies over the whole first route: each     171,048 obstructions at 1 um bins: the router reached
held shape near a routed net's guide also   27 GB and was killed for memory beside the base flow's
an obstruction                              ECO stage (21 GB); 109,066 at 0.1 um: about 4 min an
                                            iteration, 49 violations open after 4 iterations; stopped
Rounds with copies (``c916415``)            see below
==========================================  ==========================================================

In the last trial each round routes the nets of the violations again, the
held signal net too, with every other wire held, the earlier routes
included; the held shapes within 0.1 um of the round's guides on the same
layer are also obstructions, and where the held net is a clock net its
violation's box is a keep-out instead. A keep-out that a routed net cannot
avoid gives way and its clock net is taken up. Every attempt of a round
stops after 10 iterations.

==========  ===========  ==========  ===================  ============================
Round       Nets routed  Copies      Time                 Violations after the round
==========  ===========  ==========  ===================  ============================
\-          \-           \-          \-                   116 after the first route
1           179          119,020     18 min, 2 attempts   23
2           42           61,903      7 min                16
3           26           37,233      8 min                11
==========  ===========  ==========  ===================  ============================

The fourth round of this trial stopped on an error of its own making: the
script of ``eco/route_held.tcl`` was edited in the working tree while the
round's router ran, and OpenROAD reads its script as it runs, so it went
on from the old offset in the new text. The rounds of run R24 ran from a
checkout that was not touched while they ran.

A round still leaves violations because the copies cover only held shapes
near a guide on the same layer, while a routed wire also has shapes where
its guide is on another layer, such as the M3 pads of a via from M2 to M4:
with every held shape of a 6 x 6 um window copied, the checker in the
scratch design found the corner spacing of ``net2996`` at 142.69 45.87 um
that round 2 had left.

5 Copies on the layers above and below
======================================

The last trial went on from the state after the third round of section 4
(11 violations, 668 nets routed so far) with ``eco/route_held.tcl`` copying
the held shapes near a guide on the guide's layer and on the layers above
and below it:

==========  ===========  ==========  =======  ============================
Round       Nets routed  Copies      Time     Violations after the round
==========  ===========  ==========  =======  ============================
1           18           64,179      4 min    4
2           8            45,779      3 min    1
3           2            17,388      3 min    1
4           1            9,326       3 min    0
==========  ===========  ==========  =======  ============================

The held-wire check then passed: 29,040 held nets compared with none
changed, and 683 routed nets, every one connected. The count of this
section is that of the spacing check at ``c916415``, which counted only
violations between one routed and one held net; section 6 shows what it
missed.

6 The rounds on the release run's database
==========================================

The same rounds, copies on three layers, ran on the final routed database
of run R24's ECO (after its repair and second route), with the 705 nets
of both routes counted as routed: 5 violations, then 2, then none in three
rounds, and the held-wire check passed (712 routed nets). After the final
and GDS scripts of the flow, the sign-off command, on its checks routing,
DRC, slack, frozen, goals and LVS alone, gave:

::

    FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.005121 ns, u_ring_hub.g_group[1].u_group.g_bank[0].u_bank.wdata[29]$_DFF_P_/QN to u_ring_hub.g_group[1].u_group.g_bank[0].u_bank.u_macro/wd_in[29]
        fail hold/shift/FF: -0.005121 ns, the same path
    PASS  frozen       7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  routing      5 of 6 items passed
        fail rules/Corner_Spacing/M3: 7
    OPEN  drc          3 of 4 items passed
        fail rule/M3.S.6: 6

(``goals`` failed as well, on 712 nets routed against R24's bound of
705.) Two findings follow.

- The 7 corner spacings on M3 lie between two nets that both count as
  routed, such as ``_00608_`` and ``pol_inv_net100``. A round holds the
  nets of earlier routes and rounds as special wiring, so when it routes
  one of such a pair its router does not see the other's corner, and the
  check skipped every pair of two routed nets. The check now names both
  nets of such a pair for the next round: on this trial's final database
  it finds 8 violations (7 corner spacings and one end-of-line keep-out),
  where it found none before, which is the change of commit ``439a464``.
- ``wdata[29]``, held in the ECO's routes, was routed again by a round
  after the repair, and its SRAM input then missed hold at FF by 5.1 ps.
  A round after the repair needs a hold repair behind it, or must keep
  to nets that the repair sees; the flow has neither yet.

Neither the three-layer copies nor the corrected check has been in a
release run.
