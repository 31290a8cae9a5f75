Queue depth from the cell count
===============================

The planned size is about 50,000 logic cells, and ``QUEUE_DEPTH`` may be set
between 24 and 40. The netlist at the planned depth of 32 was counted first.
Copies of the RTL with other default depths were then synthesized with the
same flow settings (empty adder map, ``-noabc``, LVT and SLVT, slow corner).
Logic cells are every standard cell except ``BUF*``, ``HB*`` and ``TIE*``,
counted from ``synth_stat.txt``.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - figure
     - depth 32
     - depth 28
     - depth 25
     - depth 24
   * - all cells
     - 67,705
     - 61,888
     - 58,138
     - 56,440
   * - logic cells
     - 58,330
     - 53,495
     - 50,319
     - 48,899
   * - flip-flops
     - 4,498
     - 4,172
     - 3,938
     - 3,862
   * - clock gates
     - 115
     - 111
     - 108
     - 107
   * - area with macros, um2
     - 10,034
     - 9,320
     - 8,793
     - 8,610

Each entry adds about 1,200 logic cells. Depth 25 lies 319 cells over the
planned size and depth 24 lies 1,101 under it, so the depth is set to 25.
The depth-32 count comes from an earlier state of the RTL than the other
three, which were all made from commit 2e734fe.

The reference model's depth follows the RTL's, and the case files were
generated again. One reset case had armed its reset behind the readers that
fill the queue, which below a depth of 32 stopped the packet that armed it.
It now arms before them. At depths 24 and 25, design, bench, coverage and
mutants pass, and the sustained run gives 4.0 issues a cycle, as at 32.
