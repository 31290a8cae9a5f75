Padding on the select's port multiplexers (run c1)
==================================================

The build cache was empty at the start of this session, so run c1 starts from
synthesis. It is the flow of commit 79dc1ff: run b1's flow (commit 0944e08,
whose flow files are those of c62d082) with one change, placement padding on
the select's port multiplexers. It ran alone on the machine on 14 threads, from
15:06 by the machine's clock, beside three short global-route probes, two
repair timing trials and one CI run, which are described below.

Cause and change
----------------

After round 10 of run b1's detailed route every marker sat in one 5.0 by 6.4 um
box of the select, among 91 ``OA22x2`` cells, the and-or multiplexers that pick
the issuing shelf head's word for a port's tag registers (run record *Detailed
route of run b1 to one marker*). ``flow/select_padding.tcl`` finds the
high-pin cells (``OA22x2``, ``OA222x2``, ``AND4x1``, ``AND5x1``) within four
logic levels ahead of the data pins of the select's 228 registers, and gives
each three sites of padding on each side where every other cell has one. It
is sourced before every legalization: detailed placement, the tree stage, the
repair at global route and the ECO's repair round. Global placement keeps no
padding, since padding there spread the wakeup-select loop (runs pX and pM).
In run c1 it padded 631 cells (721 in the synthesized netlist, before placement
repair resized some of them).

Synthesis gave the same netlist as CI's synthesis of commit c62d082 (the
``1_synth`` database's checksum begins 9316111796d6 in both).

Placement
---------

Setup after placement repair: +0.3 ps at the slow corner (run b1: +0.3 ps).

A scratch count of the signal pins in every 5.0 by 6.4 um window (0.5 um
steps) of the detailed placement (``3_place.odb``):

- The window with the most ``OA22x2`` cells, at x 63.5, y 44.0 um, holds 86 of
  them among 127 cells, 17.2 um2 of cell area (54%) and 617 signal pins,
  19.3 per um2. Run b1's marker box held 91 ``OA22x2`` among 146 cells on
  20.1 um2 (63%) with 967 pins counted with their supply pins, about 675 signal
  pins or 21 per um2. Run b1's figure was read on its global-route database,
  after the tree and repair, so the two differ in stage as well.
- The densest window by signal pins, at x 14.5, y 73.0 um, holds 705, 22.0 per
  um2, with no ``OA22x2``.

The padding thins the cluster only a little at this scale: global placement
still puts the multiplexers together, and legalization keeps six free sites
between two padded neighbours where it kept two. Whether that is enough shows
in the router's markers.

Layer adjustments, probed
-------------------------

Three global routes without congestion repair (``make congestion`` with a
scratch ``FASTROUTE_TCL`` each) on the detailed placement judged whether the
lower layers could keep more room free for pin access, as raising the
adjustments of the lowest layers did for the detailed route on other blocks.

.. list-table:: Overflow and usage after the first routing pass (no congestion iterations)
   :header-rows: 1
   :widths: 28 24 24 24

   * - adjustment M2, M3, M4, M5, M6, M7
     - A: 0.35, 0.30, 0.25, 0.15 (flow)
     - B: 0.50, 0.40, 0.30, 0.15
     - C: 0.55, 0.45, 0.35, 0.20, 0.15, 0.10
   * - overflow, total
     - 1,544
     - 5,680
     - 15,247
   * - overflow M2, M4, M6 (horizontal)
     - 485, 602, 434
     - 2,082, 2,097, 1,483
     - 6,354, 5,609, 3,246
   * - usage M2, M4, M6
     - 54.9%, 47.5%, 42.3%
     - 57.8%, 55.4%, 49.4%
     - 61.9%, 60.5%, 56.1%
   * - usage M3, M5, M7 (vertical)
     - 46.4%, 22.8%, 2.5%
     - 49.5%, 28.6%, 4.2%
     - 50.8%, 33.5%, 7.4%
   * - wire
     - 726,569 um
     - 733,669 um
     - 738,895 um

The horizontal layers carry the overflow: the block is 1.6 times as wide as it
is tall and its data flows east and west between the payload band, the queue
and the shelf, while M7 carries 2.5% of its resources and M5 under a quarter.
Taking room from M2 and M4 therefore tripled the overflow (B) or multiplied it
by ten (C), with nowhere horizontal to go but M6. The flow's adjustments stay
as they are.

Repair time
-----------

Two scratch sessions on the detailed placement repaired setup with a 60 ps
margin on the worst tenth of 1,101 failing endpoints (``-max_passes 3``), one
with ``-verbose`` as the flow calls it and one without. They took 98 and 101 s
and ended at the same slack, so the per-iteration report is not what makes the
flow's setup repair slow.

