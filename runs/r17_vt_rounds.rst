Threshold-voltage rounds in the ECO
===================================

This record covers the change to the ECO's first session made for the setup
miss that run x2 left (-34.7 ps at SS on 395 endpoints, run record *Clock
latency and the derate*): what its failing paths held, the scratch sessions
that sized the change, the change itself (commit 9855511), and the runs that
took it to sign-off.

What the failing paths held
---------------------------

A scratch OpenSTA session read run x2's final database with the sign-off's
own SS Liberty files and SS parasitics and the functional SDC, and gave the
sign-off's figures: -34.7 ps, 395 failing endpoints, -4.15 ns in all. Of the
395 worst paths (one for each endpoint), 184 start at one register,
``u_shelf.head_select_q[2]``; the rest start at dispatch fields, the queue's
broadcast tags and entry words. The worst path held eleven LVT cells among
its 26 (a BUFx3 right after the launching register, OA22x2, AO21x1,
OA211x2, OR3x1 and AND3x1 gates) and ended on an LVT scan flop
(``SDFHx1_ASAP7_75t_L``, 18.2 ps of setup time). The flow's ECO had run
``repair_timing -sequence vt_swap`` on the worst tenth of the failing
endpoints with at most 80 iterations; it left these cells as they were, and
it swaps no flop: 353 of the registers that launch or capture the 395 paths
were LVT.

The scratch sessions
--------------------

