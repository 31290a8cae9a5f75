Registered head-0 age in the slot holds, and run rel8
=====================================================

Run rel6 missed setup by 105.7 ps at SS, against 11.0 ps before the
result-slot holds (record *Result-slot hold in the select, and run rel6*).
Its worst paths ran from the shelf's head select through the head word's ROB
ID and its compare with every queue entry, into the holds, and on through
the select. Commit af66d1b had registered that compare and cleared the
worst of it at global route (run rel7, -38.9 ps after repair), but its
synthesis filled the frozen outline to 49.12%, over the floorplan check's
48 +- 1, so it was taken back.

Fix
---

Commit 7d77c9f restores af66d1b and its specification (the queue's hold on
shelf heads counts the entries older than the last cycle's head 0). Commit
14d5053 keeps the same function and registers the inverse, whether the entry
is behind head 0 (younger, or the shelf empty), set when the entry is placed.
The flow's timing-driven mapping moves by about 1% of area between equal
forms, which is as much as the check's margin, so six equal forms were
synthesized side by side with ``make synth NUM_CORES=12``:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - form
     - cell area after synthesis, um2
     - utilization at the floorplan
   * - combinational compare (1d03de4, run rel6)
     - 8,719.9
     - 48.61%
   * - registered, cleared on placement (af66d1b, run rel7)
     - 8,817.4
     - 49.12%
   * - registered inverse, set on placement (14d5053, v1)
     - 8,758.3
     - 48.82%
   * - registered, shelf-busy flag registered apart (v2)
     - 8,771.3
     - 48.88%
   * - af66d1b's register as one assignment (v6)
     - 8,761.1
     - -
   * - ROB age as a modular difference, with the forms of af66d1b, v1 and
       v2 (v3, v4, v5)
     - 8,878.6, 8,846.7, 8,897.4
     - -

Utilization is the floorplan check's figure; for v1 and v2 it comes from
``make floorplan`` on the variant, for the others it was not measured.

Function
--------

``signoff run --only lock,design,bench,coverage,mutants`` passes on 1f2a9da
(14d5053's RTL with reset test 6 changed), with the same two control
survivors as before (106 and 109). CI passed on 1f2a9da in 1,670 s beside
run rel8.

Run rel8
--------

Run rel8 is ``make signoff NUM_CORES=12`` in a clean clone of 14d5053 on an
empty work folder. It reached its GDS in 3 h 30 min, beside CI and
the variants' floorplans. Slow corner, setup:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - rel6 (1d03de4)
     - rel7 (af66d1b)
     - rel8 (14d5053)
   * - placement, ideal clocks, ps
     - +0.3
     - 0.0
     - -10.4
   * - after the tree's repair, ps
     - -39.5
     - -26.4
     - -36.6
   * - global route, after repair, ps
     - -102.7
     - -38.9
     - -62.0 (645 endpoints)
   * - detailed route, ps
     - -101.0
     - -
     - -86.0
   * - ECO swaps, ps
     - -81.0
     - -
     - -39.7
   * - ECO repair and route, ps
     - -114.0
     - -
     - -57.4
   * - sign-off, ps
     - -105.7 (477 endpoints)
     - -
     - -57.5 (294 endpoints)

The worst paths no longer pass the head word. At sign-off the worst runs from
the queue's broadcast-valid copy through the wakeup and the select to a
port's tag register::

    fail setup/func/SS: -0.05749 ns (at least 0), u_queue.broadcast_valid[1]$_DFF_P_/QN
    to u_select.g_port[0].tags_q[11]$_DFFE_PP_/D; 294 of 9204 endpoints miss, by 5.345 ns in all

Hold repair after the tree and at global route could not mend one scan hop,
``u_select.stage2_tag_q[1]`` to the ``SI`` pin of ``u_shelf.broadcast_tag[1]``,
whose capture clock arrives 39 ps after its launch clock at FF::

    final |  0 |  6 |  0 | +1.2% | -13.097 | -13.097 | u_shelf.broadcast_tag[1]$_DFF_P_/SI   (tree)
    final |  0 |  0 |  0 | +0.0% | -19.160 | -19.160 | u_shelf.broadcast_tag[1]$_DFF_P_/SI   (global route)

The routed database came out with hold at -11.7 ps at SS and -7.3 ps at FF
and 533 endpoints under the 15 ps margin. The ECO's repair round mended all
of them with 521 hold buffers (+22.0 ps at SS and +14.1 ps at FF after the ECO
route), and the setup that its own repair had brought to -26.0 ps came out at
-57.4 ps after the hold buffers and the ECO route. Run rel6's routed
database needed no hold buffer there. Why the hop's hold repair stalls
before the route was not found.

Sign-off
--------

``signoff run --record`` on the final database, in a clean clone of 1f2a9da
(14d5053's RTL and flow, reset test 6 changed)::

    OPEN  slack        41 of 42 items passed
          fail setup/func/SS: -0.05749 ns (at least 0), u_queue.broadcast_valid[1]$_DFF_P_/QN
          to u_select.g_port[0].tags_q[11]$_DFFE_PP_/D; 294 of 9204 endpoints miss, by 5.345 ns in all
    SIGNOFF OPEN outcrop_sch (not signed off): 28 passed; open: slack

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - rel6
     - rel8
   * - setup at SS, ps
     - -105.7 (477 endpoints, -28.21 ns)
     - -57.5 (294 endpoints, -5.35 ns)
   * - hold at FF and SS, both modes, ps
     - +8.8 and +15.1
     - +10.7 and +22.0
   * - setup in ``shift`` at SS, ps
     - +1,038.5
     - +1,034.6
   * - endpoints timed, both modes
     - 23,059
     - 23,160
   * - cells after synthesis
     - 57,705
     - 58,218
   * - cell area, um2
     - 8,269
     - 8,253
   * - wire length, um
     - 650,168
     - 668,164
   * - power, mW
     - 83.94
     - 83.86
   * - static IR drop, worse rail
     - 2.72%
     - 2.72%
   * - port skew and clock slew, ps
     - 27.7 and 41.3
     - 23.9 and 39.7

The run's own ``signoff run`` gave ``SIGNOFF FAIL`` on the record check
alone (setup slack and wire length outside 2% of run rel6's record).

Of the project's checks run by ``make signoff`` (4 h 39 min in all), the
reset simulation, the views (the abstract's pin check fails on its bad copy),
the floorplan check (48.82%), the shares (SLVT 23.7%, gated flops 91.3% of
3,967), the scan shift through all eight chains of 495 or 496 flops, the gate
enables, idle power (6.7% of the sustained run's standard-cell power) and
bank slack (least 505.0 ps) pass. ``make clock-skew`` fails, as on runs rel4
and rel6: 8 groups at SS and 31 at FF. The free branch spreads over 32.2 ps
at SS, and macro gates' pins arrive up to 31.9 ps early at SS and 35.6 ps
early at FF.

In the views' context timing every interface meets its budget in both modes
at every corner. The rename inputs in ``func`` keep the least setup, 6.1 ps at
SS, against 26.5 ps on run rel6.

Not done: no further run or ECO on rel8's database, and the cause of the
stalled hold repair on the scan hop before the route is not known.
