Outcrop-SCH integration notes
=============================

The application processor holds six copies of ``outcrop_sch``, one in each
core between rename and the execution cluster. These notes give what you need
to place, clock, reset, constrain and supply them. The ports and their cycle
rules are in *Outcrop-SCH interface*, and the floorplan and clocking in
*Outcrop-SCH plan*.

The current layout is run rel9, one ``make signoff`` of commit 65e2fc7 on
12 threads (run record *Slot holds on the registered terms, the stalled hold
repair, and run rel9*). The bank table and the scan chains' lengths come
from it. The interface slack tables come from run rel8, one ``make signoff``
from a clean checkout of commit 14d5053 (run record *Registered head-0 age in
the slot holds, and run rel8*). The other figures come from run rel2, one
``make signoff`` from a clean checkout of commit 2cc068b (run record *Clock
latency and the derate, the ECO's patch wires, and run g1*, section *Run
rel2: make signoff from a clean checkout of commit 2cc068b*), unless the text
names another run, and have not been measured again since. No database is
signed off. On run rel9 setup misses by 42.4 ps at the slow corner (270 of
9,207 endpoints, -3.54 ns in all), so the timing models built from it carry
negative setup slack at that corner. Hold is met at every corner in both
modes (+8.7 ps at FF), and sign-off's routing, DRC, LVS, electrical, IR drop
and clock checks pass. In run rel9's context timing of mode ``func`` the
rename inputs miss their budget by 4.9 ps of setup at the slow corner (6.1 ps
of slack on run rel8); every other interface meets setup and hold at every
corner in both modes. The project's own clock-skew check did not measure run
rel9: it stops on the split shelf gate ``u_shelf_gate_p1``, whose piece of the
tree drives only twelve lower clock gates and no flop. On run rel8 it failed
on 8 groups at SS and 31 at FF: at SS the clock arrivals of the free
registers spread over 32.2 ps, against a budget of 20 ps, and the macro clock
pins behind seven write gates arrived up to 31.9 ps early; at FF the macro
clock pins behind the read and write gates, and the flops behind one port
gate and the shelf slot gates, arrived up to 35.6 ps before the free
registers, against a budget of 20 ps.

Clocking
--------

The block has one clock, ``clk``, on the east edge, and every flop and macro
is clocked on its rising edge. In mode ``func`` it runs at 937.5 MHz
(1.0667 ns), the LPDDR5X-7500 command clock, so each scheduler is
ratio-synchronous to memory. Feed all six copies from the command clock's
source, so that every path between a copy and its core or the memory side
stays synchronous. The block contains no divider and no generated clock, and
its only synchronizer is the reset's.

In mode ``shift`` the same pin runs at 100 MHz (10 ns) with ``scan_en``
high. Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, 495 or 496
flops each on run rel8. The chip's test controller drives ``scan_en`` and the
scan inputs, and in ``func`` it must hold ``scan_en`` low. The block's
constraints hold ``scan_en`` at 0 in ``func``, so its ``func`` budget below is
not timed, and leave it free in ``shift``, where it is timed from the pin to
every scan flop and clock gate.

The clock tree, with its region and fine clock gates, lies inside the block.
The Liberty models give its insertion delay from the ``clk`` pin to the
registers (``min_clock_tree_path`` and ``max_clock_tree_path``, rising edge).
The budgets below count from the mean arrival at the registers, which the
context SDCs report. Both modes clock every register through the same tree,
so the mean is the same in both:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - corner
     - earliest register, ps
     - latest register, ps
     - mean, ps
   * - slow (SS, 0.63 V, 100 C)
     - 377.6
     - 422.0
     - 503.2
   * - typical (TT, 0.70 V, 25 C)
     - 288.0
     - 325.1
     - 366.9
   * - fast (FF, 0.77 V, 0 C)
     - 235.4
     - 275.4
     - 292.9

Balance the chip's tree so that the registers that launch into and capture
from the block, in rename, the execution cluster and the core's retirement
logic, are clocked at the block's mean arrival. The ``clk`` pin drives one
clock buffer inside the block and loads the chip's tree with about 27 fF
(27.3 fF in the slow model and 27.5 fF in the fast one).

The Liberty figures start from an ideal edge at the pin, since the models are
written without a driving cell. The mean arrival is measured with the
``BUFx2_ASAP7_75t_R`` driver that sign-off assumes at every input, and the
pin's load slows that driver. The mean therefore lies above the latest Liberty
figure at every corner.

