Routing pass
============

This pass took the RTL of commit 9a455a2 (``QUEUE_DEPTH`` 25, the frozen RTL
with the macro write gates enabled from registers) from synthesis through the
clock tree and global route, in the work folders ``vB`` and ``vC`` with 4 to 8
threads. Three changes came from the findings of the first full pass
(*First pass past placement*): the write-gate RTL change, scan chains stitched
by clock branch, and a lighter payload power grid on M5 and M6.

RTL change
----------

After the first tree the exact payload and shelf write enables missed the
macro write gates by up to 143 ps. Each write gate now opens whenever the
group in D1 holds a micro-op for the bank and port (payload) or rank (shelf
tags), which comes from the group registers through a few gates, and the
macro's ``wen_in`` pin keeps the exact write. ``signoff run --only
lock,design,bench,coverage,mutants`` passed on the change (100% lines and
branches, 29/30 and 18/20 mutants), and so did the reset simulation. Two
faulty copies, one with a shelf bank's gate held off and one with a payload
bank's gate held off, each failed the bench (9 and 12 of 12 runs).

The outline stays at the freeze figures. ``flow/floorplan.tcl`` now takes the
frozen core (``FROZEN_CORE_WIDTH`` and ``FROZEN_CORE_HEIGHT``), where the new
netlist alone would have given 176.094 um: the utilization is 47.88%.

Scan chains by clock branch
---------------------------

Hold repair in the first pass stalled on scan paths between flops of different
gated branches. The chains are still cut into eight bands of equal flop count,
but inside a band the flops now follow each other by clock branch (the cell
that drives their clock pin), and by position inside a branch.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - chains
     - by position (c446487)
     - by clock branch (9a455a2)
   * - clock branches per chain
     - not counted
     - 3 to 36
   * - wire between flops, all chains
     - 9.9 mm
     - 30.2 mm

Congestion at placement
-----------------------

``make congestion`` routes the placed database globally without congestion
repair and sums the overflow by layer and by 10 um square. The payload band is
taken as y below 40 um and x from 40 to 150 um.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - placed database
     - M2
     - M4
     - M6
     - total
     - payload band
     - y above 90 um
   * - c446487 as frozen
     - 623
     - 1,987
     - 1,013
     - 3,666
     - 2,962
     - 185
   * - 9a455a2, payload M5 and M6 straps at 2.16 and 5.4 um
     - 447
     - 1,493
     - 804
     - 2,771
     - 1,865
     - 282
   * - the same with soft blockages over the payload channels
     - 1,611
     - 1,836
     - 1,108
     - 4,640
     - 666
     - 684

The nets that cross the overflowing squares of the band are mostly the payload
write buses: each bit of ``bank_data`` and ``bank_row`` drives the same bank in
all four port groups, so it runs east and west across the macro columns, where
M6 is the only horizontal layer. With soft blockages the band cleared, but the
logic pushed out of the channels crowded M2 and M4 north of the band and under
the shelf tag banks, so the blockages were not kept.

A full global route of the second placed database, with congestion repair,
left 6 overflowing squares after 5 of its 30 rounds (``congestion-5.rpt``), and
then spent over 20 minutes in round 9; it was stopped there.

Clock tree and hold
-------------------

The tree stage ran twice on the same placed database: in ``vC`` without setup
repair (``POST_CTS_SETUP_REPAIR=0``, 4.5 minutes), to reach routing early, and
in ``vB`` with it. The tree's own report before repair:

.. code-block:: text

    587.35 source latency shelf_gate_enable_q$_SDFF_PN1_/CLK ^
   -194.28 target latency u_shelf_gate.u_cell/CLK ^
    425.07 setup skew
   clk period_min = 1163.36 fmax = 859.58

Setup WNS after the tree was -96.7 ps (1,573 failing endpoints, against
-142.8 ps on the frozen RTL), and no macro write gate is among them any more.
The worst path runs from a queue entry word (clock at 598 ps, behind the queue
region gate and the entry gate) through the hazard compare to a scoreboard
ready bit on the free clock (498.6 ps after the early derate). The free
registers' branch holds nine of the tree's delay buffers and the gated one two
clock gates, and the two still end about 100 ps apart with the 5% derate on
about 500 ps of unshared tree. Failing endpoints by group:

