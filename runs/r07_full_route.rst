Full route and make signoff
===========================

This pass changed the power grid, the feed points of the IR check, the
placement padding and the global route's layer adjustments (commit 47b4677),
then ran ``make signoff NUM_CORES=10`` once in a clean worktree of that commit:
the rebuild from an empty work folder to GDS, the whole ``signoff run``, the
reset simulation, the hand-off views and the project's own checks. That run is
called ms below. The RTL is that of commit 9a455a2, unchanged. Two side runs on
4 to 8 threads, pX and pM, separate the causes of what ms showed; they ran
beside ms for part of its time.

Changes
-------

Top straps and feed points. Run vC's static drop (VSS 25.9%) came from the
1.6 um M8 and M9 straps at 20 um, fed at one point a bump. The straps are now
1.96 um, just under the rules' 2 um maximum, at 6 um for each rail, with M7
every 10.8 um; each bump sits on a 20 um pad that feeds every M9 strap of its
rail under it (``scripts/power_sources.tcl``: 220 points for VDD and 180 for
VSS). ``doc/plan.rst`` (Power grid) gives the estimate behind the widths.

Placement padding. One site of padding on each side of every cell in global
and detailed placement, with a density of 0.62 (54.4% of the free area is
taken by padded cells after scan insertion, against 43.8% without the
padding).

Global route. Layer adjustments of 0.45, 0.35 and 0.30 on M2, M3 and M4 and
0.15 on M5 to M7, in place of the platform's 0.25 everywhere
(``flow/global_route.tcl``), to leave the detailed router room near the pins.

Stages of run ms
----------------

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - stage
     - minutes
     - result
   * - synthesis
     - 5
     - 57,088 cells, as at 9a455a2
   * - floorplan, placement
     - 15
     - -116.9 ps placed after repair (1,830 endpoints; run vC: 0.0 ps)
   * - clock tree and hold
     - 3.5
     - setup -215.1 ps, setup skew 476 ps; hold repair stopped at its 3% cap
       (1,970 buffers) with -27.9 ps left
   * - global route
     - 12
     - no overflow after 19 rounds of congestion repair (841 squares after 5,
       77 after 10); 1,028 mm of wire; -659.9 ps with the global route's
       parasitics
   * - detailed route
     - 132
     - no violation after 8 rounds, on 10 threads, 28.9 GB at most
   * - fill, final report, GDS
     - 4
     - the flow's own drop, fed from every top strap: 0.93% VDD, 0.98% VSS

Detailed route by round:

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - round
     - violations after it
     - minutes
     - run vC, same round
   * - 0
     - 33,888
     - 25.1
     - 49,914 (22 min)
   * - 1
     - 7,968
     - 35.6
     - 16,825 (30 min)
   * - 2
     - 6,996
     - 32.6
     - 15,309 (33 min)
   * - 3
     - 187
     - 21.7
     - stopped
   * - 4
     - 13
     - 5.0
     -
   * - 5, 6
     - 8
     - 2.2
     -
   * - 7
     - 0
     - 8.3
     -

The first three rounds rip up and reroute everything; from round 3 on the
router works only where violations remain, and the count fell from 6,996 to
187 in one round. Run vC was stopped in its round 3, so whether its route
would have converged as well is not known.

Whole sign-off run
------------------

``make signoff`` ran ``signoff run signoff/outcrop_sch.toml`` on the new GDS,
final database and synthesized netlist, with the pending list of commit
47b4677 (written for run vC):

