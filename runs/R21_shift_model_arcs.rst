.. ----------------------------------------------------------------------
   R21_shift_model_arcs.rst   Scan port arcs of the shift models
   ----------------------------------------------------------------------

=============================
R21 Shift Model Arcs
=============================

1 Cause
=======

The shift models of run R20 had no arc on ``scan_in[3]`` to ``scan_in[15]``
and on ``scan_out[9]`` to ``scan_out[15]``, at SS, TT and FF alike. Those
chains begin or end at a register behind a clock gate. The shift
constraints hold ``scan_en`` at 1, and ``scan_en`` drives SE of all 132
ICGs.

The kit's ``ICGx1_ASAP7_75t_R`` has three CLK to GCLK timing groups. The
one without a condition holds the rise and fall tables, and two
fall-only groups carry the conditions ``(ENA) + (!ENA * SE)`` and
``(!ENA * !SE)``. OpenSTA disables a group without a condition as soon as a
conditional group between the same pins evaluates to 1. It evaluates the
conditions on a BDD, so with SE at 1 the first condition is 1 whatever ENA
is. The rise group is then dropped, and only falling edges leave the gate.
A rising-edge register behind it has no active clock edge and is untimed,
in the block's own shift analysis and in ``write_timing_model``.

The sign-off timing reads a copy of the SEQ libraries in which the
condition of the ``(ENA) + (!ENA * SE)`` group is blanked. That group then
has no condition, no group evaluates to 1, and the rise group stays. This
is why the ``signoff`` command times the gated registers with the same
shift constraints.

2 Minimal case
==============

The case in ``tests/cases/shift_model_case.*`` is one ``ICGx1`` with SE on
a ``scan_en`` port held at 1 by case analysis, and one ``SDFHx1`` whose SI
comes from ``scan_in`` and whose QN drives ``scan_out``. It was run in
``openroad -exit -no_init`` and in the standalone ``sta``, on the kit's SEQ
library at SS, on the same library with the condition removed as in
sign-off, and on the kit's library with SE marked don't-care. Both tools
gave the same lines. On the kit's library:

::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 14.51:15.36
      v -> v 14.65:15.35
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 14.41:15.08
    gate CLK GCLK constant SE=1
    case: clock at register/CLK, rise -INF, fall 5015.084473
    Endpoint: register (rising edge-triggered flip-flop)
    Path Group: unconstrained
    case: 0 model arcs on scan_in and scan_out

The results of the three runs are listed below.

=====================  ===================  ===================  ==========
Library view           Rise at register     Fall at register     Model arcs
=====================  ===================  ===================  ==========
Kit                    none                 5015.08 ps           0
Condition removed      15.36 ps             5015.35 ps           3
Kit, SE don't-care     15.36 ps             5015.35 ps           3
=====================  ===================  ===================  ==========

With either remedy the scan input path has a setup check at 10014.51 ps
(slack 5988.38 ps), the clock to ``scan_out`` is 81.33 ps, and the two
models are the same. The script ends with ``CASE PASS`` when the kit view
gives 0 arcs and both remedies give 3. It was seen to fail once, with a
library that had no condition to remove.

3 Fix
=====

The model sessions of ``flow/views.tcl`` now mark SE of every ICG whose SE
is at 1 after the constraints are read as don't-care (``set_logic_dc``).
The rise group is then kept, so its delay is the one of sign-off. The fall
delay becomes the worst of the three groups. In the functional mode SE is 0
and no pin is marked, so the functional sessions run as before. The
constraints written for the hand-off are not changed.

The block side of ``scripts/view_liberty.tcl`` marks the same pins, so that
the view check compares like with like. The model side now also requires,
in the shift mode, setup and hold arcs on every ``scan_in`` port and a
clock-to-output arc on every ``scan_out`` port. On R20's shift models that
part failed at every corner:

