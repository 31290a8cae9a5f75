# Outcrop-SCH

Outcrop-SCH is the shelf-and-queue micro-op scheduler of one out-of-order
core: four micro-ops a cycle in from rename, an in-order shelf of 128 and an
out-of-order queue of 25 with a one-cycle wakeup-select loop, and four issue
ports fed from sixteen payload macros. It is one flat ASAP7 block,
`outcrop_sch`, at 937.5 MHz with 20 `fakeregfile_32x46` macros.

![Routed layout](runs/layout.png)

The picture is the final database of run rel2 (`make signoff` from a clean
checkout of commit 2cc068b, `runs/r16_clock_latency.rst`), drawn by
`make layout-picture` from its final DEF: the die and core outlines, the
twenty macros outlined and labelled (payload port and bank along the south
edge, shelf tag banks at the north-east), and every standard cell coloured by
its unit, by the unit in its instance name or else by the unit of the nets and
cells that it connects to, since synthesis flattens the design and most logic
cells have generated names. Signal routing on M2 to M7 shows faintly below;
M8, M9 and the power grid are left out.

## Status

Not signed off. Run rel2, one `make signoff` from a clean checkout of commit
2cc068b on 12 threads, rebuilt the block from synthesis to GDS in 2 h 16 min
and ended after 3 h 1 min with the sign-off command, the reset simulation, the
hand-off views and the project's own checks. Its sign-off verdict is `SIGNOFF
OPEN`: 27 checks pass, among them routing, DRC, LVS, static IR drop, clocks
(port skew and clock-pin slew), power and every function check, and two are
open on its pending list:

- setup at SS, -32.5 ps on 513 of 9,157 endpoints (-5.22 ns), with hold met
  at every corner and mode (+7.4 ps at FF);
- signal slew on 13 pins at SS (337.7 ps against the 320 ps limit), 4 at TT
  and 18 at FF, none over capacitance.

Since then the ECO's repair round runs by default (commit 2d862e9). On run
h1's route, which rel2's flow repeats up to global route, it mended every slew
pin at every corner and left setup at -34.7 ps on 395 endpoints (run x2), so
the pending list of this commit holds the setup row alone. No `make signoff`
from a clean checkout has run the round yet. Run rel3, one from a clean clone
of commit 2d862e9, repeated rel2's tree stage exactly (-22.57 ps, 1,270 hold
buffers) and was stopped during global route, since it could not have ended
within the session.

The cause of the setup miss is read in `runs/r16_clock_latency.rst` (The
clock side of the failing paths): launch and capture clock paths share only
the clock root, each runs some 340 ps through the gated tree below it, and the
5% derate on those two paths costs 32 ps on a typical failing path. On run
h1's final database 466 of its 467 failing endpoints would pass without that
part of the derate. A tree without delay buffers below the split could give
back about 9 ps; the rest has to come from shorter fan-out buffering on the
broadcast-tag and grant nets. Neither has been tried.

The sign-off record in `runs/signoff.csv` comes from `signoff run
--record` on run rel2's final database in a second clean clone of commit
2cc068b, since `make signoff` runs the command without recording. Of the
project's own checks that `make signoff` ran after the sign-off command, all
pass except `make clock-skew` (below) and `make idle-power`, whose measurement
passed (6.5%) but whose bad case, a shelf dump opened late, read like the dump
at time zero on this netlist and did not fail. Commit 9e320b2 makes the check
test each dump's first time stamp; run on the final databases of runs h1 and
rel2, it passed and its bad case failed on its time stamp, as it should.

Release 1.0 has not been made. `signoff run signoff/outcrop_sch.toml
--release` on run rel2's database, in a clean clone of commit 2cc068b, gives
`SIGNOFF FAIL`: 27 checks pass, and slack and electrical fail, since the
release bars admit no open item.

CI (`.ci/run`, which calls `make ci`) passed in 839 s (14.0 minutes) in a
clean clone of commit 475dea8 with an empty HOME, beside run rel3's first
stages and two sign-off runs; the commits after it change documents, the
sign-off record and the layout picture only.

## Targets

Every figure below comes from run rel2, one `make signoff` from a clean
checkout of commit 2cc068b on 12 threads (RTL of commit 9a455a2), unless the
row names another run.

| target | requirement | measured | run | state |
|---|---|---|---|---|
| sustained issue rate | at least 3.6 | 4.000 (model 4.000) | signoff bench `+test=sustained`, run rel2 | met |
| bench, coverage, mutants | pass; 90% lines and branches; 26/30 and 14/20 | pass; 100% lines and branches; 30/30 and 18/20. The two control survivors (the reach terms of one window slot's and one queue entry's clock-gate enable stuck at 1) change no port or read; `make gate-enable` holds all 103 gate enables to the plan's gate table and fails on both, outside sign-off, whose testbench may not look inside the design | signoff bench, coverage, mutants and `make gate-enable`, run rel2 | met |
| reset tests | each reset alone, in mid-traffic, and an access in the first cycle after it, at every port | `+test=reset`: seven resets; rename (group held on the bus through the reset), issue, flush and commit covered; load hits driven alone, in mid-traffic and in the first cycle after reset, where no port can show them (table *Reset tests* in `doc/plan.rst`) | signoff bench, run rel2 | met |
| four-state reset | no control output unknown | pass | `scripts/reset_sim.sh`, run rel2 | met |
| clock | 937.5 MHz at SS with 5% OCV and 32 ps | setup -32.5 ps at SS (513 of 9,157 endpoints, -5.22 ns); hold met at every corner and mode (+7.4 ps at FF); -22.6 ps after the tree, -51.7 ps at global route, -65.4 ps on the routed database before the ECO's swaps. With the repair round, -34.7 ps on 395 endpoints (run x2) | signoff slack, runs rel2 and x2 | open |
| logic cells | about 50,000 | 49,403 cells without buffers and ties (sign-off size check); 49,207 logic cells at `QUEUE_DEPTH` 25 at freeze | signoff size, run rel2; freeze-c446487 | met |
| outline | 1.6:1 at 48%, fixed at freeze | core 176.364 x 110.160 um (1.601:1), die 20,685 um2, 48.09% at the floorplan | `make check-floorplan` and signoff goals, run rel2 | met, frozen |
| pin sides | rename north, issue and load hits south, flush and commit west | every pin group on its edge, and the abstract's pins in the table's order | `make check-floorplan`, `make views-pins`, run rel2 | met |
| scan | eight chains within 10%, shift through every chain | 8 chains of 492 or 493 flops; the shift simulation passes through all eight on the final netlist | `make check-floorplan`, `make scan-sim`, run rel2 | met |
| SLVT share | at most 32% of cells | 18.7% (11,619 of 62,184 cells in the final netlist) | `make check-shares`, run rel2 | met |
| clock-gated flops | at least 90% | 91.3% (3,598 of 3,941) | `make check-shares`, run rel2 | met |
| idle power | at most 15% of full load | 6.5% of standard-cell power (1.631 against 25.114 mW at TT, `+test=idle` against `+test=sustained`), final netlist with extracted parasitics; the shelf-only window 6.689 mW. The check of commit 2cc068b did not fail on its own bad case here; that of commit 9e320b2, run on the same database, passes and fails on the bad case (above) | `make idle-power`, run rel2 | met |
| select-to-port slack per bank | every bank at least 0 | address 481.2 to 619.8 ps, data 645.5 to 706.7 ps; least slack port 1 bank 2, address path, 75.4 um from its IS2 register; every net on the 32 measured paths has parasitics (table in `doc/integration.rst`) | `make bank-slack`, run rel2 | met |
| clock budgets (own, `doc/plan.rst`, Clock budgets) | loop groups within 60 ps, each branch within 20 ps of the free branch | loop groups 30.2 ps apart at SS; at SS only the free branch misses (22.3 ps spread); at FF 22 groups miss: 18 macro gates' pins and 4 shelf slot gates' flops 20.1 to 25.6 ps before the free flops. Port skew and clock slew pass at sign-off | `make clock-skew`, run rel2 | open |
| hand-off views | GDS, LEF, Liberty and SPEF at three corners, netlist, SDC and context SDC by mode | all built; the abstract passes the pin-order check; every interface meets its budget in the context timing | `make views`, run rel2 | met |
| static IR drop | 3% per rail at 1.5 mW per macro | 2.72% on VSS, the worse rail, from the feed points under the 14 bump pads | signoff ir, run rel2 | met |
| routing, antenna, DRC, LVS | clean | detailed route with no marker after 13 rounds; sign-off routing, DRC and LVS pass every item; the kit has no antenna rules | signoff routing, drc, lvs, run rel2 | met |
| signal slew and capacitance | 320 ps, Liberty capacitance | 13 pins over at SS (337.7 ps), 4 at TT, 18 at FF; none over capacitance. With the repair round none at any corner (run x2) | signoff electrical, runs rel2 and x2 | met by run x2; open for a clean `make signoff` |
| sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN`: 27 checks pass; slack and electrical open on the pending list | `make signoff` (and `signoff run --record` on the same database), run rel2 | open |

