# Outcrop-SCH

Outcrop-SCH is the shelf-and-queue micro-op scheduler of one out-of-order
core: four micro-ops a cycle in from rename, an in-order shelf of 128 and an
out-of-order queue of 25 with a one-cycle wakeup-select loop, and four issue
ports fed from sixteen payload macros. It is one flat ASAP7 block,
`outcrop_sch`, at 937.5 MHz with 20 `fakeregfile_32x46` macros.

![Routed layout](runs/layout.png)

The picture is the final database of run rc1 (`make signoff` from a clean
checkout of commit 6fc8347, `runs/r16_clock_latency.rst`), drawn by
`make layout-picture` from its final DEF: the die and core outlines, the
twenty macros outlined and labelled (payload port and bank along the south
edge, shelf tag banks at the north-east), and every standard cell coloured by
its unit, by the unit in its instance name or else by the unit of the nets and
cells that it connects to, since synthesis flattens the design and most logic
cells have generated names. Signal routing on M2 to M7 shows faintly below;
M8, M9 and the power grid are left out.

## Status

Not signed off. Run rc1, one `make signoff` from a clean checkout of commit
6fc8347 on 12 threads, rebuilt the block from synthesis to GDS in 2 h 41 min
and then ran the sign-off command, the reset simulation, the hand-off views
and the project's own checks. Its sign-off verdict is `SIGNOFF OPEN`: 27
checks pass, among them routing, DRC, LVS, static IR drop, clocks (port skew
and clock-pin slew), power and every function check, and two are open on the
pending list (`signoff/pending`):

- setup at SS, -47.3 ps on 854 of 9,157 endpoints (-16.02 ns), with hold met
  at every corner and mode (+9.5 ps at FF);
- signal slew at SS on 9 pins, 330.8 ps against the 320 ps limit, none at TT
  or FF and none over capacitance.

Both have the same cause, found on run rc1's databases (run record
`runs/r16_clock_latency.rst`, Global route against the detailed route): the
estimates that every repair before the detailed route works on give M4, M6
and M7 16 to 30% less capacitance than the extraction of the routed wires,
and the loop's critical nets run mostly on M6 and M7. Global route read
-25.1 ps after its repair and the routed database -75.4 ps, and the ECO's
threshold-voltage swaps recovered 28 ps of that. Commit 68f3b74 sets the three
layers' capacitance from the extraction, which re-times rc1's global route to
-67.9 ps, within 4.4 ps of the routed database on its worst endpoints; no
run has yet repaired with it. The flow of this commit therefore differs from
run rc1's by that change, by the shared clock root (commit 2862991) and by
renumbered flow messages, and no full run has used it. Release 1.0 has not
been made: `signoff run --release` was not run, since its bars admit no open
item.

The sign-off record in `runs/signoff.csv` comes from `signoff run
--record` on run rc1's final database in a second clean clone of the same
commit, since `make signoff` runs the command without recording (`SIGNOFF
OPEN`, 26 checks passing and the record check not applicable). Of the
project's own checks that `make signoff` runs after the sign-off command,
all pass except `make clock-skew`, whose budgets are open (below).

CI (`.ci/run`, which calls `make ci`) passed in 951 s (15.9 minutes) in a
clean clone of commit 6fc8347 with an empty HOME, beside run rc1's first
stages, and in 1,012 s (16.9 minutes) in a clean clone of commit af7751a,
which has the flow changes made after run rc1, beside an ECO route on 14
threads, and in 865 s (14.4 minutes) in a clean clone of commit e9d5c97
beside run h1's global-route repair.

## Targets

Every figure below comes from run rc1, one `make signoff` from a clean
checkout of commit 6fc8347 on 12 threads (RTL of commit 9a455a2), unless the
row names another run.

