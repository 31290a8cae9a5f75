Slot holds on the registered terms, the stalled hold repair, and run rel9
=========================================================================

Run rel8 (commit 14d5053) missed setup by 57.5 ps at SS on 294 endpoints,
against 11.0 ps on 54 before the result-slot holds (runs rel4 and rel5). Its
placement read -10.4 ps against +0.1 ps before the holds (run base6), and its
worst paths ran from the queue's broadcast-valid copy through the wakeup and
the select to a port's tag register (record *Registered head-0 age in the
slot holds, and run rel8*).

Fix
---

In ``rtl/sch_queue.sv`` each entry's candidate term ``first`` reduced
``older_on_port & (request | (waiting & held))`` and was masked by the head
hold, so every request passed the hold's OR and AND on its way to the grant.
Commit e3fa87a gathers the entry's holds (an older waiting entry of its port,
and the shelf head 0's hold) into one term, ``kept``, which joins the entry's
valid bit and free-slot term; the reduction over older entries reads the
requests alone. In ``rtl/sch_shelf.sv`` the queue's holds join the result-slot
lookup by port and latency, so ``may_issue`` has the five terms it had before
the holds.

Both modules were compared with the modules of 87ea533 by ``equiv_make`` and
``equiv_simple`` in yosys, with the registers matched by name and the clock
gate and macro cells as black boxes: 6,916 equal signals in the queue and
3,684 in the shelf, none unproven. ``signoff run --only
lock,design,bench,coverage,mutants`` passes on e3fa87a with the same two
control survivors (106 and 109). The reference model, the interface and the
case files are unchanged.

``make synth`` gives 8,693.0 um2 against 8,758.3 um2, and the floorplan check
48.48%. Timed at SS with ideal clocks, no wires and the derate, on the
synthesized netlists (an OpenROAD session on ``1_synth.odb`` of runs rel8 and
rel9), the new form is worse, not better:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - worst setup slack at synthesis, ps
     - 14d5053 (rel8)
     - e3fa87a (rel9)
   * - any endpoint
     - 223.6
     - 171.6 (``u_shelf.head_q[7]``)
   * - into a port's tag register
     - 234.5
     - 196.0
   * - from ``u_queue.broadcast_valid`` into a port's tag register
     - 260.7
     - 220.8

The mapping at synthesis is timing-driven against the clock period without the
derate and the uncertainty, so every path here has 170 ps or more to spare and
the figures are not the paths' depth after repair. Placement is the first
stage where the forms compare on equal terms (below).

Hold repair that stalls on a scan hop
-------------------------------------

On run rel8's tree stage, ``repair_timing -hold`` ran 700 rounds on one scan
hop, ``u_select.stage2_tag_q[1]`` QN to the ``SI`` pin of
``u_shelf.broadcast_tag[1]``, at -13.1 ps, and ended there with 533 endpoints
under the 15 ps margin. Read again on rel8's ``4_1_cts.odb`` in an OpenROAD
session of its own:

- the hop's driver has +902.5 ps of setup (through ``_076277_``, a NAND2 to
  ``u_select.stage1_tag_q[1]``), so setup does not bar a delay there;
- ``repair_timing -hold -max_buffer_percent 0.2`` again added a buffer a
  round for 110 rounds with the hop's slack unchanged, and kept none;
- a ``HB4xp67`` delay cell put in front of the ``SI`` pin by hand (odb
  ``dbInst_create`` and ``dbITerm connect``) gave the hop +27.0 ps at FF.

Why the tool's buffers never reach the pin was not found. Commits e3fa87a and
4d800fa give every ``SI`` pin that is still under the margin after hold repair
one such delay cell, at its flop's place, and repair hold again, up to three
times (``flow/hold_cells.tcl``, ``flow/post_cts.tcl``). On rel8's
``4_1_cts.odb`` six hops got a cell (the stalled one and five at 0.7 to 15.0
ps) and the next repair reached +15.0 ps with 105 buffers in 69 s, setup
unchanged at -36.6 ps.

