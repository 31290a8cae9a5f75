Outcrop-SCH integration notes
=============================

These notes are for the chip team that places six copies of ``outcrop_sch``.
The ports and their cycle rules are in *Outcrop-SCH interface*, and the
floorplan, clocking and budgets in *Outcrop-SCH plan*.

Hand-off views
--------------

``make views`` writes every view from the final database into
``build/views``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``outcrop_sch.gds``
     - the layout; the macros' cells are empty, since the kit ships no layout
       for ``fakeregfile_32x46``
   * - ``outcrop_sch.lef``
     - the abstract, pins on their edges, supply pins on M9
   * - ``outcrop_sch_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models, one OpenROAD session a corner, with parasitics
       extracted from the layout and the clock propagated
   * - ``outcrop_sch_slow.spef`` and so on
     - parasitics at each corner
   * - ``outcrop_sch.v``
     - the final netlist without physical-only cells
   * - ``outcrop_sch_func.sdc``, ``outcrop_sch_shift.sdc``
     - the block's constraints by mode

The LEF lists the pins in name order. Their positions follow the interface:
rename on the north edge, each issue port under its own payload group and the
load-hit tags between ports 1 and 2 on the south edge, flush and commit on
the west edge, and clock, reset and scan on the east edge.

The timing models are written from an SDC without ``set_driving_cell``, and
they carry the block's 5% derate on its own paths (10% on the macros). Do not
derate the block's arcs again at the top. The path from ``rst_n`` through the
reset gate to ``disp_ready`` and ``iss_valid`` is not in the models.

Interface budgets
-----------------

The budgets count from the mean clock arrival at the block's registers, in
mode ``func`` at 1.0667 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - edge
     - input, ps
     - output, ps
   * - ``disp_valid``, ``disp_uop``, ``disp_ready``
     - north
     - 430
     - 430
   * - ``lhit_valid``, ``lhit_tag``
     - south
     - 530
     -
   * - ``flush_valid``, ``commit_valid``, ``commit_rob_id``
     - west
     - 530
     -
   * - ``iss_valid``, ``iss_uop``
     - south
     -
     - 430
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - east
     - 530
     - 430

In mode ``shift`` at 10 ns each interface keeps its share of the period: 4 ns
for the rename bus, the issue ports and ``scan_out``, 5 ns for the other
inputs. ``rst_n`` is asynchronous and is bounded to one functional period.

Supply
------

The block's supply pins are the M9 straps, 1.6 um wide at a 20 um pitch. The
plan assumes the chip's bumps 50 um apart for each rail (*Outcrop-SCH plan*,
Power grid); the IR check feeds the grid at one point a bump.

Select to issue port
--------------------

Each payload bank's select-to-port slack, from the IS2 registers into the
bank and from the bank to its issue-port register, comes from
``make bank-slack`` on the routed database. On the fully routed database of
run ms (run record *Full route and make signoff*), every bank met both paths
at the slow corner with extracted parasitics:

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
     - 0 to 3
     - 36.16, 57.24
     - 2.16, 18.96
     - 404.7 to 562.6
     - 483.7 to 515.7
   * - 1
     - 0 to 3
     - 63.32, 84.40
     - 2.16, 18.96
     - 328.5 to 397.1
     - 628.9 to 736.9
   * - 2
     - 0 to 3
     - 90.48, 111.56
     - 2.16, 18.96
     - 400.6 to 521.2
     - 516.5 to 658.8
   * - 3
     - 0 to 3
     - 117.64, 138.72
     - 2.16, 18.96
     - 408.4 to 582.1
     - 650.5 to 689.5

The script reported 392 drivers without extracted parasitics on this fully
routed database (385 on the two-round route of run vC); their cause has not
been looked into.
