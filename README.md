# tcon_pixel

`tcon_pixel` is the pixel path of the timing controller in a phone LCD driver for 1080 x 2460 panels at up to 144 Hz. It takes DSI video-mode payload, overdrives each pixel against the previous frame (kept outside the block in a compressed frame memory through a fixed 3:1 code), stores ten lines in a ring of sixteen SRAM banks and sends each line to the source drivers with line-inversion polarity. It is one flat ASAP7 block at 1.0625 GHz (941 ps at SS), with two pixel lanes and 22 SRAM macros, laid out as a 3.97:1 strip between the source drivers (top) and the frame memory (bottom).

![Routed layout of release 1.2, run R31, with the spare groups marked](runs/tcon_pixel_1_2_route.png)

Release 1.1 adds the polarity-sense field `POL_INV` (`CTRL[2]`) as a functional ECO on the release 1.0 database (`eco/`, specification section 17). Release 1.2 adds spare cells in groups, with their tie cells, to the base layers of release 1.1, so that a later fix can be made in the metal layers alone (`eco/place_spares.tcl`, specification section 18).

The constraints of both modes derate the setup and hold times of the SRAM macros by 10%, beside their delays, as specification section 9 requires. Up to commit `ecbb0cb` they derated the delays alone, so releases 1.0 (run R20) and 1.1 (run R26) and the trial R28 of release 1.2 were timed against the typical views' 50 ps and are not signed off against the specification as it stands. Their records remain in `runs/`.

Run R32, a `make signoff` of `cfc6599` from a clean checkout into an empty build folder, gave **SIGNOFF PASS** for releases 1.0, 1.1 and 1.2, and every own check and every views check passed (`runs/R32_clean_release_run.rst`). Its databases are byte for byte those of run R31 (`runs/R31_release_run_clock_trunk.rst`), which brought in the last flow changes: the repair stage after the detailed route repairs setup to a 20 ps margin and keeps the clock trunk's route on M4 to M7 (`flow/clock_guides.tcl`), and the spare placement takes, among places of equal cover, the one nearest the logic.

## Targets and results

The table gives each target of the specification against the measured figure of run R32 for each release, which equals run R31's. Run records are in `runs/`.

| Target | Specification | R32, release 1.0 | R32, release 1.1 | R32, release 1.2 |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed (frozen check and ECO goals included) | SIGNOFF PASS, 29 passed (frozen check, ECO goals and record included) |
| Function of the layout | equivalent to the RTL (1.1: to the patched RTL) | passes; gate simulation passes | passes; gate simulation passes | passes; gate simulation passes |
| Setup at SS, func | slack >= 0 at 941 ps, 30 ps uncertainty, 5% OCV, SRAM setup time 55 ps | +19.4 ps | +18.2 ps | +7.6 ps (reset fan-out to a clock gate enable) |
| Hold at SS, TT and FF, func and shift | slack >= 0, 8 ps uncertainty, SRAM hold time 55 ps | +4.6 ps (FF, both modes, `wd_in[33]` of a ring bank) | +4.6 ps (the same pin) | +4.7 ps (the same pin) |
| SRAM setup and hold times in the constraints | 10% over the views' 50 ps | 55 ps, `sram-check-time` passes in both modes | the same constraints | the same constraints |
| Line in, line out | <= 540 and 405 cycles | 540 and 405 | 540 and 405 | 540 and 405 |
| Scan-read latency | 5 cycles for all 16 banks | 5 edges for every bank at SS and FF, routed netlist with SDF | the same | the same |
| Size | about 50,000 cells after scan (an estimate; see specification section 1) | 24,934 synthesized; 28,216 placed | 25,307 synthesized; 28,423 placed | 25,307 synthesized; 28,924 placed, 426 spares and 75 tie cells among them |
| ECO size | bounds from runs R31 and R32: 1.1 at most 213 cells added, 6 removed, 0 moved, 619 nets routed again; 1.2 at most 501 spare and tie cells added, none removed, resized or moved, 184 nets routed again | | 213, 6, 0 and 619 | 501 cells added, 0 removed, resized or moved, 184 nets routed again |
| Outline | about 4:1, die at most 33,850 um2 | 3.97:1, core 355.806 x 89.640 um, die 33,837 um2 | the same | the same |
| Starting utilization | 54% | 54.00% | the same | the same (56.02% of the core with every placed cell) |
| SLVT share | <= 32% of cells | 8.0% | 8.1% | 8.0% |
| Static IR drop | <= 3% per rail, bumps on a 50 um pitch | VDD 1.56%, VSS 1.83% | VDD 1.56%, VSS 1.83% | VDD 1.56%, VSS 1.83% |
| Slew, capacitance | within the kit's limits | passes, worst 0.287 ns at FF | passes, worst 0.287 ns at FF | passes, worst 0.286 ns at FF |
| Clock slew at registers, TT | <= 60 ps | 38.4 ps | 38.8 ps | 38.6 ps |
| Port-register skew, `clk` port registers (sign-off item `port_skew/func/SS/clk`) | <= 47.1 ps | 24.9 ps, 0 of 230 over | 25.0 ps, 0 of 230 over | 25.0 ps, 0 of 230 over |
| Port-register skew, `pclk` port registers | <= 500 ps | 40.5 ps | 41.0 ps | 40.9 ps |
| `clk` register skew and insertion, own clock report | <= 94 ps and 470 ps at SS | 58.6 ps, 349.9 to 408.5 ps | 59.0 ps, 352.2 to 411.2 ps | 59.3 ps, 352.2 to 411.5 ps |
| `pclk` register skew, own clock report | <= 100 ps at SS | 97.0 ps | 98.7 ps | 98.5 ps |
| Clock tree slew, own clock report | <= 60 ps at every tree pin, SS, TT and FF | 55.6 ps | 57.1 ps | 56.8 ps |
| DRC, LVS | clean | pass | pass | pass |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 30 of 30 and 19 of 20 caught; 100% lines, 99.4% branches | the same | the same |

The `signoff` power figure (130.9 mW) counts the placeholder energies of the SRAM views, which carry no real power (integration notes 10.4); power by part was not measured again. The port-register skew counts the registers at the ports; the own clock report counts every register of the clock.

## Status

Releases 1.0 and 1.1 are signed off: run R32 gave SIGNOFF PASS for each from a clean checkout, and the project's own checks passed on each database. Release 1.2 gave SIGNOFF PASS in the same run and passed every own check, but one of its targets stands in `signoff/pending` (below). The run was interrupted once and resumed from its stamps, and its clone was moved forward twice by files that no stamped stage reads. Its record lists them.

Release 1.2 loses 10.6 ps of setup against release 1.1 (+18.2 to +7.6 ps), because its route took up `net2340`, the reset fan-out net on the worst path of release 1.2, in an attempt that cleared a violation against it. The placement keeps spare flops off nets near a timing limit, but the route's take-up of held nets in a violation does not, so the specification's aim that release 1.2 keeps the timing of release 1.1 within what the tie wires explain is not met (specification 18.6).

One target stands in `signoff/pending`: the route of release 1.2 should take up only the tie nets. In runs R31 and R32 it routed 184 nets again, the 75 tie nets and 109 held nets (40 under spare flops, the others in route violations and spacing rounds), because the spare flops need sites free of held M2 wiring and three placements missed that (runs R27 and R28).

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
