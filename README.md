# Outcrop-SCH

Outcrop-SCH is the shelf-and-queue micro-op scheduler of one out-of-order
core: four micro-ops a cycle in from rename, an in-order shelf of 128 and an
out-of-order queue of 25 with a one-cycle wakeup-select loop, and four issue
ports fed from sixteen payload macros. It is one flat ASAP7 block,
`outcrop_sch`, at 937.5 MHz with 20 `fakeregfile_32x46` macros.

![Routed layout](runs/layout.png)

The picture is the routed block of run ms (commit 47b4677, `make layout-picture`
on its final DEF, without the M8 and M9 straps, which cover two thirds of the
block): payload macros along the south edge, shelf tag banks at the north-east,
the cells spread over the whole core.

## Status

Not signed off: timing is open. `make signoff` ran once from a clean worktree
of commit 47b4677 on this machine (run ms, `NUM_CORES=10`, 3 h 13 min 38 s,
2 h 12 min of it in detailed routing, with side runs sharing the machine for
part of the time): synthesis to GDS with a detailed route that converged to no
violation, the whole `signoff run signoff/outcrop_sch.toml` in both modes
(`func`, `shift`) at every corner, the reset simulation, the hand-off views and
the project's own checks, which all pass. Routing (0 violations, opens or
shorts), DRC (0 markers on the 46 of 228 windows the deck ran), LVS (0 shorts
or opens) and static IR drop (VDD 1.62%, VSS 2.73%, at most 3%) now pass, with
21 other checks. Setup (-859.2 ps at SS), hold (-207.8 ps at SS), clock slew
and port skew, and signal slew fail and are listed in `signoff/pending` with
their figures and causes: the padding in global placement, which halved the
router's violations in its first rounds, also spread the wakeup-select loop and
each gate's flops, and each payload macro's write gate drives the macro's clock
pin over a long wire. Side runs pX and pM separate the causes
(`runs/r07_full_route.rst`). The sign-off verdict inside `make signoff` was
FAIL, since its pending list was still the one written for the previous run
and `record` compared with that run's figures; with this commit's pending list,
`signoff run --record` on the same files gave `SIGNOFF OPEN` (25 passed; open:
slack, clocks, electrical) and wrote `runs/signoff.csv`.
CI (`.ci/run`, which calls `make ci`) took 25 minutes 8 seconds in a clean
clone of commit 52b7da4 on this machine with an empty HOME, over the 20-minute
aim: global placement now takes 14 minutes, since the padded placement leaves
2,071 endpoints for setup repair where the previous flow left about 500
(18 minutes 30 seconds for commit c43dea6).

### RTL freeze

The RTL is frozen at commit `c446487`: `QUEUE_DEPTH` 25, 57,043 cells after
synthesis (49,207 logic cells without buffers and ties, 3,941 flops, 103
clock gates, 20 macros). The outline that 48% starting utilization gives on
the 0.054 x 0.27 um site grid is fixed from here on:

| | width, um | height, um | area, um2 |
|---|---|---|---|
| core | 176.364 | 110.160 | 19,428.26 |
| die (2.16 um margin) | 180.684 | 114.480 | 20,684.70 |

From here an RTL change needs a reason from a report, a review or a failing
test, and the outline does not move. Run `freeze-c446487` in
`runs/runs.rst` placed this RTL at +0.3 ps worst slack with ideal clocks,
every floorplan and scan check passing.

One change has been made since, commit `9a455a2`: the macro write gates open
on the micro-ops that the group holds for their bank, and the macros' write
enable pins keep the exact write, because the exact enables missed the write
gates by up to 143 ps after the first tree (`runs/r05_first_full_pass.rst`).
It has 57,087 cells after synthesis, and the flow keeps the frozen outline
(`FROZEN_CORE_WIDTH` and `FROZEN_CORE_HEIGHT`), which it fills to 48.09%.

### Targets

