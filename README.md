# Outcrop-SCH

Outcrop-SCH is the shelf-and-queue micro-op scheduler of one out-of-order
core: four micro-ops a cycle in from rename, an in-order shelf of 128 and an
out-of-order queue of 25 with a one-cycle wakeup-select loop, and four issue
ports fed from sixteen payload macros. It is one flat ASAP7 block,
`outcrop_sch`, at 937.5 MHz with 20 `fakeregfile_32x46` macros.

![Placed layout](runs/layout_placed.png)

The picture is the placed block of the ci-trial run (depth 32, global
placement, power grid shown; `make layout-picture`): payload macros along
the south edge, shelf tag banks at the north-east.

## Status

Not signed off. The RTL, reference model, testbench, constraints and the
flow through global placement are in place. Clock tree, routing, GDS and the
whole sign-off run are not done yet. The figures below come from the runs
named in `runs/`, on the commits that `runs/runs.rst` gives, up to commit
`1b98687`. CI (`make ci`) takes about 45 minutes, mostly synthesis and
timing-driven global placement, over the 20-minute aim.

| target | requirement | measured | where | state |
|---|---|---|---|---|
| sustained issue rate | at least 3.6 | 4.000 (model 4.000) | `+test=sustained`, signoff bench | met |
| bench, coverage, mutants | pass, 90% lines and branches, 26/30 and 14/20 | pass | signoff `--only design,bench,coverage,mutants` | met |
| four-state reset | no control output unknown | pass | `scripts/reset_sim.sh` | met |
| clock | 937.5 MHz, SS, 5% OCV, 32 ps; placed WNS about -53 ps for this milestone | -0.1 ps (TNS -0.1 ps) after global placement and its repair, depth 25, commit d0a6c61, ideal clocks | runs/r02_first_placement.rst | met at placement; routed timing open |
| logic cells | about 50,000 (QUEUE_DEPTH 24 to 40) | 50,319 at QUEUE_DEPTH 25 (58,330 at 32) | runs/r03_queue_depth.rst | met |
| outline | 1.6:1 at 48% | core 177.714 x 110.970 um (die 182.034 x 115.290), 48.04% | floorplan log of the CI run, `make check-floorplan` | met at floorplan, not frozen |
| scan | eight chains within 10% | eight chains stitched after placement | `make check-floorplan` | met at placement; shift not simulated |
| SLVT share | at most 32% of cells | 21.0% after synthesis, before repair | `make check-shares`, run synth-depth25 | open until routed |
| clock-gated flops | at least 90% | 91.6% after synthesis | `make check-shares`, run synth-depth25 | met at synthesis |
| idle power | at most 15% of full load | not measured | | open |
| static IR drop | 3% per rail | not measured | | open |
| routing, DRC, LVS | clean | not run | | open |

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
| `make synth`, `make floorplan`, `make place` | flow stages into `build/flow` |
| `make check-floorplan` | the floorplan and scan target check on the placed database |
| `python3 model/gen_cases.py` | rewrites the case files from the reference model |
| `scripts/reset_sim.sh` | four-state reset simulation in Icarus |
| `signoff run signoff/outcrop_sch.toml --only design,bench` | the testbench on the RTL |
