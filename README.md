# Outcrop-SCH

Outcrop-SCH is the shelf-and-queue micro-op scheduler of one out-of-order
core: four micro-ops a cycle in from rename, an in-order shelf of 128 and an
out-of-order queue of 25 with a one-cycle wakeup-select loop, and four issue
ports fed from sixteen payload macros. It is one flat ASAP7 block,
`outcrop_sch`, at 937.5 MHz with 20 `fakeregfile_32x46` macros.

![Routed layout](runs/layout.png)

The picture is the final database of run rel4 (`make signoff` from a clean
clone, continued after a fix in its ECO; `runs/r17_vt_rounds.rst`), drawn by
`make layout-picture` from its final DEF: the die and core outlines, the
twenty macros outlined and labelled (payload port and bank along the south
edge, shelf tag banks at the north-east), and every standard cell coloured by
its unit, by the unit in its instance name or else by the unit of the nets and
cells that it connects to, since synthesis flattens the design and most logic
cells have generated names. Signal routing on M2 to M7 shows faintly below;
M8, M9 and the power grid are left out.

## Status

Not signed off, and release 1.0 not made. Run rel5 is `make signoff
NUM_CORES=12` in a clean clone of commit 1dcb361 on an empty work folder,
started at 21:35 on 2026-12-23 (`runs/r18_release.rst`). It reached its GDS
at 04:18, 6 h 42 min later (scratch runs and CI shared the cores), and
repeated run rel4's figures at every stage it logged: -22.6 ps and 1,270
hold cells after the tree, a detailed route with no marker, routed -65.4 ps,
3,451 swaps to -20.6 ps, the repair round's estimate -8.3 ps, ECO route
-12.9 ps, and -11.0 ps after the last swap session.

Its own `signoff run` was killed by the kernel's out-of-memory killer after
its rtl check, because two further sign-off runs of the same database were
started beside it: `--record` and `--release`, each in a clean clone of
commit dc6eaea (flow files as 1dcb361 but for `flow/clock_flatten.tcl` and
`flow/pre_cts.tcl`, whose switch is off; the configuration adds the reset
faults) with `build/flow` linked to rel5's. So rel5 is again not one clean
`make signoff` that passed every step. The `--record` run on its database
read the same setup figure as rel4 (-0.011 ns at SS, 54 of 9,157 endpoints,
-0.1808 ns in all), with every other check it had finished by then passing;
the targets table below still gives run rel4's figures. At the last commit of this README the
`--release` run had failed its slack check, as it must with setup open, and
`make signoff` was still in its own checks; their results are not in this
README. The rest of this section describes run rel4, whose figures rel5
repeats.

Its sign-off verdict is `SIGNOFF OPEN`: 27 checks pass, among them routing,
DRC, LVS, electrical (no pin over slew or capacitance at any corner), static
IR drop, clocks (port skew and clock-pin slew), power and every function
check. One is open on its pending list:

- setup at SS, -11.0 ps on 54 of 9,157 endpoints (-0.181 ns), with hold met
  at every corner and mode (+13.2 ps at FF). Run rel2 had -32.5 ps on 513
  endpoints. The shift constraints of both runs held `scan_en` at 1, so their
  `shift` sessions clocked only the free registers and did not time `scan_en`.

What changed since rel2 (commit 9855511) is the ECO's threshold-voltage
session. It now works in rounds: every LVT cell on the three worst paths of
each failing endpoint at SS, launching and capturing flops included, takes
its SLVT twin. A swap that leaves hold under 5 ps at either corner is taken
back. The session runs before the repair round and again on the ECO route.
`repair_timing`'s own swap sequence, used until then, had left most LVT
cells on the failing paths and swaps no flop. On run rel4 the first session
took the routed -65.4 ps to -20.6 ps with 3,451 swaps. The repair round
estimated -8.3 ps. The ECO route read -12.9 ps, and the second session
left -11.0 ps. SLVT is 22.0% of cells (limit 32%).

