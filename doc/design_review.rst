Outcrop-SCH design review
=========================

The plan was reviewed before design work by reviewers who had no part in it
and worked concrete cases through it. A second reading of the plan and the
requirements added the cases N1 to N3. Each finding below was fixed in the
plan or the specification, and each names the testbench run or flow run that
covers it. A run named ``+test=NAME`` is a run of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - An in-place writer that also reads its destination (``x5 = x5 + 1``)
       cleared the register's ready bit at D1 and then waited at the shelf
       head for its own tag. An older shelf reader of that register
       deadlocked the same way.
     - Ready and reserved bits per register. The shelf-bound writer sets
       reserved at D1 and clears ready only when granted. D1 readers need
       ready and not reserved, shelf heads read ready alone.
     - ``+test=hazard``
   * - R2
     - serious
     - A queue-bound consumer in D1 during its producer's broadcast read the
       scoreboard before the set and was written not ready, and the tag never
       came again. A consumer in the same group as its producer read a stale
       ready bit and issued early.
     - D1 ORs a match against the six tags of its own cycle into each
       captured source and clears a source that an earlier placed slot of the
       group writes.
     - ``+test=wakeup``
   * - R3
     - serious
     - A three-cycle multiply and a one-cycle micro-op granted two cycles
       apart on one port fell due on one tag bus in one cycle, and one tag
       was lost.
     - Result-slot reservations per port. A candidate whose latency lands on
       a taken slot does not request.
     - ``+test=latency``
   * - R4
     - serious
     - Two in-place writes of one register in one group, held as a whole
       group, deadlocked because the first was never placed.
     - D1 places slots in order up to the first held one and keeps the rest.
       The remaining cost, a dispatch stop until the earlier write's tag, is
       stated in the plan.
     - ``+test=hazard``
   * - R5
     - serious
     - An eight-entry head window with a registered refill settled at 2.67
       issues a cycle after one stall, and the shelf filled.
     - A twelve-entry window, four issuing and eight in flight.
     - ``+test=full``
   * - R6
     - moderate
     - In-order issue of micro-ops mixed only over long windows reached 2.67 a
       cycle, under the 3.6 target.
     - The sustained run is defined per group (two ALU, one load/store, one
       branch or multiply, random order, half predicted). ALU micro-ops
       alternate between the ALU ports.
     - ``+test=sustained``, figure ``sustained_issue_rate``
   * - R7
     - serious
     - A waiting queue entry with its fine clock gate closed got no clock edge
       during a reset and left reset still valid.
     - The synchronized reset is ORed into every clock-gate enable.
     - ``+test=reset``, gate-level runs from random starts
   * - R8
     - serious
     - ``rst_n`` fell mid-cycle with a group on the bus, and a registered
       ``disp_ready`` stayed high to the next edge, so rename counted the group
       as accepted while D0 was in reset.
     - ``disp_ready`` and ``iss_valid`` pass one gate with the synchronized
       reset, which asserts asynchronously.
     - ``+test=reset`` (plan, Reset tests)
   * - R9
     - serious
     - The registered flush reached the issue-port register one edge late,
       and a D1 group in the cycle after the flush cleared a ready bit after
       the flush had set it.
     - ``flush_valid`` clears the issue-port valid registers directly. D1
       places nothing in the cycle after the flush, and the flush's set wins.
     - ``+test=flush``
   * - R10
     - serious
     - With the block idle and its gates closed, a load hit or a flush was
       never registered, and the next reader hung.
     - The load-hit, flush and commit input registers, the scoreboard, the
       pointers and the packet decode are on the free clock.
     - ``+test=idle``; the clock-gated share is still measured against 90%
   * - R11
     - minor
     - A shelf-enable packet in mid-group applied to the whole group sent an
       in-place micro-op ahead of it to the queue.
     - A packet takes effect from the slot after it.
     - ``+test=config``
   * - R12
     - minor
     - A packet with ALU port mask 00 left ALU micro-ops no port, and entries
       bound to a port masked later waited forever.
     - A packet with mask 00 is ignored, and a masked port still issues what
       is bound to it.
     - ``+test=config``
   * - R13
     - minor
     - The loop budget was optimistic, and the D1 tag match added fan-out.
     - The loop budget was recomputed with about 60 ps left at LVT.
     - placed timing at the slow corner, run record of the first placed run
   * - R14
     - minor
     - The load-hit registers could not sit on the south edge between ports 1
       and 2, where the payload macros are.
     - They sit just north of the payload band.
     - floorplan check of placed positions
   * - R15
     - minor
     - The kit's ``fakeregfile_32x46`` model does not parse and ORs each write
       into the row, so a reused ROB ID read old data ORed with new.
     - The project has its own model of the macro.
     - ``+test=wrap``
   * - N1
     - serious
     - After a flush with nothing in flight the commit head kept the flushed
       branch's ID. Rename restarted its IDs, an older queue reader then had a
       larger age than a younger in-place writer, and the writer passed it.
     - ``commit_rob_id`` is the next ID to be allocated when nothing is in
       flight, and the core sends it with the flush.
     - ``+test=flush``
   * - N2
     - moderate
     - The plan did not say whether a group transferred in the cycle after the
       flush was kept, so rename could lose accepted micro-ops or the block
       could issue wrong-path ones.
     - Every micro-op transferred up to and including the cycle after the
       flush is dropped, and rename sends the correct path from the cycle after
       that.
     - ``+test=flush``
   * - N3
     - serious
     - A flush dropped an accepted packet that enabled the shelf, so rename
       renamed in place while the block sent those micro-ops to the queue,
       which has no check against older readers.
     - Configuration packets are exempt from the flush and take effect in
       order.
     - ``+test=flush``, ``+test=config``

