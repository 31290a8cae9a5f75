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
   * - inputs of top-level cells (port input buffers and repair buffers),
       mostly on the rename bus
     - 490
   * - other pins
     - 5

Scan shift and the rename bus's minimum input delay of 0 ps at the mean clock
arrival together take nearly all of them, which is why about 1,000 sit in the
top 14 um of the core beside the rename pins.

CI
--

A clean clone of commit c62d082 passed ``.ci/run`` with an empty HOME in
1,083 s (18.1 minutes), beside run c1's tree stage (one busy thread) and the
probes above. Its output, timed line by line, puts synthesis at 309 s, the
floorplan at 46 s, global placement at 570 s on 8 threads and the early
sign-off at 56 s; the function checks in the background ended before the
placement did. The 2,605 and 2,178 s of the last two CI runs were measured
beside a detailed route on 12 to 14 threads.
