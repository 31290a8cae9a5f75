Result-slot hold in the select, and run rel6
============================================

A ready micro-op could be passed on its port for about 130 cycles. An entry
requested its port only with its result slot free, and the port granted its
oldest requester. Behind a stream of multiplies on port 3 a branch-and-link
found slot k+1 held by the multiply of cycle k-2 in every cycle k, while each
younger multiply granted took the slot that it needed two cycles later. The
same happened with the link as shelf head 0, and with a one-cycle ALU
micro-op behind two-cycle ones on port 0. The reference model did the same,
since the specification asked for it.

Fix
---

A micro-op whose sources are ready by its ready bits alone and whose slot is
taken now waits, and holds back younger micro-ops of its port from the slots
that it needs next (specification, Broadcast tags). Four forms of the RTL
were synthesized before one was laid out:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - form (commit)
     - cells after synthesis
     - utilization on the frozen outline
     - ``sch_queue`` generic gates
   * - before the hold (daeacb6, run base6)
     - 57,108
     - 47.88%
     - 53,842
   * - per-port vector of waiters muxed into each entry, two reductions
       against the age matrix (eb48562)
     - 64,526
     - 51.97%
     - 66,406
   * - one same-port age mask, two reductions (working tree)
     - 58,905
     - -
     - -
   * - the same, one reduction over a mix chosen per entry (120488f)
     - 59,746
     - 49.53%
     - 55,875
   * - same-port mask, the waiters ORed into the select's own reduction
       (1d03de4)
     - 57,725
     - 48.39%
     - 53,809

The first form was stopped in placement: the floorplan check holds
utilization to 48 +- 1%, and the outline is frozen. In the last form each
entry's row of the age matrix is masked once with the entries of its port.
Because the slots are per port, one vector serves every hold: the waiting
entries, ORed into the requests that the select reduces against that mask,
gated per entry by its latency (2, or 3 with slot two taken). The oldest
request of a port that a waiter holds back leaves the port without a queue
candidate in that cycle. Head 0's waiting state is registered from the last
cycle, so every term of the hold comes from registers. The generic gate
counts are from ``yosys`` ``synth -flatten`` with ``abc -g`` on
``sch_queue`` alone.

Function
--------

The latency run gained the case above on port 3, queued and as shelf head 0,
the ALU case on port 0, and a sweep with a waiting one-cycle queue micro-op in
each of the 25 entries on ports 0, 1 and 3. The generator checks the grant
distances; with the model before the fix it raises at 130, 130 and 129
cycles. With the fix, every distance is 2 or 3 cycles. The RTL before the fix
fails the new latency case. Two mutants of the first layout of the new logic
survived signoff's mutant check, and the sweep and the wrap run's age contests
on every port (commit c4bddca) were added to catch them.

The model's sustained mix with branch-and-link micro-ops in place of the
conditional branches rose from 3.528 to 3.611 micro-ops a cycle
(``python3 model/gen_cases.py --linked-rate``); the sustained run stays at
4.000 and back-to-back issue is unchanged.

Placement
---------

``make place`` on 3 threads for daeacb6 (run base6) and the placement stage
of run rel6 (1d03de4, 12 threads), ideal clocks, slow corner:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - base6
     - rel6
   * - worst setup slack, ps
     - +0.1
     - +0.3
   * - worst endpoint
     - ``u_queue.broadcast_tag[25]``
     - ``u_select.broadcast_tag[11]``

The placement stage does not show what follows: both runs place within
a picosecond of each other with ideal clocks.

Run rel6
--------

Run rel6 is ``make signoff NUM_CORES=12`` in a clean clone of 1d03de4 on an
empty work folder (moved to later commits that change no file the flow reads
before its sign-off step). After the tree it read -39.5 ps with 331 hold
buffers (run rel5: -22.6 ps with 1,270), and global route read -102.5 ps on
1,989 endpoints before its repair, which could not move the worst endpoint::

    final | 1 | 913 | 37 | 3 | 59 | +0.1% | -102.717 | -17875.6 | -41780.0 | 1244 | u_select.stage2_valid_q\[2\]$_SDFF_PP0_/D