## Open

- Setup at SS (-32.5 ps on run rel2, -34.7 ps with the repair round). The
  cause and the two remedies not yet tried are above (Status).
- The own clock budgets: the free branch spreads 22.3 ps at SS, and at FF 18
  macro gates' clock pins and 4 shelf slot gates' flops arrive 20 to 26 ps
  before the free flops. The balancing works on placement estimates at SS.
- `make idle-power` of commit 9e320b2 has run on the databases of runs h1 and
  rel2, but not yet inside a `make signoff`.
- A clean `make signoff` with the repair round on has not run to its end
  (run rel3 was stopped during global route).
- 1,270 hold cells in run rel2's tree-stage database.
- The buses carry no bit order on their edges (tried: 1.6% more wire and
  13.5 ps less setup before placed repair, so left out).
- Release 1.0 has not been made.
- Weaknesses carried over: the broken RTL copies of the reset cases
  (`tests/cases/reset_*_bad.sed`) are applied by hand and no make target runs
  them; load hits during reset cannot be observed at any port; the gate-enable
  check runs on the RTL only; scan pins sit up to 8.5 um outside their
  chains' bands; `scripts/bank_slack.tcl` and `scripts/clock_skew.tcl` repeat
  about 40 lines of extraction and annotation checks.

## Integration

Six copies sit in the application processor, one in each core. The notes in
`doc/integration.rst` give the figures of run rel2; in short:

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | flow stages into `build/flow`, to GDS; `make eco` swaps threshold voltages on the routed database before fill, then runs a round of buffers and sizing with its incremental route (`ECO_REPAIR=0` leaves the round out) (`runs/r10_eco.rst`, `runs/r16_clock_latency.rst`) |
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