Reset
-----

Each copy has its own ``rst_n`` on the east edge, active low and asynchronous
at the port. Inside, it passes a two-flop synchronizer with asynchronous
assert and synchronous release, so you can drive it straight from the core's
reset controller. ``disp_ready`` and every ``iss_valid`` bit fall as soon as
``rst_n`` falls, through one gate after their registers, so that no transfer
is accepted or issued while the block is in reset. ``disp_ready`` is high from
cycle r+2 when ``rst_n`` rises in cycle r (*Outcrop-SCH interface*, Reset).
Because these outputs fall between clock edges, their receivers in rename and
the execution cluster must be reset with the block, or ``rst_n`` must be
asserted from a register on ``clk``.

Reset empties the block and returns its configuration to the reset value, so
reset a copy together with its core's rename and reorder buffer, which must
agree with it on the configuration and on the micro-ops in flight. Reset or
squash the two load pipes with it too, because the block cannot tell a stale
load-hit tag from a new one.

The path from ``rst_n`` is bounded to one functional period, 1066.7 ps, in
both modes, with no hold check. The Liberty models leave out the path from
``rst_n`` through the reset gate to ``disp_ready`` and ``iss_valid``. Time it at
the chip with the netlist and the context SDC.

Interface budgets
-----------------

A budget is the part of the cycle that the chip uses outside the block. For an
input it is the latest arrival at the pin, and for an output the time from the
pin to the chip's register. Budgets count from the mean clock arrival at the
block's registers (see Clocking), and the earliest arrival for hold is 0 at
every port. In mode ``shift`` each interface keeps its share of the period,
rounded to a whole nanosecond: 430 ps of 1066.7 ps is 40%, so 4 ns of 10 ns,
and 530 ps is 50%, so 5 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 10 8 21 21

   * - ports
     - edge
     - dir
     - ``func``, ps
     - ``shift``, ns
   * - ``disp_valid``, ``disp_uop``
     - north
     - in
     - 430
     - 4
   * - ``disp_ready``
     - north
     - out
     - 430
     - 4
   * - ``iss_valid``, ``iss_uop``
     - south
     - out
     - 430
     - 4
   * - ``lhit_valid``, ``lhit_tag``
     - south
     - in
     - 530
     - 5
   * - ``flush_valid``, ``commit_valid``, ``commit_rob_id``
     - west
     - in
     - 530
     - 5
   * - ``scan_en``, ``scan_in``
     - east
     - in
     - 530
     - 5
   * - ``scan_out``
     - east
     - out
     - 430
     - 4
   * - ``rst_n``
     - east
     - in
     - 1066.7, no hold
     - 1.0667, no hold

The rename bus abuts the block, while the load hits, flush and commit come
from across the execution cluster and so have the larger budget. Every input
is registered near its pin, except that ``flush_valid`` also clears the
issue-port valid registers directly, and every output comes from a register
through at most the reset gate.

The views hold these budgets as SDC, one file a mode
(``outcrop_sch_context_func.sdc`` and ``outcrop_sch_context_shift.sdc``),
written by ``scripts/views/write_context.tcl`` from ``constraints/``. Each
holds the clock, the drivers and loads that sign-off assumed
(``BUFx2_ASAP7_75t_R`` and 5 fF at every port), the budgets and the reset
bound, without the block's derates. The budgets count from the reference
register whose clock arrives nearest the mean at every corner, the same
register in both modes. On run rel2 that is
``u_queue.g_entry[24].word_q[14]$_DFF_P_``, within 1 ps of the mean. Read the
file with the block's netlist and SPEF, at the chip after
``current_instance`` for each copy. With the Liberty model, which has no inner
pins, add the mean arrival to each input delay and subtract it from each output
delay instead. On run ms, OpenSTA read the ``func`` file with the views'
netlist and slow SPEF and gave no error and no warning about the SDC. That
reading was not repeated on run rc1 or on run rel2.

