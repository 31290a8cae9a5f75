# Outcrop-SCH

Outcrop-SCH is the shelf-and-queue micro-op scheduler of one out-of-order
core: four micro-ops a cycle in from rename, an in-order shelf of 128 and an
out-of-order queue of 25 with a one-cycle wakeup-select loop, and four issue
ports fed from sixteen payload macros. It is one flat ASAP7 block,
`outcrop_sch`, at 937.5 MHz with 20 `fakeregfile_32x46` macros.

![Routed layout](runs/layout.png)

The picture is the routed block of run ms (commit 47b4677, the last run that
reached GDS), drawn by `make layout-picture` of commit c71d391 from its final
DEF: the die and core outlines, the twenty macros outlined and labelled
(payload port and bank along the south edge, shelf tag banks at the
north-east), and every standard cell coloured by its unit, by the unit in its
instance name or else by the unit of the nets and cells that it connects to,
since synthesis flattens the design and most logic cells have generated names.
Signal routing on M2 to M7 shows faintly below; M8, M9 and the power grid are
left out. Run ms's padded placement spread the queue over the whole south half.

## Status

Not signed off: timing is open, and no run of the present flow has reached
GDS. The last run that reached GDS and went through the whole sign-off is
still run ms (commit 47b4677, `make signoff`, 3 h 13 min 38 s;
`runs/r07_full_route.rst`): routing, DRC, LVS and static IR drop pass with 21
other checks; setup (-859.2 ps at SS), hold (-207.8 ps at SS), clock slew and
port skew, and signal slew are open and listed in `signoff/pending`, and the
figures in the targets table below are run ms's unless a row names another
run. `runs/signoff.csv` is run ms's record.

Since run ms the flow places each macro's clock gates beside its clock pin and
the other gates at their sinks' centres, pads cells in detailed placement
only, repairs setup after the tree and at global route, and routes globally
with resistance awareness (commit 6302efc, `runs/r08_clock_gates.rst`). The
scan chains are stitched by location within pieces of each clock branch, with
each chain's scan pins at its band's height (`runs/r09_scan_stitch.rst`), and
hold repair, and it alone, may use the delay cells `HB1xp67` to `HB4xp67`
(`flow/hold_cells.tcl`).
The ECO stage swaps threshold voltages on the routed database and now keeps
every wire through the swaps (commit abf62a4; the earlier version destroyed
2,964 nets' wires on a copy of run ms); a round with buffers and an
incremental route is written (`ECO_REPAIR=1`, `runs/r10_eco.rst`) but its
detailed route has not yet run.

On the same RTL and outline, run b1 (commit 0944e08, which widened the shelf
tag channels from 15 to 20 um) reached -27.9 ps setup at global route after
repair, with hold met there and no overflow, from a fresh synthesis
(`runs/r12_shelf_channel.rst`). Run a1, the same flow with 15 um channels,
reached -25.1 ps. Runs s1 and n1 of the earlier flows reached -118.6 and
-61.9 ps at that point (run ms: -659.9 ps). Run b1's detailed route left
37,146, 11,076 and 10,636 markers after its first three rounds, where run f1,
on run s1's global route, left 52,759, 21,599 and 22,352 and then did not
converge in 4 h 13 min (`runs/r11_route_f1.rst`).
Run b1's detailed route was stopped in its fourth round in the session before.
From the same global-route database it ran again on 14 threads and came down
to 1,225 markers after round 3, 105 after round 10 (every one in a 5 by 6.4 um
box of the select's port tag multiplexers, 91 `OA22x2` cells at 30 pins per
um2) and 1 after round 19, after about 7 hours (`runs/r13_route_b1.rst`). It
had not ended when this commit was made, and the flow writes no database
before the router ends, so there is still no routed database of the present
flow and no sign-off figure from it.

A run from synthesis to a routed database takes over six hours on this
machine: about 3 h 35 min from synthesis to global route on 7 threads (setup
repair alone took 110 minutes of it in run b1), and at least 3 h of detailed
route. Runs a1 and b1 both started from synthesis, since the build cache of
the earlier runs was lost with a machine restart.

Open, with their causes in the run records and `signoff/pending`: a detailed
route that ends in the run time (run b1's second route reached one marker
after about 7 hours; its last markers sat among the select's tag
multiplexers); the tree's depth (about 530 ps of
insertion, whose derate costs the loop about 53 ps where free launch meets
gated capture); the setup repair's run time, which `-max_iterations` does not
bound; the buses' bit order on their edges (tried: 1.6% more wire and 13.5 ps
less setup before placed repair, so left out); and the detailed route of the
ECO's repair round.

