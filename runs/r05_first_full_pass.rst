First pass past placement
=========================

The netlist of commit 5abbdd3 (``QUEUE_DEPTH`` 25) was taken from global
placement through the clock tree and into global routing, in the work folder
``build/full`` with 8 threads. The run did not reach detailed routing, GDS or
a whole sign-off run. This record gives what each stage showed and the change
that each finding calls for.

Placement
---------

Global placement with setup repair ended at +0.1 ps worst slack at the slow
corner with ideal clocks (``3_timing.log``), 3,936 scan flops and 108 clock
gates. Every floorplan and scan check passed: eight chains of 492 flops. The
scan shift simulation (``scripts/scan_shift_sim.sh``) passed on this netlist,
and failed on the copy that ``tests/cases/scan_shift_bad.sed`` breaks.

Clock tree
----------

TritonCTS with LVT buffers of x4 to x12 and latency balancing across the gate
levels. A separate trial on the same placement (``build/ctsexp``, estimates
from placement) measured the clock arrival at every register at the slow
corner:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - registers
     - min, ps
     - mean, ps
     - max, ps
   * - all 4,518 register clock pins
     - 556.6
     - 601.1
     - 658.5
   * - queue entries
     - 556.6
     - 590.1
     - 615.2
   * - reset synchronizer
     - 658.4
     - 658.5
     - 658.5

The region gates' clock pins sit at about 200 ps. An enable launched by a
register at about 600 ps is captured at its gate's clock pin, so it loses the
difference. The stage's own report after the tree, before repair:

.. code-block:: text

    658.43 source latency u_reset_sync.reset_n$_DFF_PN0_/CLK ^
   -200.26 target latency u_queue_gate.u_cell/CLK ^
    490.24 setup skew
   clk period_min = 1297.34 fmax = 770.81

   Iter | ... |    WNS   |    StTNS   |   EnTNS   | Viol | Worst
      0 | ... | -230.641 |  -134514.4 |  -63381.6 | 1245 | u_issue_gate.u_cell/ENA
     90 | ... | -136.520 |   -81522.1 |  -31642.2 | 1245 | u_issue_gate.u_cell/ENA

Other enables among the worst endpoints were
``u_select.g_port[2].u_is2_gate.u_cell/ENA`` (-160 ps, its enable is the
select grant), ``u_shelf_gate.u_cell/ENA`` (-143 ps) and
``u_shelf.g_slot[8].u_slot_gate.u_cell/ENA`` (-137 ps). Setup repair gained
60 ps in 40 minutes without converging, so the final pass left setup repair
out and the RTL was changed instead (commit c446487: every gate enable from
registers, see *Outcrop-SCH plan*, Clocking).

``scan_en`` was held at 0 by case analysis until the tree, so it reached the
tree stage unbuffered, with a slew of about 30 ns. The flow now frees it after
the tree, cuts its setup at the functional period and buffers it (377 buffers)
before hold repair.

Hold repair at both corners with a 15 ps margin found 2,661 failing endpoints,
nearly all scan inputs. Past about 2,900 buffers it added a buffer a round
without changing the total hold slack (-1,082 ps, worst -51.9 ps). One such
path, at the fast corner:

.. code-block:: text

   launch  u_payload.g_port[3].uop_q[65] clock pin  258.7 ps (issue region gate, port gate)
   capture u_queue.g_entry[16].word_q[24] clock pin 334.2 ps (queue region gate, entry gate)
   QN to SI                                          31.9 ps
   slack                                            -47.0 ps

The chains are stitched by position, so neighbouring flops of different gated
branches follow each other, and their clocks differ by up to 75 ps at the fast
corner. The final pass capped hold repair at 3% of the instances (RSZ-0060):
after it, setup WNS read -228.3 ps and hold WNS -64.7 ps from placement
estimates, with 1,881 hold buffers.

Sign-off checks on the tree database
------------------------------------

With no routed database, the logic and placement checks were run on the tree
stage's database of the same RTL (``4_cts.odb`` as the final database, the
synthesized netlist written from ``1_synth.odb``), in a checkout of commit
726b3b0 with the sign-off configuration of commit fc76486:
``signoff run signoff/outcrop_sch.toml --only
gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid``.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   FAIL  grid         6 of 7 items passed
           fail pins: 6472 supply pins are on no net of their kind (global_connect
           ties cells that were added late): clkbuf_2_2__f_u_payload.g_port[3].ip_clk/VDD, ...
   PASS  size         2 of 2 items passed
   PASS  macros       7 of 7 items passed
   PASS  structure    6 of 6 items passed
   PASS  crossings    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed

The same checks but grid, run on the frozen RTL's tree database
(``build/freeze``, a checkout of commit 15ee447), all passed: placement,
size (49,207 of the 100,000 cells planned), structure, macros, crossings,
equiv, rtl and gatesim (24 of 24), with die and core areas of 20,685 and
19,428 um2.

