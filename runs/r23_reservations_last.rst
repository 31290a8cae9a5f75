Reservations last in the slot hold, split gates in the clock-skew check, and run rel10
======================================================================================

Run rel9 (commit e3fa87a, taken to sign-off at 65e2fc7) missed setup by 42.4 ps
at SS on 270 endpoints, against 11.0 ps on 54 before the result-slot holds
(runs rel4 and rel5). Its worst paths started at a result-slot reservation,
``u_select.slot2_taken[2]``, and passed the waiting terms of all 25 queue
entries and their reduction over the older entries of a port (``kept``)
before the candidate mux and the grant (record *Slot holds on the registered
terms, the stalled hold repair, and run rel9*).

Fix
---

An older entry of the same port waits exactly when it is ready and the
reservation of its latency is taken. Commit 7f86136 therefore reduces the
ready entries of latency 1 and of latency 2 apart and ANDs each result with
the port's reservation last, so the reservation registers no longer pass the
25-entry reduction::

    kept = head_holds | (held & ((slot1_taken[port] & |(older_on_port & ready_latency1))
                                | (slot2_taken[port] & |(older_on_port & ready_latency2))))

with ``ready_latency1[entry] = ready & (latency == 1)`` and
``ready_latency2[entry] = ready & (latency == 2)``. yosys ``equiv_make``,
``equiv_simple`` and ``equiv_induct``, with a behavioural clock gate and the
registers matched by name, prove the queue equal to e3fa87a's: 7,118 equal
signals, none unproven. The function, the reference model, the interface and
the case files are unchanged; the plan's sentence on the hold's own term
says where the reservations join. ``make synth`` gives 8,771.0 um2 (58,117
cells) against rel9's 8,693.0 um2, and the floorplan check 48.88% against a
limit of 49.0%.

Run rel10
---------

Run rel10 is this form laid out once, from synthesis to sign-off, in two
parts:

- Synthesis, floorplan, placement and the tree stage ran as the scratch run
  v7, ``make`` of the flow on 4 threads, in a clone whose queue was that of
  7f86136 (its comment lines aside). Its work folder was kept.
- At the start of the next session a worktree of 7f86136 took that work
  folder. Its stage results were given fresh time stamps in stage order, so
  that make ran none of them again; ``make -n`` was read first to see that.
  From global route on the body of ``make signoff`` ran on 12 threads:
  ``make final``, ``scripts/reset_sim.sh``, the views and the project's own
  checks. The worktree was moved to 2410a85 (the clock-skew check below, a
  file that no stage reads) before ``make clock-skew`` ran.
- ``signoff run --record`` ran on the final database in a clean clone of
  c0262db, whose flow and RTL are those of 7f86136.

The flow files are those of run rel9 (65e2fc7): the scan-hop mend after the
tree's hold repair and the ECO without its repair round. A tree stage on 12
threads would not give the same database as one on 4, so these figures are
not exactly those of ``make signoff NUM_CORES=12``; the flow's stages from
global route on are.

Slow corner, setup, against run rel9 and the runs before the holds:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - before the holds
     - rel9 (e3fa87a)
     - rel10 (7f86136)
   * - placement, ideal clocks, ps
     - +0.1 (base6)
     - -0.1
     - +1.0
   * - tree stage, after setup repair, ps
     - -
     - -32.3 (442 endpoints, -4.05 ns)
     - -21.9 (167, -0.61 ns)
   * - global route, before repair, ps
     - -
     - -94.2 (1,338, -25.81 ns)
     - -94.1 (1,042, -18.56 ns)
   * - global route, after repair, ps
     - -51.7 (rel5)
     - -54.9 (741, -14.15 ns)
     - -47.9 (681, -7.95 ns)
   * - detailed route, ps
     - -
     - -71.3 (hold +11.9 at FF)
     - -57.7 (hold +1.2 at FF)
   * - ECO swaps, ps
     - -
     - -42.4 (3,294 cells to SLVT)
     - -28.4 (2,918 cells in 20 rounds)
   * - sign-off, ps
     - -11.0 (rel4, rel5)
     - -42.4 (270 endpoints, -3.54 ns)
     - -28.4 (69 endpoints, -0.69 ns)

The tree stage's hold repair reached +15.0 ps with 1,236 buffers (rel9:
1,269) and left no scan hop for the mend. At global route hold repair took 24
buffers; the route had no overflow (M6 the fullest layer at 55.8%), global
route took 32.7 min and the detailed route converged to no violation in
38.5 min at 26.8 GB. The route left hold at +1.2 ps at FF by the ECO's own
extraction; the swaps took no cell back for hold, and sign-off reads +8.3 ps
at FF.