.. code-block:: text

   PASS  lock, placement, size, structure, design, coverage, grid, bench, macros,
         crossings, equiv, gatesim, parasitics, corners, mutants, power, rtl,
         constrained, exceptions, sdc, goals
   N/A   rebuilt, frozen, antenna (the kit has no antenna rules), levels, faults
   FAIL  routing, drc, lvs, ir: every item passes; each fails only on its pending
         row, under which nothing fails any more
   OPEN  slack        setup/func/SS -859.2 ps, u_queue.broadcast_valid[2] to
                      u_select.g_port[1].tags_q[20]; 3,061 of 9,106 endpoints miss
                      hold/func/SS -207.8 ps, u_dispatch.field[352] to the write data
                      of payload macro port 0 bank 1; 375 endpoints miss
   OPEN  clocks       slew/func/TT 257.9 ps on 147 of 3,941 clock pins;
                      port skew 144 ps at SS on 84 of 1,164 port registers
   OPEN  electrical   slew/func/SS: 1,526 pins over 320 ps; 13 pins over capacitance
   FAIL  record       the figures moved from run vC's runs/signoff.csv

Figures of the routed layout:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - run ms
     - run vC
   * - router violations, opens, shorts
     - 0, 0, 0
     - 16,825 violations
   * - DRC deck (46 of 228 windows)
     - 0 markers
     - 489 markers in 11 rules
   * - LVS trace
     - 0 shorts, 0 opens
     - 920 shorts
   * - static drop, VDD
     - 1.62% (11.4 mV, payload port 1 bank 3)
     - 11.7%
   * - static drop, VSS
     - 2.73% (19.1 mV, payload port 2 bank 0)
     - 25.9%
   * - power at TT, sustained run
     - 84.5 mW (57.9 mW macros)
     - 82.1 mW
   * - wire
     - 861 mm, 1,005,670 vias
     - 688 mm (unfinished)
   * - cell area
     - 8,104.8 um2 (52.8% with the macros)
     - 7,918.4 um2
   * - worst setup; worst hold
     - -859.2 ps at SS; -207.8 ps at SS
     - -267.5 ps at SS; -24.9 ps at FF

The drop now meets the 3% of the limits on both rails, with the macros at
their Liberty power plus the 1.5 mW each of the limits. The VSS worst lies at
the same macro as in vC, 40 um south of the nearest VSS bump row.

Why the timing got worse
------------------------

Run pX took the same floorplan (new grid) without padding in global
placement, at the platform's density of 0.60, with one site of padding in
detailed placement; run pM took run ms's tree database and routed it globally
with the platform's adjustment of 0.25.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - run
     - placed, ps
     - after the tree, ps
     - global route, ps
   * - vC: no padding, adjustment 0.25
     - 0.0
     - -96.7
     - -234.8 (816 mm)
   * - pX: padding in detailed placement only, adjustment 0.25
     - -14.2
     - -128.0
     - -319.9 (858 mm, no overflow after 17 rounds)
   * - pX with ms's adjustments
     - -14.2
     - -128.0
     - 697 squares still overflowing after 15 rounds; stopped
   * - pM: ms's placement, adjustment 0.25
     - -116.9
     - -215.1
     - -506.5 (999 mm)
   * - ms: padding in both, ms's adjustments
     - -116.9
     - -215.1
     - -659.9 (1,028 mm)

Padding in global placement spreads the cells over the whole core, which
helped the router (a third fewer violations after round 0 than vC, half after
round 1), but it also stretches the wakeup-select loop and the broadcast
tags that cross the die: about 100 ps placed and 190 ps at global route. The
tighter adjustments on M2 to M4 cost about another 150 ps at global route, in
detours. Setup repair after the tree and at global route is still left out
(``POST_CTS_SETUP_REPAIR = 0``, ``SKIP_INCREMENTAL_REPAIR = 1``).

Run pX's own detailed route (two rounds asked, 8 threads) was stopped during
its first round to free the machine: 70% of the way through round 0 it had
24,742 violations, against 24,016 for vC and 14,998 for ms at the same point.
Padding in detailed placement alone did not ease the first round; whether its
later rounds converge as ms's did is still to be seen.

Two layout causes stand out in the final database:

