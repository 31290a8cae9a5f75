Detailed route of run s1, router hotspots, and runs n1 and n2
=============================================================

Run s1 (``make signoff`` of commit 6302efc, run record *Clock gates,
placement and global route on the frozen RTL*) was stopped in its fifth
detailed-route round. This record covers three runs of the following session:

- run f1, the detailed route of run s1's global route, to find out whether it
  converges and where it does not;
- run n1, the flow with the scan stitch by location and the scan pins by chain
  (run record *Scan stitching by location and scan pins by chain*), from run
  h6's placement through the clock tree and global route;
- run n2, run n1's placement with the delay cells ``HB1xp67`` to ``HB4xp67``
  free for hold repair, through the clock tree and global route.

Run f1
------

Run s1's work folder up to ``5_1_grt.odb`` was copied into a new one, and the
flow's detailed route ran on it with 10 threads, as in run s1. The flow files
that these stages read are those of commit 6302efc: the commits since changed
only comments in them. The router repeated run s1's first four rounds to the
marker (52,759, 21,599, 22,352 and 5,878 violations): at a fixed thread count
the detailed route is repeatable.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - round
     - violations after it
     - elapsed, min
     - note
   * - 0
     - 52,759
     - 38.5
     - 25.7 GB peak; 12,915 of them end-of-line keep-out on M2
   * - 1
     - 21,599
     - 53.9
     - 28.9 GB peak
   * - 2
     - 22,352
     - 41.5
     -
   * - 3
     - 5,878
     - 40.0
     - run ms: 187 after round 3, converged in round 8
   * - 4
     - 3,851
     - 32.4
     -
   * - 5
     - 2,963
     - 18.4
     - the router's report of this round is read below
   * - 6
     - 2,512
     - 14.2
     -
   * - 7
     - 2,092
     - 11.2
     -

Rounds 5 to 7 each removed 15 to 17% of the markers in 11 to 18 minutes. At
that rate the route would have needed about fifteen more rounds, some three
hours, so run f1 was stopped early in round 8, 4 h 13 min after it started
(19:31 to 23:44 by the machine's clock, shared with runs n1, n2 and the
project's scripts). It has no routed database, and so no sign-off figures.

Where the router does not converge
----------------------------------

The router writes its markers every fifth round. A scratch script read the
2,963 markers after round 5 with run f1's ``5_1_grt.odb``: the layer and kind
of each, the 10 um square that holds its centre, and the cell under it. Of the
markers, 842 are end-of-line keep-out on M2 and M4, 685 shorts on M2 to M4,
and 280 end-of-line keep-out on M3. They sit in a few places:

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - 10 um squares (x, y of the lower-left corner)
     - markers
     - what is there
   * - 110,90; 120,90; 110,80; 120,80; 110,100
     - 1,676
     - the mouth of the 15 um channel between shelf tag banks 0 and 1, whose
       pin edges face each other (bank 0 mirrored at x 108.0 to 114.1 um, bank
       1 at 129.1 to 135.2 um, both from y 95.5 um): the banks' read data,
       the window slots' written words and the slot clocks; cells fill 53% of
       the area
   * - 50,100; 60,100; 50,90; 70,100
     - 889
     - the north edge under the rename bus pins: the D0 skid and group
       registers and their hold buffers, 418 ``hold*`` buffers among 1,264
       cells in the 20 by 10 um at 50 to 70 um, which fill 68% of it
   * - 120,40; 110,50; 120,50; 70,40; 70,50
     - 274
     - above the payload macros of ports 2 and 3, the queue entries' clock
       nets
   * - all others
     - 124
     -

The cells under the markers are mostly the gates with many pins (``AO22x1``
0.16 markers a cell, ``AO221x1`` 0.19, ``AO32x1`` 0.13, ``OA33x2`` 0.42) and
the clock buffers and gates (``BUFx8`` 0.24, ``ICGx1`` 0.81); 768 markers lie
on no cell, over the macros' edges and the channels.

The first cause is the hold repair on the rename bus. Run s1 put 1,919 hold
buffers in after the tree, reaching its 3% cap, and 960 more at global route,
most on the 384 rename bus bits into the D0 skid and group registers: those
registers capture the ports directly, the ports' minimum input delay is 0 at
the mean clock arrival, and the registers are clocked at or after the mean.
Each hold repair inserts ``BUFx2`` cells, the only buffers the flow allowed:
the platform's list of cells not to use bars every cell of fractional drive
(``*xp*``), and with it the delay cells ``HB1xp67`` to ``HB4xp67``.

Clocking the D0 registers earlier
---------------------------------

A scratch trial on run q1's tree (variant v1, before repair, placement
parasitics, ``scan_en`` free as in the flow) moved the clock pins of the two
D0 gates up their balancing chain of ten ``BUFx8`` cells, one stage at a time,
and counted the endpoints under the flow's 15 ps hold margin:

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 20 38

   * - stages
     - skid registers, ps
     - all flops, ps
     - hold WNS SS / FF, ps
     - endpoints under 15 ps, SS / FF
   * - 0
     - 549.5
     - 534.8
     - -53.1 / -44.9
     - 698 / 1,574 (skid 384 / 630)
   * - 1
     - 525.4
     - 530.1
     - -29.0 / -30.8
     - 497 / 1,601
   * - 2
     - 501.3
     - 525.5
     - -20.7 / -22.3
     - 411 / 1,334
   * - 3
     - 477.2
     - 520.8
     - -31.3 / -22.3
     - 97 / 1,432 (payload write data 36 / 239)
   * - 4
     - 453.1
     - 516.1
     - -53.0 / -33.0
     - 103 / 1,343 (write data 41 / 449)

