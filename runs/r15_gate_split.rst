Clock gates split by location, branch balancing and a clean route (runs d1 to d2n)
==================================================================================

Run c1's detailed route left its last markers in the square at x 80 to 90 um,
y 40 to 60 um (run record *Padding on the select's port multiplexers*), and 48
of the 797 net names in its marker report were roots of the queue entries'
gated clocks (``clknet_0_u_queue.g_entry[*].entry_clk``), which carry the
tree's double-spacing rule. This record covers the cause found for that, the
change made for it (run d1), two changes to the tree stage judged on run d1's
placement (run d2), the clock nets routed without that rule (run d1nd), and
the clean route and sign-off run that followed (run d2n).

Cause
-----

A scratch query on run c1's tree database listed each queue entry's clock
gate with its root net. Every entry's 37 registers lie in two or three groups,
one near the wakeup comparators at x 40 to 85 um and one near the age matrix
at x 110 to 145 um, up to 76 um apart. The flow put each entry's gate at the
centre of its sinks, between the groups, so each of the 25 roots ran a
``BUFx8`` from the gate into four ``BUFx12`` up to 60 um away on both sides,
through the loop's square, on double-spaced wires:

.. code-block:: text

   clknet_0_u_queue.g_entry\[4\].entry_clk ndr=CTS_NDR_36 drv=BUFx8(113.6,45.1)
       loads=4 BUFx12(141.6,49.7) BUFx12(136.2,50.2) BUFx12(82.7,43.7) BUFx12(82.7,44.0)

The same query over every register gate on the placed database (sinks' spread
along x, largest gap between neighbours):

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - gate
     - sinks
     - spread in x, um
     - largest gap, um
   * - ``u_entry_gate``, each of 25
     - 37
     - 81 to 163
     - 16 to 77
   * - ``u_slot_gate``, each of 12
     - 37
     - 59 to 75
     - 6 to 9
   * - ``u_queue_gate``, ``u_issue_gate``, ``u_shelf_gate``
     - 161, 276, 98
     - 129, 115, 110
     - 8, 7, 23
   * - ``u_group_gate``, ``u_skid_gate``
     - 384 each
     - 71, 65
     - 4, 8
   * - ``u_age_gate``, ``u_row_gate`` (12), port gates (8)
     - 25 to 300
     - 28 to 53
     - -

Change
------

``flow/clock_gates.tcl`` now splits every register gate whose sinks spread
wider than ``CLOCK_GATE_SPLIT_UM`` (60 um) before it centres the gates after
global placement. The sinks are cut across the longer side of their box where
the two pieces' squared distances to their means are least, again until every
piece is 60 um wide or less (pieces of fewer than four sinks are not cut), and
each further piece gets a copy of the gate named ``<gate>_p<N>`` on the same
clock, enable and test enable. The copies compute the same clock, and the
sign-off's equivalence check reads the synthesized netlist, which is
unchanged. On the placement of runs c1 and d1 the split cut 42 gates and
added 51 copies:

.. code-block:: text

   [INFO FLW-0943] Split 42 clock gates by location, adding 51 copies.
   [INFO FLW-0940] Moved 114 clock gates to the centres of their sinks, 3680.4 um in all.

Run d1
------

Run d1 is the flow of commit 2a59856. Its synthesis, floorplan and pin
placement are run c1's databases (``1_synth`` to ``3_2_place_iop``), copied
into its work folder, since the flow files that make them did not change
between commits 79dc1ff and 2a59856. It ran on 14 threads from 20:23 by the
machine's clock, beside the scratch sessions and the run d2 described below.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure (slow corner)
     - c1
     - d1
   * - setup after placement repair
     - +0.3 ps
     - +0.1 ps
   * - setup after the tree, before repair
     - -79.4 ps
     - -108.2 ps, 1,707 endpoints (minimum period 1,174.9 ps)
   * - setup after the tree's repair
     - -39.3 ps
     - -60.5 ps
   * - hold cells after the tree
     - 1,597
     - 1,508
   * - tree stage
     - 36 min
     - 48 min (beside run d2's scratch trials)
   * - global route: wire, overflow
     - 784,040 um, none
     - 780,090 um, none
   * - setup at global route before and after repair
     - -62.4, -27.6 ps
     - -75.0, -57.5 ps
   * - total negative slack at global route (scratch ``report_tns``)
     - -4,117.9 ps
     - -22,558.6 ps
   * - global-route stage
     - 28 min
     - 38 min

The detailed route started at 21:58 on 14 threads with no last round set, beside
run d2's tree and global route on 4 threads:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - round
     - b1
     - c1
     - d1
     - d1, min
   * - 0
     - 37,146
     - 36,964
     - 34,674
     - 18.4
   * - 1
     - 11,076
     - 11,834
     - 10,723
     - 26.8
   * - 2
     - 10,636
     - 11,383
     - 10,212
     - 23.6
   * - 3
     - 1,225
     - 1,661
     - 1,433
     - 20.8
   * - 4
     - 398
     - 556
     - 728
     - 16.8
   * - 5
     - 217
     - 402
     - 667
     - 14.9

The square at x 80 to 90 um, y 40 to 60 um, which held 311 of run c1's 402
markers after round 5, held 5 of run d1's 667. The markers moved with the entry
clocks instead: 504 of them sit at x 120 to 130 um, y 40 to 60 um, where the
split entry gates' eastern copies now stand together at the centres of their
groups beside the age matrix. The marker report after round 5 names the roots
and leaves of the copied entry clocks (``clknet_*_u_queue.g_entry[*].entry_clk_p*``,
78 times), the entry gates' enables (25) and the shelf slot clocks' roots (19)
among buffered and generated nets. By kind they are 300 end-of-line keep-out,
135 shorts, 114 spacing, 63 end-of-line spacing and 50 cut-spacing markers, on
M2 (201), M4 (184), M3 (154) and M5 (56). The split therefore took the roots
out of the loop's square, but 25 gates and their double-spaced roots in one
place still make a square that the router cannot clear quickly. The route was
stopped in round 6 at 00:09 to free the machine for run d1nd below.

The split made setup after the tree 29 ps worse. The worst path before repair
ran from ``u_dispatch.group_valid_q[0]`` on the free branch, clocked at
576.0 ps behind ten of the tree's delay buffers, to a hazard row register
clocked at 466.6 ps through a copy of the queue gate and the row's gate:

.. code-block:: text

      26.1  417.9 ^ clkbuf_regs_0_clk/Y (BUFx8_ASAP7_75t_L)
      ...
       0.5  576.0 ^ u_dispatch.group_valid_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      ...
      32.3 1315.6 ^ u_queue_gate_p2.u_cell/GCLK (ICGx1_ASAP7_75t_L)
      ...
       2.5 1533.3 ^ u_queue.g_hazard_row[1].row_q[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
            -107.5   slack (VIOLATED)

Branch balancing
----------------

A scratch session rebuilt run d1's tree from its placement (the flow's tree
stage with a report in place of ``flow/post_cts.tcl``) and read the late
arrival of every flop's clock at the slow corner, grouped by the nearest
clock gate:

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - nearest gate
     - flops
     - least, ps
     - mean, ps
     - most, ps
   * - none (free branch)
     - 343
     - 570.7
     - 577.9
     - 589.8
   * - ``u_age_gate``
     - 300
     - 511.9
     - 515.3
     - 519.2
   * - ``u_row_gate`` (12)
     - 300
     - 527.7
     - 531.1
     - 536.5
   * - ``u_slot_gate`` (12 and copies)
     - 444
     - 528.1
     - 536.5
     - 560.3
   * - port gates (8)
     - 424
     - 525.6
     - 537 to 539
     - 557.4
   * - ``u_entry_gate`` (25 and copies)
     - 925
     - 511.6
     - 557.9
     - 582.5
   * - ``u_queue_gate``, ``u_issue_gate``, ``u_shelf_gate`` and copies
     - 437
     - 541.3
     - 562 to 573
     - 594.3
   * - ``u_skid_gate``, ``u_group_gate`` and copies
     - 768
     - 562.6
     - 569 to 573
     - 578.2

The tree builder delays the free branch to the latest gated branches and leaves
the rest of the gated branches up to 63 ps early, so every path from a free or
late register into them loses that much. ``flow/clock_balance.tcl`` delays
them after the tree and before repair. It measures one ``BUFx4`` in front of a
gate (27.9 ps here), then gives each register gate, root level first, as many
buffers (at most four) as its least early branch needs to come within half a
buffer of the free flops' mean, and then each branch still early at its own
root pin where that pin clocks no other branch. On the same tree database:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure (slow corner, before repair)
     - tree as built
     - balanced
   * - worst setup slack
     - -107.5 ps
     - -70.3 ps
   * - total negative slack
     - -81.7 ns
     - -43.1 ns
   * - buffers added
     - -
     - 77 (69 gates, 8 branch roots)
   * - branch means against the free flops' mean
     - up to -62.6 ps
     - within 15.5 ps
   * - worst hold slack (hold repair follows)
     - -
     - -57.2 ps

A first version, which took the clock gates in the order of the path's pins
(the leaf's gate first) and gave each gate its own branch's delay, delayed the
shelf slots' registers twice (610.7 ps against 577.9 ps), with the same worst
slack and 127 buffers. The order was turned round before the change was
committed.

Scan chains stitched again after the tree
-----------------------------------------

Run c1's hold repair put 718 hold cells on scan inputs, 644 of them on hops
between flops on different leaves of the tree (run record *Padding on the
select's port multiplexers*). The chains are stitched after global placement,
when a flop's branch is its clock gate. ``restitch_scan_chains`` in
``flow/scan_stitch.tcl`` takes the chains apart (every scan input, the port
cells and the buffers and delay cells that then drive nothing) and stitches
them again by the same bands and ordering, now with each flop's leaf buffer as
its branch. The tree stage does this before repair (``SCAN_RESTITCH``). A
scratch session on run c1's tree database:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - scan hops (3,931)
     - first stitch
     - stitched again
   * - both flops on one leaf net
     - 2,627
     - 3,278
   * - flops on different leaves
     - 1,304
     - 653
   * - cells removed with the old stitch
     - -
     - 732 (the hold cells on scan inputs and the port cells)

Clock nets without the double-spacing rule (run d1nd)
-----------------------------------------------------

The tree builder gives its root nets a non-default rule of double spacing
(``CTS_NDR_*``, 289 nets here). In runs b1, c1 and d1 the last markers moved
with the clock roots, so a scratch session took the rule off every net of run
d1's global-route database (``setNonDefaultRule NULL``, the guides kept) and
the flow's route target ran on it in a work folder of its own, on 14 threads
alone, with ``DETAILED_ROUTE_END_ITERATION=3`` on the command line:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - round
     - d1, markers
     - d1, min
     - d1nd, markers
     - d1nd, min
   * - 0
     - 34,674
     - 18.4
     - 31,725
     - 9.0
   * - 1
     - 10,723
     - 26.8
     - 8,756
     - 10.1
   * - 2
     - 10,212
     - 23.6
     - 8,156
     - 7.3
   * - 3
     - 1,433
     - 20.8
     - 352
     - 4.0

Run d1 shared the machine with run d2's 4 threads, so part of the time
difference is load, but the markers are the router's own and do not depend on
it. After round 3 the 352 markers of run d1nd spread over the die, at most 39
in one 10 um square, and 3 of the 693 net names in the report are clock
nets. The rule's double spacing on roots that stand together was therefore
what kept the router in one square for rounds on end. ``flow/detail_route.tcl``
now takes the rule off every net before detailed routing
(``PRE_DETAIL_ROUTE_TCL``); global routing keeps it, so the guides leave the
clock roots their room.

Run d2
------

Run d2 is the flow of commit 5f23890 (split, scan chains stitched again after
the tree, gated branches balanced), from run d1's placement (``3_place.odb``)
on 4 threads beside run d1's route:

.. code-block:: text

   [INFO FLW-0944] Took the scan chains apart, removing 16 cells that drove only scan inputs.
   [INFO FLW-0954] Free flops: 343, mean clock arrival 577.9 ps.
   [INFO FLW-0956] One BUFx4_ASAP7_75t_L in front of a clock gate delays its branch by 27.9 ps.
   [INFO FLW-0958] Inserted 77 buffers; branch means now from the free flops' mean by -15.5 ps at most.
   clk period_min = 1149.37 fmax = 870.04

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure (slow corner)
     - c1
     - d1
     - d2
   * - setup after the tree, before repair
     - -79.4 ps
     - -108.2 ps
     - -82.7 ps
   * - setup after the tree's repair
     - -39.3 ps
     - -60.5 ps
     - -38.2 ps
   * - hold after the tree (margin 15 ps)
     - +13.3 ps
     - +14.8 ps
     - -1.5 ps
   * - hold cells after the tree
     - 1,597
     - 1,508
     - 1,377
   * - setup at global route before repair
     - -62.4 ps
     - -75.0 ps
     - -71.1 ps
   * - setup and total at global route after repair
     - -27.6 ps, -4,117.9 ps
     - -57.5 ps, -22,558.6 ps
     - -26.2 ps, -3,195.9 ps
   * - hold at global route, slow and fast corner
     - met with its margin
     - +26.3, +14.0 ps
     - +23.2, +15.0 ps
   * - wire at global route, overflow
     - 784,040 um, none
     - 780,090 um, none
     - 774,593 um, none

The balancing gives back what the split cost after the tree and a little
more. The scan chains stitched again had 675 changes between leaf clusters in
all, where run d1's first stitch had 290 changes between clock gates and an
unknown number between leaves, and the hold cells fell by 131 against run d1, less than the hop count suggested, since the balanced
branches also gave the free-to-gated paths less hold margin (worst hold before
repair -57.2 ps in the scratch trial). The tree's hold repair in run d2 ended
1.5 ps short of its 15 ps margin on a scan input after about 1,200 iterations;
the global route's hold repair then met the margin. Run d2's tree stage took
1 h 51 min and its global route 53 min on 4 threads beside the other run, so
neither time is a figure for the flow.

Run d2n: detailed route to no marker
------------------------------------

Run d2n is the flow of commit a428752, which adds ``flow/detail_route.tcl`` to
run d2's flow, from run d2's global-route database, on 14 threads alone from
00:45 by the machine's clock:

.. list-table::
   :header-rows: 1
   :widths: 14 22 22

   * - round
     - markers after it
     - min
   * - 0
     - 31,503
     - 7.5
   * - 1
     - 8,541
     - 8.5
   * - 2
     - 8,788
     - 7.2
   * - 3
     - 520
     - 3.8
   * - 4
     - 48
     - 1.1
   * - 5 to 10
     - 20, 14, 14, 2, 2, 2
     - 0.2 to 1.8 each
   * - 11
     - 0
     - 1.0

.. code-block:: text

   [INFO FLW-0960] Took the non-default rule off 289 clock nets.
   Total wire length = 647908 um.
   Total number of vias = 928540.
   Elapsed time: 33:47.77[h:]min:sec. CPU time: user 22049.88 sys 786.65 (1126%). Peak memory: 27463604KB.

This is the first clean detailed route since run ms, and the whole route stage
took 34 minutes where run b1's took about 7 hours to one marker.

``make final`` then ran on the routed database from 01:20: the ECO's
threshold-voltage swaps (``flow/eco.tcl``, 1,371 cells, from -88.1 to
-50.4 ps), fill, the final report and GDS, done at 01:54. ``signoff run
signoff/outcrop_sch.toml --record`` and the project's checks ran on the final
database, so ``runs/signoff.csv`` is now run d2n's record:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - check
     - run c1 (route stopped after round 5)
     - run d2n (route with no marker)
   * - verdict
     - FAIL: routing, drc, lvs and record failed; slack, clocks and electrical open
     - FAIL: clocks failed only because its pending row was stale (every clocks
       item passed); routing, drc, lvs, slack and electrical open; 22 passed
   * - setup at SS, func
     - -59.8 ps, 855 of 9,106 endpoints, -12.74 ns
     - -50.4 ps, 833 of 9,157 endpoints, -14.84 ns (shelf head select to the
       select's broadcast tags)
   * - hold, worst of every mode and corner
     - +7.1 ps
     - +10.3 ps
   * - clock slew at TT, port skew at SS
     - 84.4 ps on 3 pins; 41.7 ps
     - pass; pass
   * - signal slew at SS, TT, FF (at most 320 ps)
     - 104 pins over at SS, 367.2 ps worst
     - 56, 12 and 14 pins over, 375.2 ps worst at the enable pins of queue
       entry 10's gate and its copies
   * - routing (the sign-off's check of the routed database)
     - 31 of 35 items fail
     - 17 of 22 items fail: corner spacing on M2 to M7 (1,369, 8,376, 4,651,
       1,093, 39, 16) and a few end-of-line and spacing faults on M3 and M4
   * - DRC deck, 46 of 228 windows
     - ``V1.M2.EN.2`` 15,308, ``M3.S.6`` 1,950, ``M2.S.6`` 403, ``V1.S.3`` 14
     - ``V1.M2.EN.2`` 15,735, ``M3.S.6`` 1,920, ``M2.S.6`` 407, ``V1.S.3`` 12,
       ``M4.S.2`` 2; 3 database wires on M2 missing from the GDS
   * - LVS trace
     - 36 shorts, 3 missing wires
     - no short and no open; the same 3 missing wires
   * - static IR drop, power (``+test=sustained`` at TT)
     - 1.63% and 2.71%, 81.8 mW
     - pass, 82.1 mW
   * - wire
     - 657.6 mm
     - 647.9 mm

The routing and DRC faults on a route that the router finished with no marker
are the same kinds, in the same numbers, as on run c1's stopped route. The
sign-off's routing check gives the cause in a note:

.. code-block:: text

   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO extracts the parasitics and then writes ``5_2_route.odb`` in the same
session, so the final database has lost the router's patch wires, which are
what keeps V1 enclosed by M2 and the corners apart. Run ms, which passed these
checks, had no such ECO. Commit a2748ca moves the extraction into a session of
its own (``flow/eco_extract.tcl``) that writes the SPEF alone. The ECO's repair
round (``flow/eco_repair.tcl``, ``flow/eco_route.tcl``, off by default) still
extracts before it writes, and has the same fault.

To confirm the cause, run d2p routed run d2's global-route database again
with the same flow (no marker after round 11, the same counts round by round
as run d2n) and took it to GDS with the flow's final stages and no ECO. On it
``signoff run --only routing,drc,lvs`` passed every item of all three checks;
each failed only on its pending row, which has no miss left to hold:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 108 s
           fail pending/*: nothing fails under the pending row outcrop_sch:lvs: remove the row
   FAIL  drc          3 of 4 items passed, 221 s
           fail pending/*: nothing fails under the pending row outcrop_sch:drc: remove the row
   FAIL  routing      6 of 7 items passed, 329 s
           fail pending/*: nothing fails under the pending row outcrop_sch:routing: remove the row

The 3 database wires missing from the GDS are gone there too, so they were
patch wires as well. The rows stay in ``signoff/pending`` until a run with
the ECO of commit a2748ca passes, since run d2n is the recorded run and no run
with the fixed ECO has been made.

The project's checks on run d2n's final database:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``scripts/reset_sim.sh``
     - pass, 0 unknown control outputs
   * - ``make check-floorplan``, ``make check-shares``
     - pass; 91.3% of flops behind a clock gate (3,598 of 3,941), 17.1% SLVT
       (10,608 of 62,106 cells)
   * - ``make scan-sim``, ``make scan-hops``
     - pass; all eight chains shift, 3,939 scan flops, no hop over 125 um
   * - ``make gate-enable``
     - pass
   * - ``make idle-power``
     - pass; idle 1.497 mW against 24.166 mW of standard-cell power in the
       sustained run at TT (6.2%). The shelf run's figure came out as
       -88,427,072,000 mW, a fault of the script or of that run's activity that
       was not read
   * - ``make bank-slack``
     - pass; least 406.8 ps, port 1 bank 1, 26.0 um from its issue-port register
   * - ``make clock-skew``
     - fail; the loop's groups are 33.5 ps apart at SS (at most 60; run c1
       78.7 ps) and the free branch spreads 19.6 ps (at most 20); 19 branches
       miss at SS, 16 of them macro read and write gates' single pins 22 to
       28 ps ahead of the free flops' mean, one payload port gate and two
       shelf slot gate copies; 1 misses at FF (run c1: 69 and 34)
   * - ``make views``, ``make layout-picture``
     - pass, with the abstract's pin check and its failing copy


CI
--

A clean clone of commit faf0548 (split, restitch and balancing in the flow)
passed ``.ci/run`` with an empty HOME in 1,154 s (19.2 minutes), beside run
d1nd's detailed route on 14 threads. A clean clone of commit a2748ca (the
ECO's extraction in its own session added) passed in 912 s (15.2 minutes),
beside run d2p's detailed route on 14 threads.

Next
----

- Run the flow of commit a2748ca from synthesis with no command-line setting
  (the route took 34 minutes here), check that the ECO now keeps the patch
  wires, and take the routing, drc and lvs rows out of ``signoff/pending``
  once they pass.
- Buffer or split the entry gates' enable nets, which now reach copies up to
  100 um apart (56 slew pins), and read the 62 ps that the route costs on the
  worst setup path.
- Give the macros' gates a target of their own in the balancing, or widen the
  plan's budget for single-pin macro branches.
- Fix the idle-power script's shelf figure.