| target | requirement | measured | run | state |
|---|---|---|---|---|
| sustained issue rate | at least 3.6 | 4.000 (model 4.000) | signoff bench `+test=sustained`, run rc1 | met |
| bench, coverage, mutants | pass; 90% lines and branches; 26/30 and 14/20 | pass; 100% lines (376) and branches (122); 30/30 and 18/20. The two control survivors (the reach terms of one window slot's and one queue entry's clock-gate enable stuck at 1) change no port or read; `make gate-enable` holds all 103 gate enables to the plan's gate table and fails on both, outside sign-off, whose testbench may not look inside the design | signoff bench, coverage, mutants and `make gate-enable`, run rc1 | met |
| reset tests | each reset alone, in mid-traffic, and an access in the first cycle after it, at every port | `+test=reset`: seven resets; rename (group held on the bus through the reset), issue, flush and commit covered; load hits driven alone, in mid-traffic and in the first cycle after reset, where no port can show them (table *Reset tests* in `doc/plan.rst`) | signoff bench, run rc1 | met |
| four-state reset | no control output unknown | pass (0 unknown outputs, 12 micro-ops sent and issued after reset) | `scripts/reset_sim.sh`, run rc1 | met |
| clock | 937.5 MHz at SS with 5% OCV and 32 ps | setup -47.3 ps at SS (854 of 9,157 endpoints, -16.02 ns); hold met at every corner and mode (+9.5 ps at FF); +0.1 ps placed, -33.6 ps after the tree, -25.1 ps at global route, -75.4 ps on the routed database before the ECO's swaps | signoff slack, run rc1 | open |
| logic cells | about 50,000 | 49,403 cells without buffers and ties (sign-off size check); 49,207 logic cells at `QUEUE_DEPTH` 25 at freeze | signoff size, run rc1; freeze-c446487 | met |
| outline | 1.6:1 at 48%, fixed at freeze | core 176.364 x 110.160 um (1.601:1), die 20,685 um2, 48.09% at the floorplan | `make check-floorplan` and signoff goals, run rc1 | met, frozen |
| pin sides | rename north, issue and load hits south, flush and commit west | every pin group on its edge, and the abstract's pins in the table's order | `make check-floorplan`, `make views-pins`, run rc1 | met |
| scan | eight chains within 10%, shift through every chain | 8 chains of 492 or 493 flops; the shift simulation passes through all eight on the final netlist | `make check-floorplan`, `make scan-sim`, run rc1 | met |
| SLVT share | at most 32% of cells | 18.5% (11,462 of 62,064 cells in the final netlist) | `make check-shares`, run rc1 | met |
| clock-gated flops | at least 90% | 91.3% (3,598 of 3,941) | `make check-shares`, run rc1 | met |
| idle power | at most 15% of full load | 6.5% of standard-cell power (1.635 against 25.003 mW at TT, `+test=idle` against `+test=sustained`), final netlist with extracted parasitics; the shelf-only window 6.686 mW | `make idle-power`, run rc1 | met |
| select-to-port slack per bank | every bank at least 0 | address 409.9 to 641.4 ps, data 627.7 to 689.8 ps; least slack port 1 bank 2, address path, 75.4 um from its IS2 register; every net on the 32 measured paths has parasitics (table in `doc/integration.rst`) | `make bank-slack`, run rc1 | met |
| clock budgets (own, `doc/plan.rst`, Clock budgets) | loop groups within 60 ps, each branch within 20 ps of the free branch | loop groups 30.4 ps apart at SS; 16 groups miss at SS and 14 at FF: 14 of the 16 payload write gates' macro clock pins are 23.4 to 32.6 ps early at SS (20.5 to 29.3 at FF), port 0's port gate is 23.1 ps early, and the free branch spreads 23.8 ps. Port skew and clock slew pass at sign-off | `make clock-skew`, run rc1 | open |
| hand-off views | GDS, LEF, Liberty and SPEF at three corners, netlist, SDC and context SDC by mode | all built, and the abstract passes the pin-order check | `make views`, run rc1 | met |
| static IR drop | 3% per rail at 1.5 mW per macro | VSS 2.72% (19.1 mV, payload port 2 bank 0), VDD 1.63% (11.4 mV), from the feed points under the 14 bump pads | signoff ir, run rc1 | met |
| routing, antenna, DRC, LVS | clean | detailed route with no marker after 9 rounds; sign-off routing, DRC and LVS pass every item; the kit has no antenna rules | signoff routing, drc, lvs, run rc1 | met |
| signal slew and capacitance | 320 ps, Liberty capacitance | 9 pins over at SS (330.8 ps worst), none at TT or FF; none over capacitance | signoff electrical, run rc1 | open |
| sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN`: 27 checks pass; slack and electrical open on the pending list | `make signoff` (and `signoff run --record` on the same database), run rc1 | open |

## Open

- Setup at SS (-47.3 ps) and slew on 9 pins at SS. The cause is the
  estimates' light M4, M6 and M7 capacitance (above). Two flow changes made
  after run rc1 have not yet run through a detailed route: the layer
  capacitances from the extraction (commit 68f3b74), and the free flops' delay
  chain fed from the macro tree's root buffer, so that free launches and
  gated captures share that buffer (commit 2862991). On run rc1's placement
  the second took setup after the tree's repair from -33.6 to -22.6 ps, and
  global-route repair had reached -19.3 ps (rc1: -25.1 ps at its end) when it
  was stopped unfinished (`runs/r16_clock_latency.rst`, The shared root in
  the flow). Run h1 took both to global route from the same placement: with
  the new layer values its repair ended at -51.7 ps (-15.7 ns), the first
  global-route figure that can be set against a routed one, about 24 ps
  better than rc1's routed -75.4 ps before the ECO's swaps. Its detailed
  route ended clean in 35 minutes and read -62.1 ps before the swaps, 13 ps
  better than rc1's route and 10 ps short of its global route; its ECO, final
  stages and sign-off have not run.
- The own clock budgets: after the route, 14 of the 16 payload write gates'
  macro clock pins arrive 23 to 33 ps before the free flops at SS, port 0's
  port gate 23 ps before them, and the free branch spreads 23.8 ps. The
  balancing works on placement estimates. At global route the estimates
  already read the clocks of the worst paths about 17 ps earlier than the
  routed extraction does, while a macro gate's single-pin branch has little
  wire to gain. That explanation is read from the figures and has not been
  tested.
- The ECO's repair round (`ECO_REPAIR=1`) stays off. On run rc1's swapped
  route (run x1) it mended every slew pin and routed clean in 21 minutes, but
  sign-off setup came out at -101.2 ps against rc1's -47.3 ps: 36 of its 125
  resized cells went from SLVT to LVT, one of them on the worst path, and it
  judged the touched nets on the light estimates.
- 1,223 hold cells in run rc1's tree-stage database; on run d2n 770 of about
  1,400 sat on the rename bus into the D0 registers.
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
`doc/integration.rst` give the figures of run rc1; in short:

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | flow stages into `build/flow`, to GDS; `make eco` swaps threshold voltages on the routed database before fill, and with `ECO_REPAIR=1` adds a round of buffers and sizing with its incremental route (`runs/r10_eco.rst`, `runs/r16_clock_latency.rst`) |
| `make views` | hand-off views from the final database: GDS, LEF, Liberty and SPEF at three corners, netlist, SDC and context SDC by mode, and the abstract's pin-order check |
| `make signoff` | rebuilds from an empty work folder to GDS, then runs `signoff`, the reset simulation, the views and the checks below |
| `make scan-sim`, `make idle-power`, `make bank-slack`, `make clock-skew`, `make check-shares` | the project's own target checks on the final database |
| `make scan-hops` | each scan chain traced from port to port, its hop lengths and clock-branch changes against a slew budget |
| `make congestion` | global-route overflow of the placed database by layer and 10 um square, before congestion repair |
| `make check-floorplan` | the floorplan and scan target check on the placed database |
| `python3 model/gen_cases.py` | rewrites the case files from the reference model |
| `scripts/reset_sim.sh` | four-state reset simulation in Icarus |
| `signoff run signoff/outcrop_sch.toml --only design,bench` | the testbench on the RTL |
