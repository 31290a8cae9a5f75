Post-route ECO with buffers and sizing
======================================

The post-route ECO now runs in three sessions on the routed database, before
fill cells. ``flow/eco.tcl`` swaps threshold voltages, which needs no new wire.
``flow/eco_repair.tcl`` repairs slew, capacitance, setup and hold with buffers
and sizing on extracted parasitics, legalizes only the new and resized cells,
destroys the wires of the nets that it touched and routes them globally into
``5_2_eco_grt.odb``. ``flow/eco_route.tcl`` routes them in detail into
``5_2_route.odb`` and extracts again. ``make eco`` runs the first alone;
``make eco ECO_REPAIR=1`` runs all three, since the detailed route of the
third has not yet been seen to finish, and ``ECO_DETAILED_ROUTE=0`` then stops
it before the third (``make eco-route`` runs it later). Run h8 tested the first two on a copy of run ms's routed database
(``5_2_route.odb`` of run ms, commit 47b4677), on 3 threads. The detailed route
was not run, because a full detailed route of another run held 28 GB of the
machine at the time.

Causes found
------------

The incremental global route destroys the wire of every net that it routes
again, and during ``repair_timing`` it routes again every net on a cell that
the repair changed, a threshold-voltage swap included. The swap-only stage of
commit 9537df0 therefore left 61,948 of run ms's 64,912 routed nets with a
wire: 2,964 nets on its 1,211 swapped cells lost theirs (run h8, first swap
session). Its check compared cells alone, so it passed, and the fill and GDS
stages would have followed with those nets open. Leaving the incremental route
open did not help: the wires went during ``repair_timing`` itself. Both ECO
sessions now detach every wire from its net before the repair and attach it
again after the global route, and ``flow/eco.tcl`` stops (FLW-0955) if any net
comes out without its own wire. After the change, all 64,912 nets kept their
wires through the same 1,211 swaps.

A fresh session has no global route in memory. ``grt::have_routes`` loads the
guides from the database (64,913 nets), and ``global_route -end_incremental``
then routes only the changed nets and keeps every other net's guides. Its
congestion report showed 3.3% of the resources used in run h8, against 56% at
the end of run ms's global route, so the loaded guides appear to take little
or no capacity, and the changed nets are routed as if the grid were nearly
empty. The detailed router has to resolve what that leaves.

Without estimated parasitics, repair falls back to wire-load models for every
net that it changes (EST-0027 in trial e1). The repair session now estimates
every net from the global route first and then reads the extracted SPEF at both
corners over the estimates. On run ms this gave exactly the figures from the
extraction alone (-859.2 ps setup, -207.8 and -142.9 ps hold, 1,530 slew and 14
capacitance violations), while repair estimates only the nets that it changes.
The session checks one net in 200 and stops (FLW-0966) if repair replaced the
extraction of a net that it did not touch. In run h8 all 300 sampled nets kept
it.

Trial e1's detailed route assigned tracks for 950,148 guides, the whole block
(408,148 vertical wires, against 398,722 in run ms's full route), while the
old wires were still in place. Why the router did not limit itself to the
destroyed nets was not found, and it is not known whether the repair session's
database routes better. That is the first thing to test with
``make eco-route``.

Bounds
------

Setup repair covers the worst ``ECO_TNS_END_PERCENT`` of the failing
endpoints. Hold repair inserts buffers up to ``ECO_HOLD_BUFFER_PERCENT`` of the
instance count and keeps them when it reaches that cap (RSZ-0060). Pin swaps,
gate cloning, buffer removal and threshold-voltage swaps are left out, so every
change is a new buffer or a new master. ``repair_design`` has no bound of its
own, and ``ECO_REPAIR_DESIGN=0`` leaves it out. The flow defaults are 10% and
1%. Run h8 used 1% and 0.2% (136 buffers), because run ms is far off timing.

Run h8
------

The swap session (7 minutes) repeated trial e2: 1,211 swaps, setup from
-859.2 to -777.7 ps. The repair session (15 minutes) on its database:

::

   [INFO RSZ-0038] Inserted 422 buffers in 304 nets.            (repair_design, 59 s)
   [INFO RSZ-0051] Resized 74 instances: 74 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 136 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   max displacement           15.1 u
   [INFO GRT-0009] rerouting 852 nets.
   [INFO FLW-0965] ECO added 600 cells, resized 140, swapped the threshold
   voltage of 0, removed 0; 1462 nets touched, 862 wires destroyed

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 9 9

   * - database
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - slew
     - cap
   * - run ms, extracted
     - -859.2
     - -207.8
     - -142.9
     - 1,530
     - 14
   * - after the swaps, extracted
     - -777.7
     - -207.8
     - -142.9
     - 1,530
     - 14
   * - after the repair round, touched nets estimated
     - -414.1
     - -183.5
     - -130.0
     - 20
     - 4
   * - as above without ``repair_design`` (h8b)
     - -576.8
     - -183.5
     - -130.0
     - 1,527
     - 14

The last row reads the extraction on every untouched net and a global-route
estimate on the 1,462 touched ones, before their detailed route. The setup TNS
went from -714.4 to -489.9 ns. Of the 1,462 touched nets, 600 are new, 469
changed their pins and 393 sit on a resized or moved cell. The 740 added and
resized cells moved 15.1 um at most. Every other cell kept its place, and
every other net its wire. Every touched net has guides. The list of added and
resized cells and touched nets is ``reports/.../5_2_eco_changes.rpt`` of the
run.

``repair_design`` accounts for most of those nets. A second repair session on
the same swapped database without it (h8b, ``ECO_REPAIR_DESIGN=0``, 7 minutes)
added 173 cells (37 setup and 136 hold buffers) and resized 54, touched 473
nets (173 new, 163 with changed pins, 137 on a changed cell), destroyed 300
wires and moved the cells 6.0 um at most. Setup TNS went from -714.4 to
-679.7 ns.

Not run
-------

The detailed route (``flow/eco_route.tcl``), with its retry after DRT-1231
(a pin without access point, on nets that the repair did not touch), the
extraction after it, fill, GDS and sign-off. Run h8's figures after the repair
round are therefore global-route estimates on the touched nets. The hold
buffers went to the payload macros' write data, as in trial e1, and the cap
stopped the repair with -183.5 ps left there.

Of the session's own checks, only the wire check has been seen to fail, on a
real case: with the incremental route left open and no wire detached, it
stopped the swap session at the first net that had lost its wire
(``ECO destroyed the wire of _000076_``). The checks of cell locations
(FLW-0963), guides (FLW-0964), sampled extraction (FLW-0966) and untouched
wires in the repair session (FLW-0968) have not yet failed on any input.
