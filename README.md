# tcon_pixel

`tcon_pixel` is the pixel path of the timing controller in a phone LCD driver for 1080 x 2460 panels at up to 144 Hz. It takes DSI video-mode payload, overdrives each pixel against the previous frame (kept outside the block in a compressed frame memory through a fixed 3:1 code), stores ten lines in a ring of sixteen SRAM banks and sends each line to the source drivers with line-inversion polarity. It is one flat ASAP7 block at 1.0625 GHz (941 ps at SS), with two pixel lanes and 22 SRAM macros, laid out as a 3.97:1 strip between the source drivers (top) and the frame memory (bottom).

![Routed layout of release 1.2, run R28, with the spare groups marked](runs/tcon_pixel_1_2_route.png)

Release 1.0, commit `5a44998`, **passes sign-off**. Run R20, a `make signoff` from a clean checkout of that commit into an empty build folder, gave SIGNOFF PASS (29 checks passed, the `lock` check among them) and every own check passed (`runs/R20_release_run.rst`).

Release 1.1, commit `a6b251f`, adds the polarity-sense field `POL_INV` (`CTRL[2]`) as a functional ECO on the release 1.0 database (`eco/`, specification section 17) and **passes sign-off**. Run R26, a `make signoff` from a clean checkout of that commit into an empty build folder, rebuilt release 1.0 (SIGNOFF PASS, R20's figures), built the ECO on it and gave SIGNOFF PASS for `tcon_pixel-pol_inv` (29 checks passed, `lock` not applicable in a checkout without the locked files). Every own check passed on both databases, and every views check passed (`runs/R26_release_run_1_1.rst`). Its figures equal those of run R25, which first built this ECO and recorded them.

Release 1.2 adds 475 spare cells in 39 groups, with 88 tie cells, to the base layers of release 1.1, so that a later fix can be made in the metal layers alone (`eco/place_spares.tcl`, specification section 18). It is built and checked but **not yet signed off by a release run**. Its trial run R28, on the release 1.1 database of run R26, passed every own check, the spare-distance check included, and gave SIGNOFF PASS for `tcon_pixel-spares` (29 checks passed, `lock` not applicable outside the working checkout) (`runs/R28_spares_trial.rst`). A `make signoff` of all three releases from a clean checkout into an empty build folder has not been run for it. One target is open: the route takes up 136 held nets beside the 88 tie nets (`signoff/pending`).

## Targets and results

The table gives each target of the specification against the measured figure and the run that gave it. R26 is the release run of 1.1, which rebuilt release 1.0 with R20's figures. R28 is the trial of release 1.2 on R26's release 1.1 database. Run records are in `runs/`.

| Target | Specification | R20, release 1.0 (`5a44998`) | R26, release 1.1 (`a6b251f`) | R28, release 1.2 (trial) |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | PASS (29 passed with `lock`; 28 and `lock` N/A in a checkout without the locked files) | PASS (29 passed, `lock` N/A in a checkout without the locked files) | PASS on the trial's database (29 passed, `lock` N/A); no release run yet |
| Function of the layout | equivalent to the RTL | passes; gate simulation passes | passes; gate simulation passes | passes; gate simulation passes |
| Setup at SS, func | slack >= 0 at 941 ps, 30 ps uncertainty, 5% OCV | +43.9 ps | +33.7 ps | +33.3 ps |
| Hold at SS, TT and FF, func and shift | slack >= 0, 8 ps uncertainty | +1.8 ps (shift, FF) | +2.3 ps (shift, FF); +3.7 ps (func, FF) | +1.1 ps (shift, FF); +3.7 ps (func, FF) |
| Line in, line out | <= 540 and 405 cycles | 540 and 405 (bench on the RTL) | 540 and 405 | 540 and 405 |
| Scan-read latency | 5 cycles for all 16 banks | 5 edges for every bank at SS and FF, routed netlist with SDF | 5 edges for every bank at SS and FF, routed netlist with SDF | 5 edges for every bank at SS and FF, routed netlist with SDF |
| Size | about 50,000 cells after scan (an estimate; see specification section 1) | 24,934 synthesized; 28,132 placed | 25,307 synthesized; 28,339 placed | 25,307 synthesized; 28,339 placed, with 475 spares and 88 tie cells |
| Outline | about 4:1, die at most 33,850 um2 | 3.97:1, core 355.806 x 89.640 um, die 33,837 um2 | the same (frozen) | the same (frozen) |
| Starting utilization | 54% | 54.00% | the same (frozen) | the same (frozen); 56.04% of the core placed, against 55.84% in 1.1 (sign-off figure) |
| SLVT share | <= 32% of cells | 8.0% | 8.2% | 8.0% |
| Static IR drop | <= 3% per rail, bumps on a 50 um pitch | VDD 1.56%, VSS 1.83% | 1.83% on the worse rail (VSS) | 1.83% on the worse rail (VSS) |
| Power at full rate, by part | about 97 mW planned | 65.1 mW (R19 database, integration notes 10.3) | 65.1 mW (R25's database, integration notes 10.3; R26's database is the same) | not measured again; the spares leak 176 nW at TT |
| Slew, capacitance | within the kit's limits | passes, worst 0.287 ns | passes, worst 0.275 ns at TT | passes, worst 0.285 ns at TT |
| Clock slew at registers, TT | <= 60 ps | 41.6 ps | 42.7 ps | 42.8 ps |
| Port-register skew, `clk` port registers (sign-off item `port_skew/func/SS/clk`: largest offset of a port register's clock latency from the mean of all `clk` registers) | <= 47.1 ps | 24.8 ps, 0 of 230 over | 25.2 ps, 0 of 230 over | 25.4 ps, 0 of 230 over |
| Port-register skew, `pclk` port registers (the sign-off figure `port_skew`, the largest item, which is `pclk`'s) | <= 500 ps | 40.4 ps | 40.9 ps | 41.0 ps |
| clk register skew and insertion, own clock report | <= 94 ps and 470 ps at SS | 57.9 ps, 340.5 to 398.3 ps | 58.7 ps, 341.1 to 399.8 ps | 59.9 ps, 341.2 to 401.1 ps |
| Clock tree slew, own clock report | <= 60 ps at every tree pin | 50.8 ps worst at SS | 51.7 ps worst (`clk`, SS) | 51.7 ps worst (`clk`, SS) |
| DRC, LVS | clean | pass | pass | pass |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | pass | pass: 30 of 30 and 19 of 20; 100% lines, 99.4% branches | pass, as for 1.1 |

The power by part is the specification's fixed estimates for the 22 macros (57 mW) and the logic and clock network from `report_power` at TT on the workload's activity. The `signoff` power figure (130.9 mW for R20) also counts the placeholder energies of the SRAM views (65.7 mW), which carry no real power (integration notes 10.4). The static drop was judged at that higher figure, so the drop result stands.

The figures of the two ECOs are given below, from the sign-off command's `goals` figures and the flow's logs. Release 1.1 is the functional ECO on release 1.0, release 1.2 the spare cells on release 1.1.

| ECO figure | R26, release 1.1 |
|---|---|
| Registers changed, added, removed | 2, 21, 0 (functional patch of the two synthesized netlists) |
| Cells added, removed, moved | 213 added (207 of the patch, 6 of the repair), 6 removed, 0 moved |
| Nets routed again | 624 with a changed wire (the routes named 645: 333 whose pins changed, 182 kept nets over new cells, 7 in a violation, the nets of the spacing rounds, 21 of the repair's route, with overlaps) |
| Clock nets routed again | leaves that the new registers joined, and one `pclk` net that a spacing round took up |
| Run time | 55 min from the ECO's synthesis to its GDS, against 1 h 47 min to GDS for the whole flow of release 1.0 in the same run; the ECO shared the machine with release 1.0's sign-off |

| ECO figure | R28, release 1.2 (trial) |
|---|---|
| Spares, tie cells, groups | 475 spares of ten types and 88 tie cells in 39 groups; every logic cell within 24.1 um of a whole group (rule 25 um) |
| Cells added, removed, resized, moved | 563 added, 0, 0, 0 |
| Nets routed again | 224 named by the route, 219 with a changed wire: 88 tie nets, 46 held nets under spare flops, 14 in a violation of the first attempt, the nets of the spacing rounds |
| Clock nets routed again | none |
| Run time | 2 min to place, 58 min to route, 1 min to the final database and GDS |

## Status

Closed for release 1.0 (runs R19 and R20) and for release 1.1 (runs R25 and R26): every target of the specification.

Release 1.2 is open. Its trial R28 passed every own check and the sign-off command's checks on its database, but it has had no release run, a `make signoff` from a clean checkout into an empty build folder, so it is not signed off. One target stands in `signoff/pending`: the route should take up only the tie nets, and it takes up 136 held nets as well. The spare flops need sites free of held M2 wiring, and in the central channel none lies within 20 um of a group, while the 25 um rule needs a flop there; three placements missed it (runs R27 and R28). The nets taken up were kept off the paths within 100 ps of setup and 30 ps of hold, and R28's setup and hold stay within 0.4 and 1.2 ps of release 1.1's.

The views of release 1.2 are the hand-off views: `make views` writes them from its database, and every views check passed on those of run R28 once the pin tables were taken from them (integration notes 11.2). Pins, order, places and budgets are those of release 1.0, and the table headings differ only in the `clk` reference edges (func 355.9 ps at SS, against 354.9 in release 1.1 and 354.0 in release 1.0).

Exit criterion 3 stays open: the source-driver and frame-memory owners must accept the views, which cannot happen inside this repository.

RTL freeze: the RTL of release 1.0 is frozen at commit `ba5fe92` and is in the locked files. Release 1.1 changes it only through `eco/pol_inv/rtl.patch`, which `make` applies to a copy. Release 1.2 changes no function.

## Tools

The project needs, on the PATH: `signoff` (the sign-off command; only its SIGNOFF PASS is a sign-off), Yosys with `read_slang` and `yosys-abc`, SBY, OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout (and `$PYTHON_EXE` with its module), Python 3 and GNU make, and the ORFS ASAP7 platform in `$FLOW_HOME`. The project's own checks (scan flush, four-state reset, bank latency, clock report, SLVT share, floorplan check) run from `make signoff`; none of them repeats a check that `signoff` makes.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model and lane tests, the four-state reset simulation, the scan mutant's equivalence proof, the same tests and the release 1.0 bench on the patched sources of release 1.1, `signoff run --only lock,design,bench,mutants,coverage` for the three releases, the flow through placement with the floorplan check, and `signoff run --early` on the placed database.

The whole flow, the hand-off views and sign-off:

    make signoff          # releases 1.0, 1.1 and 1.2 in turn, signoff and own checks on each, views of 1.2
    make signoff-1.0      # release 1.0 alone, with its own checks
    make signoff-1.1      # releases 1.0 and 1.1, with their own checks
    make views            # views of release 1.2: GDS, abstract LEF, Liberty at SS/TT/FF, netlist, SPEF, SDC, pin order
    make spares-table     # doc/spare_table.rst from the release 1.2 database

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
