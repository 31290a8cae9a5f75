Release run rel5, the reset faults, and clock gates moved up to the clock
=========================================================================

This record covers the reset cases' broken copies made into sign-off faults
(commit 7e071ed), a fourth attempt on the setup miss judged at global route
on run rel5's placement (runs w0, w1 and w2), and run rel5, the ``make
signoff`` for release 1.0.

The reset cases as faults
-------------------------

The plan (*Outcrop-SCH plan*, Verification, Reset tests) lists copies of the
RTL that the bench's reset run must fail. Two of them were kept as ``sed``
scripts that no target applied. They are now six patches in
``tests/cases/reset_*_bad.patch``, each a ``[[fault]]`` of the sign-off
configuration that must turn the bench's item ``run/test=reset`` from pass to
fail. ``signoff run signoff/outcrop_sch.toml --only bench,faults`` on commit
7e071ed: bench 15 of 15, faults 6 of 6, 130 s on 3 jobs.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - patch
     - first mismatch of the reset run
   * - ``reset_inputs_bad``: flush, commit and load hits taken in reset
     - cycle 348: port 2 ``iss_valid`` expected 1, got 0
   * - ``reset_inputs_late_bad``: their register leaves reset a cycle late
     - cycle 440: port 0 ``iss_valid`` expected 0, got 1
   * - ``reset_bus_held_bad``: D0 on the raw ``rst_n``
     - cycle 60: ``disp_ready`` expected 1, got 0
   * - ``reset_bus_late_bad``: D0 leaves reset a cycle late
     - fails every run of the bench (sustained: cycle 10, port 0 ``iss_valid``)
   * - ``reset_disp_ready_bad``: ``disp_ready`` without its reset gate
     - fails every run (sustained: cycle 0, ``disp_ready`` expected 0, got 1)
   * - ``reset_iss_valid_bad``: ``iss_valid`` without its reset gate
     - cycle 53: port 0 ``iss_valid`` expected 0, got 1

The first attempt named the item ``test=reset``, which matches no item, and
every fault failed the check; the item is ``run/test=reset``.

Clock gates moved up to the clock (runs w0, w1, w2)
---------------------------------------------------

What the tree does
~~~~~~~~~~~~~~~~~~

Run w0 took run rel5's placement (``3_place.odb``, commit 1dcb361) through
the tree stage on 2 threads with a scratch copy of ``flow/post_cts.tcl``
that stops after the balancing, before any repair. Its worst path at SS with
placement parasitics, the shelf's head select to the select's broadcast tag
(-59.7 ps):

.. code-block:: text

   launch  clk (in) 104.1 > clkbuf_0_clk 155.3 > delaybuf_92..99 (8 x BUFx8) 360.6
           > clkbuf_regs_0_clk > 3 levels > u_shelf.head_select_q[1]/CLK 525.4 ps (late)
   capture clk (in) > clkbuf_0_clk > delaybuf_88, 89 > clkbuf_1_0__f_clk > clkbuf_leaf_4_clk
           > delaybuf_79, 73..78 > u_issue_gate_p1 > 2 levels
           > u_select.broadcast_tag[13]/CLK 446.7 ps (early, derated)
   clock reconvergence pessimism +15.9 ps (the port and clkbuf_0_clk)

Both clock paths are mostly delay buffers that the tree builder puts in
front of each branch to match its deepest one, and launch and capture share
none of them, so the derate charges them on both sides. The deepest branch
is a fine gate below a region gate: 141 of the 154 clock gates (entry, age,
row, slot, port and macro gates) take their clock from one of the 13 region
and D0 gates' gated clocks, so that the age matrix's flops sit below the
macro tree, a queue gate copy, its tree, the age gate and its tree. Every
other branch, the free flops' chain of 12 delay buffers among them, is
delayed to match.

The change
~~~~~~~~~~

``flow/clock_flatten.tcl`` moves each gate whose clock comes from another
gate's gated clock up to that gate's own clock, and puts an AND of both
enables (``AND2x2_ASAP7_75t_SL``, placed beside the gate) on its enable pin.
Both latches are open while their clock is low, and the upper gate's clock
stays low while that gate is shut, so the lower gate's clock is the same at
every rising edge; both gates take ``scan_en`` as test enable, and
``(a | t) & (b | t) = (a & b) | t``. Each flop keeps the gate it had, so the
clock-gated share does not change. The fine gates and the tree above them
are then clocked while the block is idle, which adds idle clock power that
no run here has measured. ``flow/pre_cts.tcl`` runs it before the tree where
``CLOCK_GATE_FLATTEN`` is set; the flow leaves it off (``flow/config.mk``)
until a whole run has taken it to sign-off. On run rel5's placement a scratch
session of ``flow/pre_cts.tcl`` left 141 gates below gates with the switch
off and none with it on (FLW-0999, 141 moved). Runs w1 and w2 ran a scratch
copy of the same procedure, which differs from the committed one only in its
messages.

Figures
~~~~~~~