The same mend in the hold repair at global route, tried on rel8's
``5_1_grt.odb``, mended the hop (-19.2 to +0.1 ps) but the hold repair after it
stopped on ``EST-0104`` (inconsistent parasitics) in a session that had read
the routes from the database, so it was not put in the flow.

Run rel9
--------

Run rel9 is ``make signoff NUM_CORES=12`` in a clean clone of e3fa87a. Its
tree stage was stopped while hold repair sat at +5.0 ps on
``u_queue.g_entry[13].word_q[35]/SI`` from round 1,070 to at least round
1,320, since that looked like the same stall. The clone was moved to 4d800fa
(the mend for hops under the margin, a tree-stage input only) and the flow
went on from the placement with the body of ``make signoff`` on 12 threads.
With the same inputs the hold repair then ran on to +15.0 ps with 1,269
buffers (877 s): it had not stalled, and the mend found no hop to mend.

The ECO's repair round was taken out after its route (see below): the clone
was moved to 65e2fc7, the swap session's database (copied before the repair
round rewrote it) was put back as ``5_2_route.odb``, and ``make final`` and
the rest of ``make signoff`` ran on it. Each of these steps is what ``make
signoff`` does at 65e2fc7, whose flow differs from e3fa87a's only in the mend
and the repair round's default.

Slow corner, setup, against run rel8 and the runs before the holds:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - before the holds
     - rel8 (14d5053)
     - rel9 (e3fa87a)
   * - placement, ideal clocks, ps
     - +0.1 (base6)
     - -10.4
     - -0.1
   * - tree stage, after setup repair, ps
     - -
     - -36.6
     - -32.3
   * - global route, before and after repair, ps
     - after: -51.7 (rel5)
     - -131.6 and -62.0
     - -94.2 and -54.9
   * - detailed route, ps
     - -
     - -86.0 (hold -7.3 at FF)
     - -71.3 (hold +11.9 at FF)
   * - ECO swaps, ps
     - -
     - -39.7
     - -42.4 (3,294 cells to SLVT)
   * - ECO repair round, routed, and its swaps, ps
     - -
     - -57.4 and -57.5
     - -59.5 and -54.3 (not kept)
   * - sign-off, ps
     - -11.0 (rel4, rel5)
     - -57.5 (294 endpoints)
     - -42.4 (270 endpoints)

At global route the tree stage's hold repair left only 24 endpoints under the
margin (24 buffers), against rel8's stalled hop and 533 endpoints after its
route. The route had no overflow and the detailed route converged to no
violation in 36.5 min.

The ECO's repair round added 347 hold buffers, since the swaps had taken
hold at FF to +8.7 ps, under the 15 ps margin, and 30 buffers and 73 resizes
for setup. It estimated -36.1 ps; after its detailed route setup read -59.5
ps, and -54.3 ps after the swaps again. The swaps alone had -42.4 ps with
hold met (+8.7 ps at FF, +23.0 ps at SS) and no slew or capacitance
violation, so ``make eco`` now leaves the round out by default
(``ECO_REPAIR ?= 0``, commit 65e2fc7).

Where the miss is now
---------------------

``make setup-paths`` on the swap session's database with the ECO's own
extraction (267 failing endpoints):

- the derate on the unshared clock paths is 33.3 ps on average; 260 of the
  267 endpoints would pass without it, the worst at -10.1 ps;
- the worst paths start at ``u_select.slot2_taken[2]``, a result-slot
  reservation, and run through the queue's waiting terms of all 25 entries,
  their reduction over the older entries of a port (``kept``), the candidate
  mux and the select's grant to the queue's broadcast-tag copy
  (``u_queue.broadcast_tag[14]``, -42.4 ps). The reservation's fan-out to
  every entry takes three buffers before the first gate.

So the holds no longer meet the tag compare or the requests, but their own
term is as deep as the tag compare: it starts at a register that changes
every cycle and passes a reduction over 25 entries before it joins the
candidate. Failing endpoints by register: 75 port tag registers, 41
scoreboard ready bits, 28 queue, 27 select and 25 shelf broadcast-tag copies,
26 ``stage1_tag_q``, 15 queue valid bits and a few others; worst by group
-42.4 ps (queue broadcast tags), -37.3 (select broadcast tags), -34.7 (port
tag registers).

