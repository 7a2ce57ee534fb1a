.. ----------------------------------------------------------------------
   README.rst          Flow runs of tcon_pixel
   ----------------------------------------------------------------------

================
tcon_pixel Runs
================

1 Runs
======

Every run of the flow that decided something has a record in this folder.
All runs were made from 2026-12-25 to 2026-12-27 with the ASAP7 kit at SS
(0.63 V, 100 C), and the tree stage and global route also timed FF for hold.
The runs are listed below. WNS and TNS are setup figures of the functional
mode, and a dash means that the figure was not measured in that run.

======  ==========  ==========  ============  ========  ==========  =========  ========  =====  ========
Run     Date        RTL commit  Stage         WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC    Cells
======  ==========  ==========  ============  ========  ==========  =========  ========  =====  ========
R01     2026-12-25  none        synthesis     \-        \-          \-         \-        \-     24,330
R02     2026-12-25  none        placement     -121.0    -16,350.9   \-         \-        \-     24,178
R03     2026-12-25  182b036     placement     -1.7      -1.7        \-         \-        \-     24,057
R04     2026-12-25  none        tree          \-        \-          \-         \-        \-     \-
R05     2026-12-25  \-          tree          -259      \-          \-         \-        \-     \-
R06     2026-12-25  182b036     tree          -19.3     -24.7       -62.5      \-        \-     \-
R07     2026-12-25  \-          tree          \-        \-          -503       \-        \-     \-
R08     2026-12-25  182b036     tree          -16.4     -19.0       +5.0       \-        \-     27,347
R09     2026-12-25  182b036     global route  -13.1     -55.6       +5.8       0         \-     29,007
R10     2026-12-25  ba5fe92     sign-off      +26.3     0           -24.4      0         0      30,398
R11     2026-12-25  ba5fe92     sign-off      +14.1     0           +1.7       0         0      30,860
R12     2026-12-25  ba5fe92     tree          +35.9     0           \-         \-        \-     29,974
R13     2026-12-25  ba5fe92     tree          -5.5      -5.5        +5.0       \-        \-     \-
R14     2026-12-25  ba5fe92     sign-off      +18.9     0           -0.008     0         0      30,461
R15     2026-12-25  ba5fe92     sign-off      -52.9     -145.3      +3.3       0         0      31,470
R16     2026-12-25  ba5fe92     global route  +9.3      0           +10.0      0         \-     \-
R17     2026-12-25  ba5fe92     sign-off      +2.6      0           -0.526     0         0      28,871
R18     2026-12-25  ba5fe92     global route  +10.5     0           +10.0      0         \-     28,096
R19     2026-12-26  ba5fe92     sign-off      +43.9     0           +1.8       0         0      28,132
R20     2026-12-26  ba5fe92     sign-off      +43.9     0           +1.8       0         0      28,132
R21     2026-12-26  ba5fe92     views         \-        \-          \-         \-        \-     \-
R22     2026-12-26  ECO patch   sign-off      +26.0     0           -4.2       \-        68     28,339
R23     2026-12-26  ECO patch   route         \-        \-          \-         \-        \-     \-
R24     2026-12-26  ECO patch   sign-off      +35.7     0           +0.8       \-        7      28,341
R25     2026-12-26  ECO patch   sign-off      +33.7     0           +2.3       \-        0      28,339
R26     2026-12-26  ECO patch   sign-off      +33.7     0           +2.3       \-        0      28,339
R27     2026-12-26  ECO patch   sign-off      +23.2     0           +0.8       \-        0      28,866
R28     2026-12-27  ECO patch   sign-off      +33.3     0           +1.1       \-        0      28,902
R29     2026-12-27  ba5fe92     sign-off      +5.2      0           -7.9       0         0      28,211
R30     2026-12-27  ba5fe92     sign-off      +5.3      0           +2.0       0         0      28,216
R31     2026-12-27  ba5fe92     sign-off      +19.4     0           +4.6       0         0      28,216
R31     2026-12-27  ECO patch   sign-off      +18.2     0           +4.6       \-        0      28,423
R31     2026-12-27  ECO patch   sign-off      +7.6      0           +4.7       \-        0      28,924
R32     2026-12-27  ba5fe92     sign-off      +19.4     0           +4.6       0         0      28,216
R32     2026-12-27  ECO patch   sign-off      +18.2     0           +4.6       \-        0      28,423
R32     2026-12-27  ECO patch   sign-off      +7.6      0           +4.7       \-        0      28,924
======  ==========  ==========  ============  ========  ==========  =========  ========  =====  ========