Each row swaps cells in the session's memory only and times again; the
figures are setup at SS.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - swaps
     - cells
     - worst
     - failing endpoints
     - total
   * - none (run x2's final database)
     - 0
     - -34.7 ps
     - 395
     - -4.15 ns
   * - the LVT flops that launch or capture a failing path, to SLVT
     - 353
     - -32.4 ps
     - 265
     - -2.77 ns
   * - every LVT cell on the worst path of each failing endpoint, flops
       included, in 8 rounds
     - 1,033
     - -15.4 ps
     - 83
     - -0.46 ns
   * - the same on the three worst paths of each endpoint, 20 rounds
     - 1,163
     - -9.6 ps
     - 43
     - -0.17 ns

With the last set of swaps, sessions with the sign-off's FF and SS files read
hold at 9.2 ps at FF (13.9 ps before) and 16.4 ps at SS (unchanged); the
worst hold endpoints at FF are scan inputs of the select's port tags and
broadcast tags, whose capturing flops became SLVT. Rounds 17 to 20 swapped 17
cells and moved nothing: the 43 paths left hold no LVT cell.

The change (commit 9855511)
---------------------------

``flow/eco.tcl`` swaps in rounds: each round takes every LVT cell on the
ECO_SWAP_PATHS (3) worst paths of each failing endpoint at SS, launching and
capturing flops included and clock gates left out, to its SLVT twin, which has
the same footprint and pins. After a round, a hold path at either corner that
fell under ECO_SWAP_HOLD_MARGIN (5 ps), or under the hold slack that the
session started from where that was lower, has its swapped cells taken back.
The session stops when a round finds nothing to swap or after ECO_SWAP_ROUNDS
(20). The wires stay detached meanwhile, as before, and the session still
checks that no cell was added, moved or resized. The Makefile runs the session
twice: first on the detailed route, before the repair round, and again on the
ECO route's own parasitics after it (the fourth ECO session).

Run v1: the swap session on run x2's final route
-------------------------------------------------

Run v1 ran ``flow/eco.tcl`` of commit 9855511 on 2 threads, on run x2's
routed database (after its repair round and ECO route) with the parasitics
that x2's ECO route had extracted, then the flow's fill, final and GDS stages
(``do-5_3_fillcell do-5_route do-finish do-gds``) and ``signoff run
signoff/outcrop_sch.toml`` in a worktree of commit 675f8ed with the session's
two changed files.

- The session repeated the scratch figures exactly: 1,163 cells to SLVT in 20
  rounds (827, 60, 50, 37, ... 3), none taken back; setup -9.6 ps at SS on 43
  endpoints, hold 16.4 ps at SS and 9.2 ps at FF, no slew or capacitance
  violation. It took 33 minutes, most of it in the 20 path searches.
- Sign-off: setup -9.6 ps at SS (func), 43 of 9,157 endpoints, -0.169 ns in
  all, worst path ``u_queue.broadcast_tag[16]`` to ``u_shelf.head_q[6]``; 41 of
  the slack check's 42 items pass (hold at every corner and mode among them);
  electrical, routing, drc, lvs, power, ir and the others pass.

The 43 paths left are SLVT from end to end; their slow stages are gates with
slow outputs (an AND4x2 at 105.7 ps slew into 17.6 fF, a NOR3x2 at 73.5 ps),
which only sizing or buffering mends.

Sign-off's other figures on run v1: cell area 7,976.8 um2, power 83.24 mW
(run rel2: 83.07 mW), hold +9.2 ps. Its verdict was ``SIGNOFF FAIL`` only
because the record check compares against ``runs/signoff.csv`` of run rel2
(setup -32.5 ps); slack stays open.

Run v2: a second repair round on run v1's route
------------------------------------------------

Run v2 ran ``flow/eco_repair.tcl`` of commit 9855511 on run v1's swapped
database, with the parasitics of x2's ECO route, to see what sizing would add
on top of the swaps. It stopped in ``repair_design`` with RSZ-0074 ("found
route to 9 pins, expected 10") on a net of a slew buffer that x2's repair
round had inserted: the database that an ECO route writes does not hold a
complete global route for every net, and the estimator warned of missing
routes (EST-0026) before the stop. The flow never runs the repair round twice,
so the flow is not affected; a second round on an ECO-routed database would
need a fresh global route of the touched nets first. Not tried further.

Run v3: a later clock for the failing registers with room
----------------------------------------------------------

Of run v1's 43 failing endpoints, most capture in registers whose own
launched paths have slack to spare: the scoreboard's ready bits (launched
paths 34 to 108 ps), the select's broadcast tags (220 to 268 ps) and the
shelf's head pointer (54 ps). A register captured later by the delay of one
clock buffer gains that delay at its inputs and loses it on the paths it
launches and on its own hold. ``flow/eco_skew.tcl`` (``make eco-skew``, not
part of ``make eco`` or ``make signoff``) gives each failing register one
BUFx4 SLVT buffer of its own in front of its clock pin if its launched paths
keep 30 ps at SS and its data and scan inputs keep 14 ps of hold at FF and
25 ps at SS, about the buffer's delay at each corner and 5 ps more. It
legalizes the new buffers alone and routes the touched nets globally;
``flow/eco_route.tcl`` and the swap session follow.

Run v3 ran it on run v1's swapped route (4 and 6 threads), then the fill,
final and GDS stages and ``signoff run``:

- 25 of the 43 registers got a buffer; 18 had no room: the queue's broadcast
  tags and broadcast valid bits, whose launched paths fail too (-8.5 to
  +18.3 ps: they sit in the wakeup-select loop), five of the select's
  broadcast tags and two ready bits whose scan inputs hold only 9.3 to 13.1 ps
  at FF, and one shelf broadcast tag (18.0 ps launched).
- The ECO route needed a second attempt after DRT-1231 and ended with no
  marker. Setup after it -8.0 ps at SS, hold 12.9 ps at SS and 0.2 ps at FF;
  the swap session then found 13 more LVT cells and left -8.0 ps on 19
  endpoints.
- Sign-off: setup -8.0 ps at SS, 18 of 9,157 endpoints, -0.066 ns in all,
  worst ``u_shelf.head_select_q[10]`` to ``u_queue.broadcast_tag[0]``; 41 of
  the slack check's 42 items pass, hold among them at +0.2 ps (at FF; run v1:
  +9.2 ps); clocks (port skew and clock-pin slew), electrical, routing, drc,
  lvs and the others pass; cell area 7,979.4 um2, power 83.32 mW. Which hold
  path fell from 9.2 to 0.2 ps was not read; the buffers' own registers were
  chosen with 14 ps of hold room at FF, so it is likely a register on a leaf
  net whose wire the ECO route rebuilt.