A form that takes the reservations out of that reduction (run v7)
-----------------------------------------------------------------

Since an older entry of the same port waits exactly when it is ready and the
reservation of its latency is taken, ``kept`` can reduce the ready entries of
latency 1 and of latency 2 apart and AND each with its reservation last::

    kept = head_holds | (held & ((slot1_taken[port] & |(older_on_port & ready_latency1))
                                | (slot2_taken[port] & |(older_on_port & ready_latency2))))

yosys proves it equal to e3fa87a's queue (``equiv_simple`` and
``equiv_induct`` with a behavioural clock gate: 7,118 equal signals, none
unproven). In a scratch clone (run v7, 4 threads): synthesis 8,771.0 um2,
floorplan check 48.88%, placement +1.0 ps. Its tree stage read -21.9 ps after setup repair on 167
endpoints (-0.61 ns), against rel9's -32.3 ps on 442 (-4.05 ns). At global
route before repair it read -94.1 ps on 1,042 endpoints (-18.56 ns), against
rel9's -94.2 ps on 1,338 (-25.81 ns), the worst now into
``u_select.stage2_valid_q[0]``. Run v7 ran on 4 threads, so its figures are
not those of a 12-thread run; its repair at global route had not ended when
this record was written.

Sign-off
--------

``signoff run --record`` on the final database, in a clean clone of 65e2fc7::

    OPEN  slack        41 of 42 items passed
          fail setup/func/SS: -0.042376 ns (at least 0), u_select.slot2_taken[2]$_SDFF_PP0_/QN
          to u_queue.broadcast_tag[14]$_DFF_P_/D; 270 of 9207 endpoints miss, by 3.543 ns in all
    SIGNOFF OPEN outcrop_sch (not signed off): 28 passed; open: slack

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - rel8
     - rel9
   * - setup at SS, ps
     - -57.5 (294 endpoints, -5.35 ns)
     - -42.4 (270 endpoints, -3.54 ns)
   * - hold at FF and SS, both modes, ps
     - +10.7 and +22.0
     - +8.7 and +23.0
   * - setup in ``shift`` at SS, ps
     - +1,034.6
     - +1,034.8
   * - endpoints timed, both modes
     - 23,160
     - 23,169
   * - cells after synthesis
     - 58,218
     - 57,605
   * - cell area, um2
     - 8,253
     - 8,226
   * - wire length, um
     - 668,164
     - 672,587
   * - power, mW
     - 83.86
     - 83.95
   * - static IR drop, worse rail
     - 2.72%
     - 2.72%
   * - port skew and clock slew, ps
     - 23.9 and 39.7
     - 25.4 and 54.9

The run's own ``signoff run`` was stopped once the record run had started,
and the views and the project's checks went on. The reset simulation, the
views (the abstract's pin check fails on its bad copy), the floorplan check
(48.48%), the shares (SLVT 22.8% of 64,576 cells, gated flops 91.3% of
3,967), the scan shift through all eight chains of 495 or 496 flops, the gate
enables, idle power (6.9% of the sustained run's standard-cell power, 1.794
against 25.994 mW) and bank slack (least 505.6 ps, port 0 bank 0, address
path) pass. ``make clock-skew`` stops before its budgets: the shelf's region
gate is split by location, and the piece ``u_shelf_gate_p1`` drives only
twelve lower clock gates (bank 0's read and write gates and ten slot gates)
and no flop, while the script asks every clock gate for a branch of its own.

In the views' context timing of mode ``func`` the rename inputs miss their
budget by 4.9 ps of setup at SS (run rel8: +6.1 ps); every other interface
meets setup and hold at every corner in both modes.

Not done: no whole run of the v7 form; the tool's reason for the stalled hold
repair on rel8's hop is not known; ``make clock-skew`` does not yet take a
clock gate that drives only other gates; the rename inputs' context budget
is not mended.