Sign-off
--------

``signoff run --record`` on the final database, in a clean clone of
c0262db::

    OPEN  slack        41 of 42 items passed
          fail setup/func/SS: -0.02837 ns (at least 0), u_shelf.head_select_q[0]$_SDFFE_PP1P_/QN
          to u_queue.broadcast_tag[7]$_DFF_P_/D; 69 of 9205 endpoints miss, by 0.6878 ns in all
    SIGNOFF OPEN outcrop_sch (not signed off): 28 passed; open: slack; not applicable: frozen,
          antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - rel9
     - rel10
   * - setup at SS, ps
     - -42.4 (270 endpoints, -3.54 ns)
     - -28.4 (69 endpoints, -0.69 ns)
   * - hold at FF and SS, both modes, ps
     - +8.7 and +23.0
     - +8.3 and +22.1
   * - setup in ``shift`` at SS, ps
     - +1,034.8
     - +1,035.9
   * - endpoints timed, both modes
     - 23,169
     - 23,163
   * - cells after synthesis
     - 57,605
     - 58,097
   * - cell area, um2
     - 8,226
     - 8,248
   * - wire length, um
     - 672,587
     - 652,064
   * - power, mW
     - 83.95
     - 83.12
   * - static IR drop, worse rail
     - 2.72%
     - 2.73%
   * - port skew and clock slew, ps
     - 25.4 and 54.9
     - 32.4 and 32.1
   * - mean clock arrival at SS, ps
     - 516.0
     - 463.0

The bench (its latency, wrap and sustained runs among its 15 items),
coverage (100% of lines and branches) and mutants (the same two control
survivors, 106 and 109) pass, and the bench's figures are those of rel9: a
sustained issue rate of 4.000 and 3.933 in the shelf run.

The project's own steps on the final database: the reset simulation, the
views (the abstract's pin check fails on its bad copy, as it should), the
floorplan check (48.88%), the shares (SLVT 22.2% of 64,562 cells, gated flops
91.3% of 3,967), the scan shift through all eight chains of 495 or 496 flops,
the gate enables, idle power (6.7% of the sustained run's standard-cell
power, 1.687 against 25.147 mW) and bank slack (least 504.2 ps, port 0 bank
3, address path) pass. ``make clock-skew`` fails on its budgets (below).

In the views' context timing every interface now meets setup and hold at
every corner in both modes; the rename inputs, which missed their ``func``
budget by 4.9 ps at SS on rel9, have +18.0 ps there, and the least margin is
9.5 ps of hold on the rename inputs at FF. The sessions that write the timing
models, which drive the inputs with an ideal edge, give a worst hold slack of
-4.8 ps at FF; sign-off, which drives them through ``BUFx2_ASAP7_75t_R``,
meets hold there by 8.3 ps.

Where the miss is now
---------------------

``make setup-paths`` on the final database with its own SPEF (69 failing
endpoints, all launched from registers):

- 58 of the 69 paths start at the shelf's head pointer
  (``u_shelf.head_select_q``), a register with no clock gate, and run
  through the head word, its source compare with the broadcast tags,
  ``may_issue``, the select and the grant; they end at the ports' tag
  registers (15), the queue's (14) and the select's (11) broadcast-tag
  copies, the queue's valid bits (11) and a few others.
- The launch clock arrives 23.7 ps after the capture clock on average
  (2.8 to 34.8 ps): the ungated registers sit on a later branch of the tree
  than the queue's and the issue region's gated registers, which capture.
- The derate on the clock paths below their common point costs 30.6 ps a
  path. Without it all 69 endpoints would pass, the worst at +2.1 ps.

So the holds' own logic no longer makes the worst paths. The miss is the
shelf head's path into the loop, as before the holds, made worse by the
nominal skew between the ungated branch and the gated ones.

Split gates in the clock-skew check
-----------------------------------

``make clock-skew`` asked every clock gate for flops or macro pins of its
own, and stopped on rel9's split shelf gate ``u_shelf_gate_p1``, whose piece
of the tree drives twelve lower gates and no flop. Commit 2410a85 notes every
gate above the nearest one on each clock path; such a gate is listed, its
delay is judged in its lower gates' branches, and a gate with no clock pin
below it still fails the check. ``tests/cases/clock_skew_idle_gate.tcl`` adds
a clock gate with no pin connected to a copy of the database; the check fails
on it (``no clock pin below the gate case_idle_gate``), as it should, on
rel9's final database. A first form of the change read the path's pins in the
wrong order and took every upper gate for the nearest one; its output on
rel9 (137 gates "driving only lower gates") showed the error.

On rel9's final database the check measured the budgets again: the loop
groups spread over 28.2 ps at SS and 29.0 ps at FF (budget 60 ps), and 20
groups at SS and 51 at FF missed the branch budgets. On rel10's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - SS
     - FF
   * - loop groups, spread of all three, ps (at most 60)
     - 47.1
     - 31.3
   * - free branch, spread, ps (at most 20)
     - 34.9
     - 25.9
   * - groups missing a budget
     - 23
     - 49

Counted over both corners, the branches of 47 macro read and write gates and
of 20 queue entry, shelf slot and issue-port gates arrive more than 20 ps
before the free registers, and three hazard-row branches more than 20 ps
after them. Sign-off's own clock check (port skew 32.4 ps, clock-pin slew
32.1 ps) passes.

