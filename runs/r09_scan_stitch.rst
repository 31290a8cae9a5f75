Scan stitching by location and scan pins by chain
=================================================

The earlier stitch (commit f6686a5) cut the placed block into eight bands of
equal flop count and ran each band by clock branch, one branch at a time
across the whole band. A queue entry's gate drives flops spread across its
band, so each branch's run left long hops behind it, and the pin placer had
put every ``scan_in`` at the south-east corner before the chains existed. On
run ms's routed database ``make scan-hops`` traced 36.4 mm of hops, 149 over
50 um, the longest 181.6 um, and the sign-off record had the queue's scan
inputs up to 824 ps of slew at SS against the 320 ps limit.

Run h6 places the block with the changed stitch and scan pins. It starts from
run s1's synthesis and floorplan (commit f6686a5's flow, RTL of commit
9a455a2), repeats the macro, tap and grid steps because ``flow/pins.tcl``
changed, and runs the five placement steps on 3 threads. Run s1's placement
is the comparison. Neither run went on to the clock tree.

Changes
-------

- ``flow/scan_stitch.tcl``: inside each band, every clock branch's flops are
  cut into pieces of at most 40 um along x (a gap of 20 um starts a new piece),
  each piece goes to the lower or upper half of the band by its mean height,
  the lower half is swept west from ``scan_in`` and the upper half back east to
  ``scan_out``, and the flops inside a piece follow by nearest neighbour. 2-opt
  and or-opt moves within 100 flops then shorten the path, its ends fixed. A
  hop costs its length, 40 um more for a change of clock branch and three
  times any length beyond 40 um. The chains keep 492 or 493 flops and the
  output buffer or inverter that sets their parity. The stitch took 67 s.
- ``flow/scan_pins.tcl`` (new, ``PRE_IO_PLACEMENT_TCL``): before pin placement,
  on the placement without pins, the same bands are cut, and ``scan_in[i]`` is
  held within 1.5 um of the middle of band i's lower half and ``scan_out[i]``
  of its upper half.
- ``flow/pins.tcl``: the east-edge region now holds ``clk``, ``rst_n`` and
  ``scan_en`` only, because the pin placer refuses a pin in two constraints
  (ODB-0239).

Pin placement in run h6::

   Scan chain 0: scan_in at 11.6 um, scan_out at 20.5 um
   ...
   Scan chain 7: scan_in at 98.9 um, scan_out at 105.1 um
   [INFO PPL-0067] Restrict pins [ scan_in[0] ] to region 10.14u-13.14u at the RIGHT edge.

Results
-------

``make scan-hops`` on each run's ``3_5_place_dp.odb`` (placed, no routed
wires, so hop lengths only), ``flow/report_timing.tcl`` on ``3_3_place_gp.odb``
(slow corner, ideal clocks), the same timing on ``3_5_place_dp.odb`` in a
session of its own, the setup repair's first and last lines in
``3_3_place_gp.log``, and the detailed placer's legalized HPWL:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - figure
     - s1
     - h6
   * - scan hops, total
     - 30,992 um
     - 13,266 um
   * - scan hops, mean
     - 7.87 um
     - 3.37 um
   * - hops over 20 um
     - 266
     - 51
   * - hops over 50 um
     - 143
     - 0
   * - hops over the 125 um budget
     - 6
     - 0
   * - longest hop
     - 152.3 um
     - 48.8 um
   * - clock branch changes
     - 159
     - 265
   * - chain lengths
     - 492 to 493
     - 492 to 493
   * - ``make scan-hops`` verdict
     - SCAN HOPS FAIL
     - SCAN HOPS PASS
   * - setup before the placed repair (WNS, end TNS)
     - -185.0 ps, -62.8 ns
     - -71.3 ps, -19.6 ns
   * - setup after it, ``3_timing.log``
     - +0.3 ps
     - +0.0 ps
   * - setup repair (endpoints, resized cells, buffers, time)
     - 745, 526, 10, 213 s
     - 499, 363, 3, 129 s
   * - setup on ``3_5_place_dp.odb``, slow corner
     - +0.4 ps
     - +0.1 ps
   * - HPWL, legalized
     - 515,743 um
     - 501,560 um

By chain (flops, hops in um, longest in um, over 50 um, branch changes):

.. list-table::
   :header-rows: 1
   :widths: 10 30 30

   * - chain
     - s1
     - h6
   * - 0
     - 492, 2263, 53.6, 1, 8
     - 492, 989, 44.7, 0, 8
   * - 1
     - 492, 4184, 110.5, 20, 25
     - 492, 1447, 42.6, 0, 41
   * - 2
     - 493, 6095, 130.1, 42, 27
     - 493, 2156, 28.3, 0, 60
   * - 3
     - 492, 7257, 152.3, 44, 36
     - 492, 2408, 38.2, 0, 74
   * - 4
     - 492, 2612, 74.1, 4, 28
     - 492, 1489, 26.5, 0, 34
   * - 5
     - 493, 3259, 87.5, 16, 19
     - 493, 1940, 45.2, 0, 22
   * - 6
     - 492, 3620, 103.1, 15, 14
     - 492, 2102, 48.0, 0, 24
   * - 7
     - 493, 1701, 129.9, 1, 2
     - 493, 735, 48.8, 0, 2

Global placement reached the same HPWL in both runs before the stitch
(458.2 and 458.1 mm at iteration 866 and 869), so the setup before repair
differs mainly after the stitch. A scan input loads the previous flop's
``QN``, which also drives its functional logic. The long hops of s1 loaded
functional nets, and that is the likely cause of the 114 ps, though no path
of s1 was traced to its scan load to show it.