What is left: the paths are SLVT from end to end. Their registers sit on the
wakeup-select loop (the queue's broadcast tags) or have no hold room at
their scan inputs. The 5% derate on the 340 ps of clock path that launch and
capture do not share still costs 32 ps a path (`runs/r16_clock_latency.rst`).
A third attempt, a clock buffer of its own for each failing register whose
launched paths and hold have room (`make eco-skew`, not in the default flow),
took run v1's -9.6 ps on 43 endpoints (the new swap session on run x2's
route) to -8.0 ps on 18 endpoints. Hold fell to +0.2 ps at FF. The pending
row lists the three attempts with their figures.

The sign-off record in `runs/signoff.csv` comes from `signoff run
--record` on run rel4's final database, in a second clean clone of commit
5851d5b that reads rel4's flow results. That run gives `SIGNOFF OPEN`: 27
pass, slack open. The `signoff run` in rel4's own clone gave `SIGNOFF FAIL`,
since it compared with run rel2's record. Of the project's own checks on
rel4's final database, all pass except `make clock-skew` (below).
`signoff run --release` was not run: the run is not one clean `make
signoff`, and the release bars admit no open item.

CI (`.ci/run`, which calls `make ci`) passed in 1,999 s (33 minutes) in a
clean clone of commit 47cc4ea under /work with an empty HOME, beside run
rel5's detailed route on 12 threads (1,131 s on 1dcb361 without that load).
The commits after it change documents and the pending list only.

## Targets

Every figure below comes from run rel4 at commit cc8c4f8 on 12 threads (RTL
of commit 9a455a2; Status says how the run went), unless the row names
another run. Rows on run rel2 (`make signoff` from a clean checkout of commit
2cc068b) are function checks on the same RTL, which pass again on rel4.

