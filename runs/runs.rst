Runs
====

Slack is setup slack at the slow corner in ps, with 5% OCV and 32 ps of
uncertainty. Area is the standard-cell and macro area from the stage's own
report. A dash means the stage did not measure it. "Working tree" marks a run on
RTL that was being edited and was not committed as it stood.

.. list-table::
   :header-rows: 1
   :widths: 20 14 12 10 12 8 9 8 12

   * - run
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area um2
   * - synth-stock
     - first RTL, depth 32
     - synthesis
     - -676
     - -
     - -
     - -
     - -
     - 8,530
   * - synth-noabc
     - working tree, depth 32
     - synthesis
     - +102
     - -
     - -
     - -
     - -
     - 10,034
   * - place-1
     - working tree, depth 32
     - global placement
     - -264.0
     - -266,660
     - -
     - -
     - -
     - -
   * - ci-trial
     - working tree, depth 32
     - global placement
     - -313.4
     - -158,557
     - -
     - -
     - -
     - 10,880
   * - ci-d0a6c61
     - d0a6c61, depth 25
     - global placement with repair
     - -0.1
     - -0.1
     - -
     - -
     - -
     - -
   * - synth-depth24
     - 2e734fe, depth 24
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 8,610
   * - synth-depth25
     - 2e734fe, depth 25
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 8,793
   * - synth-depth28
     - 2e734fe, depth 28
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 9,320
   * - full-5abbdd3 place
     - 5abbdd3, depth 25
     - global placement with repair
     - +0.1
     - 0.0
     - -
     - -
     - -
     - -
   * - full-5abbdd3 cts
     - 5abbdd3, depth 25
     - clock tree, hold repair capped at 3%
     - -228.3
     - -
     - -64.7
     - -
     - -
     - -
   * - full-5abbdd3 grt
     - 5abbdd3, depth 25
     - global route, no congestion repair
     - -
     - -
     - -
     - 10,449
     - -
     - -
   * - freeze-c446487
     - c446487, depth 25
     - global placement with repair
     - +0.3
     - 0.0
     - -
     - -
     - -
     - -
   * - vB place
     - 9a455a2, depth 25
     - global placement with repair
     - 0.0
     - -
     - -
     - 2,771 before congestion repair
     - -
     - -
   * - vB cts
     - 9a455a2, depth 25
     - clock tree with setup repair, stopped after 640 rounds
     - -32 to -37
     - -
     - -
     - -
     - -
     - -
   * - vC cts
     - 9a455a2, depth 25
     - clock tree, hold repair capped at 3%
     - -96.7
     - -22,764
     - -17.0
     - -
     - -
     - -
   * - vC grt
     - 9a455a2, depth 25
     - global route
     - -
     - -
     - -
     - 0
     - -
     - -
   * - vC route
     - 9a455a2, depth 25
     - detailed route, two rounds
     - -
     - -
     - -
     - 0
     - 16,825
     - -
   * - vC final
     - 9a455a2, depth 25
     - GDS, whole sign-off run
     - -267.5
     - -326,300
     - -24.9
     - 0
     - 489 markers, 920 shorts
     - 7,918 cells
   * - pX place
     - 9a455a2, depth 25, flow 47b4677 without padding in global placement
     - global placement with repair
     - -14.2
     - -145
     - -
     - -
     - -
     - -
   * - pX cts
     - 9a455a2, depth 25, as pX place
     - clock tree, hold repair capped at 3%
     - -128.0
     - -
     - -19.2
     - -
     - -
     - -
   * - pX grt
     - 9a455a2, depth 25, as pX place, adjustment 0.25
     - global route
     - -319.9
     - -
     - -
     - 0
     - -
     - -
   * - ms place
     - 9a455a2, depth 25, flow 47b4677
     - global placement with repair
     - -116.9
     - -82,057
     - -
     - -
     - -
     - -
   * - ms cts
     - 9a455a2, depth 25, flow 47b4677
     - clock tree, hold repair capped at 3%
     - -215.1
     - -
     - -27.9
     - -
     - -
     - -
   * - pM grt
     - 9a455a2, depth 25, ms tree, adjustment 0.25
     - global route
     - -506.5
     - -
     - -
     - 0
     - -
     - -
   * - ms grt
     - 9a455a2, depth 25, flow 47b4677
     - global route
     - -659.9
     - -
     - -
     - 0
     - -
     - -
   * - ms route
     - 9a455a2, depth 25, flow 47b4677
     - detailed route, 8 rounds
     - -
     - -
     - -
     - 0
     - 0
     - -
   * - ms final
     - 9a455a2, depth 25, flow 47b4677
     - GDS, make signoff
     - -859.2
     - -742,800
     - -207.8
     - 0
     - 0 markers, 0 shorts
     - 8,105 cells
   * - q1 place
     - 9a455a2, depth 25, flow 6302efc on ms's floorplan
     - global placement with repair
     - +0.1
     - 0
     - -
     - -
     - -
     - -
   * - q1 cts v1
     - 9a455a2, depth 25, q1 placement, flow's tree
     - clock tree, no repair
     - -86.9
     - -56,273
     - -53.1
     - -
     - -
     - -
   * - q1 grt b
     - 9a455a2, depth 25, q1 tree, 0.35/0.30/0.25/0.15
     - global route, no repair
     - -219.7
     - -209,739
     - -
     - 0
     - -
     - -
   * - q1 grt c
     - 9a455a2, depth 25, q1 tree, as b, resistance-aware
     - global route, no repair
     - -106.0
     - -92,837
     - -
     - 0
     - -
     - -
   * - e1
     - ms routed database, first ECO (buffers, incremental route)
     - stopped in the detailed route's first round
     - -525.4 before the route
     - -
     - -185.1
     - -
     - 1,461,632 at 30% of round 0
     - -
   * - e2
     - ms routed database, threshold-voltage ECO
     - ECO, no route
     - -777.7
     - -714,429
     - -207.8
     - -
     - -
     - -
   * - s1 place
     - 9a455a2, depth 25, flow 6302efc
     - global placement with repair
     - +0.3
     - -
     - -
     - -
     - -
     - -
   * - h6 place
     - 9a455a2, depth 25, s1's floorplan, scan stitched by location
     - global placement with repair
     - +0.0
     - 0
     - -
     - -
     - -
     - -
   * - s1 cts
     - 9a455a2, depth 25, flow 6302efc
     - clock tree, setup repair, hold repair capped at 3%
     - -44.1
     - -
     - -19.1
     - -
     - -
     - -
   * - s1 grt
     - 9a455a2, depth 25, flow 6302efc
     - global route, repair of slew, setup and hold
     - -30.6
     - -3,099
     - met with its margin
     - 0
     - -
     - -
   * - s1 route
     - 9a455a2, depth 25, flow 6302efc
     - detailed route, stopped in its fifth round
     - -
     - -
     - -
     - 0
     - 5,878 after four rounds
     - -
   * - h8 swap
     - ms routed database, swap session with wires detached
     - ECO, no route
     - -777.7
     - -714,429
     - -207.8
     - -
     - -
     - -
   * - h8 repair
     - h8 swap database, repair round at 1% setup and 0.2% hold buffers
     - ECO global route, no detailed route
     - -414.1, touched nets estimated
     - -489,885
     - -183.5
     - 0
     - -
     - -
   * - h8b repair
     - h8 swap database, as h8 repair without repair_design
     - ECO global route, no detailed route
     - -576.8, touched nets estimated
     - -679,699
     - -183.5
     - 0
     - -
     - -
   * - f1 route
     - 9a455a2, depth 25, flow 6302efc, s1's global route
     - detailed route, stopped in round 8
     - -
     - -
     - -
     - 0
     - 2,092 after eight rounds
     - -
   * - n1 cts
     - 9a455a2, depth 25, h6's placement
     - clock tree, setup repair, hold repair capped at 3%
     - -50.4
     - -
     - -35.2
     - -
     - -
     - -
   * - n1 grt
     - 9a455a2, depth 25, h6's placement
     - global route, repair of slew, setup and hold
     - -32.0 after repair, -61.9 after the last incremental route (s1: -118.6)
     - -
     - met with its margin
     - 0
     - -
     - -
   * - n2 cts
     - 9a455a2, depth 25, n1's placement, delay cells free for hold
     - clock tree, setup repair, hold repair
     - -51.3
     - -
     - +14.7 (1,582 HB4xp67)
     - -
     - -
     - -
   * - a1 grt
     - 9a455a2, depth 25, flow e825c46, from synthesis
     - global route, repair of slew, setup and hold
     - -25.1
     - -1,496
     - met with its margin
     - 0
     - -
     - -
   * - b1 grt
     - as a1, shelf tag channels 20 um (flow 0944e08)
     - global route, repair of slew, setup and hold
     - -27.9
     - -1,497
     - met with its margin
     - 0
     - -
     - -
   * - b1 route
     - as b1 grt
     - detailed route, stopped in round 4
     - -
     - -
     - -
     - 0
     - 37,146, 11,076 and 10,636 after the first three rounds (f1: 52,759, 21,599 and 22,352); stopped in the fourth
     - -
   * - b1 route 2
     - as b1 grt
     - detailed route from b1's global route, 14 threads, not ended at commit
     - -
     - -
     - -
     - 0
     - 1,225 after round 3, 105 after round 10 (all in one 5 by 6.4 um box of the select's tag multiplexers), 1 after round 19
     - -
   * - c1 grt
     - as b1, select multiplexers padded (flow 79dc1ff), from synthesis, 14 threads
     - global route, repair of slew, setup and hold
     - -27.6
     - -4,118
     - met with its margin
     - 0
     - -
     - -
   * - c1 route
     - as c1 grt
     - detailed route stopped after round 5 (``DETAILED_ROUTE_END_ITERATION=5`` on the command line), ECO threshold-voltage swaps, final stages, sign-off
     - -59.8
     - -12,740
     - +7.1 (FF)
     - 0
     - 36,964, 11,834, 11,383, 1,661, 556 and 402 after rounds 0 to 5; sign-off's routing, drc and lvs fail
     - 7,948 (cells)
   * - d1 grt
     - as c1, clock gates split by location (flow 2a59856), from c1's pin placement, 14 threads
     - global route, repair of slew, setup and hold
     - -57.5
     - -22,559
     - met with its margin
     - 0
     - -
     - -
   * - d1 route
     - as d1 grt
     - detailed route, stopped in round 6 for the run d1nd
     - -
     - -
     - -
     - 0
     - 34,674, 10,723, 10,212, 1,433, 728 and 667 after rounds 0 to 5 (504 of them at x 120 to 130 um, y 40 to 60 um)
     - -
   * - d2 grt
     - as d1, scan chains stitched again after the tree and gated branches balanced (flow 5f23890), from d1's placement, 4 threads
     - global route, repair of slew, setup and hold
     - -26.2
     - -3,196
     - met with its margin
     - 0
     - -
     - -
   * - d1nd route
     - as d1 grt, the tree's non-default rules taken off every net of its global-route database by a scratch session
     - detailed route stopped after round 3 (``DETAILED_ROUTE_END_ITERATION=3`` on the command line)
     - -
     - -
     - -
     - 0
     - 31,725, 8,756, 8,156 and 352 after rounds 0 to 3 (d1: 1,433 after round 3), 31 min
     - -
   * - d2n route
     - as d2 grt, clock nets routed without the non-default rule (flow a428752), 14 threads
     - detailed route, ECO threshold-voltage swaps, final stages, ``signoff run --record``
     - -50.4
     - -14,840
     - +10.3
     - 0
     - 0 after round 11, 34 min; sign-off's routing, drc and lvs fail on patch wires dropped by the ECO's extraction and 3 wires missing from the GDS
     - 7,962 (cells)
   * - d2p route
     - as d2n, the same global route routed again, 14 threads
     - detailed route, final stages without the ECO, ``signoff --only routing,drc,lvs``
     - -
     - -
     - -
     - 0
     - 0 after round 11 (the same counts as d2n); every item of routing, drc and lvs passes
     - -
   * - e3
     - as d2p, ECO extracting in a session of its own (flow f8e9a74), 8 threads
     - ECO threshold-voltage swaps on d2p's route, final stages, ``signoff --only routing,drc,lvs``
     - -50.4
     - -
     - -
     - 0
     - every item of routing, drc and lvs passes (the patch wires kept)
     - -
   * - g1
     - as d2, SLVT clock tree and slew and capacitance margins (flow d11a914), from d2's placement, 14 threads
     - tree stage, ended in hold repair by a machine restart
     - -30.7
     - -6,500
     - -
     - -
     - -
     - -
   * - rc1 grt
     - 9a455a2, flow 6fc8347 (SLVT tree, margins, macro branches balanced), ``make signoff`` from a clean checkout, 12 threads
     - global route, repair of slew, setup and hold
     - -25.1
     - -5,167
     - met with its margin
     - 0
     - -
     - -
   * - rc1
     - as rc1 grt
     - detailed route, ECO threshold-voltage swaps, final stages, sign-off, views and the project's checks (3 h 39 min in all)
     - -47.3
     - -16,020
     - +9.5 (FF)
     - 0
     - 0 after round 9, 39 min; every item of routing, drc and lvs passes
     - 7,945 (cells)
   * - sr1
     - as rc1, free flops' delay chain fed from the macro tree's root buffer (flow 596cecf), from rc1's placement, 4 threads
     - tree stage, global route with its repair stopped at iteration 122
     - -19.3
     - -2,660
     - -
     - 0
     - -
     - -
   * - h1 grt
     - as sr1, layer capacitances from rc1's extraction (flow 7bb3e62), from sr1's tree, 4 threads
     - global route, repair of slew, setup and hold
     - -51.7
     - -15,720
     - met with its margin
     - 0
     - -
     - -
   * - h1 route
     - as h1 grt, 12 threads
     - detailed route, the ECO's extraction (its swaps not ended)
     - -62.1
     - -
     - +8.8 (FF)
     - 0
     - 0 after round 7, 35 min
     - -
   * - h1
     - as h1 route, 4 threads
     - the ECO's swaps, final stages, ``signoff run``, views and the project's checks
     - -30.2
     - -4,563
     - +8.3 (FF)
     - 0
     - routing, drc and lvs pass; 15 pins over slew at SS
     - -
   * - x1
     - rc1's route after the ECO's swaps, ECO repair round (``ECO_REPAIR=1``, flow 6fc8347), 14 threads
     - repair, incremental detailed route, final stages, ``signoff --only slack,electrical,routing,drc,lvs``
     - -101.2
     - -28,710
     - -
     - 0
     - 0 after round 8 of the ECO route, 21 min; routing, drc and lvs pass; no pin over slew
     - -
   * - x2
     - h1's route after the ECO's swaps, ECO repair round with threshold voltages kept (flow 25d9569), 4 and 8 threads
     - repair, incremental detailed route, final stages, ``signoff run``
     - -34.7
     - -4,149
     - +13.9 (FF)
     - 0
     - 0 after round 7 of the ECO route, 18 min; routing, drc and lvs pass; no pin over slew at any corner
     - 7,977 (cells)
   * - rel2
     - 9a455a2, ``make signoff`` from a clean checkout of 2cc068b, 12 threads
     - GDS in 2 h 16 min, whole target 3 h 1 min; ``SIGNOFF OPEN``
     - -32.5
     - -5,224
     - +7.4 (FF)
     - 0
     - 0 after round 13, 31 min; routing, drc and lvs pass; 13 pins over slew at SS, 4 at TT, 18 at FF
     - 7,959 (cells)
   * - rel3
     - 9a455a2, ``make signoff`` from a clean checkout of 2d862e9 (repair round on), 12 threads
     - tree stage; stopped during global route
     - -22.6
     - -
     - met with its margin
     - -
     - -
     - -
   * - rel4
     - 9a455a2, ``make signoff`` from a clean clone of 675f8ed, moved to 9855511, 3084543 and cc8c4f8; continued by hand after FLW-0966, 12 threads
     - GDS (4 h 30 min), ``signoff run``, own checks; ``SIGNOFF OPEN`` with its own record
     - -11.0
     - -181
     - +13.2 (FF)
     - 0
     - 0 after round 13, 40 min, and in the ECO route; routing, drc and lvs pass; no pin over slew
     - 7,998 (cells)
   * - v1
     - 9a455a2, x2's final route, the ECO swap rounds of 9855511, 2 and 4 threads
     - swap session, final stages, ``signoff run``
     - -9.6
     - -169
     - +9.2 (FF)
     - 0
     - x2's route unchanged; routing, drc and lvs pass; no pin over slew at any corner
     - 7,977 (cells)
   * - v3
     - 9a455a2, v1's route, ``make eco-skew`` (flow/eco_skew.tcl), 4 and 6 threads
     - skew session, ECO route, swap session, final stages, ``signoff run``
     - -8.0
     - -66
     - +0.2 (FF)
     - 0
     - 0 after the second ECO-route attempt (DRT-1231 in the first); routing, drc and lvs pass; no pin over slew
     - 7,979 (cells)
   * - v2
     - 9a455a2, v1's route, the ECO repair round again (9855511), 4 threads
     - stopped in repair: RSZ-0074, a net without a complete global route on the ECO-routed database
     - -
     - -
     - -
     - -
     - -
     - -
   * - rel5
     - 9a455a2, ``make signoff`` from a clean clone of 1dcb361 on an empty work folder, 12 threads
     - GDS (6 h 42 min, with scratch runs and CI beside it); its own ``signoff run`` killed by the out-of-memory killer; ``--record`` and ``--release`` in clones of dc6eaea on its database
     - -11.0
     - -181
     - +13.2 (FF)
     - 0
     - 0 after the detailed route and the ECO route
     - -
   * - w0
     - 9a455a2, rel5's placement, tree stage of 1dcb361 stopped before repair, 2 threads
     - tree stage, balanced, before repair
     - -59.7
     - -18,911
     - -39.4 (SS)
     - -
     - -
     - -
   * - w1
     - 9a455a2, rel5's placement, clock gates moved up to the clock (``flow/clock_flatten.tcl``), stopped before repair, 2 threads
     - tree stage, balanced, before repair
     - -57.6
     - -14,304
     - -36.3 (SS)
     - -
     - -
     - -
   * - w2
     - 9a455a2, rel5's placement, clock gates moved up to the clock, flow of 1dcb361, 3 threads
     - global route (tree stage -15.0 ps, 300 hold cells)
     - -35.9
     - -3,480
     - +15.0 with its margin
     - 0
     - -
     - -
   * - base6
     - daeacb6 (before the result-slot holds), ``make place``, 3 threads
     - placement, ideal clocks
     - +0.1
     - 0
     - -
     - -
     - -
     - 8,620 (synthesis, 57,108 cells)
   * - rel6
     - 1d03de4, ``make signoff`` from a clean clone on an empty work folder, 12 threads
     - GDS (3 h 11 min), ``signoff run`` and ``--record``: ``SIGNOFF OPEN``; tree stage -39.5 ps, 331 hold buffers; global route -102.5 ps before repair
     - -105.7
     - -28,210
     - +8.8 (FF)
     - 0
     - 0 after the detailed route and the ECO route; routing, drc and lvs pass
     - 8,269 (cells)
   * - rel7
     - af66d1b (each entry's age against head 0 registered), 3 and 6 threads
     - floorplan check failed (49.12% utilization), continued to the tree stage: -26.9 ps
     - -26.9
     - -
     - met with its margin
     - -
     - -
     - 8,820 (synthesis, 58,787 cells)
   * - v1 to v6
     - af66d1b's function in six forms (v1 is 14d5053), ``make synth`` 12 threads, v1 and v2 also ``make floorplan``
     - synthesis; floorplan check figure 48.82% (v1) and 48.88% (v2)
     - -
     - -
     - -
     - -
     - -
     - 8,758 to 8,897 (synthesis)
   * - rel8
     - 14d5053 (each entry's age against head 0 registered, inverted), ``make signoff`` from a clean clone on an empty work folder, 12 threads
     - GDS (3 h 30 min), ``signoff run`` and ``--record``: ``SIGNOFF OPEN``; placed -10.4 ps, tree stage -36.6 ps, global route -62.0 ps after repair, routed -86.0 ps, ECO -39.7 then -57.5 ps
     - -57.5
     - -5,345
     - +10.7 (FF)
     - 0
     - 0 after the detailed route and the ECO route; routing, drc and lvs pass
     - 8,253 (cells)
   * - rel9
     - e3fa87a (the slot holds on each micro-op's own slot terms), ``make signoff`` on 12 threads in a clean clone; tree stage stopped and run again from the placement at 4d800fa (scan-hop mend), ECO repair round taken out at 65e2fc7 and the swap session's database finished
     - GDS, ``signoff run --record`` (clean clone of 65e2fc7), views and own checks; ``SIGNOFF OPEN``; placed -0.1 ps, tree stage -32.3 ps, global route -94.2 then -54.9 ps after repair, routed -71.3 ps, ECO swaps -42.4 ps (the repair round's -59.5 and -54.3 ps not kept)
     - -42.4
     - -3,543
     - +8.7 (FF)
     - 0
     - 0 after the detailed route (36.5 min); routing, drc and lvs pass
     - 8,226 (cells)
   * - v7
     - e3fa87a with the reservations ANDed after the hold's reduction (proven equal; committed as 7f86136), scratch clone, 4 threads
     - tree stage, the first part of run rel10: placed +1.0 ps, tree stage -21.9 ps after setup repair (167 endpoints, -0.61 ns) against rel9's -32.3 ps (442, -4.05 ns); floorplan check 48.88%
     - -21.9
     - -607
     - +15.0 (tree stage)
     - -
     - -
     - 8,771 (synthesis, 58,117 cells)
   * - rel10
     - 7f86136 on run v7's tree database, 12 threads from global route in a worktree of 7f86136 (2410a85 for ``make clock-skew``)
     - GDS, ``signoff run --record`` (clean clone of c0262db), views and own checks; ``SIGNOFF OPEN``; global route -94.1 then -47.9 ps after repair (681 endpoints, -7.95 ns), routed -57.7 ps, ECO swaps -28.4 ps (2,918 cells to SLVT)
     - -28.4
     - -688
     - +8.3 (FF)
     - 0
     - 0 after the detailed route (38.5 min); routing, drc and lvs pass
     - 8,248 (cells)

Records:

- ``r01_first_synthesis.rst``: stock and ``-noabc`` synthesis, cell counts
- ``r02_first_placement.rst``: placed timing and the worst paths
- ``r03_queue_depth.rst``: the queue depth from the cell count
- ``r04_verification.rst``: testbench, coverage and mutants
- ``r05_first_full_pass.rst``: clock tree, hold repair and global route of the full design
- ``r06_routing_pass.rst``: write-gate change, scan by clock branch, payload grid, global route without overflow, the two-round route and the whole sign-off run
- ``r07_full_route.rst``: top straps and bump-pad feed points, padded placement, the first
  converged detailed route, ``make signoff`` (run ms) and the side runs pX and pM
- ``r08_clock_gates.rst``: macro clock gates beside their macros, gates at their sinks'
  centres, padding in detailed placement only, clock-tree and global-route variants on
  run q1, the ECO trials e1 and e2, and ``make signoff`` on the changed flow (run s1)
- ``r09_scan_stitch.rst``: scan chains ordered by location within pieces of each clock
  branch, scan pins at their chains' heights (run h6 against run s1's placement), and
  bit order on the buses
- ``r10_eco.rst``: the post-route ECO with buffers and sizing (run h8), and the
  wires that the incremental global route destroyed in the swap-only ECO
- ``r11_route_f1.rst``: the detailed route of run s1's global route (run f1), where
  the router does not converge, the D0 clock trial, and runs n1 and n2 to global route
- ``r12_shelf_channel.rst``: runs a1 and b1 from synthesis, 15 against 20 um shelf tag
  channels, and run b1's detailed route
- ``r13_route_b1.rst``: run b1's detailed route again from its global route, down to one
  marker, and the select's tag square where the last markers sat
- ``r14_select_padding.rst``: run c1 from synthesis with the select's port multiplexers
  padded, the layer-adjustment probes, where the hold cells go, and its detailed route
- ``r15_gate_split.rst``: clock gates split by location (run d1), the gated branches
  balanced and the scan chains stitched again after the tree (run d2), and the tree's
  non-default rules taken off the routing of run d1 (run d1nd)
- ``r16_clock_latency.rst``: the ECO with its own extraction session (run e3), the
  clock latency that the derates charge (run d2n), SLVT tree variants on run d2's
  placement, run g1, ``make signoff`` from a clean checkout (run rc1), the layer
  capacitances and the shared clock root (runs sr1 and h1), the ECO repair round (runs
  x1 and x2), and the clock side of the failing paths
- ``r17_vt_rounds.rst``: the ECO's threshold-voltage rounds (runs v1 and v2), a later clock for
  failing registers with room (run v3), and
  ``make signoff`` of the flow with them (run rel4)
- ``r18_release.rst``: the reset cases' broken copies as sign-off faults, clock gates
  moved up to the clock (runs w0, w1 and w2 on run rel5's placement), and ``make
  signoff`` for release 1.0 (run rel5)
- ``r19_shift_constraints.rst``: ``scan_en`` left free in mode ``shift``, so that the
  clock passes the clock gates and ``scan_en`` is timed, checked on a test netlist
- ``r20_slot_hold.rst``: the select's result-slot holds, their area and timing, and run
  rel6
- ``r21_head_age_register.rst``: the head-0 age registered in six forms against the floorplan check, and run rel8 to sign-off
- ``r22_slot_hold_terms.rst``: the slot holds joined to each micro-op's own slot terms, the hold repair that stalls on a scan hop, the ECO repair round left out, run rel9 to sign-off, and the form of run v7
- ``r23_reservations_last.rst``: the reservations ANDed after the hold's reduction (runs v7 and
  rel10 to sign-off), where the miss is now, and split clock gates in ``make clock-skew``
- ``signoff.csv``: the figures of the last whole sign-off run written by
  ``signoff run signoff/outcrop_sch.toml --record`` (the run is named in the README)