| target | requirement | measured | run | state |
|---|---|---|---|---|
| sustained issue rate | at least 3.6 | 4.000 (model 4.000) | signoff bench `+test=sustained`, commit 9a455a2 | met |
| bench, coverage, mutants | pass; 90% lines and branches; 26/30 and 14/20 | pass; 100% lines and branches; 29/30 and 18/20 | signoff `--only lock,design,bench,coverage,mutants`, commit 9a455a2 | met |
| four-state reset | no control output unknown | pass (0 unknown outputs) | `scripts/reset_sim.sh`, commit 9a455a2 | met |
| clock | 937.5 MHz at SS with 5% OCV and 32 ps | setup -859.2 ps at SS (-215.1 ps after the tree from placement estimates, -116.9 ps placed); hold -207.8 ps at SS, at the payload macros' write data; run vC before it: setup -267.5 ps on a two-round route | signoff slack, ms (`runs/r07_full_route.rst`) | open |
| logic cells | about 50,000 | 49,207 logic cells at `QUEUE_DEPTH` 25 (57,087 cells in all at 9a455a2) | freeze-c446487 synthesis | met |
| outline | 1.6:1 at 48%, fixed at freeze | core 176.364 x 110.160 um (1.601:1), 48.03% at freeze, 48.09% at 9a455a2 | `make check-floorplan`, freeze-c446487 and vC | met, frozen |
| pin sides | rename north, issue and load hits south, flush and commit west | every pin group on its edge | `make check-floorplan`, ms | met |
| scan | eight chains within 10%, shift through every chain | 8 chains of 492 or 493 flops, stitched by clock branch; the shift simulation passes on the final netlist | `make check-floorplan`, `make scan-sim`, ms | met |
| SLVT share | at most 32% of cells | 13.9% of 63,960 cells in the final netlist (21.6% after synthesis) | `make check-shares`, ms | met |
| clock-gated flops | at least 90% | 91.3% (3,598 of 3,941) in the final netlist | `make check-shares`, ms | met |
| idle power | at most 15% of full load | 5.2% of standard-cell power (1.393 against 26.563 mW at TT), final netlist with extracted parasitics | `make idle-power`, ms | met |
| select-to-port slack per bank | every bank at least 0 | address 328.5 to 582.6 ps, data 483.7 to 736.9 ps, every bank (392 drivers without parasitics, cause not looked into) | `make bank-slack`, ms | met |
| static IR drop | 3% per rail at 1.5 mW per macro | VSS 2.73% (19.1 mV, payload port 2 bank 0), VDD 1.62% (11.4 mV), from 400 feed points under the 14 bump pads | signoff ir, ms | met |
| routing, antenna, DRC, LVS | clean | detailed route converged to 0 violations in 8 rounds; 0 opens and 0 shorts; 0 DRC markers on the 46 windows the deck ran; LVS trace with 0 shorts and 0 opens; the kit has no antenna rules | signoff routing, drc, lvs, ms | met |
| sign-off | `SIGNOFF PASS` | whole run, both modes: 25 checks pass, routing, drc, lvs and ir among them; slack, clocks and electrical are open | signoff, ms (`runs/r07_full_route.rst`) | open |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model (`sch_model.py`), case generator, macro simulation model |
| `tb/`, `tests/cases/` | self-checking testbench and the generated case files |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration and the project's hooks |
| `scripts/` | the project's own checks |
| `doc/` | plan, interface specification, design review |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | table of runs and run records |

## Tools

The project needs the `signoff` command installed on the machine, which is
the project's sign-off. Only `SIGNOFF PASS` from `signoff run
signoff/outcrop_sch.toml` counts as signed off. It also needs
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 and KLayout's
Python module (`$PYTHON_EXE`) for the layout picture.

## Commands

Make `build/` a link to a scratch folder first if you want the results
outside the checkout.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks, case files against the model, reset simulation, flow through global placement, floorplan check, early sign-off |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | flow stages into `build/flow`, to GDS |
| `make views` | hand-off views from the final database: GDS, LEF, Liberty and SPEF at three corners, netlist, SDC |
| `make signoff` | rebuilds from an empty work folder to GDS, then runs `signoff`, the reset simulation, the views and the checks below |
| `make scan-sim`, `make idle-power`, `make bank-slack`, `make check-shares` | the project's own target checks on the final database |
| `make congestion` | global-route overflow of the placed database by layer and 10 um square, before congestion repair |
| `make check-floorplan` | the floorplan and scan target check on the placed database |
| `python3 model/gen_cases.py` | rewrites the case files from the reference model |
| `scripts/reset_sim.sh` | four-state reset simulation in Icarus |
| `signoff run signoff/outcrop_sch.toml --only design,bench` | the testbench on the RTL |