| target | requirement | measured | run | state |
|---|---|---|---|---|
| sustained issue rate | at least 3.6 | 4.000 (model 4.000) | signoff bench `+test=sustained`, run rel2 | met |
| bench, coverage, mutants | pass; 90% lines and branches; 26/30 and 14/20 | pass; 100% lines and branches; 30/30 and 18/20. The two control survivors (the reach terms of one window slot's and one queue entry's clock-gate enable stuck at 1) change no port or read; `make gate-enable` holds all 103 gate enables to the plan's gate table and fails on both, outside sign-off, whose testbench may not look inside the design | signoff bench, coverage, mutants and `make gate-enable`, run rel2 | met |
| reset tests | each reset alone, in mid-traffic, and an access in the first cycle after it, at every port | `+test=reset`: seven resets; rename (group held on the bus through the reset), issue, flush and commit covered; load hits driven alone, in mid-traffic and in the first cycle after reset, where no port can show them while the execution cluster keeps the load-hit rule of *Outcrop-SCH interface*, section Reset (table *Reset tests* in `doc/plan.rst`) | signoff bench, run rel2 | met |
| four-state reset | no control output unknown | pass | `scripts/reset_sim.sh`, run rel4 | met |
| clock | 937.5 MHz at SS with 5% OCV and 32 ps | setup -11.0 ps at SS (54 of 9,157 endpoints, -0.181 ns); hold met at every corner and mode (+13.2 ps at FF, +29.3 at SS), with only the free registers clocked in `shift`; -22.6 ps after the tree, -65.4 ps on the routed database, -20.6 ps after the first swap session, -11.0 ps after the ECO. Run rel2 -32.5 ps; `make eco-skew` on run v1 -8.0 ps on 18 endpoints (run v3) | signoff slack, runs rel4, rel2 and v3 | open |
| logic cells | about 50,000 | 49,403 cells without buffers and ties (sign-off size check); 49,207 logic cells at `QUEUE_DEPTH` 25 at freeze | signoff size, run rel4; freeze-c446487 | met |
| outline | 1.6:1 at 48%, fixed at freeze | core 176.364 x 110.160 um (1.601:1), die 20,685 um2, 48.09% at the floorplan | `make check-floorplan` and signoff goals, run rel4 | met, frozen |
| pin sides | rename north, issue and load hits south, flush and commit west | every pin group on its edge, and the abstract's pins in the table's order | `make check-floorplan`, `make views-pins`, run rel4 | met |
| scan | eight chains within 10%, shift through every chain | 8 chains of 492 or 493 flops; the shift simulation passes through all eight on the final netlist | `make check-floorplan`, `make scan-sim`, run rel4 | met |
| SLVT share | at most 32% of cells | 22.0% (13,785 of 62,637 cells in the final netlist; run rel2 18.7%) | `make check-shares`, run rel4 | met |
| clock-gated flops | at least 90% | 91.3% (3,598 of 3,941) | `make check-shares`, run rel4 | met |
| idle power | at most 15% of full load | 6.7% of standard-cell power (1.701 against 25.436 mW at TT, `+test=idle` against `+test=sustained`), final netlist with extracted parasitics; the shelf-only window 6.822 mW. The check fails on its bad case (the late shelf dump), as it should | `make idle-power`, run rel4 | met |
| select-to-port slack per bank | every bank at least 0 | address 499.4 to 638.8 ps, data 645.5 to 706.7 ps; least slack port 1 bank 2, address path, 75.4 um from its IS2 register; every net on the 32 measured paths has parasitics (the table in `doc/integration.rst` is still run rel2's) | `make bank-slack`, run rel4 | met |
| clock budgets (own, `doc/plan.rst`, Clock budgets) | loop groups within 60 ps, each branch within 20 ps of the free branch | loop groups 30.1 ps apart at SS; at SS only the free branch misses (22.5 ps spread); at FF 22 groups miss: 18 macro gates' pins and 4 shelf slot gates' flops 20.1 to 25.5 ps before the free flops. Port skew (19.3 ps) and clock slew (43.3 ps) pass at sign-off | `make clock-skew`, signoff clocks, run rel4 | open |
| hand-off views | GDS, LEF, Liberty and SPEF at three corners, netlist, SDC and context SDC by mode | all built; the abstract passes the pin-order check, and fails on its bad copy; the context timing figures in `doc/integration.rst` are run rel2's | `make views`, runs rel4 and rel2 | met |
| static IR drop | 3% per rail at 1.5 mW per macro | 2.72% on VSS, the worse rail, from the feed points under the 14 bump pads | signoff ir, run rel4 | met |
| routing, antenna, DRC, LVS | clean | detailed route with no marker after 13 rounds, the ECO route with none; sign-off routing, DRC and LVS pass every item; the kit has no antenna rules | signoff routing, drc, lvs, run rel4 | met |
| signal slew and capacitance | 320 ps, Liberty capacitance | no pin over slew or capacitance at any corner (run rel2, without the repair round: 13 pins over slew at SS) | signoff electrical, run rel4 | met |
| sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN`: 27 checks pass; slack open on the pending list | `signoff run --record` on run rel4's final database | open |

## Open

- Setup at SS: -11.0 ps on 54 endpoints (run rel4). Three attempts on its
  cause since run rel2 (the ECO repair round, the ECO's threshold-voltage
  rounds, and `make eco-skew`, best -8.0 ps on 18 endpoints with +0.2 ps of
  hold) have not closed it; the pending row gives each figure and the cause
  (Status, `runs/r17_vt_rounds.rst`). A fourth, judged at global route on
  run rel5's placement (run w2, `runs/r18_release.rst`): the 141 clock gates
  that sat below a region gate moved up to the clock with the AND of both
  enables (`flow/clock_flatten.tcl`, `CLOCK_GATE_FLATTEN`, off in the flow).
  The free flops' clock came 150 ps sooner, and global route read -35.9 ps
  against -51.7 ps, with 300 hold cells at the tree stage against 1,270. No
  whole run has taken it through the route, the ECO and sign-off yet. Not
  tried: a hold buffer on the scan input of each failing register that has no
  hold room, so that its clock can come later.
- No `make signoff` from a clean checkout of the present flow has run to its
  end: run rel4 stopped in its repair round (FLW-0966, fixed in commit
  cc8c4f8) and was finished by hand, and run rel5's own sign-off run was
  killed for memory beside two more sign-off runs (Status). Release 1.0
  waits for one `make signoff` with the machine to itself, then `--record`
  and `--release` one after the other.
- The own clock budgets: the free branch spreads 22.5 ps at SS, and at FF 18
  macro gates' clock pins and 4 shelf slot gates' flops arrive 20 to 26 ps
  before the free flops. The balancing works on placement estimates at SS.
- `doc/integration.rst` still gives run rel2's figures (bank table, views'
  context timing, power); run rel4's are in the table above.
- The ECO repair round fails with RSZ-0074 when run a second time on a
  database that an ECO route wrote (run v2); the flow runs it once.
- 1,270 hold cells in the tree-stage database (runs rel2 and rel4).
- The buses carry no bit order on their edges (tried: 1.6% more wire and
  13.5 ps less setup before placed repair, so left out).
- Weaknesses carried over: load hits during reset cannot be observed at any
  port (the broken RTL copies of the reset cases are now sign-off faults,
  `tests/cases/reset_*_bad.patch`, commit 7e071ed); the gate-enable
  check runs on the RTL only; scan pins sit up to 8.5 um outside their
  chains' bands; `scripts/bank_slack.tcl` and `scripts/clock_skew.tcl` repeat
  about 40 lines of extraction and annotation checks.

## Integration

Six copies sit in the application processor, one in each core. The notes in
`doc/integration.rst` give the figures of run rel2 (run rel4's are in the
targets table); in short:

| topic | what chip integration does |
|---|---|
| clocking | one clock, `clk`, on the east edge, rising edge only; 937.5 MHz in `func`, ratio-synchronous to the LPDDR5X-7500 command clock, so feed all six copies from that clock's source; 100 MHz in `shift` with `scan_en` high; balance the chip's tree to the block's mean register arrival (section Clocking) |
| reset | `rst_n` per copy, active low, asynchronous assert, released through the block's own two-flop synchronizer; reset each copy with its core's rename and reorder buffer (section Reset) |
| budgets | 430 ps on the rename bus and issue ports, 530 ps on load hits, flush and commit, 4 and 5 ns in `shift`, counted from the mean register arrival; the context SDC of each mode carries them (section Interface budgets) |
| abstract and pin order | a `CLASS BLOCK` LEF of 180.684 x 114.48 um; rename north, issue ports and load hits south, flush and commit west, clock, reset and scan east, with each interface's span, layer and pitch in a table (section Pin order) |
| power feed | VDD and VSS only through the block's M9 straps, 1.96 um wide, 6 um apart for each rail; bumps 50 um apart for each rail, eight VDD and six VSS on each copy (sections Power and Supply) |

`make views` builds the hand-off views from the final database: GDS, the LEF
abstract, Liberty and SPEF at SS, TT and FF (one session a corner), the final
netlist, the SDC of each mode and the context SDC of each mode. They are
built, not committed.

## RTL freeze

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | flow stages into `build/flow`, to GDS; `make eco` swaps threshold voltages in rounds on the routed database before fill, then runs a round of buffers and sizing with its incremental route and swaps again (`ECO_REPAIR=0` leaves the round out) (`runs/r10_eco.rst`, `runs/r16_clock_latency.rst`, `runs/r17_vt_rounds.rst`) |
| `make eco-skew` | after `make eco`, one clock buffer before each failing register whose launched paths and hold have room, its ECO route and the swap session; then `make final` (not in `make signoff`) |
| `make views` | hand-off views from the final database: GDS, LEF, Liberty and SPEF at three corners, netlist, SDC and context SDC by mode, and the abstract's pin-order check |
| `make signoff` | rebuilds from an empty work folder to GDS, then runs `signoff`, the reset simulation, the views and the checks below |
| `make scan-sim`, `make idle-power`, `make bank-slack`, `make clock-skew`, `make check-shares` | the project's own target checks on the final database |
| `make scan-hops` | each scan chain traced from port to port, its hop lengths and clock-branch changes against a slew budget |
| `make congestion` | global-route overflow of the placed database by layer and 10 um square, before congestion repair |
| `make check-floorplan` | the floorplan and scan target check on the placed database |
| `make setup-paths` | the clock side of every failing setup path at SS on a routed database: arrivals, nominal skew and the derate below the common point |
| `python3 model/gen_cases.py` | rewrites the case files from the reference model |
| `scripts/reset_sim.sh` | four-state reset simulation in Icarus |
| `signoff run signoff/outcrop_sch.toml --only design,bench` | the testbench on the RTL |
