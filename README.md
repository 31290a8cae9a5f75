# Outcrop-SCH

Outcrop-SCH is the shelf-and-queue micro-op scheduler of one out-of-order
core: four micro-ops a cycle in from rename, an in-order shelf of 128 and an
out-of-order queue of 25 with a one-cycle wakeup-select loop, and four issue
ports fed from sixteen payload macros. It is one flat ASAP7 block,
`outcrop_sch`, at 937.5 MHz with 20 `fakeregfile_32x46` macros.

![Routed layout](runs/layout.png)

The picture is the final database of run rel10 (the flow of commit 7f86136;
`runs/r23_reservations_last.rst`), drawn by `make layout-picture`
from its final DEF: the die and core outlines, the twenty
macros outlined and labelled (payload port and bank along the south edge,
shelf tag banks at the north-east), and every standard cell coloured by its
unit, by the unit in its instance name or else by the unit of the nets and
cells that it connects to, since synthesis flattens the design and most logic
cells have generated names. Signal routing on M2 to M7 shows faintly below;
M8, M9 and the power grid are left out.

## Status

Not signed off, and release 1.0 not made. The RTL of this commit is that of
commit 7f86136. Its select keeps the result slots that a waiting micro-op
needs next from younger micro-ops of its port; the hold is formed from
registers and joins each micro-op's own result-slot terms, so the tag
compares and the requests meet no gate of it, and in the queue the port's
reservations join the hold's reduction over the older ready entries last.
The shift constraints leave `scan_en` free, so that `shift` clocks every
register and macro through the clock gates and times `scan_en` to every `SE`
pin.

Run rel10 is the flow of commit 7f86136 laid out once: its stages up to the
clock tree ran as scratch run v7 on 4 threads, and from global route on the
body of `make signoff` ran on 12 threads in a worktree of 7f86136
(`runs/r23_reservations_last.rst` says how). `signoff run --record` on its
final database, in a clean clone of c0262db, gave `SIGNOFF OPEN` with 28
checks passing, among them equivalence, gate-level simulation, routing, DRC,
LVS, electrical, static IR drop, clocks and power. `runs/signoff.csv` is that
record. One item is open on the pending list:

- setup at SS, -28.4 ps on 69 of 9,205 endpoints (-0.69 ns), with hold met
  at every corner in both modes (+8.3 ps at FF). Sign-off times 23,163
  endpoints in both modes; the worst setup in `shift` is +1,035.9 ps.

This is better than runs rel9 (-42.4 ps on 270 endpoints) and rel8 (-57.5
ps on 294), and worse than the -11.0 ps on 54 that run rel4 read before the
result-slot holds, so the regression of issue 29 is smaller but not mended.
58 of the 69 failing paths start at the shelf's head pointer, which has no
clock gate, and run through the head word, its source compare with the
broadcast tags, the select and the grant into the loop's registers. On the
failing paths the launch clock arrives 23.7 ps after the capture clock on
average. The ungated branch passes six delay buffers of the tree builder
below the root buffer, and the gated branches of the queue and the issue
region pass their gate and four more, so launch and capture share only the
root buffer, and the 5% derate on the unshared clock paths costs 30.6 ps a
path; without that derate every endpoint would pass (worst +2.1 ps).

CI (`.ci/run`, which calls `make ci`) passed in 1,043 s (17 minutes) in a
clean clone of commit f71bd76 under /work with an empty HOME, in 1,115 s on
commit b5461be, and in 1,545 s on commit 2410a85 beside run rel10's global
route. The commit after f71bd76 changes two sentences of this file.

## Targets

Every figure below comes from run rel10 (Status says how the run went),
unless the row names another run.

