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
