Placed timing of the trial netlist
==================================

The flow was run through global placement with scan flops, clock gates,
ideal clocks, 5% OCV and 32 ps of setup uncertainty, and timed at the slow
corner by ``flow/report_timing.tcl`` (``3_timing.log`` and ``3_timing.rpt``).
The target of this run is a worst slack no worse than about -53 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - run
     - depth
     - WNS, ps
     - TNS, ps
   * - place-1 (working tree)
     - 32
     - -264.0
     - -266,660
   * - ci-trial (working tree)
     - 32
     - -313.4
     - -158,557

Every one of the worst endpoints is a register of the wakeup-select loop:
the port tag delay registers and IS2 tag registers in ``u_select`` and the
queue's valid bits. The worst path of the ci-trial run, shortened:

.. code-block:: text

   u_select.wakeup_tag[25]/QN (SDFHx4)             69.2
   place32275/Y (BUFx3), fan-out 8                  151.4
   place32272/Y (BUFx10), fan-out 27                197.6
   _075270_/Y (XNOR2x2)  tag compare               369.8
   ... 17 levels of AND, OR, AOI and OA cells ...
   _085709_/Y (OA21x2)                             1301.0
   u_select.g_port[3].tags_q[1]/D                  1310.0   required 996.6
                                                   slack -313.4

The tag fan-out alone costs 300 ps: two placement buffers and a 172 ps
wire to one compare across the queue. After the compare, 21 gate levels
form the ready bits, the request with the result-slot mask, the age
select, the queue/shelf arbitration and the next port tag.

In the CI run of commit d0a6c61 (depth 25), the place stage repairs setup
after global placement (``flow/global_place.tcl``). Its report reads:

.. code-block:: text

   Timed with 3936 scan flops and 108 clock gates, ideal clocks
   Worst setup slack at the slow corner: -0.1 ps
   tns max -0.1

Global placement alone left about -65 ps on the same RTL. The run's target
of about -53 ps is met at placement. Clock tree, routing and
extracted timing are not run, and the loop has no margin left for them.

Steps in the RTL to win margin for the tree and routing, each to be judged at placement:

- register a copy of the broadcast tags for each half of the queue, so that
  no tag net crosses the whole queue;
- take the result-slot mask and the "older than head 0" term out of the
  request, since both come from registers;
- split the age select per port into two halves with a final two-way
  choice;
- compute the next port tag from the one-hot grants with an AND-OR, in
  parallel with the queue/shelf choice.
