Shift mode and the clock gates' test enable
===========================================

Mode ``shift`` held ``scan_en`` at 1 by case analysis. The same port drives
the ``SE`` pin of every clock gate, and with ``SE`` at a constant 1 OpenSTA
disables the gate's rising ``CLK`` to ``GCLK`` arc. Every shift session of
sign-off and of the views therefore clocked only the 343 registers on the free
clock (run rel2's views), and none of the gated flops or the 20 macros. Since
``scan_en`` was also constant in ``func``, its paths to the ``SE`` pins were
timed in neither mode, and its 5 ns shift budget was never applied.

``constraints/shift.sdc`` now sets no case analysis on ``scan_en``. Left free,
it is timed to the ``SE`` pin of every scan flop and clock gate, and the clock
reaches every register and macro through the gates. Each scan flop is then
checked on ``D`` and ``SI`` at the 10 ns period. ``func`` already checks both,
because ``SDFHx1`` has an unconditional check on each that ``scan_en`` at 0
leaves in place, so the new shift mode adds only the ``scan_en`` paths to what
``func`` times. A case analysis of 1 on the flops' ``SE`` pins alone was also
tried. It keeps the gates' clock arc, but leaves the paths from ``scan_en`` to
the flops' ``SE`` pins untimed, so it was not taken.

Test netlist
------------

The check used a netlist of one ``ICGx1_ASAP7_75t_L`` whose ``GCLK`` clocks
one ``SDFHx1_ASAP7_75t_L``, with ports ``clk``, ``scan_en`` (both ``SE``
pins), ``d``, ``si``, ``en`` (the gate's ``ENA``) and ``q`` (``QN``), kept
outside the repository. OpenSTA 3.1.0 read the kit's SEQ LVT Liberty and, for
the driving cell, the RVT INVBUF Liberty, at SS and at FF. Every setting
took the clock, uncertainty, drivers, loads, cell derates and budgets of
``constraints/shift.sdc``, with the clock propagated and each delay given
``-clock clk``, since the test netlist has no tree to take a mean from.
Only the case analysis differed, and each setting ran as::

    CORNER=SS SDC=old_shift.sdc sta -no_init -exit run.tcl

With ``scan_en`` at 1, ``report_disabled_edges`` gives::

    u_gate CLK GCLK constant SE=1

and ``report_clock_latency`` has no ``rise -> rise`` entry for
``u_flop/CLK``. With no case analysis it gives 39.36 to 44.34 ps at SS and
18.37 to 20.58 ps at FF, the same as with ``scan_en`` at 0.

Worst slack at SS in ps, or none where the timer found no path:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - endpoint, check
     - ``scan_en`` at 1 (before)
     - no case analysis (now)
     - ``scan_en`` at 0 (``func``)
     - flop ``SE`` at 1
   * - ``u_flop/D``, setup
     - none
     - 5954.4
     - 5954.4
     - 5954.4
   * - ``u_flop/SI``, setup
     - none
     - 5960.3
     - 5960.3
     - 5960.3
   * - ``u_flop/SI``, hold
     - none
     - -39.0
     - -39.0
     - -39.0
   * - ``u_flop/SE``, setup
     - none
     - 4938.3
     - none
     - none
   * - ``u_flop/SE``, hold
     - none
     - -40.0
     - none
     - none
   * - ``u_gate/SE``, setup
     - none
     - 4908.6
     - none
     - 4908.6
   * - ``u_gate/SE``, hold
     - none
     - 9.2
     - none
     - 9.2

FF gives the same pattern of paths. The negative hold slacks come from the
test netlist, whose inputs count from the clock port at 0 ps while the flop's
clock comes about 40 ps later. In the block they count from the mean register
arrival. They show that a check exists, not its margin.

On the block, before sign-off
-----------------------------

OpenSTA read ``constraints/shift.sdc`` on the global-route database of run
rel6 (commit 1d03de4) with the clock propagated and global-route parasitics
(``estimate_parasitics -global_routing``), in one OpenROAD session with both
corners::

    shift: worst setup 1036.1 ps, worst hold SS 26.5 ps, hold FF 12.6 ps
    u_dispatch.skid_q[222]$_DFF_P_/SE   setup at SS, from scan_en   3062.3 (MET)
    u_queue.g_age_row[3].g_age_column[20].row_older_q$_SDFFE_PP1P_/SE
                                        hold at FF, from scan_en      28.6 (MET)
    231.33  network latency u_queue.g_age_row[6].g_age_column[17].row_older_q$_SDFFE_PP1P_/CLK
    515.93  network latency u_shelf.g_bank[2].u_ram.u_macro/rclk

So ``scan_en`` is timed to the flops' ``SE`` pins, and the clock reaches gated
flops (the age matrix's) and the macros. These are estimates on a database
before the detailed route, not sign-off figures.

Not run
-------

No routed database was at hand when the constraints changed. The next
sign-off is the first to check the gated flops, the macros and ``scan_en`` in
``shift`` on extracted parasitics. The flow's hold repair after the tree
already times ``scan_en`` with the same 0 ps earliest arrival
(``flow/post_cts.tcl``). The views' ``shift`` context now carries slack
figures as ``func`` does, and has not been written yet.