A clean clone of commit 0731211 passed CI in 2,605 s (43 minutes) beside
run b1's detailed route, then mostly one busy thread (`runs/r13_route_b1.rst`).
CI (`.ci/run`, which calls `make ci`) took 730 s (12.2 minutes) in a clean
clone of commit 6d5ffdd on this machine with an empty HOME, beside a run on 5
threads, against the 20-minute aim. On commit 36cf82a it passed in 2,893 s
(48 minutes), beside run b1's global route and then its detailed route on 12
of the 15 cores, so that figure measures the shared machine more than CI.
Global placement and synthesis are the longest steps, and the clock-gate
enable check runs beside the placement.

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
| bench, coverage, mutants | pass; 90% lines and branches; 26/30 and 14/20 | pass; 100% lines and branches; 30/30 and 18/20. The two control survivors (the reach terms of one window slot's and one queue entry's clock-gate enable stuck at 1) change no port or read; `make gate-enable` holds all 103 gate enables to the plan's gate table and fails on both, outside sign-off, whose testbench may not look inside the design | signoff `--only lock,design,bench,coverage,mutants`, commit 9938d80; signoff `--only mutants` and `make gate-enable`, commit 112e9eb | met |
| reset tests | each reset alone, in mid-traffic, and an access in the first cycle after it, at every port | `+test=reset`: seven resets; rename (group held on the bus through the reset), issue, flush and commit covered; load hits driven alone, in mid-traffic and in the first cycle after reset, where no port can show them (table *Reset tests* in `doc/plan.rst`) | signoff `--only lock,design,bench,mutants,coverage`, commit f733d90 | met |
| four-state reset | no control output unknown | pass (0 unknown outputs) | `scripts/reset_sim.sh`, commit 9a455a2 | met |
| clock | 937.5 MHz at SS with 5% OCV and 32 ps | setup -859.2 ps at SS (-215.1 ps after the tree from placement estimates, -116.9 ps placed); hold -207.8 ps at SS, at the payload macros' write data. Run s1 (flow 6302efc): +0.3 ps placed, -44.1 ps after the tree, -30.6 ps at global route after repair, hold met at global route; its detailed route (run f1) did not converge. Run n1 (scan stitch by location): -50.4 ps after the tree, -32.0 ps at global route, hold met there. Run b1 (20 um shelf channels): +0.3 ps placed, -45.5 ps after the tree, -27.9 ps at global route after its last incremental route, hold met there; its detailed route had not finished at this commit | signoff slack, ms (`runs/r07_full_route.rst`); s1, f1, n1 and b1 from their flow logs (`runs/r08_clock_gates.rst`, `runs/r11_route_f1.rst`, `runs/r12_shelf_channel.rst`) | open |
| logic cells | about 50,000 | 49,207 logic cells at `QUEUE_DEPTH` 25 (57,087 cells in all at 9a455a2) | freeze-c446487 synthesis | met |
| outline | 1.6:1 at 48%, fixed at freeze | core 176.364 x 110.160 um (1.601:1), 48.03% at freeze, 48.09% at 9a455a2 | `make check-floorplan`, freeze-c446487 and vC | met, frozen |
| pin sides | rename north, issue and load hits south, flush and commit west | every pin group on its edge | `make check-floorplan`, ms | met |
| scan | eight chains within 10%, shift through every chain | 8 chains of 492 or 493 flops; the shift simulation passes on the final netlist (run ms, stitched by clock branch). Stitched by location since commit e7bee20: on the placed run h6, 13.3 mm of scan hops (31.0 on run s1), none over 50 um, and the shift simulation passes on its placed netlist | `make check-floorplan`, `make scan-sim`, ms; `make scan-hops`, h6 (`runs/r09_scan_stitch.rst`) | met |
| SLVT share | at most 32% of cells | 13.9% of 63,960 cells in the final netlist (21.6% after synthesis) | `make check-shares`, ms | met |
| clock-gated flops | at least 90% | 91.3% (3,598 of 3,941) in the final netlist | `make check-shares`, ms | met |
| idle power | at most 15% of full load | 5.2% of standard-cell power (1.393 against 26.563 mW at TT, `+test=idle` against `+test=sustained`), final netlist with extracted parasitics; the shelf-only window of `+test=full`, which the sustained run lacks, 6.727 mW | `make idle-power` of commit 0cb9cdb, ms | met |
| select-to-port slack per bank | every bank at least 0 | address 328.5 to 582.1 ps, data 483.7 to 736.9 ps, every bank (table of the sixteen in `doc/integration.rst`); least slack port 1 bank 0, address path 328.5 ps from its IS2 register 99.1 um away; every net on the 32 measured paths has parasitics (the 392 drivers without them drive no load) | `make bank-slack` of commit 78348ae, ms | met |
| clock budgets (own, `doc/plan.rst`, Clock budgets) | loop groups within 60 ps, each branch within 20 ps of the free branch | loop groups 117.3 ps apart at SS; 77 groups miss at SS, 67 at FF | `make clock-skew` of commit a4f12f9, ms | open |
| hand-off views | GDS, LEF, Liberty and SPEF at three corners, netlist, SDC and context SDC by mode | all built in 11 minutes; the abstract's 743 pins pass the pin-order check | `make views` of commit d22b441, ms | met |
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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | flow stages into `build/flow`, to GDS; `make eco` swaps threshold voltages on the routed database before fill, and with `ECO_REPAIR=1` adds a round of buffers and sizing with its incremental route (not yet seen to finish, `runs/r10_eco.rst`) |
| `make views` | hand-off views from the final database: GDS, LEF, Liberty and SPEF at three corners, netlist, SDC and context SDC by mode, and the abstract's pin-order check |
| `make signoff` | rebuilds from an empty work folder to GDS, then runs `signoff`, the reset simulation, the views and the checks below |
| `make scan-sim`, `make idle-power`, `make bank-slack`, `make clock-skew`, `make check-shares` | the project's own target checks on the final database |
| `make scan-hops` | each scan chain traced from port to port, its hop lengths and clock-branch changes against a slew budget |
| `make congestion` | global-route overflow of the placed database by layer and 10 um square, before congestion repair |
| `make check-floorplan` | the floorplan and scan target check on the placed database |
| `python3 model/gen_cases.py` | rewrites the case files from the reference model |
| `scripts/reset_sim.sh` | four-state reset simulation in Icarus |
| `signoff run signoff/outcrop_sch.toml --only design,bench` | the testbench on the RTL |
