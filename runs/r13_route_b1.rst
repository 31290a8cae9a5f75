Detailed route of run b1 to one marker, and the select's tag square
=====================================================================

Run b1's global-route database (``5_1_grt.odb``, flow of commit 0944e08,
whose flow files are those of commit 0731211; run record *Shelf tag channels
of 20 um*) survived in the build cache. Its detailed route ran again from that
database, with the flow's own ``route`` target on 14 threads, from 07:18 by the
machine's clock. This record covers that route up to the point where this
commit was made. The route had not ended then, so there is still no routed
database, and no sign-off figure of the present flow.

Rounds
------

The first three rounds left exactly the markers that the stopped route of the
previous session left on 12 threads (37,146, 11,076 and 10,636), so the
router's result did not change with the thread count here.

.. list-table::
   :header-rows: 1
   :widths: 12 22 16 50

   * - round
     - violations after it
     - elapsed, min
     - note
   * - 0
     - 37,146
     - 28.5
     - run f1: 52,759
   * - 1
     - 11,076
     - 41.6
     - 29.0 GB peak
   * - 2
     - 10,636
     - 39.9
     - run f1: 22,352
   * - 3
     - 1,225
     - 29.7
     - run f1: 5,878; run ms: 187
   * - 4
     - 398
     - 19.4
     -
   * - 5
     - 217
     - 14.2
     - marker report read below
   * - 6 to 9
     - 152, 140, 131, 131
     - 11 to 21 each
     - CPU time about equal to elapsed time: one worker busy
   * - 10
     - 105
     - 22.1
     - marker report read below
   * - 11 to 15
     - 52, 18, 16, 16, 16
     - 17 to 27 each
     -
   * - 16 to 19
     - 3, 3, 3, 1
     - 8 to 18 each
     - round 20 was running, at 1 marker, when this commit was made

From round 6 on, each round took 10 to 27 minutes with one thread busy, since
only the router's workers over one square had work left.

Where the markers are
---------------------

The router writes its markers every fifth round. A scratch script read them by
kind, layer and the 10 um square of each marker's corner.

- After round 5, 152 of the 217 markers sat in the square at x 80 to 90 um,
  y 40 to 50 um, all within x 80.4 to 85.4 um and y 43.0 to 49.4 um: 66
  end-of-line keep-out (M2 to M6), 35 shorts, 18 spacing, 17 end-of-line
  spacing and 7 cut-spacing markers. The rest were in the squares north of it
  (27), at x 110 um (18) and at x 60 um (16).
- After round 10, all 105 markers sat in that square.

The square is the core of the wakeup-select loop, the select's port tag
multiplexers. A scratch query on the global-route database found in the
5.0 by 6.4 um box 146 cells covering 20.1 of its 32.0 um2 (63%) with 967
pins: 91 ``OA22x2``, 13 ``BUFx2``, 9 ``AND4x1``, 9 ``OA222x2``, 8
``AND5x1``, buffers and one ``u_select.g_port[2].tags_q`` register. That is
about 30 pins per um2. Over the core, in 5 um squares, the same query counted
637 pins in the median square, 742 at the 90th percentile and 847 at the
most (the square at x 95 to 100, y 95 to 100 um), so the box is not the
densest place by pin count at 5 um; what sets it apart is the number of
four-input ``OA22x2`` cells whose pins all reach for M2 and M3 in the same few
tracks. Global route showed no overflow there.

Tried and not used
------------------

The flow writes no database until the detailed router ends, so a stopped route
leaves nothing. ``detailed_route_debug -snapshot_dir`` (the binary holds a
``drt_iter`` file name) wrote no file in two short routes of the platform's
``gcd`` design in a scratch folder, with and without ``-iter 1``, so it was
not added to the flow.

CI
--

A clean clone of commit 0731211 ran ``.ci/run`` with an empty HOME and passed
in 2,605 s (43 minutes), beside this route (by then mostly one busy thread)
and the scratch queries above. The 20-minute aim is still missed; the stage
times were not read in this run.

Next
----

- If the build cache survives, start the detailed route from run b1's
  ``5_1_grt.odb`` again (about 7 h to one marker on 14 threads), then
  the ECO stage, the final stages and ``signoff run --record``.
- For the next placement, spread the select's ``OA22x2`` tag multiplexers:
  placement padding on those cells alone, judged by the pins per um2 of that
  box after detailed placement and by the router's markers after round 5.