The integration notes
---------------------

``scripts/integration_tables.py`` rewrites six marked blocks of
``doc/integration.rst`` (clock arrival and the ``clk`` load, interface slack
in both modes, the timing models' sessions and area, pin stretches, power and
the late dump) from one run's views and idle-power output, as
``scripts/bank_table.py`` does for the bank table. It stops without writing
on any figure that it cannot find or parse; it was seen to do so on a copy of
rel9's ``context_func.log`` with its slack lines cut. It ran on rel9's
outputs (commit c0262db) and then on rel10's. The time that ``make views``
takes and the reading of the context SDC in OpenSTA are not in those outputs
and still name runs rel2 and ms.

Further ideas read on rel10, not laid out
-----------------------------------------

- ``make eco-skew``'s selection, run alone (the head of ``flow/eco_skew.tcl``
  up to its choice, in an OpenROAD session on a copy of the swap database,
  with the swap session's SPEF): 25 of the 69 failing registers have room
  for a later clock (11 ports' tag registers, 8 select broadcast-tag copies,
  2 each of ``stage1_tag_q``, ``stage2_valid_q`` and the hazard rows), and 44
  have none. The queue's broadcast-tag copies launch paths at -9.7 to
  -19.9 ps and its valid bits keep 0.0 to 26.7 ps, so a later clock there
  moves the miss to their outputs. The worst endpoint would stay at about
  -28 ps.
- The head pointer's twelve registers hang on three leaves of the free
  branch, below ``clkbuf_2_2__f_clk_regs``; the leaf buffer takes 52 ps at
  SS. Their data inputs keep 21.0 to 53.3 ps of setup and their scan inputs
  14.8 to 47.6 ps of hold at FF, and the paths that they launch miss by 18.8
  to 28.4 ps. Read in the same kind of session, with the twelve clock pins
  joined to the net above their leaves, or to a ``BUFx2`` or ``BUFx4`` SLVT
  buffer of their own off it (new nets without wire parasitics): setup
  -25.2 ps on 56, 48 and 48 endpoints (-0.50, -0.45 and -0.45 ns), hold
  unchanged (+1.2 ps at FF by this session's reading). The worst path then
  ends at ``u_queue.valid_q[24]`` and does not start at the head pointer, so
  the head's clock alone gains 3.2 ps on the worst path. Not laid out.
- The free branch and the gated branches share only ``clkbuf_0_clk``: the
  free branch passes six ``delaybuf`` cells (77 to 82) below it, and the
  queue's gated branch two tree buffers, a ``delaybuf``, its gate, four more
  ``delaybuf`` cells and its own tree. A tree that puts the
  common delay above the split would cut the unshared length that the
  derate charges (30.6 ps a path). Not tried.
- The whole free branch earlier, read in an OpenROAD session on the swap
  database with its SPEF, by joining ``clkbuf_regs_0_clk`` to the net above
  the last one, two or three of those ``delaybuf`` cells (the joined net
  then has no wire parasitics): setup -25.6 ps on 99 endpoints (-0.86 ns)
  with one cell left out, -48.0 ps (182, -3.04 ns) and hold -12.3 ps at FF
  with two, -69.9 ps with three, against -28.4 ps on 69 (-0.69 ns) as
  routed. The paths from the gated registers into the free ones lose what
  the head pointer's paths gain, so the branch as a whole is near its best
  offset.

Not done
--------

Setup at SS stays worse than the -11.0 ps of the runs before the holds; the
regression of issue 29 is smaller but not mended. The tool's reason for the
stalled hold repair on rel8's scan hop is still not known. ``make clock-skew``
fails on its branch budgets. The tree stage of this run ran on 4 threads, so
a ``make signoff NUM_CORES=12`` from an empty folder would not repeat these
figures exactly.
