First synthesis
===============

The first synthesis of the full RTL at ``QUEUE_DEPTH`` 32 used the
platform's stock settings: the adder map and the ABC pass inside
``synth``. It gave 55,987 cells and 8,530 um2 with the macros. Synthesis
timing at the slow corner missed the period by 676 ps on the shelf
pointers, where the stock adder map builds ripple chains.

The flow then took an empty ``ADDER_MAP_FILE`` and ``SYNTH_ARGS = -noabc``,
as the closing notes on ASAP7 at size advise. Synthesis timing then met the
period with 102 ps to spare, and the netlist grew.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - stock
     - no adder map, ``-noabc``
   * - all cells
     - 55,987
     - 67,705
   * - logic cells (without buffers and ties)
     - not counted
     - 58,330
   * - flip-flops
     - not counted
     - 4,498
   * - clock gates
     - not counted
     - 115
   * - area with macros
     - 8,530 um2
     - 10,034 um2

Logic cells were counted from ``synth_stat.txt`` as every standard cell
except ``BUF*``, ``HB*`` and ``TIE*``. The target is about 50,000 logic
cells. The count at other queue depths is in
``r03_queue_depth.rst``.