R01 and R02 ran on RTL from before the first RTL commit. Their netlists
have 5,429 flops, against 5,450 at 182b036. R04 used the same netlist as
R02. The notes of R05 and R07 do not record the commit. R06 ran the flow
of commit d48c99b. R08 and R09 ran that flow with the tree-stage changes
that were later committed as 518cf8b.

The cell count of R01 is the synthesized count with the 22 macros. The
counts of later runs are the cells that the last legalization of the run
moved, which include buffers and hold buffers but not the macros, taps and
end caps. R04 to R07 stopped before a legalization that reported a count.
The hold figure of R06 is what remained when hold repair stopped at its
buffer limit. R10 and R11 give the figures of the whole sign-off run, whose
hold is the worst over both modes and all three corners; their cell count is
the global-route or ECO legalization's. R12's WNS is the placement's and its
cells the count of the tree stage's failed legalization; R13's figures are
those of trial 8 after the tree stage's repair. R14 ran from a clean
checkout at flow commit ``9fbdfc6``; its cell count is the SLVT script's.
R15 ran from a clean checkout at flow commit ``e04ba36``; its cell count is
the sign-off command's placed cells. R16's figures are those of trial 7.
R17 ran from a clean checkout at flow commit ``1cfac2c`` and went on from
the ECO stage at ``11a6981``; its figures are those of its routed database
without the ECO stage, whose reroute did not complete, and its cell count
is the sign-off command's placed cells. R18's figures are those of its trial
9. R19 ran from a clean checkout at flow commit ``324158d`` into an empty
build folder; its figures are the sign-off command's on its final database,
and its cell count is the SLVT script's. R20 ran from a clean checkout at
commit ``5a44998`` into an empty build folder, with R19's flow, and gave
the same figures. R21 wrote the views of R20's database again with the
shift models fixed. R22 is the ECO of release 1.1 on R20's database, with
the RTL frozen at ``ba5fe92`` and the patch of ``eco/pol_inv``, made step
by step in scratch folders; its figures are the sign-off command's, its DRC
count the corner spacings that the deck reads, and its cell count the
sign-off command's placed cells. R23 holds the route trials of the ECO
on R20's database, with no sign-off of its own but a partial one of its
last trial. R24 is the release run of 1.1, a ``make signoff`` into an
empty build folder whose clone was moved from ``25e9221`` to ``d4e4a1a``
while it ran (its record lists each step); release 1.0 came out with R20's
figures, and the row gives the sign-off command's figures of release 1.1.
R25 is the ECO at commit ``f098456`` on R24's database of release 1.0,
from the route on; its figures are the sign-off command's and its cell
count the SLVT script's. R26 is the release run of 1.1, a ``make signoff``
from a clean clone of ``a6b251f`` into an empty build folder; release 1.0
came out with R20's figures, and the row gives release 1.1's, equal to R25's.
R27 and R28 are the spare-cell ECO of release 1.2 on R26's database of
release 1.1, from the placement on; their figures are the sign-off
command's, and their cell counts include the spares and tie cells (R28's
from the SLVT script, R27's as release 1.1's 28,339 and its 527 new cells).
R29 is a ``make signoff`` from a clean clone of ``c039d9c`` into an empty
build folder, the first with the SRAM setup and hold times derated; its row
gives release 1.0, the ECO of release 1.1 stopped in its closure loop and
release 1.2 was not built. R30 repeats release 1.0 from R29's routed
database with the repair stage of ``8985e4f``. The figures of both are the
sign-off command's and their cell counts its placed cells. R31 is a ``make
signoff`` of ``7dbbf49``, moved to ``d0bb095`` before release 1.1, on a copy
of R29's build folder, so it ran from the repair stage of release 1.0 on;
its rows give releases 1.0, 1.1 and 1.2, each the sign-off command's
figures with its placed cells. Release 1.2 was built in a second clone of
``29b4b7e`` from the first clone's database of release 1.1. R32 is a ``make
signoff`` from a clean clone of ``cfc6599`` into an empty build folder,
interrupted once and resumed from its stamps; its three rows are the sign-off
command's figures, and every database is byte for byte R31's.

