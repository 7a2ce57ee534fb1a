# tcon_pixel

`tcon_pixel` is the pixel path of the timing controller in a phone LCD driver for 1080 x 2460 panels at up to 144 Hz. It takes DSI video-mode payload, overdrives each pixel against the previous frame (kept outside the block in a compressed frame memory through a fixed 3:1 code), stores ten lines in a ring of sixteen SRAM banks and sends each line to the source drivers with line-inversion polarity. It is one flat ASAP7 block at 1.0625 GHz (941 ps at SS), with two pixel lanes and 22 SRAM macros, laid out as a 3.97:1 strip between the source drivers (top) and the frame memory (bottom).

![Routed layout of release 1.2, run R28, with the spare groups marked](runs/tcon_pixel_1_2_route.png)

The constraints of both modes now derate the setup and hold times of the SRAM macros by 10%, as specification section 9 requires, beside their delays. Up to commit `ecbb0cb` they derated the delays alone, so the SRAM inputs were timed against the typical views' 50 ps instead of 55 ps. Releases 1.0 (commit `5a44998`, run R20) and 1.1 (commit `a6b251f`, run R26), and the trial R28 of release 1.2, gave SIGNOFF PASS under those constraints and are **not signed off** against the specification as it stands. Their records remain in `runs/`.

Release 1.1 adds the polarity-sense field `POL_INV` (`CTRL[2]`) as a functional ECO on the release 1.0 database (`eco/`, specification section 17). Release 1.2 adds 475 spare cells in 39 groups (run R28), with their tie cells, to the base layers of release 1.1, so that a later fix can be made in the metal layers alone (`eco/place_spares.tcl`, specification section 18).

Run R29, a `make signoff` of all three releases from a clean checkout of `c039d9c` with the mended constraints, gave **SIGNOFF FAIL** for release 1.0 (`runs/R29_release_run_sram_derate.rst`). Every SRAM input meets its hold with the 55 ps requirement at every corner in both modes (worst +0.3 ps at FF), but the shift hold from `scan_in[15]` to the first register of chain 15 misses by 7.9 ps at FF and 4.1 ps at TT, and the `record` check failed on setup (+5.2 ps against the recorded +43.9 ps). The ECO of release 1.1 stopped in its closure loop on a repair error (RSZ-0074), with the miss of chain 15 and a table-macro setup path 1.6 ps short on its own extraction, neither of which its repair may mend since it changes only the cells on the ECO's nets, so release 1.2 was not built. The own clock report also fails on release 1.0 (below).

Run R30 repeated release 1.0 from the repair stage after the detailed route, which now repairs the chain inputs as well (`flow/eco.tcl`). It passes every timing item of the sign-off at every corner in both modes (setup +5.3 ps at SS, hold +2.0 ps at FF) and fails only `record`, whose setup figure still held release 1.0 of run R20 (`runs/R30_chain_input_repair.rst`). The own clock report fails on the slew at the input of the clock tree's centre buffer (67.6 ps against 60 ps at SS), as in R29 (`signoff/pending`). No release run has been made with it, so no release is signed off now.

## Targets and results

The table gives each target of the specification against the measured figure and the run that gave it, for release 1.0 with the mended constraints. R29 is the release run of `c039d9c`, R30 its release 1.0 again from the repair after the detailed route with the chain inputs repaired (`8985e4f`). Releases 1.1 and 1.2 have no figures with these constraints yet. Run records are in `runs/`.

| Target | Specification | R29, release 1.0 (`c039d9c`) | R30, release 1.0 (trial) |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | FAIL: `slack` (hold, below) and `record` (setup moved by 38.7 ps); 26 passed | FAIL: `record` alone (setup moved by 38.6 ps); 27 passed. A second sign-off with `--record` passed the same 27 checks and renewed the record of release 1.0 |
| Function of the layout | equivalent to the RTL | passes; gate simulation passes | passes; gate simulation passes |
| Setup at SS, func | slack >= 0 at 941 ps, 30 ps uncertainty, 5% OCV, SRAM setup time 55 ps | +5.2 ps | +5.3 ps |
| Hold at SS, TT and FF, func and shift | slack >= 0, 8 ps uncertainty, SRAM hold time 55 ps | -7.9 ps (shift, FF) and -4.1 ps (shift, TT), `scan_in[15]` to the first register of chain 15; SRAM inputs +0.3 ps (FF) | +2.0 ps (FF, both modes, an SRAM address input) |
| SRAM setup and hold times in the constraints | 10% over the views' 50 ps | 55 ps, `sram-check-time` passes in both modes | 55 ps, `sram-check-time` passes in both modes |
| Line in, line out | <= 540 and 405 cycles | 540 and 405 (bench on the RTL) | 540 and 405 |
| Scan-read latency | 5 cycles for all 16 banks | 5 edges for every bank at SS and FF, routed netlist with SDF | 5 edges for every bank at SS and FF, routed netlist with SDF |
| Size | about 50,000 cells after scan (an estimate; see specification section 1) | 24,934 synthesized; 28,211 placed | 24,934 synthesized; 28,216 placed |
| Outline | about 4:1, die at most 33,850 um2 | 3.97:1, core 355.806 x 89.640 um, die 33,837 um2 | the same |
| Starting utilization | 54% | 54.00% | the same |
| SLVT share | <= 32% of cells | 8.0% | 8.0% |
| Static IR drop | <= 3% per rail, bumps on a 50 um pitch | VDD 1.56%, VSS 1.83% | VDD 1.56%, VSS 1.83% |
| Slew, capacitance | within the kit's limits | passes | passes, worst 0.275 ns at FF |
| Clock slew at registers, TT | <= 60 ps | 39.7 ps | 39.8 ps |
| Port-register skew, `clk` port registers (sign-off item `port_skew/func/SS/clk`) | <= 47.1 ps | 27.5 ps, 0 of 230 over | 26.5 ps, 0 of 230 over |
| Port-register skew, `pclk` port registers | <= 500 ps | 40.5 ps | 40.3 ps |
| clk register skew and insertion, own clock report | <= 94 ps and 470 ps at SS | 66.5 ps, 355.1 to 421.6 ps | 63.8 ps, 356.5 to 420.3 ps |
| Clock tree slew, own clock report | <= 60 ps at every tree pin | **65.7 ps** at `clock_centre/A` (SS), a miss | **67.6 ps** at `clock_centre/A` (SS), a miss |
| DRC, LVS | clean | pass | pass |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | pass: 100% of mutants, 100% lines, 99.4% branches | pass |