The generator also gives the block's own worst slack against each budget in
each mode, with its derates and driving cells, from one OpenROAD session that
loads all three corners. In mode ``func`` on run rel8 every interface meets
setup and hold at every corner, and the rename inputs have the least margin,
6.1 ps of setup at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - interface
     - slow setup, ps
     - slow hold, ps
     - typical setup, ps
     - typical hold, ps
     - fast setup, ps
     - fast hold, ps
   * - rename in
     - 6.1
     - 54.6
     - 181.2
     - 27.3
     - 273.0
     - 10.5
   * - rename out
     - 276.7
     - 129.9
     - 356.8
     - 92.7
     - 397.5
     - 72.7
   * - issue ports
     - 213.7
     - 74.8
     - 315.2
     - 48.7
     - 370.3
     - 33.0
   * - load hits
     - 148.5
     - 72.4
     - 261.6
     - 44.6
     - 322.4
     - 26.3
   * - flush
     - 158.6
     - 55.2
     - 258.4
     - 31.0
     - 313.4
     - 16.2
   * - commit
     - 36.3
     - 162.6
     - 169.4
     - 107.3
     - 243.4
     - 70.1
   * - scan in
     - 220.3
     - 40.2
     - 308.0
     - 23.6
     - 354.7
     - 13.4
   * - scan out
     - 424.9
     - 73.4
     - 478.8
     - 47.7
     - 511.2
     - 32.7

In mode ``shift`` on run rel8 every interface meets setup and hold at every
corner. The least margin is 10.5 ps of hold on the rename inputs at the fast
corner:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - interface
     - slow setup, ps
     - slow hold, ps
     - typical setup, ps
     - typical hold, ps
     - fast setup, ps
     - fast hold, ps
   * - rename in
     - 5369.4
     - 54.6
     - 5544.5
     - 27.3
     - 5636.3
     - 10.5
   * - rename out
     - 5640.0
     - 129.9
     - 5720.1
     - 92.7
     - 5760.8
     - 72.7
   * - issue ports
     - 5577.0
     - 74.8
     - 5678.5
     - 48.7
     - 5733.6
     - 33.0
   * - load hits
     - 4611.8
     - 72.4
     - 4724.9
     - 44.6
     - 4785.7
     - 26.3
   * - flush
     - 4621.9
     - 55.2
     - 4721.7
     - 31.0
     - 4776.7
     - 16.2
   * - commit
     - 4499.6
     - 162.6
     - 4632.7
     - 107.3
     - 4706.7
     - 70.1
   * - scan in
     - 3160.8
     - 40.2
     - 3657.9
     - 23.6
     - 3934.7
     - 13.4
   * - scan out
     - 5788.2
     - 73.4
     - 5842.1
     - 47.7
     - 5874.5
     - 32.7

Hand-off views
--------------

``make views`` writes every view into ``build/views`` from the final database,
or from the database that ``VIEWS_DB`` and ``VIEWS_GDS`` name. On run rel2 it
took about 9 minutes with twelve threads, about 4 of them in the two context
sessions, which load all three corners.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``outcrop_sch.gds``
     - the layout; the macros' cells are empty, since the kit ships no layout
       for ``fakeregfile_32x46``
   * - ``outcrop_sch.lef``
     - the abstract (see Pin order)
   * - ``outcrop_sch.v``
     - the final netlist without physical-only cells
   * - ``outcrop_sch_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at SS, TT and FF, one OpenROAD session a corner, with
       parasitics extracted from the layout and the clock propagated
   * - ``outcrop_sch_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics at each corner; the kit has one set of extraction rules, so
       the three files hold the same RC
   * - ``outcrop_sch_func.sdc``, ``outcrop_sch_shift.sdc``
     - the block's constraints by mode, as sign-off reads them
   * - ``outcrop_sch_context_func.sdc``, ``_shift.sdc``
     - the budgets and environment by mode, without the sign-off helper (see
       Interface budgets)

The timing models are written from an SDC without ``set_driving_cell``, and
they carry the block's 5% derate on its own paths (10% on the macros). Do not
derate the block's arcs again at the top. On run rel2 the sessions that wrote
them gave a worst setup slack of -32.4, 187.2 and 261.6 ps and a worst hold
slack of 13.3, 13.5 and 4.3 ps at the slow, typical and fast corners. Those
sessions drive the inputs with an ideal edge. Sign-off, which drives every
input through ``BUFx2_ASAP7_75t_R``, met hold at every corner on the same
database (+7.4 ps at FF) and gave -32.5 ps of setup at SS. The models'
``area`` of 9,606.9 um2 is not the block's footprint, which you take from the
abstract.