.. code-block:: text

   300 u_queue.g_hazard_row[]    263 u_dispatch.field[]    213 u_queue.g_age_row[]
   183 u_shelf.g_slot[]          128 u_scoreboard.ready_q[] 120 u_select.g_port[]

Hold repair at both corners found 1,636 failing endpoints (2,661 with chains
by position) and stopped at its cap of 3% with 1,920 buffers. Of the 89
endpoints left, 86 are D pins of the D0 skid register fed from ``disp_uop``
(-17.0 ps worst, fast corner), whose input budget is taken at the tree's mean
arrival while the skid gate's branch is 45 ps later; 2 are scan inputs and 1 a
macro read address.

With setup repair (``vB``) the WNS went from -96.7 ps to between -32 and
-37 ps after 640 rounds and two and a half hours, without converging, and the
run was stopped. The flow now leaves setup repair after the tree out
(``POST_CTS_SETUP_REPAIR = 0``) until the tree is rebuilt for the skew.

Global route
------------

The tree database of ``vC`` routed globally with no overflow after 10 of the
30 rounds of congestion repair (22 squares overflowed after 5), 816 mm of
wire:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          2806480       1167362           41.60%             0 /  0 /  0

Detailed route
--------------

Detailed routing of that database, on 10 threads, did not converge in the
time of this pass. Its rounds:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - round
     - violations after it
     - minutes
   * - 0
     - 49,914
     - 22
   * - 1
     - 16,825
     - 30
   * - 2
     - 15,309
     - 33

After round 0 most violations were on M2 and M3, where the cells' pins are
reached, and few above M4:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL                  0   3502      0    969      0    627      0     70      0      9
   Metal Spacing      184   1517      0   2625      0   1221      0    163      0     81
   Short                0   5427    191   1380     32   1243     52    184     27    244
   eolKeepOut           0  16012      0   3094      0   3081      0    336      0     28

The run was stopped in round 3. The target of this pass was to see every
class of sign-off failure once, so the same database was then routed with
two rounds only and no antenna repair after routing
(``DETAILED_ROUTE_END_ITERATION=1 SKIP_ANTENNA_REPAIR_POST_DRT=1`` on the
command line of ``make do-5_2_route``), and taken on to GDS. That layout is
knowingly dirty.

The two rounds took 14 and 25 minutes on 14 threads and left 16,825
violations, the same count as the full route after its second round. Fill,
the final report and the GDS followed (``make do-finish do-gds``).

Whole sign-off run
------------------

``signoff run signoff/outcrop_sch.toml -j 10`` on that GDS, its final
database and the synthesized netlist, in a checkout of commit 3508ac5, took 11
minutes:

.. code-block:: text

   PASS  lock, placement, size, structure, grid, bench, coverage, design, macros,
         crossings, equiv, parasitics, corners, power, gatesim, rtl, mutants,
         exceptions, constrained, sdc, goals
   N/A   rebuilt, frozen, antenna (the kit has no antenna rules), levels, faults
   FAIL  electrical   slew/func/SS: 623 pins over; worst u_queue.g_entry[9].word_q[6]$_DFF_P_/SI 0.6386 ns (at most 0.32)
   FAIL  clocks       slew/func/TT: 139.97 ps (at most 60), u_queue.g_entry[9].word_q[18]$_DFF_P_/CLK; 62 of 3941 pins over
   OPEN  slack        setup/func/SS: -0.26751 ns, u_queue.g_entry[6].word_q[21]$_DFF_P_/QN to
                      u_select.stage1_tag_q[21]$_DFF_P_/D; 3068 of 9106 endpoints miss
                      hold/func/FF: -0.024852 ns, u_queue.g_entry[7].word_q[30]$_DFF_P_/QN to
                      u_queue.g_entry[7].word_q[29]$_DFF_P_/SI; 102 of 9106 endpoints miss
   OPEN  lvs          920 shorts: VDD to VSS to _000017_ to _000018_, disp_uop[289] to net22351, ...
   OPEN  ir           drop/VSS: 25.906 % (at most 3), 181 mV at u_payload.g_port[2].g_bank[0].u_ram.u_macro
                      drop/VDD: 11.738 % (at most 3), 82.2 mV at the same macro
   OPEN  drc          489 markers in 11 rules on 46 of the die's 228 windows (M4.S.2: 191 around (158.6, 74.5))
   OPEN  routing      4 of 34 items passed (Lef58EolKeepOut/M2: 5187, ...)
   ERROR record       runs/signoff.csv has no row for outcrop_sch
   SIGNOFF FAIL outcrop_sch (not signed off): 21 passed; failed: clocks, electrical, record;
   open: routing, ir, drc, lvs, slack

