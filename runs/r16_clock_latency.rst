Clock latency and the derate, the ECO's patch wires, and run g1
==============================================================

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