The block's own constraints source the sign-off command's helper for the mean
clock arrival, so read them only where that command is installed. The context
SDCs need only the block's netlist and SPEF.

Pin order
---------

The abstract is a ``CLASS BLOCK`` macro of 180.684 x 114.48 um, the frozen
die. It blocks M1 to M9 and the threshold-voltage layers over the whole
block, so the chip routes around it and meets it only at its pins. Each
signal pin is a rectangle 0.024 um wide that reaches 0.084 um in from the
edge.

Along each edge the interfaces follow in the order of the table, from west to
east on the north and south edges and from south to north on the west and
east edges, and each interface's pins lie within its span. ``flow/pins.tcl``
derives the spans from the macro positions: the rename bus west of the shelf
tag banks, each issue port under its own payload group, and the load hits
within 3 um of the boundary between the groups of ports 1 and 2, where they
can mix with the nearest pins of those two ports. Pins sit on the routing
tracks, at least one pitch apart.

.. list-table::
   :header-rows: 1
   :widths: 8 16 28 8 10 10 10 10

   * - edge
     - interface
     - ports
     - layer
     - from, um
     - to, um
     - pitch, um
     - first track, um
   * - north
     - rename
     - ``disp_valid``, ``disp_uop``, ``disp_ready``
     - M5
     - 0
     - 108.004
     - 0.096
     - 0.012
   * - south
     - issue port 0
     - ``iss_valid[0]``, ``iss_uop[0:75]``
     - M5
     - 36.16
     - 63.32
     - 0.096
     - 0.012
   * - south
     - issue port 1
     - ``iss_valid[1]``, ``iss_uop[76:151]``
     - M5
     - 63.32
     - 90.48
     - 0.096
     - 0.012
   * - south
     - load hits
     - ``lhit_valid``, ``lhit_tag``
     - M5
     - 87.48
     - 93.48
     - 0.096
     - 0.012
   * - south
     - issue port 2
     - ``iss_valid[2]``, ``iss_uop[152:227]``
     - M5
     - 90.48
     - 117.64
     - 0.096
     - 0.012
   * - south
     - issue port 3
     - ``iss_valid[3]``, ``iss_uop[228:303]``
     - M5
     - 117.64
     - 144.8
     - 0.096
     - 0.012
   * - west
     - flush and commit
     - ``flush_valid``, ``commit_valid``, ``commit_rob_id``
     - M4
     - 0
     - 114.48
     - 0.096
     - 0.012
   * - east
     - clock, reset and scan
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - M4
     - 0
     - 114.48
     - 0.096
     - 0.012

Within an interface the pins are not in bit order. The pin placer puts each
bit on a free track near its logic, so take each bit's position from the
abstract, and give the abutting rename block the same order on its south
edge. On the east edge, ``scan_in[i]`` and ``scan_out[i]`` sit at the heights
of scan chain i's flops, which are counted in eight bands from the south, so
their positions also come from each placement. On run rel2 the pins took
these stretches of their edges:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - interface
     - edge
     - pins
     - from, um
     - to, um
   * - rename
     - north
     - 389
     - 70.668
     - 107.916
   * - issue port 0
     - south
     - 77
     - 45.804
     - 63.276
   * - issue port 1
     - south
     - 77
     - 73.836
     - 90.444
   * - load hits
     - south
     - 16
     - 87.564
     - 93.420
   * - issue port 2
     - south
     - 77
     - 98.604
     - 117.612
   * - issue port 3
     - south
     - 77
     - 117.708
     - 138.444
   * - flush and commit
     - west
     - 9
     - 72.780
     - 86.028
   * - clock, reset and scan
     - east
     - 19
     - 3.564
     - 103.596

``make views-pins`` runs ``scripts/check_pins_lef.py``, which reads the
abstract and the table above and checks that every pin is on its edge and
layer, inside its interface's span, on the track grid and at least one pitch
from its neighbours, and that the interfaces come in the table's order. It
then runs the check on a copy of the abstract in which
``tests/cases/pins_lef_bad.sed`` moves three pins, and fails unless the check
reports each of them: ``iss_uop[0]`` under port 3, ``flush_valid`` on the east
edge and ``disp_ready`` off its track.

Power
-----