The `signoff` power figure (130.9 mW in both runs) counts the placeholder energies of the SRAM views, which carry no real power (integration notes 10.4); power by part was not measured again.

Releases 1.0 (R20), 1.1 (R26) and the trial of 1.2 (R28) under the earlier constraints are given in their run records, with the figures of the two ECOs.

## Status

Open. No release is signed off against the specification as it now stands. The next step is a `make signoff` of all three releases from a clean checkout with the repair stage of run R30. `runs/signoff.csv` holds R30's figures for release 1.0 and those of runs R26 and R28 for releases 1.1 and 1.2, so that run's `record` check of releases 1.1 and 1.2 will compare a new layout with the old figures.

One target stands in `signoff/pending`: the route of release 1.2 should take up only the tie nets, and in run R28 it took up 136 held nets as well. The spare flops need sites free of held M2 wiring, and in the central channel none lies within 20 um of a group, while the 25 um rule needs a flop there; three placements missed it (runs R27 and R28).

The views of run R28 are the last that passed every views check (integration notes 11.2). The layout has changed since, so the committed pin tables, whose headings give the reference latencies of the layout they were taken from, will differ from the views of the next release run in those headings, and its views check will fail until they are taken from it.

Exit criterion 3 stays open: the source-driver and frame-memory owners must accept the views, which cannot happen inside this repository.

RTL freeze: the RTL of release 1.0 is frozen at commit `ba5fe92` and is in the locked files. Release 1.1 changes it only through `eco/pol_inv/rtl.patch`, which `make` applies to a copy. Release 1.2 changes no function.

## Tools

The project needs, on the PATH: `signoff` (the sign-off command; only its SIGNOFF PASS is a sign-off), Yosys with `read_slang` and `yosys-abc`, SBY, OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout (and `$PYTHON_EXE` with its module), Python 3 and GNU make, and the ORFS ASAP7 platform in `$FLOW_HOME`. The project's own checks (scan flush, four-state reset, bank latency, clock report, SLVT share, floorplan check, SRAM check times) run from `make signoff`; none of them repeats a check that `signoff` makes.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model and lane tests, the four-state reset simulation, the scan mutant's equivalence proof, the same tests and the release 1.0 bench on the patched sources of release 1.1, `signoff run --only lock,design,bench,mutants,coverage` for the three releases, the flow through placement with the floorplan check and the SRAM check-time check with its probe, and `signoff run --early` on the placed database.

The whole flow, the hand-off views and sign-off:

    make signoff          # releases 1.0, 1.1 and 1.2 in turn, signoff and own checks on each, views of 1.2
    make signoff-1.0      # release 1.0 alone, with its own checks
    make signoff-1.1      # releases 1.0 and 1.1, with their own checks
    make views            # views of release 1.2: GDS, abstract LEF, Liberty at SS/TT/FF, netlist, SPEF, SDC, pin order
    make spares-table     # doc/spare_table.rst from the release 1.2 database
    make sram-advance     # SRAM clock advance over the launch registers (integration notes 4.3)

A later metal-only fix finds its spares with `scripts/spare_find.tcl` (specification 18.5): `SPARE_DB=build/eco/spares/6_final.odb SPARE_CELLS='cell ...'` or `SPARE_AT='x y'`, run with `openroad -exit -no_init`.

`build/` holds every result and may be a link to a cache folder. Each stage is keyed on a stamp of its inputs' content, so a build folder brought into a new checkout is reused up to the first stage whose inputs changed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | Python reference model and case generator |
| `tests/` | lane unit test, netlist simulations, case files |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | own checks and utilities |
| `eco/` | ECO scripts, the patches of release 1.1 in `eco/pol_inv`, and the spare placement of release 1.2 |
| `signoff/` | sign-off configurations of the three releases, locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