Findings on the full pass
-------------------------

The first full pass (run ms, commit 47b4677) and the runs after it raised the
findings below. Each names the fix and the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - id
     - severity
     - finding
     - fix
     - covered by
   * - F1
     - moderate
     - ``make bank-slack`` reported 392 drivers without parasitics on the
       routed database, so the per-bank slack could rest on unannotated nets.
     - The 392 drive no load (the tree's dummy loads and the shelf banks'
       unused read data); the script fails when a net on a measured path has
       no parasitics, and gives the least-slack bank's distances.
     - ``make bank-slack``, its cases ``bank_slack_*`` and
       ``spef_stale_clock_nets.sed``
   * - F2
     - moderate
     - Mutants survived at the sign-off command's seed: a payload read enable
       widened to every grant, and the reach terms of one window slot's and
       one queue entry's clock-gate enable stuck at 1.
     - The macro model stops on a read of a row never written; a testbench
       wrapper holds all 103 gate enables to the plan's gate table (the
       sign-off testbench may not look inside the design).
     - signoff mutants (30 of 30, 18 of 20); ``make gate-enable`` and its
       cases ``gate_*_bad.sed``
   * - F3
     - serious
     - The sign-off verdict of run ms was FAIL because its pending list and
       record came from an older run.
     - The closing run is judged against the pending list and record of its
       own commit.
     - ``signoff run --record`` at the run's commit
   * - F4
     - minor
     - Run records r02 and r06 spoke of a milestone.
     - Reworded to describe the design and its runs.
     - the records
   * - F5
     - minor
     - CI took 25 minutes against the 20-minute aim.
     - Timed again: global placement and synthesis take most of it; the
       gate-enable check runs beside the placement.
     - CI, 730 s on commit 6d5ffdd
   * - F6
     - serious
     - The threshold-voltage ECO's incremental global route destroyed the
       wires of every net on a swapped cell (2,964 nets on a copy of run ms),
       and its check of cell positions did not see it.
     - Every wire is detached during the swaps and attached again, and the
       stage stops if a routed net lost its wire.
     - ``flow/eco.tcl`` check, run h8 (``runs/r10_eco.rst``)
   * - F7
     - moderate
     - The scan shift simulation and the idle power run modelled only
       ``ICGx1``, so they could not compile a netlist with the macro gates'
       ``ICGx4``.
     - A model of ``ICGx4`` beside that of ``ICGx1``.
     - ``make scan-sim`` on run h6's placed netlist
   * - F8
     - serious
     - OpenRCX gives M4, M6 and M7 16 to 30% more capacitance per um than the
       estimates that every repair before the detailed route used, so run
       rc1 lost 50 ps of setup from global route to the routed database on
       nets that run mostly on M6 and M7.
     - The estimates take the three layers' capacitance from a fit of rc1's
       extraction (``flow/layer_rc.tcl``); re-timed with it, rc1's global
       route reads within 4.4 ps of the routed database.
     - runs h1 and rel2: sign-off setup -30.2 and -32.5 ps against rc1's
       -47.3 ps, with the shared root of F9
   * - F9
     - moderate
     - The tree builder splits the clock at the port, so a free launch and a
       gated capture share no clock pin and the derates act on their whole
       latency.
     - After the tree the free registers' delay chain is fed from the gates'
       root buffer and shortened by what that buffer replaces.
     - run sr1 through the tree stage (-33.6 to -22.6 ps), runs h1 and rel2
   * - F10
     - moderate
     - ``balance_gated_branches`` stopped with a Tcl error when no clock gate
       needed a buffer, since it never measured one.
     - The branch-root pass measures a buffer's delay itself.
     - not yet run on such a tree
   * - F11
     - serious
     - The ECO's repair round sized cells into any threshold voltage, turned
       36 SLVT cells into LVT and left setup 54 ps worse (run x1).
     - Sizing keeps each cell's threshold voltage, and the round stops if a
       resized cell changed it (FLW-0989).
     - run x2: no threshold voltage changed, every slew pin mended, setup
       -34.7 ps against -30.2 ps with the swaps alone
   * - F12
     - moderate
     - The idle-power check's bad case, a shelf dump opened 900 us late, gave
       negative figures on run rc1's netlist but the figures of the dump at
       time zero on runs h1 and rel2, so the check failed on its own bad
       case.
     - The check tests each dump's first time stamp, and the bad case must
       fail on it.
     - ``make idle-power`` scripts of commit 9e320b2 on the final databases
       of runs h1 and rel2
   * - F13
     - serious
     - Launch and capture clock paths share only the clock root, and each runs
       some 340 ps through the gated tree, so the 5% derate on them costs
       32 ps a failing path; the architecture's loop budget allows about 15.
     - Not closed. The data paths were made faster instead: the ECO's
       threshold-voltage rounds (F14) and, outside the flow, a later clock for
       failing registers with room (``make eco-skew``). A tree without delay
       buffers below the split could give back about 9 ps; not tried.
     - ``make setup-paths`` on run h1's final database: 466 of 467 failing
       endpoints would pass without that derate; run rel4 -11.0 ps on 54
       endpoints, run v3 -8.0 ps on 18
   * - F14
     - serious
     - The ECO's threshold-voltage repair (``repair_timing -sequence vt_swap``
       on the worst tenth of the failing endpoints) left most LVT cells on
       the failing paths and swaps no flop: on run x2's final database 353
       launching or capturing registers of the 395 failing paths were LVT.
     - The ECO swaps in rounds every LVT cell, flops included, on the three
       worst paths of each failing endpoint at SS, takes back swaps that
       leave hold under 5 ps, and runs again after the ECO route (commit
       9855511).
     - run v1 on x2's final route: sign-off setup -9.6 ps on 43 endpoints
       against -34.7 ps on 395, hold met
   * - F15
     - moderate
     - The repair round's own check that nets it left alone keep their
       extraction stopped run rel4's ``make signoff`` (FLW-0966): repair
       keeps its estimate on a net where it took a trial change back.
     - The round annotates every net from the routed parasitics again, then
       estimates the touched nets, before the check (commit cc8c4f8).
     - run rel4 continued from its repair round: all 291 sampled nets keep
       their extraction
   * - F16
     - serious
     - A queue entry requested its port only with its result slot free, and
       the port granted its oldest requester. Behind 16 multiplies on port 3,
       a ready branch-and-link found slot k+1 held by the multiply of k-2 in
       every cycle k, while each younger multiply granted took the slot that
       it needed in k+2. It was granted 130 cycles after the last older
       multiply, and commit stopped behind it. A shelf head and a one-cycle
       ALU micro-op behind two-cycle ones fared the same.
     - A ready micro-op whose slot is taken waits and holds back younger
       micro-ops of its port from the slots it needs next (specification,
       Broadcast tags), formed from registered state only and joined to each
       micro-op's own result-slot terms, so the tag compares and the requests
       meet no gate of it.
     - ``+test=latency`` (its three result-slot episodes: 3, 3 and 2 cycles
       after the last older micro-op, against 130, 130 and 129 before; its
       sweep of a queue waiter in every entry behind shelf heads: 4)
   * - F17
     - serious
     - The shift constraints held ``scan_en`` at 1. That constant on the
       clock gates' ``SE`` pin disables their clock arc in OpenSTA, so shift
       timed only the free flops, and ``scan_en`` itself was timed in
       neither mode.
     - ``scan_en`` is left free in shift and timed against its 5 ns budget
       to every ``SE`` pin.
     - a one-gate, one-flop netlist at SS and FF (runs/r19_shift_constraints.rst);
       sign-off's shift mode on the next layout