Power is measured at the typical corner (TT, 0.7 V, 25 C) from gate-level
runs of the testbench on the final netlist, with parasitics extracted from
the layout (``make idle-power``, run rel2):

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 16 16

   * - run
     - activity
     - standard cells, mW
     - macros, mW
     - total, mW
   * - idle
     - ``+test=idle``, 600 cycles with no valid micro-op, load hits and
       a flush arriving
     - 1.631
     - 2.578
     - 4.209
   * - sustained
     - ``+test=sustained``, 2,678 cycles at 4.000 issues a cycle
     - 25.114
     - 27.994
     - 53.107
   * - shelf
     - ``+test=full``, the 30 cycles in which a backlog of about 120
       micro-ops drains from the shelf banks at 3.933 issues a cycle
     - 6.689
     - 21.255
     - 27.944

The idle run's standard-cell power is 6.5% of the sustained run's, against the
specification's limit of 15%. The sustained run places its shelf micro-ops
straight into the head window, and its dump shows no edge on the shelf banks'
read clocks, so the shelf run is measured beside it (107 read-clock edges in
its 30 cycles). It stays well under the sustained run, since no group is
dispatched and the queue is empty while the shelf drains. The macro
figures rest on the kit's typical view of ``fakeregfile_32x46`` and are
estimates.

