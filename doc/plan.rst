Outcrop-SCH plan
================

Outcrop-SCH is the micro-op scheduler of one out-of-order core. It takes up to
four micro-ops a cycle from rename, keeps those that rename predicts to be
ready in order on an in-order shelf and the rest in an out-of-order queue,
and issues up to four a cycle to four issue ports. It is one flat block,
``outcrop_sch``, in ASAP7 at 937.5 MHz (1.0667 ns), floorplanned around its
sixteen payload macros. Six copies sit in the application processor, one per
core.

This guide describes how the block works and how it is built. The ports,
formats and every cycle-visible rule are in the companion document
*Outcrop-SCH interface*, which you should read alongside.

Operation
---------

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - stage
     - cycle
     - work
   * - D0
     - t
     - the rename group is captured at the north edge into a two-group queue
   * - D1
     - t+1
     - packet decode, steering, port binding, queue and shelf allocation,
       source readiness; queue entries, shelf window, shelf banks, payload
       macros and scoreboard are written at the end of the cycle
   * - IS1
     - t+2 at the earliest
     - wakeup and select in one cycle, grant registered
   * - IS2
     - +1
     - the granted ROB ID is presented to the port's four payload banks
   * - IP
     - +2
     - bank data is selected into the issue-port register
   * - out
     - +3
     - ``iss_valid`` and ``iss_uop`` are driven from the issue-port register

IS1 and IS2 are the two issue stages of the issue split described in
*Architecting a Workload-agnostic Heterogeneous Multi-core Processor*,
section 3.3.3, with the one-cycle wakeup-select loop inside IS1. Stages pass
a valid bit, a stall and a flush as in its section 3.3.2: a register updates
only on a clock edge, holds under a stall and empties under a flush. D0
stalls behind D1, D1 stalls on a full queue, a full shelf or a pending
in-place destination, and the issue stages never stall, because the issue
ports have no backpressure.

Dispatch and steering
~~~~~~~~~~~~~~~~~~~~~

Rename sends groups of four slots. A slot holds a micro-op or a configuration
packet. Micro-ops predicted in order go to the shelf, the rest to the queue,
unless a packet has disabled the shelf or set the steering override. D1
places the slots of a group in order up to the first one that it cannot
place, keeps the rest and tries again in the next cycle. This keeps an
in-place write that waits for an earlier write to the same register from
blocking the slots ahead of it.

ALU micro-ops alternate between the two ALU ports in program order.
Load/store micro-ops bind to port 2, branch and multiply to port 3. Binding
is fixed at D1, so a port masked off later still issues what is already bound
to it.

Wakeup and select
~~~~~~~~~~~~~~~~~

Six result tags are broadcast each cycle: one per issue port for micro-ops
with a latency of one to three cycles, and two load-hit tags. A one-cycle
micro-op granted in cycle n broadcasts in n+1, and its dependants are
selected in n+1, so dependent single-cycle micro-ops issue back to back. The
tags are compared against the two sources of every queue entry, the sources
of the four shelf heads and the sources of the four D1 slots. The D1 match
wakes a consumer whose producer broadcasts while the consumer is being
written.

Each port keeps result-slot reservations for the next three cycles, so two
micro-ops of different latencies never broadcast on one port in the same
cycle.

For each port the queue offers its oldest ready entry and the shelf the first
head bound to the port that may issue. The queue wins when its candidate is
older than the oldest shelf micro-op.

The shelf
~~~~~~~~~

The shelf is an in-order store of 128 micro-ops. Its tags live in four 32x46
banks (bank = position mod 4), and the first twelve entries are held in a
head window of flip-flops: four that can issue and eight in flight from the
banks, so the refill keeps up with four issues a cycle. A micro-op placed
while the window has room and no older entry is still in the banks goes into
the window directly.