| target | requirement | measured | run | state |
|---|---|---|---|---|
| sustained issue rate | at least 3.6 | 4.000 (model 4.000); with branch-and-link micro-ops beside the multiplies the model gives 3.605 (`python3 model/gen_cases.py --linked-rate`) | signoff bench `+test=sustained`, run rel10 | met |
| bench, coverage, mutants | pass; 90% lines and branches; 26/30 and 14/20 | pass; 100% lines and branches; 30/30 and 18/20. The two control survivors (the reach terms of one window slot's and one queue entry's clock-gate enable stuck at 1) change no port or read; `make gate-enable` holds all 103 gate enables to the plan's gate table and fails on both, outside sign-off, whose testbench may not look inside the design | signoff bench, coverage, mutants and `make gate-enable`, run rel10 | met |
| reset tests | each reset alone, in mid-traffic, and an access in the first cycle after it, at every port | `+test=reset`: seven resets; rename (group held on the bus through the reset), issue, flush and commit covered alone, in mid-traffic and in the first cycle after reset; load hits alone and in mid-traffic. The interface allows no load-hit tag in the first cycle after reset, since no load can have been granted after the fall, so none is driven there (table *Reset tests* in `doc/plan.rst`) | signoff bench and faults, run rel10 | met where the interface allows an access |
| four-state reset | no control output unknown | pass | `scripts/reset_sim.sh`, run rel10 | met |
| clock | 937.5 MHz at SS with 5% OCV and 32 ps | setup -28.4 ps at SS (69 of 9,205 endpoints, -0.69 ns); hold met at every corner in both modes (+8.3 ps at FF, +22.1 at SS), with every register clocked in `shift`; +1.0 ps placed, -21.9 ps after the tree, -47.9 ps at global route after repair, -57.7 ps routed, -28.4 ps after the swap session. Run rel9: -42.4 ps; run rel8: -57.5 ps; run rel4, before the result-slot holds: -11.0 ps on 54 endpoints | signoff slack, runs rel10, rel9, rel8 and rel4 | open |
| logic cells | about 50,000 | 50,236 cells without buffers and ties (sign-off size check); 58,097 cells after synthesis | signoff size, run rel10 | met |
| outline | 1.6:1 at 48%, fixed at freeze | core 176.364 x 110.160 um (1.601:1), die 20,685 um2, 48.88% at the floorplan | `make check-floorplan` and signoff goals, run rel10 | met, frozen |
| pin sides | rename north, issue and load hits south, flush and commit west | every pin group on its edge, and the abstract's pins in the table's order | `make check-floorplan`, `make views-pins`, run rel10 | met |
| scan | eight chains within 10%, shift through every chain | 8 chains of 495 or 496 flops; the shift simulation passes through all eight on the final netlist | `make check-floorplan`, `make scan-sim`, run rel10 | met |
| SLVT share | at most 32% of cells | 22.2% (14,330 of 64,562 cells in the final netlist) | `make check-shares`, run rel10 | met |
| clock-gated flops | at least 90% | 91.3% (3,623 of 3,967) | `make check-shares`, run rel10 | met |
| idle power | at most 15% of full load | 6.7% of standard-cell power (1.687 against 25.147 mW at TT, `+test=idle` against `+test=sustained`), final netlist with extracted parasitics; the shelf-only window 6.682 mW. The check fails on its bad case (the late shelf dump), as it should | `make idle-power`, run rel10 | met |
| select-to-port slack per bank | every bank at least 0 | address 504.2 to 669.1 ps, data 623.9 to 693.6 ps; least slack port 0 bank 3, address path, 68.7 um from its IS2 register; every net on the 32 measured paths has parasitics (table in `doc/integration.rst`) | `make bank-slack`, run rel10 | met |
| clock budgets (own, `doc/plan.rst`, Clock budgets) | loop groups within 60 ps, each branch within 20 ps of the free branch | loop groups spread over 47.1 ps at SS and 31.3 ps at FF; 23 groups miss at SS and 49 at FF: the free branch spreads over 34.9 and 25.9 ps, and, over both corners, 67 gated branches (47 of them behind the macros' read and write gates) arrive more than 20 ps before it and three hazard-row branches more than 20 ps after it. Port skew (32.4 ps) and clock slew (32.1 ps) pass at sign-off | `make clock-skew`, signoff clocks, run rel10 | open |
| hand-off views | GDS, LEF, Liberty and SPEF at three corners, netlist, SDC and context SDC by mode | all built; the abstract passes the pin-order check, and fails on its bad copy; every interface meets setup and hold at every corner in both modes (the rename inputs +18.0 ps of setup at SS in `func`, -4.9 ps on run rel9); `doc/integration.rst` gives run rel10's clock arrival, interface slack, models, pin stretches, power and bank table (`scripts/integration_tables.py`, `scripts/bank_table.py`), and run rel2's views' session times | `make views`, runs rel10 and rel2 | met |
| static IR drop | 3% per rail at 1.5 mW per macro | 2.73% on the worse rail, from the feed points under the 14 bump pads | signoff ir, run rel10 | met |
| routing, antenna, DRC, LVS | clean | detailed route with no marker; sign-off routing, DRC and LVS pass every item; the kit has no antenna rules | signoff routing, drc, lvs, run rel10 | met |
| signal slew and capacitance | 320 ps, Liberty capacitance | no pin over slew or capacitance at any corner | signoff electrical, run rel10 | met |
| sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN`: 28 checks pass; slack open on the pending list | `signoff run --record` on run rel10's final database | open |

## Open

- Setup at SS: -28.4 ps on 69 endpoints (run rel10), against -42.4 ps on
  270 on run rel9, -57.5 ps on 294 on run rel8 and -11.0 ps on 54 before the
  result-slot holds (run rel4), so the regression of issue 29 is smaller but
  not mended. 58 of the 69 paths start at the ungated shelf head pointer and
  end in the loop's registers behind the queue's and the issue region's
  gates; launch and capture share only the clock root, the launch arrives
  23.7 ps after the capture on average and the derate on the unshared paths costs 30.6 ps
  a path (`runs/r23_reservations_last.rst`). Read on rel10's swap database
  in an OpenROAD session, not laid out: the head pointer clocked from the
  level above its leaves gives -25.2 ps, the worst path then starting
  elsewhere in the loop, and the whole ungated branch one to three delay
  buffers earlier gives -25.6, -48.0 and -69.9 ps, since the paths from the
  gated registers into it lose what the head's paths gain. Not tried: a tree
  whose ungated and gated branches share their delay above the split. The
  selection of `make eco-skew`, run alone on rel10's swap database, finds
  room at 25 of the 69 failing registers (the ports' tag registers, the
  select's broadcast-tag copies and a few others); the queue's broadcast-tag
  copies and valid bits, which miss most, launch paths that fail or keep
  under 30 ps, so a later clock there moves the miss. It was not laid out.
  The earlier attempts and their figures are in the pending row: the ECO
  repair round (off by default: on run rel9 it took setup from -42.4 to
  -59.5 ps), the ECO's threshold-voltage rounds, `make eco-skew` (best -8.0
  ps on 18 endpoints, run v3, flow of commit 42e1b36, outside `make signoff`
  and CI), and clock gates moved up to the clock (`flow/clock_flatten.tcl`,
  `CLOCK_GATE_FLATTEN`, off in the flow; judged at global route only, run
  w2).
- Hold repair after the tree can stall on a scan hop (run rel8: 700 rounds at
  -13.1 ps on one `SI` pin, why not known); such hops now get a delay cell
  after the repair (`flow/hold_cells.tcl`), but only after the tree: the same
  mend at global route stopped on `EST-0104` in a trial session, so it is not
  in the flow there.
- Release 1.0 is not made: the release bars admit no open item.
- The own clock budgets: 23 groups miss at SS and 49 at FF on run rel10,
  most of them branches of the macros' read and write gates, which arrive
  more than 20 ps before the free branch, and the free branch's own spread
  (34.9 ps at SS against 20 ps). The loop groups meet their 60 ps.
- `doc/integration.rst` still gives run rel2's time for `make views` and the
  sessions' reading of the context SDC with OpenSTA (run ms); the rest is
  run rel10's.
- The views' model sessions, which drive the inputs with an ideal edge, give
  -4.8 ps of hold at FF on run rel10; sign-off, with its input drivers, meets
  hold there by 8.3 ps.
- The ECO repair round fails with RSZ-0074 when run a second time on a
  database that an ECO route wrote (run v2); it is off by default, and runs
  once with `ECO_REPAIR=1`.
- The buses carry no bit order on their edges (tried: 1.6% more wire and
  13.5 ps less setup before placed repair, so left out).
- Weaknesses carried over: load hits during reset cannot be observed at any
  port (the broken RTL copies of the reset cases are sign-off faults,
  `tests/cases/reset_*_bad.patch`); the gate-enable check runs on the RTL
  only; scan pins sit up to 8.5 um outside their chains' bands;
  `scripts/bank_slack.tcl` and `scripts/clock_skew.tcl` repeat about 40
  lines of extraction and annotation checks.

## Integration

Six copies sit in the application processor, one in each core. The notes in
`doc/integration.rst` give the figures of runs rel10 and rel2, each named
there; in short:

| topic | what chip integration does |
|---|---|
| clocking | one clock, `clk`, on the east edge, rising edge only; 937.5 MHz in `func`, ratio-synchronous to the LPDDR5X-7500 command clock, so feed all six copies from that clock's source; 100 MHz in `shift` with `scan_en` high; balance the chip's tree to the block's mean register arrival (section Clocking) |
| reset | `rst_n` per copy, active low, asynchronous assert, released through the block's own two-flop synchronizer; reset each copy with its core's rename, reorder buffer and load pipes (section Reset) |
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

Five changes have been made since. The first, commit `9a455a2`: the macro
write gates open on the micro-ops that the group holds for their bank, and
the macros' write enable pins keep the exact write, because the exact
enables missed the write gates by up to 143 ps after the first tree
(`runs/r05_first_full_pass.rst`). It has 57,087 cells after synthesis, and
the flow keeps the frozen outline (`FROZEN_CORE_WIDTH` and
`FROZEN_CORE_HEIGHT`), which it fills to 48.09%.

The second, commits eb48562 to 1d03de4, mends the select: a ready micro-op
whose result slot is taken holds back younger micro-ops of its port from the
slots that it needs next, where before a stream of multiplies could pass a
ready branch-and-link for about 130 cycles (*Outcrop-SCH design review*, row
F16). It has 57,705 cells after synthesis and fills the outline to 48.61%.
The third, commit 14d5053, takes each queue entry's age against shelf head 0 from a
register, off the path into the select. It has 58,218 cells after synthesis
and fills the outline to 48.82%. Commit e3fa87a joins the holds to each
micro-op's own result-slot terms, proven equal to 14d5053's queue and shelf;
it has 57,605 cells after synthesis and fills the outline to 48.48%.
Commit 7f86136 ANDs the port's reservations after the hold's reduction over
the older ready entries, proven equal to e3fa87a's queue; it has 58,097
cells after synthesis and fills the outline to 48.88%.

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | flow stages into `build/flow`, to GDS; `make eco` swaps threshold voltages in rounds on the routed database before fill, and with `ECO_REPAIR=1` runs a round of buffers and sizing with its incremental route and swaps again (off by default since run rel9, `runs/r22_slot_hold_terms.rst`) (`runs/r10_eco.rst`, `runs/r16_clock_latency.rst`, `runs/r17_vt_rounds.rst`) |
| `make eco-skew` | after `make eco`, one clock buffer before each failing register whose launched paths and hold have room, its ECO route and the swap session; then `make final` (not in `make signoff` or CI; last run on run v1's route with the flow of commit 42e1b36, run v3). It reads the ECO route's SPEF, which `make eco` writes only with `ECO_REPAIR=1`; after the default `make eco` it stops on the missing file (its selection alone ran on run rel10 with the swap session's SPEF, `5_2_route_eco.spef`) |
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