The worst paths start at the shelf's head select. The head word's ROB ID
(a 12-to-1 mux) is compared with every queue entry's (``older_than_head``),
and that compare now feeds the new holds: the queue's hold from a waiting
head 0 goes into the select's reduction, and the hold of waiting entries on
the shelf heads goes into the heads' issue condition. Global-route timing of
1d03de4's database, slow corner::

    u_shelf.head_select_q[0] -> (head word mux, ROB compare, hold, select) -> u_select.stage2_valid_q[2]/D   -105.4
    u_shelf.head_select_q[11] -> (head word mux, ROB compare, waiting entries' reduction, head issue) -> u_shelf.broadcast_tag[9]/D   -91.8

Registering the compare
-----------------------

Commit af66d1b registered each entry's compare (25 flops, cleared when the
entry is placed), so that every term of the holds comes from registers; the
queue's hold on shelf heads then counts entries older than the last cycle's
head 0, and the latency run's sweep gave 4 cycles instead of 3. Its queue
unit has fewer generic gates than 1d03de4's (53,603 against 53,809), but the
flow's timing-driven mapping gave 58,787 cells and 8,820 um2, and the
floorplan check failed (run rel7)::

    utilization at the floorplan                   49.12%                       48 +- 1                  FAIL

A change that fails the floorplan check cannot land, so commit 4ddffc1 took
the RTL back to 1d03de4's form. Run rel7 continued past the check to global
route, to see whether the registered compare removes the regression.

Run rel6 at sign-off
--------------------

The detailed route and the ECO route ended with no marker. The ECO's first
swap session took 4,866 cells to SLVT and left -81.0 ps on 462 endpoints; the
repair round and the ECO route ended at -105.7 ps on 477. ``signoff run
--record`` on the final database, in a clean clone of 4ddffc1 (the same RTL,
model, cases and flow)::

    OPEN  slack        41 of 42 items passed
          fail setup/func/SS: -0.10566 ns (at least 0), u_shelf.head_select_q[11]$_SDFFE_PP0P_/QN
          to u_queue.broadcast_tag[10]$_DFF_P_/D; 477 of 9162 endpoints miss, by 28.21 ns in all
    SIGNOFF OPEN outcrop_sch (not signed off): 28 passed; open: slack

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - rel4 (before the holds)
     - rel6
   * - setup at SS, ps
     - -11.0 (54 endpoints)
     - -105.7 (477 endpoints)
   * - hold at FF, ps
     - +13.2
     - +8.8 (both modes)
   * - endpoints timed, both modes
     - 18,952
     - 23,059
   * - setup in ``shift`` at SS, ps
     - not timed behind the gates
     - +1,038.5
   * - cell area, um2
     - 7,998
     - 8,269
   * - SLVT share
     - 22.0%
     - 24.2%
   * - idle over sustained, standard cells
     - 6.7%
     - 6.8%
   * - least select-to-port slack, ps
     - 499.4
     - 536.5

Its own ``signoff run`` gave ``SIGNOFF FAIL`` on the record check alone, since
it compared with run rel4's record. Of the project's checks, the reset
simulation, the views, the floorplan check (48.61%), shares, scan shift, gate
enables, idle power and bank slack pass; ``make clock-skew`` fails as on run
rel4 (8 groups at SS, 23 at FF, the free branch spreading 36.8 ps).

Run rel7 at global route
------------------------

Run rel7 (af66d1b, the registered compare) was taken past its failed
floorplan check on 3 and then 6 threads, beside run rel6's last stages. Its
tree stage read -26.9 ps and its global route -86.5 ps before repair, with
the worst path no longer through the head word. Repair ended at::

    final | 1 | 1483 | 26 | 0 | 31 | +0.0% | -38.906 | -4504.5 | -7744.9 | 627 | u_queue.broadcast_tag\[16\]$_DFF_P_/D

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - global route after repair
     - rel5 (before the holds)
     - rel6 (1d03de4)
     - rel7 (af66d1b)
   * - worst setup, ps
     - -51.7
     - -102.7
     - -38.9
   * - failing endpoints
     - 736
     - 1,244
     - 627
   * - total, ns
     - -9.40
     - -17.88
     - -4.50

So the registered compare takes the regression away and more, and only the
utilization check keeps it out. The run was stopped after its setup repair.

Not run
-------

Run rel7 was not routed in detail and has no sign-off. No form of the hold was
found that both times like af66d1b and fills the outline within 48 +- 1%.
``signoff run --release`` was not run, since setup is open.
