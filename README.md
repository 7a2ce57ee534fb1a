# tcon_pixel

`tcon_pixel` is the pixel path of the timing controller in a phone LCD driver for 1080 x 2460 panels at up to 144 Hz. It takes DSI video-mode payload, overdrives each pixel against the previous frame (kept outside the block in a compressed frame memory through a fixed 3:1 code), stores ten lines in a ring of sixteen SRAM banks and sends each line to the source drivers with line-inversion polarity. It is one flat ASAP7 block at 1.0625 GHz (941 ps at SS), with two pixel lanes and 22 SRAM macros, laid out as a 3.97:1 strip between the source drivers (top) and the frame memory (bottom).

![Routed layout of run R19](runs/tcon_pixel_route.png)

![Routed layout of release 1.1, run R25](runs/tcon_pixel_1_1_route.png)

Release 1.0, commit `5a44998`, **passes sign-off**. Run R20, a `make signoff` from a clean checkout of that commit into an empty build folder, gave SIGNOFF PASS (29 checks passed, the `lock` check among them) and every own check passed (`runs/R20_release_run.rst`).

Release 1.1, commit `a6b251f`, adds the polarity-sense field `POL_INV` (`CTRL[2]`) as a functional ECO on the release 1.0 database (`eco/`, specification section 17) and **passes sign-off**. Run R26, a `make signoff` from a clean checkout of that commit into an empty build folder, rebuilt release 1.0 (SIGNOFF PASS, R20's figures), built the ECO on it and gave SIGNOFF PASS for `tcon_pixel-pol_inv` (29 checks passed, `lock` not applicable in a checkout without the locked files). Every own check passed on both databases, and every views check passed (`runs/R26_release_run_1_1.rst`). Its figures equal those of run R25, which first built this ECO and recorded them.

## Targets and results

The table gives each target of the specification against the measured figure and the run that gave it. R26 is the release run of 1.1, which rebuilt release 1.0 with R20's figures. Run records are in `runs/`.

| Target | Specification | R20, release 1.0 (`5a44998`) | R26, release 1.1 (`a6b251f`) |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | PASS (29 passed with `lock`; 28 and `lock` N/A in a checkout without the locked files) | PASS (29 passed, `lock` N/A in a checkout without the locked files) |
| Function of the layout | equivalent to the RTL | passes; gate simulation passes | passes; gate simulation passes |
| Setup at SS, func | slack >= 0 at 941 ps, 30 ps uncertainty, 5% OCV | +43.9 ps | +33.7 ps |
| Hold at SS, TT and FF, func and shift | slack >= 0, 8 ps uncertainty | +1.8 ps (shift, FF) | +2.3 ps (shift, FF); +3.7 ps (func, FF) |
| Line in, line out | <= 540 and 405 cycles | 540 and 405 (bench on the RTL) | 540 and 405 |
| Scan-read latency | 5 cycles for all 16 banks | 5 edges for every bank at SS and FF, routed netlist with SDF | 5 edges for every bank at SS and FF, routed netlist with SDF |
| Size | about 50,000 cells after scan (an estimate; see specification section 1) | 24,934 synthesized; 28,132 placed | 25,307 synthesized; 28,339 placed |
| Outline | about 4:1, die at most 33,850 um2 | 3.97:1, core 355.806 x 89.640 um, die 33,837 um2 | the same (frozen) |
| Starting utilization | 54% | 54.00% | the same (frozen) |
| SLVT share | <= 32% of cells | 8.0% | 8.2% |
| Static IR drop | <= 3% per rail, bumps on a 50 um pitch | VDD 1.56%, VSS 1.83% | 1.83% on the worse rail (VSS) |
| Power at full rate, by part | about 97 mW planned | 65.1 mW (R19 database, integration notes 10.3) | 65.1 mW (R25's database, integration notes 10.3; R26's database is the same) |
| Slew, capacitance | within the kit's limits | passes, worst 0.287 ns | passes |
| Clock slew at registers, TT | <= 60 ps | 41.6 ps | 42.7 ps |
| Port-register skew | <= 47.1 ps | 24.8 ps at SS, 0 of 230 over | 40.9 ps, the sign-off command's `port_skew` figure (40.4 ps for R20) |
| clk register skew and insertion, own clock report | <= 94 ps and 470 ps at SS | 57.9 ps, 340.5 to 398.3 ps | 58.7 ps, 341.1 to 399.8 ps |
| Clock tree slew, own clock report | <= 60 ps at every tree pin | 50.8 ps worst at SS | 51.7 ps worst (`clk`, SS) |
| DRC, LVS | clean | pass | pass |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | pass | pass: 30 of 30 and 19 of 20; 100% lines, 99.4% branches |

The power by part is the specification's fixed estimates for the 22 macros (57 mW) and the logic and clock network from `report_power` at TT on the workload's activity. The `signoff` power figure (130.9 mW for R20) also counts the placeholder energies of the SRAM views (65.7 mW), which carry no real power (integration notes 10.4). The static drop was judged at that higher figure, so the drop result stands.

The ECO's own figures are given below, from the sign-off command's `goals` figures and the flow's logs.

| ECO figure | R26 |
|---|---|
| Registers changed, added, removed | 2, 21, 0 (functional patch of the two synthesized netlists) |
| Cells added, removed, moved | 213 added (207 of the patch, 6 of the repair), 6 removed, 0 moved |
| Nets routed again | 624 with a changed wire (the routes named 645: 333 whose pins changed, 182 kept nets over new cells, 7 in a violation, the nets of the spacing rounds, 21 of the repair's route, with overlaps) |
| Clock nets routed again | leaves that the new registers joined, and one `pclk` net that a spacing round took up |
| Run time | 55 min from the ECO's synthesis to its GDS, against 1 h 47 min to GDS for the whole flow of release 1.0 in the same run; the ECO shared the machine with release 1.0's sign-off |

## Status

Closed for release 1.0 (runs R19 and R20) and for release 1.1 (runs R25 and R26): every target of the specification, and `signoff/pending` is empty. The views of release 1.1 are written from the ECO's database, and the committed pin tables are those of its views. Pins, order, places and budgets are those of release 1.0, and the headings differ only in the `clk` reference edge of the func budgets (354.9 ps at SS against 354.0 in release 1.0).

Exit criterion 3 stays open: the source-driver and frame-memory owners must accept the views, which cannot happen inside this repository.

RTL freeze: the RTL of release 1.0 is frozen at commit `ba5fe92` and is in the locked files. Release 1.1 changes it only through `eco/pol_inv/rtl.patch`, which `make` applies to a copy.

## Tools

The project needs, on the PATH: `signoff` (the sign-off command; only its SIGNOFF PASS is a sign-off), Yosys with `read_slang` and `yosys-abc`, SBY, OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout (and `$PYTHON_EXE` with its module), Python 3 and GNU make, and the ORFS ASAP7 platform in `$FLOW_HOME`. The project's own checks (scan flush, four-state reset, bank latency, clock report, SLVT share, floorplan check) run from `make signoff`; none of them repeats a check that `signoff` makes.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model and lane tests, the four-state reset simulation, the scan mutant's equivalence proof, the same tests and the release 1.0 bench on the patched sources of release 1.1, `signoff run --only lock,design,bench,mutants,coverage` for both releases, the flow through placement with the floorplan check, and `signoff run --early` on the placed database.

The whole flow, the hand-off views and sign-off:

    make signoff          # release 1.0 to GDS, release 1.1 as its ECO, signoff and own checks on both, views
    make views            # views of release 1.1: GDS, abstract LEF, Liberty at SS/TT/FF, netlist, SPEF, SDC, pin order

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
| `eco/` | ECO scripts, and the patches of release 1.1 in `eco/pol_inv` |
| `signoff/` | sign-off configurations of both releases, locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
