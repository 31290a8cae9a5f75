Shelf tag channels of 20 um (runs a1 and b1)
============================================

The build cache of the earlier runs was lost with a machine restart, so both
runs of this record start from synthesis. Run a1 is the flow of commit
e825c46 as it stood, and run b1 the same flow with the shelf tag channels
widened from 15 to 20 um (commit 0944e08, ``flow/macro_place.tcl``). Both ran
side by side on 7 threads each, from 00:40 to 03:36 (a1) and 04:15 (b1) by the
machine's clock.

Cause and change
----------------

After run f1's fifth detailed-route round, 1,676 of its 2,963 markers sat at the
south mouth of the 15 um channel between shelf tag banks 0 and 1 (run record
*Detailed route of run s1, router hotspots, and runs n1 and n2*). Each bank
has about 105 pins on its facing M4 edge, and their routes all leave through
that mouth to the window slots. Global route showed no overflow there, so the
channel's width, not the router's guides, is what the change addresses. The
shelf pairs keep run f1's west edge and take the 10 um from the east channel,
which narrows from 16.2 to 6.2 um. Its rows still end on tap cells, since the
flow's end caps are tap cells.

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure (slow corner)
     - a1, 15 um
     - b1, 20 um
   * - setup after placement repair
     - 0.0 ps
     - +0.3 ps
   * - setup after the tree, before repair
     - -94.8 ps
     - -78.3 ps
   * - setup after repair at the tree (time)
     - -50.4 ps (34 min)
     - -45.5 ps (46 min)
   * - hold buffers at the tree (``RSZ-0032``), hold left (margin 15 ps)
     - 574, +14.3 ps
     - 596, +14.0 ps
   * - global route wire, overflow
     - 784,700 um, none
     - 778,406 um, none
   * - setup at global route, before repair
     - -71.1 ps
     - -67.4 ps
   * - after setup repair (time), hold cells added
     - -25.1 ps (51 min), 28
     - -27.7 ps (64 min), 19
   * - after the last incremental route (``FLW-0009``)
     - -25.1 ps
     - -27.9 ps

The two runs are alike in timing, and both are well ahead of runs s1 and n1
(-118.6 and -61.9 ps after the last incremental route). ``RSZ-0032`` counts
596 hold buffers at run b1's tree, but the tree's database holds 1,599
``hold*`` cells, all ``HB4xp67``, about as many as run n2's 1,582, and its
global-route database 1,617. Of these, 1,003 sit in the top 14 um of the core,
and 150 in the 20 by 10 um at x 50 to 70 um where run f1 had 418 ``BUFx2`` (a
scratch count on ``4_cts.odb`` and ``5_1_grt.odb``). Why the message counts
fewer cells than the database holds was not looked into.

Setup repair takes most of the flow's time: 85 min of run a1's tree and
global-route stages, and 110 min of run b1's. Each repair logged about 200
iterations although ``-max_iterations`` is 80.

Detailed route
--------------

Run b1's global route went on to the detailed route on 12 threads at 04:18,
beside a CI run for its first 17 minutes.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 22 20

   * - round
     - f1, violations after it
     - f1, min (10 threads)
     - b1, violations after it
     - b1, min (12 threads)
   * - 0
     - 52,759
     - 38.5
     - 37,146
     - 36.1
   * - 1
     - 21,599
     - 53.9
     - 11,076
     - 49.5
   * - 2
     - 22,352
     - 41.5
     - 10,636
     - 45.5

The first round left 30% fewer markers than run f1's, the second 49% fewer and the third 52% fewer. Run f1's fourth round then fell to 5,878.

The route was stopped early in its fourth round, at 06:33, so that this record
could land, so run b1 has no routed database. The router writes its markers every
fifth round, so where the remaining markers sit was not read. Run a1 got no
detailed route, since two routers at once would not fit in the machine's
48 GB (run f1 peaked at 28.9 GB on 10 threads, run b1 at 27.4 GB on 12).

Next
----

- Start the detailed route from run b1's ``5_1_grt.odb`` on 14 threads, and
  read the markers of its fifth round for the hotspots that remain.
- Bound the setup repair's run time. Its logs show about 15 s an iteration on
  this block, and ``-max_iterations`` does not stop it.
