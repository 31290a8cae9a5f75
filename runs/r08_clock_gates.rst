Clock gates, placement and global route on the frozen RTL
=========================================================

Run ms (record *Full route and make signoff*) routed clean but missed setup by
859.2 ps and hold by 207.8 ps at SS, with 257.9 ps of clock-pin slew. This pass
traced each miss to its cause on trial databases (run q1 and its variants),
changed the flow (commit 6302efc) and started ``make signoff`` on it (run s1,
below). The RTL is that of commit 9a455a2, unchanged.

Run q1 starts from run ms's floorplan (the same synthesis, outline, macros,
pins and grid) and places with the flow of commit 6302efc; its clock-tree and
global-route variants are scratch sessions on that placement, without repair,
so that each variant is judged on the same database. They ran on 8 threads,
beside one another.

Causes found on run ms
----------------------

- The macros' clock gates. Each macro's read and write clocks come from its
  own ``ICGx1`` in ``sch_ram_32x46``. The placer put them 13.6 to 105.4 um from
  their macros, so each drove a long wire into the 25 fF clock pin alone
  (48 fF, 623 ps of slew), and the macro's clock came about 200 ps late: the
  hold misses at the payload macros' write data.
- The other clock gates. 63 gates in front of register groups sat on average
  42 um from the centre of their sinks (2,677 um in all, measured when q1's
  placement moved them), so their trees started far from their flops (queue
  entry 8's leaf buffer 80 um away in run ms).
- Padding in global placement. It spread the wakeup-select loop (run ms placed
  at -116.9 ps; run pX, with padding in detailed placement only, at -14.2 ps).

Changes
-------

- ``flow/clock_gates.tcl``, ``flow/pre_global_place.tcl``: before global
  placement, each macro's read and write gate becomes an ``ICGx4`` and goes in
  the row of the macro's clock pin, on the pin's side, at the first site clear
  of the keep-out and of taps by two sites (one site of padding each), and is
  locked. All 40 land 0.4 to 1.7 um from their pins.
- ``flow/clock_gates.tcl``, ``flow/global_place.tcl``: after global
  placement, every other gate moves to the centre of its sinks, deepest first;
  the detailed placement stage legalizes it.
- ``flow/config.mk``: padding of one site in detailed placement only, density
  0.60.
- Setup repair after the tree and at global route, bounded to 80 moves each
  (``SETUP_REPAIR_ITERATIONS``; ``flow/post_cts.tcl``, ``flow/global_route.tcl``).
- Global route: resistance-aware (``ENABLE_RESISTANCE_AWARE``), with layer
  adjustments of 0.35, 0.30 and 0.25 on M2, M3 and M4 and 0.15 on M5 to M7.
- ``flow/eco.tcl`` and ``make eco``: a post-route ECO stage on the routed
  database (below).

Placement
---------

Run q1's placement: -0.1 ps before and +0.1 ps after the placed setup repair
with ideal clocks (542 endpoints repaired at 10% a round), in 13.5 minutes for
the five placement steps. The first try stopped in detailed placement
(DPL-0011, padding check, on the 40 locked gates, which then sat one site from
the taps at the keep-out edges, so that the tap's padding overlapped the
gate's); the gates now keep two sites clear. The gates were placed again on
q1's resized database with the changed procedure, and detailed placement then
passed.

Clock tree variants
-------------------

TritonCTS on q1's placement, no repair, timed with placement parasitics and
the SDC read again after the tree:

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12 12

   * - variant
     - arguments beyond ``-sink_clustering_enable -repair_clock_nets``
     - setup, ps
     - TNS, ns
     - hold SS, ps
     - setup skew, ps
   * - v1
     - buffers x4, x8, x12 (the flow's)
     - -86.9
     - -56.3
     - -53.1
     - 375
   * - v2
     - clusters of 16 within 25 um, buffers up to x16f
     - -122.5
     - -95.0
     - -44.1
     - 362
   * - v3
     - clusters of 30 within 60 um, buffers x8 to x16f
     - -109.4
     - -84.5
     - -
     - 369
   * - v4
     - buffers x12, x16f, x24
     - -115.8
     - -78.6
     - -
     - 412

The flow keeps v1. Its worst path, ``u_shelf.head_q[0]`` to
``u_queue.g_hazard_row[6].row_q[15]``, shows where the time goes: the launch
is a free flop whose clock passes eight delay buffers (``delaybuf_43`` to
``_50``, 28 ps each) and a five-level register tree, 554.5 ps late; the capture
flop sits behind the queue region gate and a hazard-row gate and is reached in
467.9 ps on the early clock. The nominal arrivals differ by only 9 ps (543.8
ps mean for the free registers, 534.7 for the hazard rows), but the two clock
paths share nothing below the port, so the 5% early and late derates apply to
about 530 ps each and cost about 53 ps, with no pessimism removed. Arrival by
branch (v1, SS, late, placement parasitics):

.. list-table::
   :header-rows: 1
   :widths: 52 10 12 12

   * - branch (sinks)
     - sinks
     - mean, ps
     - range, ps
   * - free registers
     - 343
     - 543.8
     - 534.0 to 562.2
   * - queue entries (entry gates)
     - 925
     - 526.5
     - 502.0 to 545.3
   * - hazard rows (row gates)
     - 300
     - 534.7
     - 530.5 to 537.6
   * - age matrix
     - 300
     - 526.4
     - 522.2 to 529.8
   * - window slots (slot gates)
     - 444
     - 531.9
     - 509.7 to 543.0
   * - D0 group register (group gate)
     - 384
     - 563.3
     - 558.4 to 570.8
   * - D0 skid register (skid gate)
     - 384
     - 549.5
     - 546.2 to 552.5
   * - IP registers (ip gates)
     - 120
     - 505.4
     - 493.6 to 532.0
   * - issue-port registers (port gates)
     - 304
     - 517.9
     - 506.5 to 536.8
   * - payload macro clock pins (write gates)
     - 16
     - 531.4
     - 506.1 to 546.3
   * - region gates' clock pins (queue, shelf, issue)
     - 3 groups
     - 424.9 to 459.6
     - 377.7 to 485.1

So the macros' clock pins now arrive with the registers, and the gated
branches lie within about 60 ps of each other, apart from the IP registers;
what is left is the depth of the tree (about 530 ps of insertion, of which the
port's driver takes about 100 ps and balancing delay buffers up to 256 ps) and
the derate on it. Larger clusters or stronger buffers gave the free branch a
shallower tree, which the builder then padded with more delay buffers (v3:
eleven), so the derated skew grew.

Setup repair after the tree, uncapped on v1's database: 110 moves in 20
minutes took the worst slack from -74.0 to -65.7 ps and the total from -49.0 to
-43.8 ns. The run was stopped there, and the flow caps this repair at 80 moves.

Global route variants
---------------------

Global route on v1's database, no repair, timed with the global route's
parasitics:

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 10 10 28

   * - variant
     - settings
     - setup, ps
     - TNS, ns
     - wire, mm
     - usage M2 / M3 / M4 / M5 / M6 / M7, %
   * - a
     - 0.25 on every layer (the platform's)
     - -230.4
     - -222.1
     - -
     - no overflow
   * - b
     - 0.35, 0.30, 0.25, 0.15 on M2, M3, M4, M5 to M7
     - -219.7
     - -209.7
     - 808
     - 58 / 50 / 51 / 28 / 46 / 9
   * - c
     - b, resistance-aware
     - -106.0
     - -92.8
     - 797
     - 53 / 44 / 47 / 23 / 57 / 20
   * - d
     - b, 10% critical nets
     - -219.7
     - -209.7
     - 808
     - as b

No variant overflowed. The flow takes c: the critical nets move to M6 and M7
(M7 from 9% to 20% used), which halves the loss from the tree to global route
and leaves M2 to M4 less crowded for the detailed router. Run ms's route, for
comparison, was -659.9 ps at this point with 1,028 mm of wire. Variant c took
8 minutes against 4 for b.

Post-route ECO
--------------

The first version of ``flow/eco.tcl`` (commit 6302efc) read the routed
database before fill cells, extracted it and read the result at both corners,
repaired slew and capacitance, setup and hold, legalized only the new and
resized cells with every other cell locked, destroyed the wires of every net on
a changed cell and routed them again incrementally. Its trial on run ms's
routed database (trial e1, 6 threads) read the sign-off run's figures before
repair (setup -859.2 ps, hold -207.8 ps at SS, 1,530 slew and 14 capacitance
violations), then:

- repair_design resized 89 cells and inserted 165 buffers (304 slew
  violations as it saw them, with wire-load estimates for the changed nets,
  EST-0027);
- setup repair resized 1,519 cells (1,365 of them by threshold voltage) and
  took the worst slack to -525.4 ps in 311 s;
- hold repair inserted 678 buffers, reached its 1% cap and left -185.1 ps at
  the payload macros' write data;
- detailed placement moved the 2,343 changed cells by 7.5 um at most;
- the incremental global route printed nothing: a fresh session has no global
  route state, so the destroyed nets had no new guides;
- the detailed router then worked on the whole block and reported 1,461,632
  violations at 30% of its first round, at 26 GB. It was stopped at 40%.

The stage now does only what needs no new wire (commit 9537df0): setup repair
by threshold-voltage swaps alone (``repair_timing -sequence vt_swap``, no
pin swap, cloning, sizing or buffering), since an ASAP7 cell's LVT, RVT and
SLVT twins share footprint and pins. It checks that no instance was added,
removed, moved or resized, and stops otherwise. The global router follows each
swap through the database's callbacks, so the stage brackets the repair with
``global_route -start_incremental`` and ``-end_incremental``; without them the
first swap stopped the tool (signal 11 in ``GlobalRouter::addDirtyNet``).
Trial e2 on run ms's database: 1,211 swaps, setup from -859.2 to -777.7 ps at
SS, hold unchanged, in 3.7 minutes. Hold, slew and capacitance are repaired at
global route instead, with the global route's parasitics; an ECO that inserts
buffers on the routed database stays open.

The check of commit 9537df0 compared cells only. A later session on another copy
of run ms's routed database (run h8) counted the wires: during the swaps the
incremental global route destroyed the wire of every net on a swapped cell, 2,964
of 64,912 nets, to route them again, so trial e2's database had lost those wires.
Its timing figure stands, since the SPEF read before the swaps still annotated
those nets, but the database could not have passed sign-off. Commit abf62a4
detaches every wire before the swaps, attaches it again after them and stops if
any routed net does not get its own wire back; on run h8 all 64,912 nets kept
theirs through the same 1,211 swaps.

Run s1: make signoff on commit 6302efc
-------------------------------------

``make signoff NUM_CORES=10`` in a clean worktree of commit 6302efc, started at
14:10:51, with the trial runs above and the project's script work sharing the
machine for parts of its time. Before its ECO stage started, the worktree's
``flow/eco.tcl`` was replaced by that of commit 9537df0 (threshold-voltage
swaps only), since the first version did not converge (trial e1).

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - stage
     - minutes
     - result
   * - synthesis, floorplan
     - 9
     - as run ms (same RTL and outline)
   * - placement
     - 16
     - 40 macro gates locked beside their pins; 63 gates moved 2,567 um in
       all; +0.3 ps placed with ideal clocks
   * - clock tree and repair
     - 29
     - -83 ps before repair (minimum period 1,149.3 ps); setup repair 23
       minutes (1,553 cells resized, 1,494 of them by threshold voltage) to
       -44.1 ps; hold repair stopped at its 3% cap (1,919 buffers) with
       -19.1 ps left, at the D0 skid and group registers' inputs from the
       rename bus (below)
   * - global route and repair
     - 67.5
     - no overflow, 826 mm; -71.8 ps after slew repair; setup repair 14
       minutes to -30.6 ps (-3.1 ns, 403 endpoints); hold repair 16 minutes,
       960 buffers, met with its 15 ps margin; the incremental route after
       it took 25 minutes
   * - detailed route
     - 178, stopped
     - 5,878 violations after four rounds (run ms: 187); stopped in its
       fifth round, about 28 GB on 10 threads
   * - ECO, fill, GDS, sign-off
     - -
     - not reached

Detailed route, by round (violations after the round; run ms in brackets):
52,759 (33,888) after round 0, 21,599 (7,968) after round 1, 22,352 (6,996)
after round 2, 5,878 (187) after round 3; rounds 0 to 3 took 27, 50,
49 and 46 minutes. Its first round found most violations as end-of-line
keep-out and shorts on M2 and M4 (12,915 and 5,245 keep-out, 2,939 and 1,866
shorts), beside the cells' pins. The likely cause, not yet tested on its
own, is that global placement without padding packs the cells as it did in
run vC, and that one site of padding added in detailed placement leaves fewer
free tracks near the pins than padding in both stages did in run ms. The resistance-aware global route moved wire up (M6 130 mm,
M7 73 mm after round 0, against M2 112 mm), so the lower layers' crowding comes
from pin access, not from through-routes. The run was stopped there, before
GDS, so it has no sign-off figures.

Hold at the tree. Hold repair after the tree stopped at its 3% cap with
1,624 endpoints found, nearly all on the rename bus's path into the D0 skid
register (``u_dispatch.skid_q``) and the group register: their clock
arrives 15 to 27 ps after the mean of all registers (549.7 and 562.3 ps
against about 535 ps at SS, placement estimates), and the rename inputs' hold
budget counts from the mean with a minimum input delay of 0, so each bit needs
about 50 ps of delay (-50.4 ps at the first). The cap is not raised: repair at
global route finished the job (960 buffers, met with its margin), and the
cause, the D0 registers' late clock, is for the tree to fix.

Next runs: padding or blockages aimed at the pin-dense cells and the payload
channels, judged at the detailed router's first round as well as at global
route; the scan chains cut into 20 to 40 um pieces and ordered by nearest
neighbour, with the scan inputs at their bands' heights (``make scan-hops``:
36.4 mm of hops on run ms, 149 over 50 um); the rename and issue buses in bit
order on their edges; the region gates as the tree's true first level next to
the clock port, with the D0 registers' clock earlier.