At the fast corner the skid registers keep about 630 misses until the fourth
stage, while the D0 registers' earlier launch moves the misses to the payload
macros' write data. An earlier D0 clock trades one hold miss for another, so
the flow does not do it.

Run n1
------

Run h6's placed database (the scan stitch by location and the scan pins by
chain, on run s1's synthesis and floorplan) went through the tree and global
route of the same flow, on 4 threads beside run f1.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure (slow corner)
     - s1
     - n1
   * - worst setup after the tree, before repair
     - -82.6 ps
     - -94.8 ps
   * - after setup repair at the tree
     - -44.1 ps
     - -50.4 ps
   * - hold buffers at the tree (cap 3%), hold left
     - 1,919, -19.1 ps
     - 1,918, -35.2 ps
   * - global route wire
     - 825,964 um
     - 801,582 um
   * - overflow
     - none
     - none
   * - setup at global route, before and after repair
     - -71.8 / -30.6 ps
     - -59.5 / -32.0 ps
   * - hold buffers at global route
     - 960
     - 1,128
   * - the flow's slack after the last incremental global route (``FLW-0009``)
     - -118.6 ps
     - -61.9 ps

After n1's tree and its repair the hold endpoints under 0 were 30 at SS and
149 at FF (run s1: 5 and 83): the rename bus into the skid registers as
before, and about 25 scan inputs, where the new stitch changes clock branch
265 times against 159.

Run n2
------

Run n2 starts from run n1's placed database with the same flow, except that
the list of cells not to use named every family of fractional drive but the
delay cells ``HB1xp67`` to ``HB4xp67``, so that they were free for the tree
stage and the global route stage. It ran on 5 threads beside the others.
Every delay cell in its database after the tree came from hold repair (1,582
``HB4xp67``, each named ``hold*``; no other cell of the kind).

The CI run of that list (commit e7bee20, a clean clone, 1,238 s) showed that
synthesis then uses the delay cells too: its netlist had 5,935 ``HB1xp67``
cells (840 LVT, 5,095 SLVT). The flow therefore keeps the platform's list and frees the delay cells
around each hold repair alone (``flow/hold_cells.tcl``, called from
``flow/post_cts.tcl`` and the repair wrapper of ``flow/global_route.tcl``); a
scratch session on run n2's tree showed ``report_dont_use`` dropping the 24
delay cells (four cells, three threshold voltages, two corners) and listing
them again after. Since run n2's delay cells all came from hold repair, the
flow should give the same tree stage for the same placement; that has not been
run.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure (slow corner)
     - n1
     - n2
   * - after setup repair at the tree
     - -50.4 ps
     - -51.3 ps
   * - hold cells at the tree
     - 1,918 ``BUFx2``, cap reached
     - 1,582 ``HB4xp67``, under the cap
   * - hold left after the tree (margin 15 ps)
     - -35.2 ps
     - +14.7 ps
   * - area added by the hold repair at the tree
     - +1.4%, capped
     - +1.6%

Its global route, with the delay cells still free, used 785,061 um of wire
(run n1: 801,582 um) with no overflow, and started its setup repair at
-70.6 ps (run n1: -59.5 ps). The stage was cut off during that repair,
at about -32.8 ps after some 190 repair iterations and before its hold
repair, when the machine was restarted; run n2 has no global-route database,
and its tree database was lost with the build cache, so the next run starts
from synthesis.

Next
----

- Run the global route and the detailed route from run n2's tree with the
  flow as it now stands, and judge the first rounds' markers at the two
  hotspots against run f1's.
- The shelf channels: each of the two is 15 um wide between two facing pin
  edges of about 105 pins each, and the routes of both banks leave it through
  its south mouth to the window slots. The core has 16 um free east of bank 3,
  so shifting banks 1 to 3 east would widen both channels to about 20 um. Judge
  that, or a partial placement blockage in the mouths, at a first
  detailed-route round, since global route shows no overflow there.