Clock tree
----------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure (slow corner, placement parasitics)
     - b1
     - c1
   * - setup before repair
     - -78.3 ps
     - -79.4 ps (minimum period 1,146.1 ps)
   * - setup after repair (time)
     - -45.5 ps (46 min, shared machine)
     - -39.3 ps (20 min), 380 endpoints, -5.05 ns
   * - cells resized by the repair, of them by threshold voltage
     - -
     - 1,427, 1,369
   * - hold buffers in the tree's database
     - 1,599 ``HB4xp67``
     - 1,597 ``HB4xp67`` (995 in the top 14 um of the core)
   * - hold after repair (margin 15 ps)
     - +14.0 ps
     - +13.3 ps
   * - whole tree stage
     - -
     - 36 min

The setup repair's worst slack stopped at -41.2 ps after its 85th iteration;
its last 120 iterations lowered the total only, and the threshold-voltage
swaps at its end took it to -39.3 ps. The worst setup skew of the tree,
383.5 ps, is the shelf's gate-enable register (537.6 ps source latency)
launching into the shelf clock gate's clock pin (186.1 ps).

Hold repair took 14 minutes. ``RSZ-0032`` reported 5 hold buffers, the count
of its last pass only, while the database holds 1,597: this is the cause of the
difference between the message and the database that run record *Shelf tag
channels of 20 um* left unexplained. For about 600 of its 1,500 iterations the
repair reported one scan input (``u_shelf.g_slot[5].word_q[5]``, -6.1 ps
against its margin) without progress, and then, with no endpoint under its
margin in the report, went on adding buffers until it stopped. The legalization
after it moved cells by up to 19.4 um and added 3% to the placed wire length.

