.. ----------------------------------------------------------------------
   R30_chain_input_repair.rst   Release 1.0 with the chain inputs repaired
   ----------------------------------------------------------------------

==============================================
R30 Release 1.0 with the Chain Inputs Repaired
==============================================

1 Run
=====

Run R30 is a trial of the repair stage after the detailed route
(``flow/eco.tcl``) as committed in ``8985e4f``. It started at 11:37 from a
copy of run R29's build folder in a clone of the working tree, so every
stage up to ``6_droute.odb`` is R29's, and ``make signoff-base`` ran the
repair stage, the final database, GDS and the sign-off command, with the
thread counts of the Makefile. The own checks ran afterwards from the same
clone, and a second sign-off with ``--record`` renewed the figures of
``tcon_pixel`` in ``runs/signoff.csv``.

The stage now frees ``scan_en`` and the chain inputs, as the global-route
stage does, and times each chain input 15 ps before the reference register
that ``at_mean_arrival`` gives this session. An earlier attempt without the
15 ps, stopped in its route, saw the chain 15 path at +1.1 ps and would
only have brought it to about -4 ps at sign-off, since sign-off takes its
reference register for each mode and corner and saw -8.1 ps on the same
parasitics.

2 Repair and route
==================

::

    worst slack max 4.2
    worst slack min -13.9
    eco: worst hold -13.9 ps, 2 slew or capacitance misses
    [INFO RSZ-0046] Found 10 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11 hold buffers.
    eco: 21 new or moved cells besides fill
    eco: 29581 nets to route again

R29's stage had inserted 6 hold buffers for 6 endpoints and moved 16
cells. The reroute ended with no violation, and the stage took 69 minutes.

3 Sign-off
==========

::

    PASS  slack        36 of 36 items passed, 138 s
    FAIL  record       16 of 17 items passed, 0 s
    SIGNOFF FAIL tcon_pixel (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    setup_slack_ns fail 0.005321, recorded as 0.043889 (within 0.0188)

Every timing item passes. The only failure is the record of setup, which
still held release 1.0 of run R20. The second sign-off, with
``--record``, passed the same checks and wrote this run's figures into
``runs/signoff.csv``:

::

    SIGNOFF PASS tcon_pixel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The record of ``tcon_pixel`` now holds setup +5.3 ps, hold +2.0 ps, 4,355.08
um2 of cells, 308,867 um of wire and 130.892 mW. The records of
``tcon_pixel-pol_inv`` and ``tcon_pixel-spares`` still hold runs R26 and
R28.

==================================  ======================  ======================
Figure                              R29, release 1.0        R30, release 1.0
==================================  ======================  ======================
Setup, func SS                      +5.2 ps                 +5.3 ps
Hold, func FF                       +0.3 ps (SRAM input)    +2.0 ps (SRAM input)
Hold, shift FF                      -7.9 ps                 +2.0 ps (SRAM input)
Hold, shift TT                      -4.1 ps                 +14.3 ps
Placed cells                        28,211                  28,216
Port-register skew, clk, SS         27.5 ps                 26.5 ps (limit 47.1)
Port-register skew, pclk, SS        40.5 ps                 40.3 ps (limit 500)
Static IR drop, VDD and VSS         1.56%, 1.83%            1.56%, 1.83%
Routing and DRC violations          0                       0
==================================  ======================  ======================

The worst SRAM input is ``addr_in[2]`` of
``u_ring_hub.g_group[2].u_group.g_bank[1]`` at +2.0 ps at FF in both modes,
against the 55 ps hold time.

4 Own checks
============

Every own check of release 1.0 but the clock report passed: the four-state
reset simulation (200 cycles), the floorplan check, the SLVT share (8.0% of
28,216 cells), the scan flush of all 16 chains, the bank latency at SS and
FF (5 edges for every bank), and the SRAM check-time check in both modes
with its probe. The clock report failed in both modes at every corner on
one pin:

::

    CLOCK func  clk  SS  registers  5346  insertion  356.5 to  420.3 ps, mean  384.5  skew  63.8 ps
    CLOCK func  clk  SS  slew      pins  7481, read  7481, over 60 ps    1, worst  67.6 ps
    CLOCK MISS func SS clk slew over 60 ps at 1 pins, worst 67.6 ps at clock_centre/A
    CLOCK MISS func FF clk slew over 60 ps at 1 pins, worst 65.6 ps at clock_centre/A

The pin is the input of the centre buffer of the ``clk`` tree, at the end
of the 81 um net from the root buffer beside the pin. Run R28 read 51.7 ps
there, and R29's release 1.0 reads 65.7 ps. The extraction gives that net
13.9 fF and 2.56 kOhm, because 13.4 um of its route lie on M2 and 24.8 um
on M3, in R29 and R30 alike and from the detailed route on, although the
flow gives clock nets M4 to M7. Why the router took the lower layers for
this net has not been found, and the miss stands in ``signoff/pending``.

5 Not checked
=============

Releases 1.1 and 1.2 were not built on this database, and no views were
written. The run is a trial from R29's routed database, not a release run.