Runs w0 and w1 stop after the balancing, before repair (2 threads each); run
w2 is the flow of commit 1dcb361 with the gates moved, from rel5's placement
through the tree stage and global route on 3 threads. Run rel5 is the same
flow without the move, on 12 threads. Slack is setup at SS in ps; the tree
figures use placement parasitics, the global-route figures the flow's
global-route parasitics (FLW-0009 and repair's final line).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - w0
     - w1 (gates moved)
     - rel5
     - w2 (gates moved)
   * - clock gates below another gate
     - 141
     - 0
     - 141
     - 0
   * - free flops' chain, buffers before / after the shared root
     - 12 / 10
     - 6 / 4
     - 12 / 10
     - 6 / 4
   * - free flops' mean clock arrival, late, SS
     - 518.2 ps
     - 367.9 ps
     - 518.2 ps
     - 367.9 ps
   * - gates that the balancing delayed
     - 87 (5 at level 0, 82 at level 1)
     - 13
     - 87
     - 13
   * - tree stage, before repair: worst / total / failing endpoints
     - -59.7 / -18.9 ns / 827
     - -57.6 / -14.3 ns / 544
     - -
     - -
   * - tree stage, before repair: hold at SS
     - -39.4
     - -36.3
     - -
     - -
   * - tree stage, after repair: setup / hold at SS
     - -
     - -
     - -22.6 / +13.6
     - -15.0 / +14.6
   * - hold cells of the tree stage
     - -
     - -
     - 1,270
     - 300
   * - global route, after repair: worst / total of the failing endpoints / failing endpoints
     - -
     - -
     - -51.7 / -9.40 ns / 736
     - -35.9 / -3.48 ns / 478
   * - global route: hold margin, hold cells, overflow
     - -
     - -
     - +15.1, 14, 0
     - +15.0, 25, 0
   * - global-route database with placement parasitics: setup / total, worst gate enable
     - -
     - -
     - -16.9 / -0.57 ns, +16.3 ps
     - -3.8 / -0.01 ns, +27.0 ps

The worst path of run w1 before repair is no longer a clock path of this
kind: a shelf slot's word to a select port's tag register, 26 cells of
logic, with launch at 396.0 ps and capture at 320.5 ps (early). The 128
ready bits of the scoreboard and the broadcast tags of queue, select and
shelf still fail before repair in both runs. No gate enable fails in either;
the moved gates' enables pass one AND gate more and reach gates whose clock
comes about 150 ps sooner, and their worst slack on the global-route
database is +27.0 ps.

At global route the move gains 15.8 ps of worst slack, two thirds of the
total, a third of the failing endpoints, and 970 hold cells at the tree
stage. The post-route ECO (swap rounds, repair round, ECO route) took run
rel4 from -65.4 ps on the routed database to -11.0 ps; whether it closes the
rest with the gates moved rests on a whole run, which this session had no
time for. Not yet measured with the gates moved: equivalence (sign-off's
``equiv`` proves clock gates as enables, but it has not run on such a
netlist), idle power, the own clock budgets, and the detailed route.

Run rel5
--------

Run rel5 is ``make signoff NUM_CORES=12`` in a clean clone of commit 1dcb361
at /work/rel5, started at 21:35 with an empty work folder (the machine had
been replaced and no earlier build survived).

- Synthesis to placement took 40 min. The tree stage ran from 22:15 to 23:58
  and gave -22.57 ps with 1,270 hold buffers, as runs rel4, rel3 and rc1 did.
- Global route, with its repair, ran from 23:58 to 01:17: -51.7 ps at SS,
  -9.40 ns over 736 failing endpoints, hold +15.1 ps with 14 hold cells, no
  overflow. Setup repair took 3,776 s there.
- The detailed route ran from 01:17 to 02:25: 8,618 markers after its first
  round, 7,804 after its second, none at the end (12 stubborn-tile rounds).
- The ECO repeated run rel4's figures: routed -65.4 ps with 27 slew pins;
  first swap session 3,451 cells to SLVT in 20 rounds, -20.6 ps (02:27 to
  02:49); repair round 453 cells added and 16 resized, 291 sampled nets keep
  their extraction, estimate -8.3 ps (to 03:38); ECO route with no marker,
  -12.9 ps (to 04:04); second swap session 83 cells in 7 rounds, -11.0 ps at
  SS, hold 29.3 ps at SS and 13.2 ps at FF, no slew or capacitance
  violation (to 04:12). The GDS was written at 04:18, 6 h 42 min after the
  start.

The run was slower than run rel4 (synthesis to the end of the detailed route
in 2 h 29 min): runs w0, w1 and w2 on 2 to 3 threads and a CI run on 8 ran
beside it on the 15 cores; how much of the difference that load explains
was not measured.

After the GDS, ``make signoff`` started its ``signoff run``. At 04:19 two more
sign-off runs of the same database were started beside it, each in a clean
clone of commit dc6eaea with ``build/flow`` linked to rel5's work folder:
``--record`` (``--out build/signoff/record``) and ``--release`` (``--out
build/signoff/release``), 4 jobs each. ``--release --record`` in one run is
refused by the command (SIGNOFF ERROR: a release compares with the record,
which must be written in a run of its own). At about 04:30 the kernel's
out-of-memory killer ended ``make signoff``'s own sign-off process (6.0 GB
resident) after its rtl check; ``make signoff`` went on with the reset
simulation, ``make views`` and the checks, and can only end with ``FAILED:
signoff``. Three sign-off runs of this design do not fit in 47 GB beside
each other; the release run needs the machine to itself.

What the ``--record`` run had given when this record was last committed
(04:58): every check that had ended passed except slack, which is open on
its pending row, with ``setup/func/SS`` at -0.011 ns from
``u_queue.broadcast_tag[16]`` to ``u_scoreboard.ready_q[34]``, 54 of 9,157
endpoints, -0.1808 ns in all, the same figures as run rel4. The
``--release`` run had failed its slack check on that item, as the release
bars require with any item open. Neither run had ended, so neither verdict,
nor a new ``runs/signoff.csv``, is in this commit; ``runs/signoff.csv`` is
still run rel4's.