The repeat with ``--record`` gave the same results, with record N/A, and
wrote ``runs/signoff.csv``. With the failures listed in ``signoff/pending``,
``--only clocks,electrical,slack,routing,drc,lvs,ir`` then read all seven as
OPEN. The run's figures: 20,685 um2 die, 7,918.4 um2 of cells, 687,650 um of wire,
82.1 mW at TT on the sustained run (57.9 mW of it in the macros' Liberty
power), clock latency 522.8 ps and skew 92.2 ps at SS. Clock slew, signal
slew, the shorts and most of the setup loss come with the unfinished route
(nets that end in violations, detours). The setup loss after the tree comes
from the skew between gated and free branches described above. The flow's own
drop analysis, fed from every top strap, read 13.1 mV (1.9%) worst, while
sign-off feeds the grid at the 8 and 6 bump points of ``power.sources``. Its
VSS map drops from about 55 mV in the north to 166 mV over the payload band,
and no cell's VSS pin drops less than 39 mV, even under a feed point. The grid
is therefore limited at the top: 82.1 mW reaches the block through single
points on M9 and M8 straps 1.6 um wide at a 20 um pitch, which sign-off takes
at 0.401 ohm a square, with V8 cuts at 6.3 ohm each. The run's power also
holds 57.9 mW for the 20 macros from their Liberty and the sustained run's
activity, against the 1.5 mW each that the limits assume.

The project's own scripts on the same final netlist and database:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - script
     - figure
     - verdict
   * - ``make scan-sim``
     - 8 chains of 492 or 493 flops, 1,974 or 1,975 bits compared each
     - pass
   * - ``scripts/netlist_shares.py``
     - 91.3% of flops gated (3,598 of 3,941), 10.9% SLVT (6,802 of 62,366)
     - pass
   * - ``make bank-slack``
     - address 405.2 to 582.2 ps, data 625.8 to 686.0 ps (385 drivers without
       parasitics, on nets of the unfinished route)
     - pass
   * - ``make idle-power``
     - standard cells 1.245 mW idle, 24.155 mW sustained, 5.2%
     - pass
   * - ``make check-floorplan`` (placed database)
     - 48.09%, 1.601:1, every pin group on its edge, chains 492 to 493
     - pass

Hand-off views
--------------

``make views`` built every view from the final database of run vC in 9
minutes: GDS, LEF abstract, netlist, both SDCs, and Liberty and SPEF at the
slow, typical and fast corners, each corner in an OpenROAD session of its own.
The sessions' own slack, with the SDC that the models are written from (no
``set_driving_cell``): setup -267.5, +48.6 and +207.6 ps and hold -42.0,
-31.2 and -29.5 ps at the slow, typical and fast corners.

Next
----

- Spread the cells: the picture shows the west edge nearly empty and the
  middle crowded, where the detailed route's violations lie. Set the placement
  density for the whole core and check the route's first round.
- Build the tree so that the gated and free branches end together, or skew the
  free registers of the loop later, before any setup repair.
- Widen the M8 and M9 straps, which carry no signals, and feed each bump over
  its pad (several points on the straps under it), then check the drop again;
  settle whether the IR check takes 1.5 mW a macro or the Liberty's figure.
- Raise the hold repair cap a little for the D0 skid inputs and scan inputs.