- Each payload macro's write gate is an ICGx1 that drives the macro's clock pin
  alone. Placement put the gate of port 0 bank 1 at (18.1, 37.5) and its macro
  at (36.2, 19.0): 48 fF and 623 ps of slew on the gate's output, so the macro
  clock comes about 200 ps after the registers that write it, and hold misses
  by 207.8 ps at SS. Measured from each macro's corner to the gate that drives
  one of its 40 clock pins, the gates stand 13.6 to 105.4 um away in ms
  (median 25.3), 16.4 to 50.7 um in vC and 16.4 to 48.6 um in pX's tree
  database: placement does not keep them beside their macros in any run.
- The flops behind one gate are spread over the die: queue entry 8's leaf
  buffer of the tree stands at x = 106.5 um and drives flops at x = 27.4 um,
  258 ps of clock slew at TT.

Project scripts
---------------

``make signoff`` ran them after the views, on the final netlist and database:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - script
     - figure
     - verdict
   * - ``scripts/reset_sim.sh``
     - 12 micro-ops sent and issued after reset, 0 unknown control outputs
     - pass
   * - ``make check-floorplan`` (placed database)
     - 48.09%, 1.601:1, every pin group on its edge, chains 492 to 493
     - pass
   * - ``make check-shares``
     - 91.3% of flops gated (3,598 of 3,941), 13.9% SLVT (8,894 of 63,960)
     - pass
   * - ``make scan-sim``
     - 8 chains of 492 or 493 flops, 1,974 or 1,975 bits compared each
     - pass
   * - ``make idle-power``
     - standard cells 1.393 mW idle, 26.563 mW sustained, 5.2%
     - pass
   * - ``make bank-slack``
     - address 328.5 to 582.6 ps, data 483.7 to 736.9 ps
     - pass

``make bank-slack`` still finds 392 drivers without parasitics on this fully
routed database; run vC's record put its 385 down to the unfinished route,
which this run shows was not the cause. The cause was not looked into.

``make views`` built the GDS, LEF abstract, netlist, both SDCs, and Liberty
and SPEF at the slow, typical and fast corners (setup -859.2, -460.0 and
-259.1 ps, hold -207.8, -161.8 and -142.9 ps in the view sessions).

``make signoff`` took 3 h 13 min 38 s, from 08:30:18 to 11:43:56: 2 h 53 min
to GDS (11:23:29; 2 h 12 min of it detailed routing), 8 minutes of ``signoff
run`` (to 11:31:17), 5 minutes of views and 8 of the scripts. Side runs on up
to 8 more threads shared the machine's 15 cores for part of that time. It ends with ``signoff: FAILED: signoff`` because the
sign-off verdict was FAIL: its pending list was still the one written for run
vC (rows under which nothing failed any more) and ``record`` compared the
figures with run vC's. With the pending list of this commit, ``signoff run
signoff/outcrop_sch.toml --record`` on the same files gave ``SIGNOFF OPEN`` (25
passed; open: slack, clocks, electrical; record N/A) in 11 minutes and
wrote ``runs/signoff.csv``.

Next
----

- Keep the router's convergence and win back the timing: padding in detailed
  placement only (run pX), the platform's layer adjustments, and a full
  detailed route, which on ms needed its later rounds rather than a cut.
- Place each macro's read and write gates beside the macro (or buffer the gate's
  output), so the macro clock follows the register tree. A trial on pX's placed
  database (run pG: the 40 gates moved next to their macros' clock pins by a
  script outside the flow, then legalized, 0.6 um at most; then the tree stage)
  gave, from placement estimates after the tree, a worst hold at the macros'
  write data of +58.0 ps at SS and +27.8 ps at FF, against +52.3 and +19.4 ps
  for pX, and 1,571 hold endpoints before repair against 1,614. The hold miss
  of run ms comes with its routed wires and its farther gates; pX was not
  routed to see whether it shows the same.
- Keep each gate's flops together (region or cluster), or build the tree
  below each gate with its own leaf buffers near the flops.
- Setup repair after the tree once the tree is balanced.