Where the hold buffers go, by the first pin past each chain of ``hold*`` cells
(a scratch walk over the tree's database):

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - load at the end of the chain
     - buffers
   * - scan inputs (``SI``): dispatch 276, queue 202, payload 138, select 44,
       shelf 31, scoreboard 22, other 5
     - 718
   * - data inputs of the dispatch skid registers, from the rename bus
     - 384
   * - input buffers of the rename bus, ahead of the chains above (384), and
       other top-level cells (106, of them 64 inverters into payload write data)
     - 490
   * - other pins
     - 5

Scan shift and the rename bus's minimum input delay of 0 ps at the mean clock
arrival together take nearly all of them, which is why about 1,000 sit in the
top 14 um of the core beside the rename pins.

A second scratch walk followed each of the 3,931 scan hops (flop to flop, past
any hold cells) and each flop's clock up to its clock gate or to the clock
port:

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - hop
     - hops
     - hold cells on them
   * - both flops on one leaf net of the tree
     - 2,627
     - 73
   * - one clock gate (or both free), different leaf nets
     - 1,044
     - 485
   * - different clock gates
     - 260
     - 159

The stitch orders the flops by location within pieces of each clock branch,
before the tree exists. Once the tree splits a branch into leaf clusters, a
hop between two clusters sees their unshared insertion, with its 5% derate, and
needs about one hold cell.

Global route
------------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure (slow corner, global-route parasitics)
     - b1
     - c1
   * - wire, overflow
     - 778,406 um, none
     - 784,040 um, none (congestion repair 343 s)
   * - usage of M2, M4, M6 and of M3, M5, M7
     - -
     - 54.5%, 46.4%, 51.6% and 45.5%, 22.8%, 17.6%
   * - setup before repair
     - -67.4 ps
     - -62.4 ps, 1,091 endpoints
   * - setup after repair (time)
     - -27.7 ps (64 min, shared machine)
     - -27.6 ps (18 min), 447 endpoints; 837 cells resized, 798 of them by
       threshold voltage
   * - hold cells added, hold after them
     - 19, met with its margin
     - 40, met with its margin (+14.5 ps at FF, +23.3 ps at SS)
   * - after the last incremental route (``FLW-0009``)
     - -27.9 ps
     - -27.6 ps; total -4,117.9 ps (scratch ``report_tns`` on
       ``5_1_grt.odb``)
   * - whole global-route stage
     - -
     - 28 min

The setup repair's worst slack reached -22.8 ps by its 155th iteration and
ended at -27.6 ps after its final threshold-voltage pass. Its last worst
endpoint is a shelf slot word (``u_shelf.g_slot[10].word_q[0]``); after the
tree it was a queue broadcast tag (``u_queue.broadcast_tag[3]``). From
synthesis to the end of global route run c1 took 1 h 24 min on 14 threads,
against about 3 h 35 min for run b1 on 7 threads beside run a1.

Detailed route
--------------

The detailed route started from the global-route database at 16:35 on 14
threads, with the router's last round set to 5 on the command line
(``DETAILED_ROUTE_END_ITERATION=5``, not in the flow's settings), so that a
routed database would exist in time to be measured in this session. The router
writes its database with the markers that are left when it stops there.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22

   * - round
     - b1, violations after it (second route)
     - c1, violations after it
     - c1, min
   * - 0
     - 37,146
     - 36,964
     - 15.0
   * - 1
     - 11,076
     - 11,834
     - 21.8
   * - 2
     - 10,636
     - 11,383
     - 23.0
   * - 3
     - 1,225
     - 1,661
     - 16.0
   * - 4
     - 398
     - 556
     - 9.3
   * - 5
     - 217
     - 402
     - 7.5

The whole route took 1 h 33 min, peaking at 29.3 GB. Its rounds took about
half as long as those of run b1's second route on the same thread count; that
route shared the machine with a CI run for its first 43 minutes, and the rest
of the difference was not looked into. The padding did not lower the markers:
each round from the second on left more than run b1's did. The 402 markers after
round 5, by 10 um square of each marker's corner:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - square
     - markers
   * - x 80 to 90, y 40 to 50 um
     - 212
   * - x 80 to 90, y 50 to 60 um
     - 99
   * - x 70 to 80, y 60 to 70 um
     - 32
   * - x 120 to 130, y 40 to 50 um
     - 22
   * - x 70 to 80, y 50 to 60 um
     - 21
   * - 7 other squares
     - 16

By kind they are 185 end-of-line keep-out, 83 spacing, 68 shorts, 44
end-of-line spacing and 21 cut-spacing markers, 171 of them on M2, 107 on M3 and
73 on M4. The square at x 80 to 90 um and y 40 to 60 um is the square where run
b1's last markers sat. On the tree's database it holds 898 cells on 61% of its
200 um2 with 3,463 signal pins: 214 ``OA22x2``, 171 ``XOR2x2`` and
``XNOR2x2``, 98 ``BUFx2`` and 165 repair buffers (``place*``). The markers'
nets are mostly buffered nets (``net*``, 532 of the 797 net names in the
report) and the root nets of the queue entries' gated clocks
(``clknet_0_u_queue.g_entry[*].entry_clk``, 48), which carry the tree's
double-spacing rule. So the crowding there is the queue's wakeup comparators,
the select's multiplexers and the buffers between them, with the entry clocks'
roots running through, not the multiplexers alone.

A continuation of the route, started from the stopped database in a work
folder of its own on 10 threads at 18:09 (a scratch script that calls
``detailed_route`` on ``5_2_route.odb``), ran its round 0 over the whole die
again and left 906 markers after it, more than the 402 it started from. The
machine ran out of memory in its round 1, beside the sign-off run below, and
the kernel stopped it. A continuation therefore costs about the first rounds
again and is no shortcut to the last markers.

ECO, final stages and sign-off
------------------------------

``make final`` ran on the stopped route from 18:10: the ECO's threshold-voltage
swaps (``flow/eco.tcl``), fill, the final report and GDS, done at 18:37.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure (slow corner, extracted parasitics)
     - before the ECO
     - after the ECO
   * - setup
     - -113.3 ps, 2,240 endpoints, -71.65 ns
     - -59.8 ps, 855 endpoints, -12.74 ns
   * - hold at SS, at FF
     - +23.1 ps, +11.5 ps
     - +15.4 ps, +6.4 ps
   * - pins over the slew limit, over capacitance
     - 105, 0
     - 105, 0

The ECO swapped 1,379 cells to SLVT in 21 minutes. Setup at global route had
been -27.6 ps, so the detailed route cost about 86 ps on the worst path before
the swaps. The worst path after them runs from the shelf's head select
(``u_shelf.head_select_q[7]``) to a shelf broadcast tag register
(``u_shelf.broadcast_tag[11]``); before them it ended at a shelf tag bank's
write data (``u_shelf.g_bank[0].u_ram.u_macro/wdata_in[2]``). On the worst
path the launch register sits on the free branch, whose clock arrives at 528 ps
behind eight balancing buffers, and the capture register below the shelf's
gate at 429 ps, so about 99 ps of the path is skew.

``signoff run signoff/outcrop_sch.toml --out build/signoff/c1`` (without
``--record``, so ``runs/signoff.csv`` stays run ms's) then ran on the final
database, and the project's checks ran beside it:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - check
     - run ms (padded placement, clean route)
     - run c1 (route stopped after round 5)
   * - verdict
     - FAIL: every item of routing, drc, lvs and ir passed (they failed only
       on stale pending rows); slack, clocks and electrical open
     - FAIL: routing, drc, lvs and record failed; slack, clocks and electrical
       open; 22 checks passed, ir and power among them
   * - setup at SS, func
     - -859.2 ps, 3,061 endpoints
     - -59.8 ps, 855 of 9,106 endpoints, -12.74 ns (shelf head select to a
       shelf broadcast tag); +143.8 ps at TT, +210.2 ps at FF
   * - hold, worst of every mode and corner
     - -207.8 ps at SS
     - +7.1 ps at FF (``disp_valid[3]`` to its skid register), met everywhere
   * - clock slew at TT (at most 60 ps)
     - 257.9 ps on 147 of 3,941 pins
     - 84.4 ps on 3 of 3,941 pins (queue entry 9's word registers)
   * - port skew at SS (at most 53.3 ps)
     - 144 ps, 84 of 1,164 registers over
     - 41.7 ps, none over; 32.0 ps at TT, 27.6 ps at FF
   * - signal slew at SS (at most 320 ps), capacitance
     - 1,526 pins over, 824 ps worst; 13 over capacitance
     - 104 pins over, 367.2 ps worst; none over capacitance
   * - routing (the sign-off's own check of the routed database)
     - pass
     - 31 of 35 items fail: corner spacing on M2 to M7 (1,556, 8,666, 4,770,
       1,223, 48 and 15), among others
   * - DRC deck, 46 of 228 windows
     - 0 markers
     - ``V1.M2.EN.2`` 15,308, ``M3.S.6`` 1,950, ``M2.S.6`` 403, ``V1.S.3``
       14; 3 database wires on M2 missing from the GDS
   * - LVS trace
     - 0 shorts, 0 opens
     - 36 shorts (two of them to VDD and VSS), and the 3 missing wires
   * - static IR drop, VDD and VSS (at most 3%)
     - 1.62%, 2.73%
     - 1.63%, 2.71%
   * - power, ``+test=sustained`` at TT
     - 84.5 mW
     - 81.8 mW
   * - wire
     - 861.0 mm
     - 657.6 mm

The detailed router counted 402 markers when it stopped, while the sign-off's
routing check counts thousands of corner-spacing faults and the DRC deck tens of
thousands of via enclosures in the windows it ran. Which of them a converged
route would have cleared was not read; run ms's converged route had none.

The project's checks on the same database:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``scripts/reset_sim.sh``
     - pass, 0 unknown control outputs
   * - ``make check-floorplan``, ``make check-shares``
     - pass; 91.3% of flops behind a clock gate (3,598 of 3,941), 16.9% SLVT
       (10,489 of 62,156 cells)
   * - ``make scan-sim``
     - pass, all eight chains of 492 or 493 flops
   * - ``make scan-hops``
     - pass; 14,131 um of hops, 49 over 20 um, 2 over 50 um, none over the
       125 um budget
   * - ``make gate-enable``
     - pass
   * - ``make idle-power``
     - pass; idle 1.313 mW against 23.832 mW of standard-cell power in the
       sustained run at TT (5.5%), shelf run 6.093 mW
   * - ``make bank-slack``
     - pass; address 530.4 to 624.6 ps, data 621.9 to 677.3 ps; least port 1
       bank 1, address, 69.9 um from its IS2 register; every net on the 32
       paths annotated
   * - ``make clock-skew``
     - fail; loop groups 78.7 ps apart at SS (at most 60; run ms 117.3 ps),
       69 groups miss at SS and 34 at FF (run ms 77 and 67), the free branch
       spread 26.0 ps
   * - ``make views``
     - pass, with the abstract's pin check and its failing copy

CI
--

A clean clone of commit c62d082 passed ``.ci/run`` with an empty HOME in
1,083 s (18.1 minutes), beside run c1's tree stage (one busy thread) and the
probes above. Its output, timed line by line, puts synthesis at 309 s, the
floorplan at 46 s, global placement at 570 s on 8 threads and the early
sign-off at 56 s; the function checks in the background ended before the
placement did. The 2,605 and 2,178 s of the last two CI runs were measured
beside a detailed route on 12 to 14 threads.

Next
----

- Route to convergence in one run. Rounds 0 to 5 took 1 h 33 min here, so a
  run from synthesis to round 5 takes about three hours on 14 threads. Start
  it at the beginning of a session with no end round, and read the markers'
  fall after round 5.
- The square at x 80 to 90 um, y 40 to 60 um keeps the last markers with or
  without the padding. Read its nets by kind on the routed database (queue
  comparators, select multiplexers, repair buffers, entry clock roots), and try
  a partial placement blockage there or taking the entry clocks' roots off
  their double-spacing rule, judged by the markers after round 3.
- Restitch the scan chains by leaf cluster after the tree, which the hop table
  above puts at about 500 hold cells, and look at the rename bus's 768 hold
  cells against its minimum input delay.
- Setup lost about 86 ps from global route to the routed database. Compare the
  worst paths of ``5_1_grt.odb`` and ``5_2_route.odb`` net by net before
  changing the repair.