The chains now change clock branch 265 times instead of 159. Chains 2 and 3,
in the queue's bands with 28 and 37 branches, hold 134 of the changes. As an
estimate of the hold cost, each hop's capture clock was compared with its
launch clock using run s1's tree (``4_1_cts.odb``, fast corner, placement
parasitics, each flop's early arrival). With s1's chains, 2 branch changes had
the capture clock more than 20 ps after the launch (worst 22.9 ps). With h6's
chains on the same tree, 8 had (worst 29.4 ps), and no hop inside one branch
had more than 14.2 ps. h6 has no tree of its own, so this rests on s1's tree
and is only an estimate.

The CI checks were run on h6: ``scripts/check_floorplan.tcl`` passes (every
chain reaches its ``scan_out``, 492 to 493 flops, all 3,939 flops on a chain,
``scan_*`` on the east edge), and ``tests/cases/scan_hops_broken.tcl`` on
h6's placed database breaks chain 3 and sees ``make scan-hops`` fail on it as
it should.

Bit order on the buses
----------------------

A trial run (h6 order) added to ``flow/pins.tcl`` one ordered group a bus
(``set_io_pin_constraint -group -order``): ``disp_valid[0:3]``,
``disp_uop[0:383]`` and ``disp_ready``; each port's ``iss_valid`` and its 76
``iss_uop`` bits; ``lhit_valid[0]``, ``lhit_tag[0:6]``, ``lhit_valid[1]``,
``lhit_tag[7:13]``; ``flush_valid``, ``commit_valid`` and ``commit_rob_id[0:6]``.
Everything else was as in h6, from the same floorplan steps on. The pin placer
puts a group on consecutive tracks (0.096 um apart), ascending west to east on
the north and south edges and south to north on the west edge, and it could
place the rename group only in its fallback mode::

   [INFO PPL-0006] Number of I/O Groups    7
   [INFO PPL-0100] Group of size 389 placed during fallback mode.
   [INFO PPL-0012] I/O nets HPWL: 75496.27 um.

(60,233.61 um in h6.) The rename bus then took 35.7 to 73.0 um of the north
edge, every track, where run ms's pins spread over 43.3 to 107.9 um.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - figure
     - h6
     - h6 order
   * - global placement HPWL before the stitch
     - 458.1 mm (iteration 869)
     - 467.3 mm (iteration 1401)
   * - global placement time
     - 472 s
     - 572 s
   * - routability's weighted congestion (GPL-1005)
     - 1.1295
     - 1.1411
   * - setup before the placed repair (WNS, end TNS, endpoints)
     - -71.3 ps, -19.6 ns, 499
     - -84.8 ps, -28.9 ns, 625
   * - setup after it, ``3_timing.log``
     - +0.0 ps
     - +0.0 ps
   * - setup on ``3_5_place_dp.odb``, slow corner
     - +0.1 ps, TNS 0
     - -1.5 ps, TNS -4.0 ps
   * - HPWL, legalized
     - 501,560 um
     - 509,445 um

Bit order cost 1.6% of wire, 13.5 ps of WNS and 9.3 ns of TNS before repair,
and it put the 389 rename pins on every track of a 37 um stretch, whose
routing was not tried. The flow does not take it. The pins stay free within
their regions, and the abstract gives each bit's position, as *Outcrop-SCH
integration* says under *Pin order*. Grouping each 96-bit slot on its own, or
spreading a group with a larger pin distance, was not tried.

Scan shift
----------

``scripts/scan_shift_sim.sh`` ran on h6's placed netlist, written from
``3_5_place_dp.odb`` without the tap cells. It does not compile that netlist
as it stands, because it models only ``ICGx1_ASAP7_75t_L`` and the flow has
made the 40 macro clock gates ``ICGx4_ASAP7_75t_L`` since commit 6302efc
(``%Error-MODMISSING ... 'ICGx4_ASAP7_75t_L'``). The final netlist of the
current flow will stop it the same way. On a copy with the macro gates renamed
to ``ICGx1_ASAP7_75t_L`` (same function, and no chain passes through them)
every chain shifts::

   chain 2: 493 flops, parity even (not inverting), 1974 bits compared, pass
   scan_shift_tb: PASS
   SCAN SHIFT PASS

The three chains of 493 flops end on an inverter, the others on a buffer.

Open
----

- ``scripts/scan_shift_sim.sh`` needs a model of ``ICGx4_ASAP7_75t_L`` (above)
  before ``make scan-sim`` can pass on a netlist of the current flow.
- No clock tree, route or sign-off was run on h6. The hold repair after the
  tree and the routed scan slews of these chains are not measured, and the
  figures above are Manhattan hops between placed pins.
- The band edges moved by up to 8.5 um between the placement that places the
  scan pins and the final one, so a port can sit just outside its band. Chain
  7's band has the shelf tag banks at its east end, so its last flop lies
  64 um from ``scan_out[7]``. That wire is driven by the chain's output buffer.
- The price of 40 um for a change of branch was chosen from trial orderings
  of run s1's placed flops (centre to centre, ports at their bands). Pieces of
  40 um with prices of 40, 60 and 100 um gave 13.0, 13.3 and 13.8 mm of hops
  and 277, 265 and 250 changes, and pieces of 30 um with a price of 20 um gave
  12.1 mm and 329 changes. The right price depends on the tree's skew between
  branches, which only a tree on this placement shows.
