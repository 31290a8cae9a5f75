# Outcrop-SCH

Outcrop-SCH is the shelf-and-queue micro-op scheduler of one out-of-order
core: four micro-ops a cycle in from rename, an in-order shelf of 128 and an
out-of-order queue of 25 with a one-cycle wakeup-select loop, and four issue
ports fed from sixteen payload macros. It is one flat ASAP7 block,
`outcrop_sch`, at 937.5 MHz with 20 `fakeregfile_32x46` macros.

![Routed layout](runs/layout.png)

The picture is the final database of run d2n (flow of commit a428752, the
first clean detailed route since run ms; `runs/r15_gate_split.rst`), drawn by
`make layout-picture` from its final DEF: the die and core outlines, the
twenty macros outlined and labelled (payload port and bank along the south
edge, shelf tag banks at the north-east), and every standard cell coloured by
its unit, by the unit in its instance name or else by the unit of the nets and
cells that it connects to, since synthesis flattens the design and most logic
cells have generated names. Signal routing on M2 to M7 shows faintly below;
M8, M9 and the power grid are left out.

## Status

Not signed off. Run d2n (flow of commit a428752) reached a detailed route
with no marker in 34 minutes, the first clean route since run ms, and its
`signoff run --record` (the record in `runs/signoff.csv`) passed 22 checks
and every item of clocks, with hold met at every corner. Open are setup
(-50.4 ps at SS), signal slew on 56 pins at SS, and routing, DRC and LVS,
which fail on patch wires that the ECO's extraction dropped from the routed
database (`signoff/pending`). The same route taken to GDS without the ECO
(run d2p) passes every item of routing, DRC and LVS. The ECO extracts in a
session of its own from commit a2748ca, which no run with the ECO has used
yet. Its verdict was `SIGNOFF FAIL` only because the pending row for
clocks no longer had a miss to hold; that row is removed.

Since run ms the flow places each macro's clock gates beside its clock pin and
the other gates at their sinks' centres, pads cells in detailed placement
only, repairs setup after the tree and at global route, routes globally with
resistance awareness (commit 6302efc, `runs/r08_clock_gates.rst`), stitches
the scan chains by location within pieces of each clock branch with each
chain's scan pins at its band's height (`runs/r09_scan_stitch.rst`), lets hold
repair alone use the delay cells `HB1xp67` to `HB4xp67`
(`flow/hold_cells.tcl`), and widens the shelf tag channels to 20 um
(`runs/r12_shelf_channel.rst`). The ECO stage swaps threshold voltages on the
routed database and keeps every wire through the swaps; a round with buffers
and sizing and its incremental route is written (`ECO_REPAIR=1`,
`runs/r10_eco.rst`) but its detailed route has not yet run.

Commit 79dc1ff adds three sites of padding on each side of the select's 631
port multiplexers in every legalization (`flow/select_padding.tcl`), where
run b1's router left its last markers (`runs/r13_route_b1.rst`). Run c1 took
that flow from synthesis on 14 threads (`runs/r14_select_padding.rst`): setup
+0.3 ps placed, -39.3 ps after the tree and -27.6 ps at global route (run b1:
-27.9 ps), hold met at global route with its 15 ps margin, no overflow, in
1 h 24 min from synthesis. Its detailed route was stopped after round 5 by a
command-line setting
(`DETAILED_ROUTE_END_ITERATION=5`, not part of the flow), with 402 markers, so
that it could be measured in the session: 1 h 33 min for rounds 0 to 5, which
left more markers than run b1's route after each round from the second, at the
same square of the queue and select as before. After the ECO's threshold-voltage
swaps the sign-off run on that database (`signoff run`, without `--record`)
gave setup -59.8 ps at SS (855 endpoints), hold met at every corner (+7.1 ps),
port skew 41.7 ps at SS (passes), clock slew 84.4 ps at TT on 3 pins, 104 pins
over the signal slew limit, static IR drop 1.63% and 2.71%, and power
81.8 mW; routing, DRC and LVS fail on the unconverged route. Its verdict was
`SIGNOFF FAIL`, and `runs/signoff.csv` was not rewritten from it.