::

    view_liberty: shift SS scan_in[15] has no setup arc in the model
    view_liberty: shift SS scan_out[9] has no Reg Clk to Q arc in the model
    FAIL view_liberty shift SS: 33 differences, 574 arcs, setup and hold within 0.002 ps,
         clock to output within 1.31 ps, 12 of 32 scan ports with arcs

4 Results on R20's database
===========================

The views were written from R20's routed database and parasitics on four
threads. The model sessions reported:

::

    views: SE marked don't-care on 132 clock gates

The shift models before and after the fix are compared below. The counts
are the same at SS, TT and FF.

=============================  ==========  ==========
Shift model, every corner      R20         R21
=============================  ==========  ==========
Setup groups                   122         167
Hold groups                    118         163
Clock-to-output groups         47          150
``scan_in`` ports with arcs    3 of 16     16 of 16
``scan_out`` ports with arcs   9 of 16     16 of 16
Arcs in the view check         574         960
=============================  ==========  ==========

The 193 new timing groups are on ``scan_in`` (26), ``scan_out`` (7),
``fm_rd_data`` (64), ``fm_wr_data`` (32) and ``sd_data`` (64), which in the
shift mode also reach gated registers. Of the groups R20 already had, 48
changed at SS, 37 at TT and 35 at FF: the APB inputs, ``fm_wr_ready`` and
the clock tree paths, whose worst register is now often a gated one. No
group was lost. The insertion of ``pclk`` in the shift model at SS went
from 77.9 to 155.5 ps (rise).

The shift models were also written with the condition-removed libraries
in place of the kit's and without the don't-care marking. Every setup,
hold and clock-to-output group was the same. Only the fall value of the
clock tree path differed, by 0.19 ps (``clk``) and 0.24 ps (``pclk``) at
SS, 0.18 ps and 0.15 ps for ``pclk`` at TT and FF.

The functional models have the same 452 timing groups with the same values
as R20's. The SS and TT files are identical to R20's, and the FF file lists
the two groups of ``presetn`` in the other order. The SDC files hold the
same lines in a different order. Every other view is identical to R20's.

5 Checks
========

Every view check passed:

::

    PASS view_pin_tables: doc/pin_order_source_driver.rst (top, 67 pins) and
         doc/pin_order_frame_memory.rst (bottom, 73 pins) agree with pin_order.csv
    PASS view_lef: abstract agrees with tcon_pixel.gds and pin_order.csv; 325 signal pins, ...
    PASS view_liberty func SS: 896 arcs, setup and hold within 0.001 ps, clock to output within 1.31 ps
    PASS view_liberty func TT: 896 arcs, setup and hold within 0.001 ps, clock to output within 1.26 ps
    PASS view_liberty func FF: 896 arcs, setup and hold within 0.002 ps, clock to output within 1.24 ps
    PASS view_liberty shift SS: 960 arcs, setup and hold within 0.002 ps, clock to output
         within 1.31 ps, 32 of 32 scan ports with arcs
    PASS view_liberty shift TT: 960 arcs, setup and hold within 0.002 ps, clock to output
         within 1.26 ps, 32 of 32 scan ports with arcs
    PASS view_liberty shift FF: 960 arcs, setup and hold within 0.002 ps, clock to output
         within 1.24 ps, 32 of 32 scan ports with arcs
    PASS view_netlist func: 729 worst endpoints over SS, TT and FF, slacks within 0.0000 ps; ...
    PASS view_netlist shift: 712 worst endpoints over SS, TT and FF, slacks within 0.0000 ps; ...

6 Not checked
=============

The fix is confined to the view sessions and their check. The other shift
analyses of the flow read the kit's libraries unchanged and still leave the
gated registers untimed. R20's shift clock report, for example, counts 2094
of the 5346 ``clk`` registers and 93 of the 171 ``pclk`` registers at SS.
The netlist view check compares two analyses that both leave them out.
The sign-off command was not run again, since the database is R20's and
the constraints are unchanged. The neighbours' acceptance of the new shift
models is open.
