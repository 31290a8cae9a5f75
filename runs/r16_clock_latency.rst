Clock latency and the derate, the ECO's patch wires, and run g1
===============================================================

This record covers three things: the ECO with its extraction in a session of
its own, run again on run d2's route (run e3); the cause of most of run d2n's
setup miss, read from its routed database; and the clock-tree change made for
it, judged on run d2's placement and then run through to sign-off (run g1).

The ECO's patch wires (run e3)
------------------------------

Commit a2748ca made the ECO extract the routed parasitics in a session of its
own (``flow/eco_extract.tcl``), since ``extract_parasitics`` drops the
router's patch wires from the database that it works on, and run d2n's ECO had
written its database after extracting (run record *Clock gates split by
location, branch balancing and a clean route*). Run e3 took run d2's detailed
route (the ``5_2_route.odb`` that run d2p streamed without the ECO) through
``make final`` of commit f8e9a74 on 8 threads, in a work folder of its own, and
then ran ``signoff run signoff/outcrop_sch.toml --only routing,drc,lvs``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - run d2n (extraction in the ECO's session)
     - run e3 (extraction in its own session)
   * - ECO setup at SS, before and after the swaps
     - -88.1 to -50.4 ps, 1,371 cells swapped
     - -88.1 to -50.4 ps, 1,371 cells swapped
   * - ``make final`` (ECO and final stages)
     - 35 min on 14 threads
     - 39 min on 8 threads, beside other runs
   * - sign-off routing
     - fails: corner spacing on M2 to M7 (1,369 to 16), end of line and spacing on M3 and M4
     - 6 of 7 items pass; the seventh is the pending row, which nothing fails under
   * - sign-off drc
     - fails: V1.M2.EN.2 15,735, M3.S.6 1,920, M2.S.6 407 and others, 3 wires missing from the GDS
     - 3 of 4 items pass; the fourth is the pending row
   * - sign-off lvs
     - fails: 3 database wires on M2 missing from the GDS
     - 7 of 8 items pass; the eighth is the pending row

The swaps are the same cell for cell, so the ECO's result did not change; its
database now keeps the patch wires. The pending rows for routing, drc and lvs
were taken out on this evidence. The repair round of the ECO
(``flow/eco_repair.tcl``, ``flow/eco_route.tcl``, off by default) still
extracts in the session that writes its database; it has not been changed.

Clock latency and the derate
----------------------------

The functional SDC derates every cell and net by 5% early and 5% late, as the
sign-off requires, so a path pays 5% of its launch clock's latency and 5% of
its capture clock's, except for the part of the tree that both share, which
clock reconvergence pessimism removal gives back. A scratch session on run
d2n's final database with the sign-off's SS parasitics listed the 400 worst
setup endpoints with the late arrival at the launching register's clock pin
and the early arrival at the capturing one:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure, run d2n, SS
     - 400 worst endpoints
     - 335 with slack under -20 ps
   * - launch arrival (late) less capture arrival (early), mean
     - 71.1 ps
     - 71.9 ps
   * - worst slack
     - -50.4 ps
     - -

The worst path shows why. Its launching register (the shelf's head select) is
a free register, clocked through the register tree's ten delay buffers; its
capturing register (the select's broadcast tag) sits below a copy of the issue
gate, reached through the macro tree and seven delay buffers. The two paths
share only the clock port:

.. code-block:: text

   launch  clk (in) 88.5 > delaybuf_97..106 (10 x BUFx8, 398.5) > clkbuf_regs_0_clk 425.1
           > 3 levels > u_shelf.head_select_q[11]/CLK 596.3 ps (late)
   capture clk (in) > clkbuf_0_clk > delaybuf_95, 96 > clkbuf_1_0__f_clk > clkbuf_leaf_4_clk
           > delaybuf_86, 80..85 > u_issue_gate_p1.u_cell > 2 levels
           > u_select.broadcast_tag[19]/CLK 519.9 ps (early, derated)

Across all 3,961 clock sinks the late arrival at SS ran from 566 to 608 ps,
the free registers at 595.1 ps on average. The deepest branch, which the delay
buffers balance everything else against, is the age matrix's: 13 stages with
no delay buffer (three levels of the macro tree, a balancing buffer, a copy of
the queue gate, three levels, a balancing buffer, the age gate, three levels),
588 ps. The skew that is left between branches is small; the derate on the
long, unshared latency is what costs the loop about 50 ps, which is the whole
of run d2n's miss.

Two ways follow: fewer stages on the deepest branch, or faster stages
everywhere. A scratch session on run d2's placed database built the tree,
balanced the gated branches (``flow/clock_balance.tcl``) and timed it on
placement parasitics before any repair, for three variants:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - variant (``CTS_ARGS``)
     - setup after the tree, ps / ns
     - setup after balancing, ps / ns
     - latency after balancing, min / mean / max, ps
   * - A: LVT ``BUFx4``, ``x8``, ``x12`` (the flow until now)
     - -107.5 / -81.7
     - -70.3 / -43.2
     - 559.3 / 577.4 / 593.2
   * - B: SLVT ``BUFx4``, ``x8``, ``x12``, SLVT balancing buffer
     - -82.0 / -51.0
     - -70.5 / -31.7
     - 471.9 / 498.4 / 518.3
   * - C: as A, ``-sink_clustering_size 40 -sink_clustering_max_diameter 80``
     - -136.2 / -110.2
     - -111.5 / -83.5
     - 523.6 / 567.9 / 597.5

Hold after balancing was -63.4 ps at SS and -44.2 ps at FF for A, and -56.1
and -46.9 ps for B. Variant B cut the mean latency by 79 ps and the total
setup slack by a quarter; the worst slack after balancing stayed the same,
set by one path. Larger clusters (C) made every figure worse. The flow now
builds the tree from SLVT buffers (``CTS_ARGS``, ``CLOCK_BALANCE_BUFFER``).
The stage count of the deepest branch was not changed: that would need the
tree builder to use fewer levels below each gate, which none of its options
tried here gave.

Slew margin
-----------

Run d2n had 56 pins over the 320 ps slew limit at SS after its route (375.2 ps
worst, 17% over), the split clock gates' shared enables among the worst, and
nothing repairs slew after the detailed route. The flow's ``repair_design``
(after placement, after the tree and at global route) now aims at a fifth
under the slew and capacitance limits (``SLEW_MARGIN``, ``CAP_MARGIN`` = 20).

Macro branches in the balancing
-------------------------------

``flow/clock_balance.tcl`` left the macros' read and write gates out, and on
run d2n's routed database the project's clock-skew check found 16 of their
single-pin branches 21.0 to 29.1 ps before the free flops at SS (budget 20
ps), while the ECO's last unmended endpoint was a shelf bank's write data.
The balancing now treats each macro's clock pin as the branch of its gate.
Variant D on run d2's placement is variant B with that change:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - variant
     - buffers inserted by the balancing
     - setup after balancing, ps / ns
     - hold after balancing, SS / FF, ps
   * - B: SLVT tree, macros left out
     - 59
     - -70.5 / -31.7
     - -56.1 / -46.9
   * - D: SLVT tree, macros balanced
     - 79
     - -70.9 / -32.1
     - -55.2 / -46.5

The change costs nothing measurable before repair. Run g1 was started before
it and does not have it; its clock-skew figures show the macro branches as the
tree left them.

Run g1, stopped by a machine restart
------------------------------------

Run g1 took run d2's placed database through the flow of commit d11a914 (the
SLVT tree and the slew and capacitance margins, without the macro branches in
the balancing) on 14 threads. Run d2's placement had been repaired without the
slew margin, so the margin first acted after the tree. It reached the tree's
hold repair before the machine that ran it was restarted, which ended it and
removed its work folder; what it had logged by then:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure after the tree, SS, placement parasitics
     - run d2 (LVT tree)
     - run g1 (SLVT tree)
   * - mean clock latency of the free registers
     - 577.4 ps (variant A above)
     - 499.2 ps
   * - balancing buffers
     - 77
     - 59
   * - setup after the setup repair, worst / total
     - -36.7 ps
     - -30.7 ps / -6.5 ns, 564 endpoints
   * - time of that repair
     - 3,651 s
     - 826 s

The hold repair then spun at -0.718 ps on one scan input
(``u_shelf.g_slot[2].word_q[0]/SI``), the pattern that run d2's tree stage
had shown for about half an hour before it ended. The ECO repair round that was
started at the same time on run e3's database (run e3r, commit 3616be7) was
ended by the same restart, after its repair had found 75 slew violations and
830 setup endpoints; its result is not known. Neither run's database survived,
so the next run starts from synthesis (run rc1, below).

Run rc1: make signoff from a clean checkout
-------------------------------------------

The machine that had run g1 was replaced, and no database survived. Run rc1
is one ``make signoff NUM_CORES=12`` in a clean clone of commit 6fc8347 (the
SLVT tree, the slew and capacitance margins and the macro branches in the
balancing), started at 04:33. It reached GDS at 07:14 (2 h 41 min), and its
sign-off run ended at 07:47 with ``SIGNOFF OPEN``: 27 checks pass, and slack
and electrical are open on the pending list.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, SS
     - run d2 / d2n
     - run rc1
   * - setup after placement
     - +0.1 ps
     - +0.1 ps
   * - free flops' mean clock arrival after the tree
     - 577.9 ps
     - 500.2 ps
   * - setup after the tree, before repair / after repair
     - - / -38.2 ps
     - -72.5 / -33.6 ps
   * - tree stage
     - 3,651 s of setup repair alone
     - 2,332 s in all
   * - global route: overflow, wire
     - 0, 774,593 um
     - 0, 774,355 um
   * - setup at global route, before repair / after repair
     - - / -26.2 ps
     - -59.0 / -25.1 ps
   * - detailed route
     - 34 min, 11 rounds, 0 markers
     - 39 min, 9 rounds, 0 markers, 26.5 GB at the most
   * - routed setup, before / after the ECO's swaps
     - -88.1 / -50.4 ps (1,371 swaps)
     - -75.4 / -47.3 ps (1,451 swaps)
   * - sign-off setup at SS
     - -50.4 ps, 833 endpoints, -14.84 ns
     - -47.3 ps, 854 endpoints, -16.02 ns
   * - sign-off hold, worst corner
     - +10.3 ps
     - +9.5 ps (FF)
   * - pins over the slew limit at SS / TT / FF
     - 56 / 12 / 14
     - 9 / 0 / 0
   * - routing, DRC, LVS
     - fail (the ECO's dropped patch wires)
     - pass

The detailed route left 31,423, 8,824, 8,236, 412, 66, 22, 20, 20, 1 and 0
violations after its rounds. The worst sign-off path runs from
``u_dispatch.group_valid_q[0]`` to ``u_queue.g_hazard_row[1].row_q[7]``. Port
skew is 21.8 ps at SS (limit 53.3 ps), clock-pin slew 41.3 ps at TT (limit
60 ps), static IR drop 1.63% on VDD and 2.72% on VSS, and power 82.96 mW at TT
in the sustained run. The 9 slew pins are inputs of ``AO32x1`` cells, the
worst two 330.8 ps on one net that a placement buffer (``BUFx5``) drives to
13 loads. The cause of both open items is read in the section after next.

After the sign-off run, ``make signoff`` ran the reset simulation (0 unknown
control outputs), the views (every view built, the abstract passing the pin
order check) and the project's checks, all of which passed except the own
clock budgets:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - check
     - run rc1
   * - ``make check-floorplan``
     - every item passes, 48.09% at the floorplan, 8 chains of 492 or 493 flops
   * - ``make check-shares``
     - 91.3% of flops gated, 18.5% SLVT (11,462 of 62,064 cells)
   * - ``make scan-sim``
     - all eight chains shift, 1,974 or 1,975 bits compared each
   * - ``make gate-enable``
     - passes, and fails on each broken copy
   * - ``make idle-power``
     - idle 1.635 mW against sustained 25.003 mW of standard-cell power at TT (6.5%)
   * - ``make bank-slack``
     - least slack 409.9 ps, port 1 bank 2, address path, 75.4 um from its IS2 register
   * - ``make clock-skew``
     - fails: 16 groups miss at SS and 14 at FF, 14 of them the payload write gates'
       macro clock pins, 23.4 to 32.6 ps before the free flops at SS; the loop's
       groups are 30.4 ps apart (budget 60)

The whole ``make signoff`` took 3 h 38 min 37 s. Its sign-off run does not
record, so ``signoff run --record`` ran again on the same final database from
a second clean clone of commit 6fc8347, and wrote ``runs/signoff.csv``
(``SIGNOFF OPEN``, 26 checks passing and the record check not applicable).
The first attempt at that run beside the sign-off run of ``make signoff`` and
an ECO trial ran the machine out of memory and was killed by the kernel.

The macro write gates' branches were balanced on placement estimates, where
they were less than half a buffer's delay (23.0 ps) early and got no buffer:
each write gate's clock pin hangs on a net of the tree builder's own, and the
balancing inserted 55 buffers, none in front of a write gate. After
the route they are 20 to 33 ps early. On the worst paths the routed clocks
arrive about 17 ps later than global route estimated (below), while a macro
gate's branch is one short net, which would account for most of that; it has
not been measured branch by branch.

Tree settings and a shared root on run rc1's placement
------------------------------------------------------

Scratch sessions (scripts outside the repository) took run rc1's placed
database through the tree stage as ``flow/post_cts.tcl`` runs it up to and
including the balancing, on placement parasitics and before any repair. Setup
is at SS, and latency is the late arrival over all 3,961 register and macro
clock pins:

.. list-table::
   :header-rows: 1
   :widths: 30 16 14 20 20

   * - variant
     - setup, ps / ns
     - hold SS / FF, ps
     - latency min / mean / max, ps
     - tree / delay / balancing buffers
   * - the flow as it is
     - -72.46 / -33.09
     - -39.4 / -36.2
     - 483.6 / 499.5 / 516.4
     - 635 / 100 / 55
   * - ``BUFx16f`` and ``BUFx24`` added to the buffer list
     - -86.23 / -48.01
     - -51.3 / -56.3
     - 489.2 / 513.6 / 543.7
     - 566 / 102 / 39
   * - ``-macro_clustering_size 8 -macro_clustering_max_diameter 80``
     - -70.39 / -27.04
     - -39.7 / -35.6
     - 468.4 / 483.5 / 504.0
     - 618 / 84 / 84
   * - delay buffers that every sink below can spare removed (21)
     - -70.75 / -28.48
     - -36.2 / -36.2
     - 464.7 / 479.8 / 497.4
     - 635 / 79 / 27
   * - register chain fed from the macro tree's root buffer, 3 chain buffers removed
     - -69.27 / -22.61
     - -58.2 / -48.2
     - 477.1 / 497.6 / 526.4
     - 635 / 97 / 36
   * - as above, 2 chain buffers removed
     - -59.69 / -18.91
     - -39.4 / -35.7
     - 502.7 / 517.8 / 533.9
     - 635 / 98 / 95

``-delay_buffer_derate 0.8`` gave a tree identical to the flow's, since it
does not act on the latency balancer that inserts the ``delaybuf`` cells.
``-macro_clustering_size 16`` stopped the tree builder on an assertion for
net ``clk`` (13 sinks), and ``-no_insertion_delay`` left the free flops at
277 ps against 429 ps for the gated ones, which the balancing cannot pull
earlier (-199.3 ps).

The tree builder splits ``clk`` at the port into a tree for the gates and
macros (root buffer ``clkbuf_0_clk``) and a chain of ten delay buffers in
front of the free registers' tree, and repeats the split below every gate,
with 100 delay buffers in all. On the worst path (``u_shelf.head_select_q[9]``,
free, to ``u_select.g_port[1].tags_q[1]``, below a copy of the issue gate)
launch and capture share no pin, so clock reconvergence pessimism removal
gives back nothing, and the port's own drive and wire delay (88 to 106 ps,
derated) sits on each branch. Feeding the free registers' chain from the root
buffer's output gives every free-to-gated path a common pin: 15.9 ps of
pessimism came back on the worst path, and the worst setup before repair
went from -72.5 to -59.7 ps. With three chain buffers removed the free flops
came out before the gated branches and hold fell to -58.2 ps; with two they
stay behind them. The sessions measured no slew, no repair and no route. The
change is now a step of ``flow/post_cts.tcl`` (below).

The same sessions found that ``balance_gated_branches`` stops with a Tcl error
when no gate is 10 ps early, since it then never measures a buffer's delay.

The shared root in the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/post_cts.tcl`` now finds the clock port's two loads by query, moves
the head of the free flops' chain behind the root buffer, measures what that
added at the head (86.5 ps) and what one chain buffer with its wire takes
(33.8 ps), and removes the quotient rounded down (2 of 12) from the chain
(``CLOCK_SHARED_ROOT``, message FLW-0978). The balancing now also measures a
buffer's delay at a branch root when no gate needed one. The tree and
global-route stages ran from run rc1's placed database in a work folder of
their own on 4 threads, with the flow otherwise that of run rc1:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure, SS
     - run rc1
     - shared root
   * - setup after the tree, before repair
     - -72.46 ps / -33.09 ns
     - -59.69 ps / -18.91 ns
   * - setup after the tree's repair
     - -33.64 ps / -9.38 ns
     - -22.57 ps / -2.53 ns
   * - hold after the tree's repair
     - +14.48 ps
     - +13.58 ps
   * - hold cells in the tree stage's database
     - 1,223
     - 1,270
   * - balancing buffers
     - 55
     - 95
   * - mean clock latency, 3,961 sinks
     - 499.6 ps
     - 517.8 ps
   * - setup at global route, before repair
     - -59.03 ps / -29.21 ns
     - -42.81 ps / -15.75 ns
   * - setup at global route after repair
     - -26.38 ps / -5.17 ns (205 iterations)
     - -19.29 ps / -2.66 ns when stopped at iteration 122
   * - overflow, wire
     - 0, 774,355 um
     - 0, 773,881 um

The worst path after the tree now launches from a gated register
(``u_queue.broadcast_tag[13]``, below the queue gate) and captures below a
copy of the issue gate, and the two share the clock path down to
``delaybuf_79``: 31.4 ps of pessimism come back, where run rc1's worst path
had none. The repair at global route was stopped before it ended, to keep the
machine free for the sign-off runs, so its final figure, hold at global route
and everything after are not measured. The balancing's new branch-root
measurement did not run, since a gate needed a buffer first. No run has yet
combined the shared root with the new layer capacitances.

Global route against the detailed route (run rc1)
-------------------------------------------------

Run rc1 read -25.1 ps at SS after the repair at global route and -75.4 ps on
its clean detailed route with OpenRCX's parasitics, before the ECO; run d2n
had lost about 62 ps the same way. Scratch sessions timed copies of rc1's
global-route and routed databases with ``5_1_grt.sdc`` and propagated clocks,
as ``flow/eco_repair.tcl`` does. The routed database's estimate from its own
guides equals the global-route database's (-25.1 ps, -4.79 ns), so the loss
lies between the estimate and the extraction of the same routes.

On the 60 worst routed paths, each timed through the same pins with both
sources, the loss is in the data path:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - extracted less estimated, SS
     - 60 worst routed paths
     - 60 worst paths at global route
   * - launch clock arrival, late
     - +16.9 ps
     - +17.3 ps
   * - capture clock arrival, early
     - +17.1 ps
     - +17.6 ps
   * - clock pin to data pin
     - +66.3 ps
     - +16.4 ps

The tree is about 17 ps slower on both sides, which costs the paths nothing.
The 66.3 ps of data splits into 5.8 ps of clock to output, 44.1 ps of cell
arcs (the larger load slows the drivers) and 16.4 ps of wire. A fit of every
signal net's extracted capacitance and resistance on its routed length per
layer and its vias (62,115 nets, R squared 0.993 for C and 1.000 for R) gives
the unit values against the platform's:

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - layer
     - routed length, um
     - C, platform, fF/um
     - C, extracted (ground + coupling)
     - R, platform / extracted, ohm/um
     - extracted C over estimated, on global-route lengths
   * - M2
     - 100,825
     - 0.185
     - 0.166 (0.079 + 0.087)
     - 46.2 / 29.7
     - 1.16
   * - M3
     - 155,347
     - 0.154
     - 0.155 (0.063 + 0.092)
     - 36.3 / 31.3
     - 1.18
   * - M4
     - 153,032
     - 0.189
     - 0.206 (0.066 + 0.140)
     - 20.3 / 18.0
     - 1.16
   * - M5
     - 71,808
     - 0.172
     - 0.175 (0.089 + 0.086)
     - 19.3 / 19.0
     - 1.04
   * - M6
     - 110,933
     - 0.176
     - 0.221 (0.068 + 0.153)
     - 11.9 / 11.9
     - 1.25
   * - M7
     - 38,882
     - 0.147
     - 0.194 (0.089 + 0.105)
     - 12.5 / 12.5
     - 1.30

Vias extract at 17.6 to 17.8 ohm on V1 to V3 against the platform's 17.2, and
only 6 of the 999 nets on the 200 worst paths run more than 10% longer than
their global route, so neither vias nor detours explain the loss. The worst
paths carry two thirds of their wire on M6 and M7, and nets with half or more
of their length there account for 47.2 of the 60.5 ps of cell and wire loss
on the 60 same-pin paths. The largest single one is an ``INVx1`` driving
60 um of wire (``_006699_``, 20.9 ps on 25 of the 60 paths), which repair at
global route had left in place on its estimated 10.9 fF (13.8 fF extracted).

Re-timing the global-route database with other layer values, with no repair:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - layer values
     - setup, ps
     - endpoints
     - total, ns
     - estimated less routed slack, 200 worst, mean / sd, ps
   * - routed, with OpenRCX's parasitics (the target)
     - -75.4
     - 1,269
     - -39.59
     - 0
   * - the platform's (the flow until now)
     - -25.1
     - 455
     - -4.79
     - +47.3 / 10.1
   * - M6 and M7 capacitance from the fit
     - -62.7
     - 1,096
     - -29.97
     - +9.0 / 7.6
   * - M4, M6 and M7 capacitance from the fit
     - -67.9
     - 1,220
     - -35.72
     - +4.4 / 7.1
   * - capacitance of M2 to M7 from the fit
     - -75.3
     - 1,505
     - -51.24
     - -4.3 / 6.1

Raising M4, M6 and M7 to the fitted capacitance brings the estimate within
4.4 ps of the extraction on the worst endpoints and within 10% on the total,
and moves hold by less than 1 ps at FF. Taking every layer from the fit
matches the worst slack but reads the total 30% pessimistic, since M2 and
M3 extract below the platform's values. ``flow/layer_rc.tcl`` now sets the
three layers' capacitance from the fit and keeps the platform's resistance,
which the extraction does not exceed. No run has yet repaired with it: the
gain in routed slack is not measured, and global-route repair will start
about 43 ps further from closure than in run rc1. The comparison was made
against OpenRCX's parasitics only, at SS, and on 60 paths each way for the
same-pin split.

The ECO's repair round on run rc1's route (run x1)
--------------------------------------------------

Run x1 took a copy of run rc1's routed database after the ECO's
threshold-voltage swaps through the repair round that ``ECO_REPAIR=1`` adds
(``flow/eco_repair.tcl`` and ``flow/eco_route.tcl`` of commit 6fc8347), then
the final stages, and ran ``signoff run --only
slack,electrical,routing,drc,lvs`` on it. The first attempt at its detailed
route was ended by the kernel for lack of memory, 4 minutes in, beside two
sign-off runs; the second ran alone on 14 threads.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, SS
     - run rc1 (swaps only)
     - run x1 (swaps and the repair round)
   * - repair
     - -
     - 74 buffers and 5 resized cells for slew, then 36 buffers and 137
       resized cells for setup (157 added, 125 resized in all, 614 nets
       touched)
   * - setup after the repair, touched nets estimated
     - -
     - -44.3 ps, 0 slew violations
   * - detailed route of the touched nets
     - -
     - 21 min, 5,000, 543, 407, 81, 20, 14, 11, 11 and 0 violations, 26.2 GB
   * - sign-off setup
     - -47.3 ps, 854 endpoints, -16.02 ns
     - -101.2 ps, 906 endpoints, -28.71 ns
   * - pins over the slew limit at SS
     - 9
     - 0
   * - routing, DRC, LVS
     - pass
     - pass

The repair mended slew, and its route is clean, but setup came out 54 ps
worse. Its worst path (``u_queue.g_entry[24].word_q[29]`` to
``u_select.g_port[1].tags_q[27]``) passes ``_068484_``, which the repair
resized from ``AND5x1_ASAP7_75t_SL`` to ``AND5x2_ASAP7_75t_L`` and which now
takes 151.9 ps. Of the 125 resized cells, 36 went from SLVT to LVT: the round
skips threshold-voltage swaps, but its sizing moves choose the master of the
new size in any threshold voltage. The repair also judged the touched nets on
global-route estimates, which read M4, M6 and M7 too light (above). The round
therefore stays off in ``make eco`` and ``make signoff``. Keeping each resized
cell's threshold voltage and judging the touched nets on the new layer
values are the changes it needs; neither has been made or run.

Both changes at global route (run h1)
-------------------------------------

Run h1 took run sr1's tree-stage database (the shared root on run rc1's
placement; the layer capacitances do not enter placement estimates, which use
the platform's mean wire values) through global route with the flow of
commit 7bb3e62, which adds the layer capacitances, on 4 threads:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - global route, SS
     - run rc1
     - run sr1 (shared root)
     - run h1 (both)
   * - setup before repair
     - -59.0 ps / -29.2 ns
     - -42.8 ps / -15.8 ns
     - -86.1 ps / -73.2 ns
   * - setup after repair
     - -25.1 ps / -5.2 ns
     - -19.3 ps / -2.7 ns, stopped
     - -51.7 ps / -15.7 ns, 736 endpoints
   * - setup repair
     - 1,577 s, 996 resized, 17 buffers
     - stopped at iteration 122
     - 3,136 s, 1,353 resized (1,298 of them threshold-voltage swaps), 13 buffers
   * - hold after repair, hold buffers
     - met, 14
     - -
     - met (+15.1 ps), 14
   * - overflow, wire
     - 0, 774,355 um
     - 0, 773,881 um
     - 0, 774,222 um
   * - routed setup, before the ECO's swaps
     - -75.4 ps, 9 slew pins
     - -
     - -62.1 ps, 15 slew pins (the ECO session's count)

With the new layer values global route reads the block as the extraction
would, so run h1's -51.7 ps is the first global-route figure that can be set
against a routed one: about 24 ps better than run rc1's routed -75.4 ps,
before the ECO's swaps, which recovered 28 ps on rc1. The repair now works on
the real misses and took twice as long. Its detailed route on 12 threads
ended with no violation after 8 rounds (31,804, 8,826, 8,574, 558, 93, 17, 17
and 0) in 34 min 44 s, 26.9 GB at the most, and the ECO's extraction read
-62.1 ps at SS, hold +8.8 ps at FF: 13.3 ps better than run rc1's route, and
10.4 ps short of its own global-route figure, where the re-timing of rc1 had
left 4.4 ps.

Run h1 to sign-off
------------------

The session that ran h1's detailed route ended before its ECO. A later session
took the routed database on in the same worktree (commit 7bb3e62, 4 threads):
``make final`` (the ECO's extraction and threshold-voltage swaps, fill, GDS),
``signoff run``, the reset simulation, ``make views`` and the project's checks,
the steps that ``make signoff`` runs after the GDS, in 85 minutes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run rc1 (6fc8347)
     - run h1 (7bb3e62)
   * - ECO swaps, setup at SS before and after (ECO session)
     - 1,451 cells, -75.4 to -47.3 ps
     - 1,433 cells, -62.1 to -30.2 ps
   * - sign-off setup at SS
     - -47.3 ps, 854 of 9,157 endpoints, -16.02 ns
     - -30.2 ps, 467 of 9,157 endpoints, -4.56 ns
   * - worst path
     - dispatch group valid to a queue hazard row
     - ``u_shelf.head_select_q[8]`` to ``u_select.broadcast_tag[22]``
   * - hold, SS and FF
     - met, +9.5 ps at FF
     - met, +16.5 ps at SS, +8.3 ps at FF
   * - pins over the slew limit, SS / TT / FF
     - 9 / 0 / 0 (330.8 ps)
     - 15 / 11 / 11 (348.4 ps at SS, ``_077790_/B1``)
   * - port skew, clock-pin slew at TT
     - 21.8 ps, 41.3 ps
     - 19.9 ps, 44.1 ps
   * - static IR drop, the worse rail
     - 2.72% (VSS)
     - 2.72%
   * - power, sign-off workload
     - 82.96 mW
     - 83.08 mW
   * - sign-off verdict
     - ``SIGNOFF OPEN``, 27 pass, slack and electrical open
     - ``SIGNOFF OPEN``, 27 pass, slack and electrical open
   * - SLVT share, chains, bank slack
     - 18.5%; 8 chains of 492 or 493; least 409.9 ps
     - 18.8% (11,684 of 62,184); the same chains, all eight shifted; least
       473.8 ps (port 1 bank 2, address path, 75.4 um)
   * - ``make clock-skew``
     - 16 groups miss at SS, 14 at FF
     - 1 at SS (the free branch spreads 23.0 ps), 22 at FF (the free branch
       and 21 macro gates' pins 20.0 to 23.3 ps before the free flops)
   * - ``make idle-power``
     - pass, 6.5%
     - 6.5% (1.635 against 25.117 mW), but the late-dump case did not fail
       (below)

The two flow changes together took sign-off setup from -47.3 to -30.2 ps and
the failing endpoints from 854 to 467. Slew grew from 9 to 15 pins at SS and
now misses at TT and FF too; no repair runs after the detailed route.

``make idle-power`` measured run h1 as it did rc1, but its own bad case,
the shelf dump moved 900 us late by ``tests/cases/idle_power_late_dump.sed``,
read the same figures as the dump at time zero on h1's netlist, where on
rc1's it had read negative clock powers; the check therefore failed for its
bad case. OpenSTA's reading of a late dump depends on the netlist. Commit
9e320b2 makes ``scripts/idle_power.tcl`` check each dump's first time
stamp itself, and the bad case now has to fail on that. The scripts of that
commit, run on h1's final database, read the same figures and passed, with the
late dump failing on its time stamp.

The clock side of the failing paths
-----------------------------------

The worst path of each of the 990 failing endpoints at SS on run h1's routed
database before the swaps, with the ECO's extraction, was written with its
clock paths expanded in an OpenROAD session by hand, with the command that
``scripts/setup_paths.tcl`` now runs, and read by ``scripts/setup_paths.py``
(both written for this reading; ``make setup-paths`` runs them on a routed
database):

.. list-table::
   :header-rows: 1
   :widths: 60 13 13 14

   * - 925 paths launched by registers, ps
     - mean
     - least
     - most
   * - launch clock arrival (late derate)
     - 535.3
     - 523.5
     - 543.9
   * - capture clock arrival (early derate)
     - 474.3
     - 462.7
     - 489.9
   * - reconvergence credit
     - 17.6
     - 16.5
     - 32.6
   * - nominal skew, launch after capture
     - 10.6
     - -17.1
     - 30.7
   * - derate on the clock paths below their common point
     - 32.9
     - 16.9
     - 34.9

``make setup-paths`` on run h1's final database (after the swaps, its own
extraction) read the 467 failing endpoints the same way: launch 532.6 ps and
capture 473.3 ps on average, nominal skew 9.0 ps, derate below the common
point 31.8 ps (17.1 to 35.4). Without that part of the derate 466 of the 467
would pass, and the worst would read -0.3 ps.

Launch and capture share only the clock port and ``clkbuf_0_clk``, about
160 ps; below it each path runs some 340 ps through the tree, and the 5%
derate, late on the launch and early on the capture, costs 33 ps on a typical
path. Without that part of the derate, 691 of the 925 endpoints would pass and
the worst would read -33.7 ps instead of -62.1 ps. The architecture plan
(*Timing budget of the loop*) allows 65 ps of derate for the data path and the
non-common clock path together; a data path of about 1,000 ps takes about
50 ps of it, which leaves the derate of about 150 ps of non-common clock path
on each side, not 340.

The 340 ps come from the depth of the gated tree: a hazard row's flops sit
below the clock port's root buffer, two levels of the top tree, the queue's
region gate, three levels and two delay buffers of its tree, the row's own
gate and two more levels; the free flops below a chain of eight delay buffers
and four levels, which match them. The nominal skew is small (the free flops
at the late end of their 23 ps spread against the earliest gated branches),
and the branches' means lie within 15 ps of the free flops' (``make
clock-skew``). Every 100 ps taken off the non-common latency of both the
launch and the capture gives back about 10 ps. The deepest branch is bound to
about 250 ps below ``clkbuf_0_clk`` by its structure (two levels of the top
tree, the region gate, the two levels of its tree to the fine gates, which the
tree builder clusters four gates at a time (CTS-0029), the fine gate, and two
levels to the flops), so a tree without delay buffers below the split could
give back about 9 ps, not the 30 ps that are missing. The rest has to come
from the data path's fan-out buffering: the worst path spends 330 of its
1,049 ps in three buffer stages after the broadcast tag's flop and three after
the grant. Neither has been tried. Depth-based derates, which sign-off accepts
with a reason (``depth_derates``), would relax the requirements' flat 5% and
are not used.

The repair round with each cell's threshold voltage kept (run x2)
-----------------------------------------------------------------

Commit 25d9569 makes the repair round keep each resized cell's threshold
voltage (``set_opt_config -keep_sizing_vt``) and stop if one changes anyway
(FLW-0989). Run x2 took a copy of run h1's route after the ECO's swaps through
the round (``make eco-repair`` and ``make final`` with ``ECO_REPAIR=1``, 4 and
8 threads) and ran ``signoff run`` on it. The first attempt at its detailed
route was ended by the kernel for lack of memory beside run rel2's sign-off and
two scripts; the second started after rel2's sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run h1 (swaps only)
     - run x2 (swaps and the round)
   * - repair
     - -
     - 28 buffers and 89 cells sized up for slew and setup, none with a new
       threshold voltage, 51 hold buffers (121 added, 79 resized, 459 nets
       touched)
   * - setup after the repair, touched nets estimated
     - -
     - -22.3 ps, 0 slew violations
   * - detailed route of the touched nets
     - -
     - 18 min, 2,745, 302, 147, 22, 6, 6 and 0 violations, 23.9 GB
   * - sign-off setup at SS
     - -30.2 ps, 467 endpoints, -4.56 ns
     - -34.7 ps, 395 endpoints, -4.15 ns
   * - sign-off hold at FF
     - +8.3 ps
     - +13.9 ps
   * - pins over the slew limit, SS / TT / FF
     - 15 / 11 / 11
     - 0 / 0 / 0
   * - routing, DRC, LVS
     - pass
     - pass

With the threshold voltages kept the round mends every slew pin at each corner
and routes clean, and the estimated -22.3 ps comes out 12.4 ps worse once
routed, where run x1 lost 57 ps. The worst path gets 4.5 ps worse than with
the swaps alone, while 72 fewer endpoints fail and the total improves by
0.41 ns. Sign-off read ``SIGNOFF FAIL`` only because the pending list of
commit 25d9569 still held the electrical row, under which nothing failed. The
round is therefore on by default from the next commit (``ECO_REPAIR ?= 1`` in
the Makefile), and the electrical row leaves the pending list. Run rel3, one
``make signoff NUM_CORES=12`` from a clean clone of commit 2d862e9, repeated
run rel2's tree stage exactly (-22.57 ps after repair, 1,270 hold buffers) and
was stopped during global route, 49 minutes in, since it could not have ended
within the session; no ``make signoff`` from a clean checkout has run the
round yet.

Run rel2: make signoff from a clean checkout of commit 2cc068b
--------------------------------------------------------------

Run rel2 is one ``make signoff NUM_CORES=12`` in a clean clone of commit
2cc068b, which has both flow changes of run h1, started at 10:23. It reached
GDS at 12:39 (2 h 16 min) and ended at 13:24 (3 h 1 min 17 s). The layer
capacitances do not enter placement, so its placement, tree stage and global
route repeat runs rc1, sr1 and h1 exactly (the same slack, resize and buffer
counts); its detailed route and ECO differ from h1's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run rc1 (6fc8347)
     - run rel2 (2cc068b)
   * - setup after the tree's repair, SS
     - -33.6 ps
     - -22.6 ps (1,270 hold buffers)
   * - global route, setup after repair at SS, overflow
     - -25.1 ps, 0
     - -51.7 ps, 0 (36 min)
   * - detailed route
     - 39 min, 9 rounds, 26.5 GB
     - 31 min, 13 rounds, 26.4 GB
   * - routed setup at SS before / after the ECO's swaps
     - -75.4 / -47.3 ps (1,451 swaps)
     - -65.4 / -32.5 ps (1,368 swaps)
   * - sign-off setup at SS
     - -47.3 ps, 854 endpoints, -16.02 ns
     - -32.5 ps, 513 endpoints, -5.22 ns
   * - sign-off hold, SS / FF
     - met, +9.5 ps at FF
     - +15.6 / +7.4 ps
   * - pins over the slew limit, SS / TT / FF
     - 9 / 0 / 0
     - 13 / 4 / 18 (337.7 ps at SS, ``_077790_/B1``)
   * - port skew, clock-pin slew at TT, IR drop, power
     - 21.8 ps, 41.3 ps, 2.72%, 82.96 mW
     - 19.3 ps, 43.2 ps, 2.72%, 83.07 mW
   * - sign-off verdict
     - ``SIGNOFF OPEN``, 27 pass
     - ``SIGNOFF OPEN``, 27 pass, slack and electrical open
   * - SLVT share, gated flops, chains
     - 18.5%, 91.3%, 8 of 492 or 493
     - 18.7% (11,619 of 62,184), 91.3%, the same chains, all eight shifted
   * - idle against full load, standard cells at TT
     - 6.5%
     - 6.5% (1.631 against 25.114 mW; shelf run 6.689 mW)
   * - least select-to-port slack
     - 409.9 ps
     - 481.2 ps (port 1 bank 2, address path, 75.4 um)
   * - ``make clock-skew`` misses, SS / FF
     - 16 / 14
     - 1 / 22
   * - steps of ``make signoff`` that failed
     - ``clock-skew``
     - ``idle-power``, ``clock-skew``

The worst sign-off path runs from ``u_shelf.head_select_q[8]`` to
``u_select.broadcast_tag[17]``, as on run h1. The slew pins are the same
``AO32x1``-type inputs on placement-buffered nets as before, now at every
corner. ``make idle-power`` measured 6.5% but failed on its own bad case, the
late shelf dump, exactly as on run h1. The scripts of commit 9e320b2, run
afterwards on rel2's final database, read the same figures and passed, with
the late dump failing on its time stamp. ``make clock-skew`` misses at SS only on
the free branch's spread (22.3 ps against 20), and at FF on 18 macro gates'
pins and 4 shelf slot gates, 20.1 to 25.6 ps before the free flops. The
sign-off record in ``runs/signoff.csv`` comes from ``signoff run --record``
on run rel2's final database in a second clean clone of commit 2cc068b.