Commits 2a59856, c4d24eb and 5f23890 change the flow at the cause that run c1's
markers pointed to and at the tree's skew (`runs/r15_gate_split.rst`). Each
queue entry's clock gate sat between register groups up to 76 um apart, and the
25 entry clocks' double-spaced roots crossed the loop's square, so every
register gate whose sinks spread wider than 60 um is now split by location
into copies on the same enable (42 gates, 51 copies). The tree stage then
stitches the scan chains again by the tree's leaf clusters and delays the
gated branches that the tree leaves early against the free flops (up to
63 ps) with 77 buffers. Run d1 (the split alone) reached -57.5 ps at global
route, and its detailed route left 667 markers after round 5, 504 of them in
the square at x 120 to 130 um, y 40 to 60 um, where the split entry gates'
eastern copies and their double-spaced roots now sit. Run d2 (all three
changes, from run d1's placement) reached -38.2 ps after the tree and
-26.2 ps at global route (run c1: -39.3 and -27.6 ps), with 1,377 hold cells
(run c1: 1,597), no overflow and 774,593 um of wire. Run d1nd took the tree's double-spacing rule off the clock nets of run d1's
global route: 352 markers after round 3 against 1,433, in 31 minutes against
90, with the markers spread over the die. Commit a428752 takes the rule off
before every detailed route (`flow/detail_route.tcl`), and run d2n routed run
d2's global route with it to no marker after round 11 (31,503, 8,541, 8,788,
520, 48 and then 20 to 0), in 33 min 48 s on 14 threads with 27.5 GB at the
most. The ECO's swaps took it from -88.1 to -50.4 ps. On run d2n's final
database the project's clock-skew check finds the loop's groups 33.5 ps apart
at SS (budget 60, run c1 78.7) and 19 branches off their budget, 16 of them
macro gates' single pins 22 to 28 ps early (run c1: 69).

CI (`.ci/run`, which calls `make ci`) passed in 912 s (15.2 minutes) in a
clean clone of commit a2748ca with an empty HOME, beside a detailed route on
14 threads, and in 1,154 s (19.2 minutes) on commit faf0548 beside another. It passed in 1,036 s (17.3 minutes) in a clean clone of commit
a602dfe on an otherwise idle machine.
It passed in 1,083 s (18.1 minutes) in a clean clone of commit c62d082 with an empty HOME, beside run c1's tree stage
(one busy thread): synthesis 309 s, floorplan 46 s, global placement 570 s on
8 threads, early sign-off 56 s, with the function checks in the background.
The 2,605 and 2,178 s of the two CI runs before it shared the machine with a
detailed route on 12 to 14 threads.

Open, with their causes in the run records and `signoff/pending`: setup
(-50.4 ps at SS; the route costs about 62 ps on the worst path against global
route, not yet read net by net); signal slew on 56 pins at SS, at the enable
nets that the split clock gates' copies share, with no repair after the route;
routing, DRC and LVS on the ECO's dropped patch wires (run d2p, without the
ECO, passes them; the fix in commit a2748ca has not run with the ECO); the own clock
budgets of the macro gates' branches; about 1,400 hold cells, 770
of them on the rename bus; the buses' bit order on their edges (tried: 1.6%
more wire and 13.5 ps less setup before placed repair, so left out); and the
detailed route of the ECO's repair round, which also still extracts before it
writes. The bank table of the floorplan note in `doc/integration.rst` still
rests on run ms. Release 1.0 has not been made: it waits for a `make signoff`
run with routing, DRC and LVS clean.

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

Run d2n's figures come from the flow of commit a428752 on the RTL of commit
9a455a2, from run d1's synthesis and pin placement (flow files unchanged
since commit 79dc1ff up to that stage); the checks of its final database ran
on the files of the same commit. Rows without a run d2n figure give the run
they name.