2 Records
=========

The records are listed below by run.

======  ==========================================  ==============================================
Run     Record                                      Decision
======  ==========================================  ==============================================
R01     ``R01_trial_synthesis.rst``                  two pixel lanes kept
R02     ``R02_first_placement.rst``                  DSI input path to be shortened in the RTL
R03     ``R03_placement_after_rtl_fix.rst``          placement accepted for the tree stage
R04     ``R04_tree_dummy_load.rst``                  tree built without dummy loads
R05     ``R05_tree_gated_srams.rst``                 SRAM clock pins taken off the tree builder
R06     ``R06_tree_balance.rst``                     gated branches balanced, SRAM hold remains
R07     ``R07_tree_sram_upper_nets.rst``             an own buffer for each SRAM clock pin
R08     ``R08_tree_sram_advance.rst``                SRAMs clocked ahead of their launch registers
R09     ``R09_global_route.rst``                     ``scan_en`` left free of case analysis
R10     ``R10_first_signoff.rst``                    eight fixes in the flow, denser upper grid
R11     ``R11_second_signoff.rst``                   three misses left open
R12     ``R12_outline_trial.rst``                    outline of 3.97:1 adopted, with its fixes
R13     ``R13_designed_tree.rst``                    tree built from a trunk along the channel
R14     ``R14_clean_run.rst``                        no release: layout not equivalent, scan fix
R15     ``R15_scan_fix_run.rst``                     scan fix confirmed on a whole run
R16     ``R16_trunk_trials.rst``                     trunk rebuilt, trial 7 taken to a whole run
R17     ``R17_release_candidate.rst``                no release: four misses, ECO reroute open
R18     ``R18_mirror_and_tree_trials.rst``           top row mirrored, tree and ECO changes taken
R19     ``R19_closure_run.rst``                      every check passes; pending list emptied
R20     ``R20_release_run.rst``                      release 1.0: SIGNOFF PASS from an empty folder
R21     ``R21_shift_model_arcs.rst``                 shift models with the arcs of every scan port
R22     ``R22_eco_trials.rst``                       release 1.1 not signed off: corner spacings, hold
R23     ``R23_eco_spacing_trials.rst``               clock keep-clear placement, spacing rounds
R24     ``R24_release_run_1_1.rst``                  release 1.1 OPEN: 13 corner spacings, record
R25     ``R25_eco_closure_trial.rst``                closure loop: every ECO check passes
R26     ``R26_release_run_1_1.rst``                  release 1.1: SIGNOFF PASS from an empty folder
R27     ``R27_spares_trial.rst``                     spare flops kept off nets near a timing limit
R28     ``R28_spares_trial.rst``                     release 1.2 trial: spares, own checks pass
R29     ``R29_release_run_sram_derate.rst``          SRAM check derate: chain 15 hold, ECO stopped
R30     ``R30_chain_input_repair.rst``               chain inputs repaired after the route
R31     ``R31_release_run_clock_trunk.rst``          trunk guides lifted, spare cover mended
R32     ``R32_clean_release_run.rst``                releases 1.0, 1.1, 1.2: SIGNOFF PASS, clean run
======  ==========================================  ==============================================

Figures whose log no longer exists are taken from the run notes, and each
record says so where it applies.