The grid failure is the tree and hold buffers' supply pins, which the flow
connects only in its final stage (``global_connect`` in the final report), so
it is expected on this database and is to be judged on the final one. The
equivalence and RTL checks compare with ``scan_en`` at 0 and leave the scan
outputs out.

Clock tree of the frozen RTL
----------------------------

The same tree stage ran on the placed frozen RTL (c446487, ``build/freeze``),
with hold repair capped at 3% as before. From placement estimates, setup WNS
went from -228.3 ps to -142.8 ps and hold WNS from -64.7 ps to -48.3 ps. The
region gates' enables now pass, and the eight worst endpoints are macro write
gates, whose enables are the exact write enables from the D1 placement:

.. code-block:: text

   Endpoint                                                      Required  Actual   Slack
   u_payload.g_port[1].g_bank[0].u_ram.u_write_gate.u_cell/ENA     1330.4  1473.2  -142.8
   u_payload.g_port[0].g_bank[0].u_ram.u_write_gate.u_cell/ENA     1326.3  1463.7  -137.4
   u_shelf.g_bank[3].u_ram.u_write_gate.u_cell/ENA                 1326.1  1461.2  -135.1
   u_payload.g_port[0].g_bank[2].u_ram.u_write_gate.u_cell/ENA     1335.3  1467.8  -132.5

The worst path starts at a scoreboard ready bit (clock at 558 ps, behind
eight of the tree's delay buffers that balance the free registers against the
gated ones) and passes 17 levels of the D1 placement to the write gate, whose
clock pin is at 349 ps (1,415.9 ps less the period). The report calls for
the payload and shelf bank writes to be registered after D1, so that a write
gate's enable comes from a register like the others; that RTL change, and the
one cycle it adds between placement and the macro write, is for the next
pass.

Global route
------------

The first global route overflowed and did not converge in 30 rounds of
congestion repair and a second start (about 40 minutes). A route with
``-congestion_iterations 0`` (``build/congest``) gave the overflow before
repair:

.. code-block:: text

   Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
   M2        487285   269266  55.26%      7 /  0 / 1982
   M3        636794   291718  45.81%      1 /  1 /    4
   M4        491427   238186  48.47%     11 /  0 / 5998
   M5        486411   109701  22.55%      1 /  6 /   34
   M6        334346   150783  45.10%      6 /  0 / 2420
   M7        345691    17009   4.92%      0 /  1 /   11
   Total    2781954  1076663  38.70%     26 /  8 / 10449

Nearly all the overflow is horizontal. Of the 10,445 that the congestion
report places, 7,048 lie in the payload band (y below 36 um) between x = 50
and 125 um, 2,106 over the queue and select logic above ports 1 and 2 (x = 80
to 110 um, y = 36 to 70 um) and 813 west of the shelf tag banks. The vertical
layers M5 and M7 are nearly empty. Over the macros only M5 to M7 can carry
signals, and M6 there is narrowed by the payload grid's straps at a 2.7 um
pitch. Each issue port's 77 pins are spread along the south edge under the
whole group, macros included, while the port register sits in the group's
channel, so every bit crosses under or over a macro column horizontally.

Trial at placement
~~~~~~~~~~~~~~~~~~

Three changes were tried together on the frozen RTL (c446487) and judged by
the same overflow count on the placed database, before the tree and its hold
buffers (``build/congest_base`` against ``build/pins``):

- each issue port's pins under its group's channel only, where the port
  register is, instead of under the whole group;
- the payload grid's M6 straps at the core's 5.4 um pitch instead of 2.7 um;
- a placement density of 0.54 instead of the platform's 0.60.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - placed database
     - M2
     - M4
     - M6
     - total
     - payload band
     - west of shelf
   * - c446487 as committed
     - 472
     - 2,027
     - 1,083
     - 3,602
     - 1,839
     - 213
   * - with the three changes
     - 733
     - 3,033
     - 737
     - 4,580
     - 2,334
     - 293

M6 gained, but M4 and M2 lost more, with 77 pins crowded into each 15 um
channel, so the changes were not kept.

The same count on the frozen RTL's tree database (``build/congest_freeze``)
gives 4,411 (M2 707, M4 2,464, M6 1,202): 2,142 in the payload band, 29 over
the queue and 303 west of the shelf tag banks, against 10,445, 7,048, 2,106
and 813 on the tree database of 5abbdd3. Both databases had the same tree
settings and the same 3% cap on hold buffers, so the difference comes with the
RTL change of c446487; which part of it matters was not isolated. On 5abbdd3 the overflow over
the queue appeared only after the tree and its 1,881 hold buffers. Most hold
buffers serve scan paths between registers of different gated branches, so
the next pass stitches the chains by clock gate first and by position second.