| target | requirement | measured | run | state |
|---|---|---|---|---|
| sustained issue rate | at least 3.6 | 4.000 (model 4.000) | signoff bench `+test=sustained`, commit 9a455a2 | met |
| bench, coverage, mutants | pass; 90% lines and branches; 26/30 and 14/20 | pass; 100% lines and branches; 30/30 and 18/20. The two control survivors (the reach terms of one window slot's and one queue entry's clock-gate enable stuck at 1) change no port or read; `make gate-enable` holds all 103 gate enables to the plan's gate table and fails on both, outside sign-off, whose testbench may not look inside the design | signoff `--only lock,design,bench,coverage,mutants`, commit 9938d80; signoff `--only mutants` and `make gate-enable`, commit 112e9eb | met |
| reset tests | each reset alone, in mid-traffic, and an access in the first cycle after it, at every port | `+test=reset`: seven resets; rename (group held on the bus through the reset), issue, flush and commit covered; load hits driven alone, in mid-traffic and in the first cycle after reset, where no port can show them (table *Reset tests* in `doc/plan.rst`) | signoff `--only lock,design,bench,mutants,coverage`, commit f733d90 | met |
| four-state reset | no control output unknown | pass (0 unknown outputs) | `scripts/reset_sim.sh`, commit 9a455a2 | met |
| clock | 937.5 MHz at SS with 5% OCV and 32 ps | run d2n: setup -50.4 ps at SS (833 of 9,157 endpoints, -14.84 ns); hold met at every corner and mode (+10.3 ps); +0.1 ps placed, -38.2 ps after the tree, -26.2 ps at global route, -88.1 ps on the routed database before the ECO's swaps. Run c1: -59.8 ps on a stopped route | signoff slack on run d2n (`runs/r15_gate_split.rst`); run c1 (`runs/r14_select_padding.rst`) | open |
| logic cells | about 50,000 | 49,207 logic cells at `QUEUE_DEPTH` 25 (57,087 cells in all at 9a455a2) | freeze-c446487 synthesis | met |
| outline | 1.6:1 at 48%, fixed at freeze | core 176.364 x 110.160 um (1.601:1), 48.03% at freeze, 48.09% at 9a455a2 | `make check-floorplan`, freeze-c446487 and vC | met, frozen |
| pin sides | rename north, issue and load hits south, flush and commit west | every pin group on its edge | `make check-floorplan`, run d2n | met |
| scan | eight chains within 10%, shift through every chain | 8 chains of 492 or 493 flops; the shift simulation passes on the final netlist; 13,024 um of scan hops, none over the 125 um budget | `make check-floorplan`, `make scan-sim`, `make scan-hops`, run d2n | met |
| SLVT share | at most 32% of cells | 17.1% of 62,106 cells in the final netlist | `make check-shares`, run d2n | met |
| clock-gated flops | at least 90% | 91.3% (3,598 of 3,941) in the final netlist | `make check-shares`, run d2n | met |
| idle power | at most 15% of full load | 5.9% of standard-cell power (1.422 against 24.164 mW at TT, `+test=idle` against `+test=sustained`), final netlist with extracted parasitics; the shelf-only window 6.236 mW. Before the dumps were moved to start at time zero, the script gave 6.2% and -88,427,072,000 mW for the shelf window on this run | `make idle-power` on run d2n's netlist | met |
| select-to-port slack per bank | every bank at least 0 | address 406.8 to 632.9 ps, data 620.6 to 693.8 ps; least slack port 1 bank 1, address path; every net on the 32 measured paths has parasitics. Run ms: address 328.5 to 582.1 ps, data 483.7 to 736.9 ps (table in `doc/integration.rst`) | `make bank-slack`, run d2n; run ms | met |
| clock budgets (own, `doc/plan.rst`, Clock budgets) | loop groups within 60 ps, each branch within 20 ps of the free branch | loop groups 33.5 ps apart at SS (run c1 78.7); the free branch spreads 19.6 ps; 19 branches miss at SS (16 of them single macro clock pins 22 to 28 ps early) and 1 at FF (run c1: 69 and 34); port skew and clock slew pass at sign-off | `make clock-skew`, run d2n | open |
| hand-off views | GDS, LEF, Liberty and SPEF at three corners, netlist, SDC and context SDC by mode | all built, and the abstract passes the pin-order check | `make views`, run d2n | met |
| static IR drop | 3% per rail at 1.5 mW per macro | VSS 2.72% (19 mV, payload port 2 bank 0), VDD 1.63% (11.4 mV), from the feed points under the 14 bump pads | signoff ir, run d2n | met |
| routing, antenna, DRC, LVS | clean | run d2n's detailed route ended with no marker, but its final database lost the router's patch wires to the ECO's extraction (corner spacing on M2 to M7, 15,735 `V1.M2.EN.2`; fixed in commit a2748ca, not yet run with the ECO), and 3 patch wires on M2 are missing from the GDS; LVS finds no short and no open. The same route without the ECO (run d2p) passes every item of all three; the kit has no antenna rules | signoff routing, drc, lvs, run d2n; `signoff --only routing,drc,lvs`, run d2p | open |
| sign-off | `SIGNOFF PASS` | `SIGNOFF FAIL`: 22 checks pass and every clocks item; clocks failed only on its stale pending row (removed); routing, drc, lvs, slack and electrical open | signoff --record, run d2n | open |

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