With a hold margin of 0.2 ps and 1.6 ps gained on the worst path, the session
stays out of ``make eco``. The registers that are left sit on the loop or have no hold room at their
scan inputs: a later clock there needs a hold buffer on the scan input first,
and on the loop it moves the miss from one register's input to its output.

Run rel4: make signoff with the rounds
--------------------------------------

Run rel4 started as ``make signoff NUM_CORES=12`` in a clean clone of commit
675f8ed at 15:16, whose flow files are those of run rel3 (commit 2d862e9). The
clone was moved forward to commit 9855511 at 16:22, during its global route,
and to commit 3084543 at 17:36, during its detailed route. The files that
these commits change (``flow/eco.tcl``, ``flow/config.mk``, the Makefile's ECO
recipes and documents) are first read by the ECO, so every stage up to the
detailed route ran the same files as a clean clone of the later commit would.

- Synthesis to detailed route repeated runs rc1, rel2 and rel3: -22.57 ps and
  1,270 hold buffers after the tree, detailed route with no marker after
  round 13 (40 min, 26.1 GB peak). It ended at 17:45.
- First ECO session (the swap rounds) on the route's own parasitics: -65.4 ps
  and 27 slew pins before; 3,451 cells to SLVT in 20 rounds, none taken back;
  -20.6 ps at SS, 7.4 ps of hold at FF (16 min).
- Repair round: it added 453 cells and resized 16, then stopped at 18:37 on
  its own check that the nets it left alone keep their extraction
  (FLW-0966, one net of 291 sampled), and ``make signoff`` ended with
  ``FAILED: final`` after 3 h 20 min. Repair estimates a net again whenever
  it tries a change on it and keeps that estimate if it takes the change
  back; the net's wire was kept. Commit cc8c4f8 annotates every net from the
  routed parasitics again before the check. The clone was moved to it, and
  the rest of ``make signoff`` was run by hand from 18:47: ``make final``
  (the first session's stamp kept its swaps; the repair round ran again from
  them), then ``signoff run``, the reset simulation, ``make views`` and the
  project's checks, in the order of the ``signoff`` target.
- Repair round, again: the same 453 cells and 16 resized, all 291 sampled
  nets keep their extraction; estimate -8.3 ps at SS, hold 13.2 ps at FF, no
  slew or capacitance violation (31 min).
- ECO route: no marker, 14 min, 26.3 GB peak. Setup -12.9 ps at SS.
- Second swap session on the ECO route's parasitics: 83 cells in 7 rounds,
  -11.0 ps on 54 endpoints, hold 13.2 ps at FF (6 min). GDS at 19:46.
- Sign-off: setup -11.0 ps at SS, 54 of 9,157 endpoints, -0.181 ns in all,
  worst ``u_queue.broadcast_tag[16]`` to ``u_scoreboard.ready_q[34]``.
- The rest of the ``signoff`` target on rel4's final database (the sign-off
  command in rel4's clone, then the reset simulation, ``make views`` and the
  project's checks, run by hand three at a time from 20:03 to 20:17): all
  pass except ``make clock-skew``, which misses as in run rel2 (free branch
  22.5 ps at SS; 22 groups at FF, 18 macro gates' pins and 4 shelf slot
  gates' flops 20.1 to 25.5 ps early). SLVT 22.0% (13,785 of 62,637 cells),
  gated 91.3%, idle 6.7% of full load (1.701 against 25.436 mW at TT), least
  bank slack 499.4 ps (port 1 bank 2, address), port skew 19.3 ps, clock
  slew 43.3 ps, IR drop 2.72%, power 83.40 mW, cell area 7,998.2 um2, hold
  +13.2 ps at FF and +29.3 ps at SS.
- The sign-off in rel4's clone gave ``SIGNOFF FAIL`` on the record check
  alone (run rel2's record); ``signoff run --record`` on the same database in
  a clean clone of commit 5851d5b gave ``SIGNOFF OPEN``, 27 pass, slack open,
  and wrote ``runs/signoff.csv``.

Run rel4 is therefore not one ``make signoff`` from a clean checkout, and
``signoff run --release`` was not run on it. From the first stage to GDS it
took 4 h 30 min, 35 minutes of it in the stopped repair round and 10 in the
restart.