Shelf micro-ops overwrite their destination in place. The old value can still
be read by older micro-ops and by the writer itself (``x5 = x5 + 1``). The
scoreboard therefore keeps two bits per register. Ready says the latest value
is produced, reserved says an in-place write is pending. A D1 reader needs
ready and not reserved, a shelf head reads ready alone, and a shelf writer
clears ready only when it is granted. D1 holds a shelf-bound writer until its
destination is ready and not reserved, so each register has at most one
pending writer and every broadcast tag belongs to exactly one micro-op. A
shelf head with a destination also waits while an older queue entry still
reads or writes that register.

Flush and commit
~~~~~~~~~~~~~~~~

The core recovers at retirement with a full flush. ``flush_valid`` clears the
issue-port valid registers at once and is registered on the west edge. From
that register the block empties every stage at the end of the next cycle and
sets the whole scoreboard ready, because every older micro-op has completed.
Configuration packets are kept through a flush, so the scheduler and rename
never disagree about the configuration. The commit head, which sets program
order for the age comparisons, comes from ``commit_rob_id``. The core sends
with the flush the ID that rename allocates next, so ages stay correct when
rename restarts.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - content
   * - ``sch_dispatch``
     - D0 two-group queue and ``disp_ready``, D1 packet decode, configuration
       and ALU toggle, steering, binding, queue and shelf allocation, source
       readiness capture
   * - ``sch_scoreboard``
     - 128 ready and 128 reserved bits with their update rules
   * - ``sch_queue``
     - ``QUEUE_DEPTH`` entries, the wakeup CAM of six tags against
       2 x ``QUEUE_DEPTH`` sources, the age matrix, the per-port oldest ready
       entry and the shelf hazard check
   * - ``sch_shelf``
     - shelf pointers, four tag banks, the twelve-entry head window and
       in-order issue of up to four heads
   * - ``sch_select``
     - per-port queue or shelf choice, result-slot reservations, the broadcast
       tags and the IS2 registers
   * - ``sch_payload``
     - sixteen payload macros (four banks by ROB ID, one copy per port), the
       write crossbar, the per-port bank select and the issue-port registers
   * - ``sch_ram_32x46``
     - wrapper of ``fakeregfile_32x46`` with its read and write clock gates
   * - ``sch_clock_gate``
     - wrapper of the ASAP7 integrated clock gate
   * - ``sch_reset_sync``
     - two-flop reset synchronizer

The queue depth is the parameter ``QUEUE_DEPTH`` of ``sch_queue``. It moves the
size more than anything else and leaves the peak rate unchanged.

Clocking
--------

There is one clock, ``clk``, at 1.0667 ns in mode ``func`` and 10 ns in mode
``shift``. Every flop is clocked on the rising edge.

Clock gating has two levels. The first level of the tree is one integrated
clock gate per region: the queue, the shelf window with its banks, the issue
pipeline with the payload macros, and the dispatch registers. Gated and free
sinks then sit at the same depth, so the loop's flops gain no insertion delay
from gating. Below them, fine gates per queue entry, shelf window slot, D0
entry and issue-stage register group are enabled by their write enables, and
each macro's read and write clocks are gated by its read and write enables.
The synchronized reset is ORed into every gate enable, so gated flops see
their reset edge. The gates' test enable is ``scan_en``.

With no valid micro-op in the block, only these stay clocked: the scoreboard,
the shelf and queue pointers, the commit head, the configuration and ALU
toggle, ``disp_ready``, and the load-hit, flush and commit input registers. A
load hit or flush that arrives while the block is idle is therefore never
lost.

Reset
-----

``rst_n`` passes a two-flop synchronizer with asynchronous assert and
synchronous release. Every other flop takes the synchronized reset
synchronously, so every other flop can be a plain muxed-D scan flop (no ASAP7
scan flop has an asynchronous reset). ``disp_ready`` and ``iss_valid`` pass one
gate with the synchronized reset after their registers, so they fall as soon
as ``rst_n`` falls and no port accepts a transfer while the logic behind it is
in reset. The synchronizer flops are on no scan chain.