Each dump is moved to start at time zero before it is read. OpenROAD's
``read_vcd`` misreads a dump that opens late. On run d2n it gave static
probabilities above one, which turned the shelf figure into
-88,427,072,000 mW and raised the idle figure by about 5%. On run rel2's
netlist it read the late dump with the figures of the same dump at time zero.
The script fails when a dump does not start at time zero, when any figure of a
run's power report is negative or not a finite number, when a pin of any run
has no activity, or when the idle share is over 15%. It then measures once
more with the shelf dump opened 900 us late by
``tests/cases/idle_power_late_dump.sed``, and fails unless that measurement
fails on its first time stamp. Run rel2 ran the script of commit 2cc068b,
which required a negative figure instead, so its ``make idle-power`` failed on
that case although the measurement in the table passed. The time-stamp check
was added after run rel2 and was run on the final databases of runs h1 and
rel2, where it passed and the late dump failed on its time stamp (run record *Clock latency and the derate,
the ECO's patch wires, and run g1*, section *Run h1 to sign-off*).

Supply
------

VDD and VSS enter the block only through its M9 straps, which are the supply
pins of the abstract: 1.96 um wide, alternating VDD and VSS, 6 um apart for
each rail, over the whole height of the core. Feed them from bumps above the
block. The plan assumes bumps 50 um apart for each rail, with the VSS bumps
offset by half a pitch, so eight VDD and six VSS bumps fall on each copy, each
on a 20 um pad over two or three straps of its rail (*Outcrop-SCH plan*, Power
grid).

The sign-off IR check fed the straps at the 400 points under those pads, with
the block drawing 83.07 mW at the typical corner (the sustained run, and
1.5 mW added for each macro). The static drop was 11.4 mV (1.63%) on VDD and
19.1 mV (2.72%) on VSS, against the specification's 3%. The chip's drop in its
bumps and package adds to the block's, so the two levels share the limit. Six
copies at that load draw about 498 mW.

Select to issue port
--------------------

A micro-op granted in cycle n is loaded into its issue-port register at the
end of n+2 and driven on the port in n+3, whichever payload bank holds it
(*Outcrop-SCH interface*, Select). The specification allows at most four
cycles from select to the issue-port register for every payload bank. The
design takes three for every bank and port and keeps the fourth in reserve
for the farthest bank, because the core's load-to-use timing fixes the
latency and no stage can be added (*Outcrop-SCH plan*, Select to issue port).
Each bank thus has two paths of one cycle each. The address path runs from
the IS2 registers into the macro's read address and enable and into its read
clock gate. The data path runs from the macro's read data through the bank
select to the issue-port register.

``make bank-slack`` times both paths of every bank at the slow corner (SS,
0.63 V, 100 C) with the functional constraints, 5% OCV and parasitics
extracted from the routed database. The macro has a typical view only, timed
with a 10% derate, so both figures of every bank are estimates. The script
writes ``bank_slack.csv`` in ``BANK_OUT`` with the slack, the start and end
pins of each worst path, and the Manhattan distance between the bank's pin on
that path and the register at its other end, taken from the placed pins. A
bank's worst address path can end at the enable (``ENA``) of its read clock
gate instead of at a macro pin.

The script fails, and writes no table, when a path is missing, a net on a
measured path has no parasitics, or a pin at either end of a measured path is
not placed. It also fails on a negative slack, but still writes the table.
Each of these was seen to fail on run ms:
``tests/cases/bank_slack_no_path.sed`` removes every path into the read pins
of bank 0 of port 1, ``tests/cases/spef_stale_clock_nets.sed`` renames the
clock nets in the SPEF so that they keep no parasitics,
``tests/cases/bank_slack_unplaced.tcl`` writes a copy of the database with
that bank's IS2 register unplaced, and ``tests/cases/bank_slack_tight.sed``
cuts the period to 400 ps.

The table and the paragraph under it are generated by
``scripts/bank_table.py`` from the ``bank_slack.csv`` of run rel9, the routed
database of commit 65e2fc7. Macro x and y give the lower-left corner of each
macro. To rebuild them from another routed run, run ``make bank-slack
WORK=FLOW_DIRECTORY BANK_OUT=DIRECTORY`` and then ``scripts/bank_table.py
DIRECTORY/bank_slack.csv RUN doc/integration.rst``.

.. Generated by scripts/bank_table.py from the bank_slack.csv of run rel9.

.. list-table::
   :header-rows: 1
   :widths: 12 12 19 19 19 19

   * - port
     - bank
     - macro x, um
     - macro y, um
     - address, ps
     - data, ps
   * - 0
     - 0
     - 36.16
     - 2.16
     - 505.6
     - 673.3
   * - 0
     - 1
     - 36.16
     - 18.96
     - 512.5
     - 686.2
   * - 0
     - 2
     - 57.24
     - 2.16
     - 512.3
     - 654.1
   * - 0
     - 3
     - 57.24
     - 18.96
     - 587.5
     - 668.3
   * - 1
     - 0
     - 63.32
     - 2.16
     - 567.1
     - 666.2
   * - 1
     - 1
     - 63.32
     - 18.96
     - 591.7
     - 683.2
   * - 1
     - 2
     - 84.40
     - 2.16
     - 564.0
     - 651.8
   * - 1
     - 3
     - 84.40
     - 18.96
     - 571.1
     - 665.2
   * - 2
     - 0
     - 90.48
     - 2.16
     - 622.3
     - 673.6
   * - 2
     - 1
     - 90.48
     - 18.96
     - 659.6
     - 684.6
   * - 2
     - 2
     - 111.56
     - 2.16
     - 634.4
     - 634.9
   * - 2
     - 3
     - 111.56
     - 18.96
     - 667.8
     - 668.8
   * - 3
     - 0
     - 117.64
     - 2.16
     - 589.4
     - 661.7
   * - 3
     - 1
     - 117.64
     - 18.96
     - 603.5
     - 681.6
   * - 3
     - 2
     - 138.72
     - 2.16
     - 616.6
     - 650.3
   * - 3
     - 3
     - 138.72
     - 18.96
     - 655.5
     - 661.3

Every bank meets both paths. Bank 0 of port 0
(``u_payload.g_port[0].g_bank[0].u_ram.u_macro``) has the least slack, 505.6
ps on its address path. Its worst address path starts at the IS2 register
``u_select.is2_valid[0]`` and ends at ``ENA`` of
``u_payload.g_port[0].g_bank[0].u_ram.u_read_gate.u_cell``, 94.8 um away. Its
worst data path leaves the macro at ``rdata_out[31]`` and ends at the
issue-port register ``u_payload.g_port[0].uop_q[31]``, 11.9 um away. The
distances are Manhattan distances between the placed pins.

.. End of generated text.

On run rel8 every net on the 32 measured paths and on their capture clocks has
extracted parasitics. The 336 drivers that OpenSTA lists without parasitics on
that database drive no load. On run rel2 there were 348: 312 dummy loads that
the tree builder adds (``clkload*``), whose outputs have no net, and 36 read
data outputs 37 to 45 of the four shelf tag banks, which the shelf leaves
unused.

On run rel2 the 46 payload bits of every port's issue-port register sit in that
port's channel, with y at most 8.6 um by cell origin, and every
worst data path ends 10.9 to 27.6 um from its bank's pin. On run ms 13 of port
0's payload registers had been placed west of its group or north of the
payload band, up to 120 um from the bank's pin. That spread did not recur, and
why placement made it was not analysed.
