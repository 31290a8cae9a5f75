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
cycle. A micro-op that is ready but finds its slot taken waits, and holds
back younger micro-ops of its port from the slots that it needs next, so it
is granted within a few cycles even beside a stream of multiplies. The hold
is formed from registers (the ready bits, the reservations, the shelf's head
0, and each queue entry's age against the last cycle's head 0). In the queue
it joins each entry's valid bit and result-slot terms, and in the shelf the
result-slot lookup by port and latency, so the tag compares and the requests
of the loop below meet no gate of it. The hold's own term is not shallow: in
the queue it reduces the older ready entries of a port by latency, the
reservations join that reduction last, and the result joins each candidate
before the grant.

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

The queue depth is the parameter ``QUEUE_DEPTH`` of ``sch_queue`` and
``outcrop_sch``. It moves the size more than anything else and leaves the
peak rate unchanged. The block was planned at 32 and about 50,000 logic
cells. Synthesis gave 58,330 logic cells at 32, 53,495 at 28, 50,319 at 25
and 48,899 at 24, so the depth is 25, the setting nearest the planned size
within the accepted 24 to 40.

Clocking
--------

There is one clock, ``clk``, at 1.0667 ns in mode ``func`` and 10 ns in mode
``shift``. Every flop is clocked on the rising edge.

Clock gating has two levels. The first level of the tree is one integrated
clock gate per region: the queue, the shelf window with its banks, and the
issue pipeline with the payload macros. Gated and free sinks then sit at the
same depth, so the loop's flops gain no insertion delay from gating. Below the
region gates, fine gates serve register groups that are written in few
cycles, and each macro's read and write clocks are gated by its read and write
enables. The D0 group and skid registers have their own gates at the first
level. The gates' test enable is ``scan_en``.

A gate's clock pin sits ahead of the registers below it in the tree, by about
400 ps for a region gate and 150 to 250 ps for a fine gate, and its enable
loses that much of the period. On the first clock tree the registers' clock
arrived at 557 to 658 ps and the region gates' at about 200 ps, and enables
launched by registers missed their gates by up to 230 ps, still 136 ps after
repair. Each region gate is therefore enabled straight from a flop of its own
on the free clock, which the flow places beside the gate. The flop is set for
the next cycle while its region is busy or D0 holds or takes a group, which
covers every cycle in which the region's registers can change. The other gates
in front of flops take registers through a few gates, and none waits for the
D1 placement or the wakeup-select loop. A macro's gate drives the macro's
clock pin alone, so it sits little ahead of the macro. The read gate takes the
macro's exact read enable, which comes from the IS2 registers. The write gate
opens whenever the group holds a micro-op for the bank and port (payload) or
for the rank (shelf tags), and the macro's own write enable takes the exact
write, which waits for the placement. After the first clock tree the exact
write enables missed the write gates by up to 143 ps (run record *First pass
past placement*, Clock tree of the frozen RTL), while the macro's enable pin
is timed against the gated clock, which arrives about 250 ps later.

The D0 gates cannot be enabled a cycle ahead, because a group arrives without
notice. They take the rename bus's valid bits directly, and at the first level
the input keeps most of its budget.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - gate
     - level
     - enable
   * - ``u_queue_gate``
     - region
     - its flop, set after a cycle in which the queue held an entry or D0 held
       or took a group
   * - ``u_shelf_gate``
     - region
     - its flop, set after a cycle in which the shelf held a micro-op or D0
       held or took a group
   * - ``u_issue_gate``
     - region
     - its flop, set after a cycle in which the queue, the shelf, the issue
       stages or the issue-port registers were busy, or D0 held or took a group
   * - ``u_group_gate``
     - first
     - a group is transferred or waits in the skid register
   * - ``u_skid_gate``
     - first
     - a group is transferred
   * - ``u_entry_gate``, one per queue entry
     - fine
     - D1 holds a group, the entry is free, and it is one of entries 0 to 3 or
       one of the four entries below it is valid
   * - ``u_age_gate``
     - fine
     - D1 holds a group
   * - ``u_row_gate``, one per hazard row
     - fine
     - a bank read lands in the row's window slot, or D1 holds a group
   * - ``u_slot_gate``, one per window slot
     - fine
     - a bank read lands in the slot, or D1 holds a group and the slot is empty
       and one of the four slots from the fetch slot on (eight while the banks
       hold micro-ops that the window lacks)
   * - ``u_ip_gate``, ``u_port_gate``, one per port
     - fine
     - IS2 valid, IP valid
   * - macro read gates
     - fine
     - the macro's read enable
   * - macro write gates
     - fine
     - a micro-op of the group in D1 goes to the macro's bank and port
       (payload) or rank (shelf tags), placed or not

Where the exact write enable comes from the placement or the loop, the gate
opens on the wider condition above, and the registers behind it either hold
their value or are not read at that time. Hold multiplexers keep the IS2 tag
registers, which have no gate of their own and load on the grant under the
issue region clock, and the D0 group register, which loads on the placement
under its gate. The age matrix and the hazard rows change only on an
allocation or a window write. A free queue entry and an empty window slot are
loaded without a write, and so is the skid register when its group goes
straight on to the group register, since nothing reads them then.

The flow places each macro's gates beside the macro's clock pins before global
placement, and moves every other gate to the centre of its sinks after it
(``flow/clock_gates.tcl``). A gate whose sinks spread wider than 60 um is
split by location first: the sinks are cut across the longer side of their
box where the two pieces' squared distances to their means are least, again
until every piece is 60 um wide or less, and each further piece gets a copy of
the gate (``<gate>_p<N>``) on the same clock, enable and test enable, so the
netlist computes the same clocks. Each queue entry's 37 registers lie in two or
three groups up to 76 um apart, some beside the wakeup comparators and some
beside the age matrix, and its one gate sat between them, so that the roots of
the 25 entry clocks crossed the wakeup-select loop on the tree's double-spaced
wires. On run c1's placement the split cut 42 gates (the queue entries, the
shelf slots, the queue, shelf and issue region gates and both D0 gates) and
added 51 copies (run record *Clock gates split by location, branch balancing and a clean route*).

The tree builder delays the free flops' branch to the latest gated branches
and leaves the others early: on run d1's tree the free flops' clock arrived at
578 ps on average at the slow corner and the age matrix's at 515 ps, so every
path from a free register into an early branch lost up to 63 ps. The tree
stage therefore balances the register gates' branches before repair
(``flow/clock_balance.tcl``). Each gate, root level first, gets as many
``BUFx4`` in front of its clock pin (at most four, 27.9 ps each) as its least
early branch needs to come within half a buffer of the free flops' mean, and
each branch that is still early then gets them at its own root. No branch is
made later than the free flops by more than half a buffer. The macros' gates
are left as they are. The same stage stitches the scan chains again by the
tree's leaf clusters before hold repair, since a scan hop between two leaves
sees their unshared insertion and needs about one hold cell.

The fine gates sit below the region gates, so the deepest branch (macro tree,
a queue gate copy, its tree, the age gate, its tree) sets the delay that every
other branch, the free flops' included, is padded to, and launch and capture
share none of that padding. ``flow/clock_flatten.tcl`` can move each gate that
takes its clock from another gate's gated clock up to that gate's own clock,
with the AND of both enables on its enable pin, which gives the same gated
clock at every rising edge. On run rel5's placement it took the free flops'
clock from 518 to 368 ps and global route from -51.7 to -35.9 ps (run w2,
run record *Release run rel5, the reset faults, and clock gates moved up to
the clock*). The fine gates are then clocked while the block is idle. The
flow leaves it off (``CLOCK_GATE_FLATTEN``) until a whole run has taken it
to sign-off.

Reset sets the three region flops, so every region is clocked from the second
edge of the synchronized reset, which lasts at least two edges, and in the
first cycle after it. The synchronized reset is ORed into the enable of every
other gate in front of flops, so gated flops see their reset edge.

With no valid micro-op in the block, the region gates and the D0 gates are
closed, and only these stay clocked: the scoreboard, the shelf pointers, the
D0 occupancy and slot valid bits, the commit head, the configuration and ALU
toggle, ``disp_ready``, the three region flops, and the load-hit, flush and
commit input registers. A load hit or flush that arrives while the block is
idle is therefore never lost. Of the 3,941 flops of the synthesized netlist,
3,598 (91.3%) sit behind a gate, against the required 90%.

Clock budgets
~~~~~~~~~~~~~

The tree's budgets come from the wakeup-select loop (Timing, The loop). Of
the 868 ps that the loop keeps after uncertainty, derate, clock to output and
setup, its chain takes 806 ps, so skew between the loop's flops can take the
62 ps left, rounded down to 60 ps. A path from one clock branch to another
sees the offset between the branches' mean arrivals and at most the spread of
each, and those three share the 60 ps equally. The port registers keep the
sign-off rule for ASAP7, 5% of the period about the mean of all flops.

.. list-table::
   :header-rows: 1
   :widths: 66 16 18

   * - figure
     - budget
     - from
   * - spread of the queue's, the select logic's and the shelf head window's
       flops, each group and all three together
     - 60 ps
     - loop margin
   * - spread of one branch (the flops and macro clock pins of one clock
       gate, or the flops with no gate on their clock path)
     - 20 ps
     - a third of 60 ps
   * - mean arrival of a gated branch less that of the ungated branch
     - within 20 ps
     - a third of 60 ps
   * - arrival of a port register less the mean of all flops
     - within 53.3 ps
     - sign-off rule

Arrivals are taken midway between the early and the late arrival, because the
loop budget counts the 5% derate apart. The same budgets hold at the fast
corner, where the tree is faster and the slow corner binds. ``make clock-skew``
measures them on the routed database with extracted parasitics, one session a
corner, and fails on a miss, on an empty group, on a clock gate with no clock
pin below it and on a clock net without parasitics. A clock gate that drives
only lower clock gates, such as the upper piece of a split gate, has no
branch of its own: it is listed, and its delay is judged in its lower gates'
branches. ``tests/cases/clock_skew_idle_gate.tcl`` adds a clock gate with no
pin connected to a copy of the database and runs the check on it, which must
fail on that gate; on run rel9's final database it did. The clock-pin slew limit (60 ps at typical) is judged by the
sign-off command.

Reset
-----

``rst_n`` passes a two-flop synchronizer with asynchronous assert and
synchronous release. Every other flop takes the synchronized reset
synchronously, so every other flop can be a plain muxed-D scan flop (no ASAP7
scan flop has an asynchronous reset). ``disp_ready`` and ``iss_valid`` pass one
gate with the synchronized reset after their registers, so they fall as soon
as ``rst_n`` falls and no port accepts a transfer while the logic behind it is
in reset. The synchronizer flops are on no scan chain.

Timing
------

Modes and corners
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - mode
     - period
     - setting
   * - ``func``
     - 1066.7 ps
     - ``scan_en`` held at 0 by case analysis
   * - ``shift``
     - 10 ns
     - ``scan_en`` free, timed from its port with a 5 ns budget

The shift constraints set no case analysis on ``scan_en``. With the gates'
``SE`` pin at a constant 1, OpenSTA disables the gate's rising clock arc, so
no flop or macro behind a clock gate would be timed in that mode. Left free,
``scan_en`` is timed to the ``SE`` pin of every scan flop and clock gate, and
the clock reaches every register and macro through the gates. The timer then
checks each scan flop on both its ``D`` and ``SI`` inputs at the 10 ns period,
which adds no path that ``func`` does not already time at its shorter period.

Setup is checked at the slow corner (SS, 0.63 V, 100 C) and hold at the slow
and fast corners, with 5% on-chip variation on cells and nets, early and late.
The macros have a typical view only, so their cell delays carry 10%. The
clock uncertainty is 32 ps for setup and 8 ps for hold in both modes. Every
port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF.

Port budgets
~~~~~~~~~~~~

The budgets count from the mean clock arrival at the block's registers. In
``func`` they are the requirements' figures. The scan ports come from the
chip's test controller across the execution cluster and get the cluster's
figures. In ``shift`` each interface keeps the share of the period that it has
in ``func``, rounded to a whole nanosecond: 430 ps of 1066.7 ps is 40%, so 4 ns
of 10 ns, and 530 ps is 50%, so 5 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - ports
     - dir
     - ``func`` max
     - ``shift`` max
     - min
     - edge
   * - ``disp_valid``, ``disp_uop``
     - in
     - 430 ps
     - 4 ns
     - 0
     - north
   * - ``disp_ready``
     - out
     - 430 ps
     - 4 ns
     - 0
     - north
   * - ``lhit_valid``, ``lhit_tag``, ``flush_valid``, ``commit_valid``,
       ``commit_rob_id``
     - in
     - 530 ps
     - 5 ns
     - 0
     - south, west
   * - ``iss_valid``, ``iss_uop``
     - out
     - 430 ps
     - 4 ns
     - 0
     - south
   * - ``scan_en``, ``scan_in``
     - in
     - 530 ps
     - 5 ns
     - 0
     - east
   * - ``scan_out``
     - out
     - 430 ps
     - 4 ns
     - 0
     - east

Every input is registered near its edge before any logic, with two
exceptions. ``flush_valid`` also clears the issue-port valid registers
directly, which leaves it about 500 ps after its 530 ps budget and the
setup time, across the block from the west pins to the south channels. The
``disp_valid`` bits also enable the D0 clock gates, so that the rename bus
clocks nothing while no group is sent. Every output comes from a register,
through at most the reset gate.

Exceptions
~~~~~~~~~~

``rst_n`` is asynchronous at the port. Its paths to the synchronizer and to
the reset gates on ``disp_ready`` and ``iss_valid`` are bounded by a maximum
delay of one functional period, measured without clock latency, and have no
hold check, since the synchronizer protects the release. There is no other
false or multicycle path.

The loop
~~~~~~~~

The wakeup-select loop sets the period. It starts at the registered port
tags, fans them out to 50 queue, 8 shelf-head and 8 D1 source slots,
compares, forms the requests with the result-slot mask, selects the oldest
requester by the age matrix, arbitrates between queue and shelf, muxes the
granted destination and registers it as the next tag. The estimate below is
for LVT at the slow corner and was made at the planned depth of 32. The same
chain in SLVT gains about 150 ps, so the loop is where the SLVT share goes.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - part
     - ps
   * - period
     - 1067
   * - setup uncertainty
     - -32
   * - 5% derate on the data path and the non-common clock path
     - -65
   * - clock to Q and setup of a scan flop
     - -102
   * - left for the loop
     - 868
   * - tag fan-out to 80 source slots at a depth of 32
     - 105
   * - compare and ready
     - 161
   * - request, result-slot mask and age-matrix select of 32
     - 260
   * - shelf arbitration
     - 50
   * - granted destination mux of 32
     - 130
   * - wires across the queue
     - 100
   * - sum
     - 806

Select to issue port
~~~~~~~~~~~~~~~~~~~~

A grant in cycle n is registered in IS2 at the end of n. In n+1 the
registered ROB ID crosses about 60 um to the port's four banks and must meet
the macro's 50 ps setup, which uses well under half a cycle. In n+2 the
bank's data leaves the macro 218 ps after the edge (240 ps with the 10%
derate of a typical-only view), passes a four-way select and about 20 um to
the issue-port register, again under half a cycle. The port register is
loaded at the end of n+2 and drives the port in n+3, three cycles after
select for every bank. The requirements allow four. The fourth is kept in
reserve for the farthest bank, and no further stage can be added, because
the core's load-to-use timing fixes the latency.

Physical design
---------------

The flow is OpenROAD-flow-scripts with the project's hooks in ``flow/``. The
settings are in ``flow/config.mk``, and ``make final`` runs every stage to GDS.

Outline
~~~~~~~

``flow/floorplan.tcl`` swaps every flop for its scan twin, sums the standard
cell and macro areas, and sizes a 1.6:1 core at 48% utilization on the
0.054 x 0.27 um site grid. A 2.16 um margin surrounds the core. For the RTL of
commit 5abbdd3 the stage prints:

.. code-block:: text

   standard cells, synthesized              6932.0 um2
   standard cells, with scan                7218.9 um2
   macros                                   2042.9 um2
   core at 48% utilization                  19295.5 um2
   on the 0.054 x 0.27 um site grid         175.716 x 109.890 um, 47.97% utilization
   die with a 2.16 um margin                180.036 x 114.210 um

Macros
~~~~~~

``flow/macro_place.tcl`` finds the macros by instance name. The sixteen
payload macros fill the south band, flush with the south core edge. Each issue
port has a group of two columns of two macros, banks 0 and 1 mirrored (MY) and
banks 2 and 3 plain (R0), so that their pins on the M4 west edge of the
unmirrored macro face a 15 um channel. The channel holds the bank select, the
issue-port register and the macros' hold buffers, and is wide enough for tap
cells. The groups of ports 0 to 3 abut back to back from west to east, centred
on the core. The four shelf tag banks form two facing pairs flush with the
north edge in the east half, with a 20 um channel inside each pair (15 um left
the detailed router's densest markers at the channel's south mouth, run
record *Detailed route of run s1, router hotspots, and runs n1 and n2*) and a
6.2 um channel at the east edge. Each macro gets a keep-out of 0.27 um at its sides
and 1.08 um above and below.

Pins
~~~~

``flow/pins.tcl`` places the pins by interface, from the macro positions. The
rename bus is on the north edge, west of the shelf tag banks. Each issue port
is on the south edge under its own payload group, and the load-hit tags are on
the south edge where the groups of ports 1 and 2 meet. Flush and commit are on
the west edge, and clock, reset and scan on the east edge.

Power grid
~~~~~~~~~~

``flow/pdn.tcl`` builds one grid for the core and one for each macro group.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - layer
     - width, um
     - pitch, um
     - role
   * - M1, M2
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - 0.12
     - 5.4 (2.16 over the macros)
     - straps across the macros' M4 supply pins
   * - M6
     - 0.288
     - 5.4
     - the one horizontal signal layer over the macros
   * - M7
     - 0.544
     - 10.8 (3.04 over the macros)
     - joins M6 to M8, which both run horizontally
   * - M8, M9
     - 1.96
     - 6 for each rail, 1.04 between the rails
     - top straps, power only

The sixteen payload macros draw 24 mW in the south band, so their M5 straps
come at 2.16 um. The first full pass had M5 at 1.08 um and M6 at 2.7 um over
the payload macros, and the write buses, which cross the macro columns on M6,
overflowed global route there (run record *Routing pass*). The M6-to-M7 vias
are spaced at 0.078 um and the M8-to-M9 vias at 0.114 um, since the default
via arrays break the layout rules' cut spacing.

M8 and M9 carry the whole current of the block from the bumps to M7. The
sign-off check reads them at 0.401 ohm a square, and the macros' power at
their Liberty figure plus the 1.5 mW each of the limits: 82.1 mW in all on
run vC, about 117 mA a rail. Run vC had straps of 1.6 um at 20 um, a mesh of
0.401 x 20 / 1.6 = 5 ohm a square for each rail, and a single feed point a
bump; its drop reached 25.9% on VSS. The spreading resistance of such a mesh
from a point of strap width to a bump's share of the die (about 28 um in
radius) is about 5 / 2 pi x ln(28 / 0.8) = 2.8 ohm, and a bump feeds about
20 mA, so the top straps alone lost some 50 mV of the 21 mV that 3% allows.
The straps are now 1.96 um wide, just under the rules' 2 um maximum, at 6 um
for each rail with 1.04 um between the rails (the rules ask 1 um beside a wire
of 1 um or more): 0.401 x 6 / 1.96 = 1.2 ohm a square. M7 comes every 10.8 um,
so that no M6 strap carries current further than 5.4 um; M7 signal routing
used 8% of the layer in run vC.

The chip feeds the block through flip-chip bumps above it. The plan assumes
bumps 50 um apart for each rail, with the VSS bumps offset by half a pitch
in both directions from the VDD bumps, and the block's origin on a VDD bump
row and column offset by 25 um: eight VDD and six VSS bumps on this outline.
Each bump sits on a 20 um square pad, which joins every M9 strap of its rail
that lies wholly under it, two or three straps. The feed points of a bump are
therefore squares of strap width along each of those straps, ten to a strap
over the pad's height: 220 points for VDD and 180 for VSS. With the pad's
radius of about 10 um in place of a strap's 0.8 um, the same estimate gives
1.2 / 2 pi x ln(28 / 10) = 0.2 ohm, about 4 mV a bump. ``scripts/power_sources.tcl``
computes the points from a database with the grid (the floorplan's, whose
straps the final database keeps), and they are the ``[power]`` sources of the
sign-off configuration.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

Before global placement, ``flow/clock_gates.tcl`` puts each macro's read and
write gate beside the macro's clock pins (below, Clock tree) and locks them.
Global placement runs at a density of 0.60 without padding, timing-driven,
and its setup repair (ideal clocks) sizes, buffers and swaps the
wakeup-select loop's paths to SLVT. After it every other clock gate moves to
the centre of its sinks, and detailed placement, with one site of padding on
each side of every cell, legalizes the whole. Padding in global placement as
well (run ms) spread the loop: -116.9 ps placed and -659.9 ps at global route,
against +0.1 ps placed for run q1 without it (run records *Full route and
make signoff* and *Clock gates, placement and global route on the frozen
RTL*). With no padding at all (run vC) abutting cells left the router too few
ways into their pins.

Global route is resistance-aware and leaves the detailed router room on the
lower layers: adjustments of 0.35, 0.30 and 0.25 on M2, M3 and M4 and 0.15 on
M5 to M7. On run q1's tree that used 53%, 44% and 47% of M2 to M4 and moved
the critical nets up to M6 and M7 (57% and 20% used), with no overflow; the
worst setup slack at global route went from -219.7 ps with the same
adjustments and no resistance awareness to -106.0 ps. After global route the
flow repairs slew and capacitance, then setup (at most 80 moves) and hold,
with the global route's parasitics. Those estimates take the capacitance of
M4, M6 and M7 from the extraction of run rc1's detailed route
(``flow/layer_rc.tcl``), 16 to 30% above the platform's values, because the
loop's critical nets run mostly on M6 and M7 and with the platform's values
the routed database read about 50 ps worse than global route (run record
*Clock latency and the derate*, Global route against the detailed route).

After detailed routing, ``make eco`` works on the routed database with
extracted parasitics at both corners, before fill cells. It first swaps
threshold voltages alone (``flow/eco.tcl``), which needs no new wire: round
after round, every LVT cell on the three worst paths of each failing endpoint
at SS, flops included, takes its SLVT twin, and a swap that leaves a hold path
under 5 ps at either corner is taken back. ``repair_timing``'s own swap
sequence, used until commit 9855511, left most LVT cells on the failing paths
and never swaps a flop; on run x2's final database the rounds took setup from
-34.7 to -9.6 ps with 1,163 swaps (run record *Threshold-voltage rounds in the
ECO*). A repair round then buffers and sizes for slew, setup and hold, keeping each
cell's threshold voltage, legalizes only the new and resized cells and routes
their nets again (``flow/eco_repair.tcl``, ``flow/eco_route.tcl``). Sizing
that chose any threshold voltage turned 36 SLVT cells into LVT and cost 54 ps
(run x1); with the threshold voltage kept the round mended every slew pin at
each corner for 4.5 ps of worst setup (run x2, run record *Clock latency and
the derate*). The swap rounds then run once more on the ECO route's own
parasitics.

Clock tree
~~~~~~~~~~

The clock gates are placed by query. Each macro's read and write clocks come
from its own gate, which drives the 25 fF clock pin alone; an ``ICGx1`` placed
anywhere (run ms: 13.6 to 105.4 um away) gave up to 623 ps of slew at the pin
and a macro clock about 200 ps late, the cause of run ms's hold misses at the
payload write data. The flow makes each macro gate an ``ICGx4`` and puts it in
the row of the macro's clock pin, on the pin's side, at the first site clear of
the keep-out and the taps; all 40 land 0.4 to 1.7 um from their pins. Every
other gate moves to the centre of the registers or gates that it clocks,
deepest first, so that a region gate sees its fine gates where they end up;
on run q1 the 63 gates moved 42 um on average.

TritonCTS builds the tree from SLVT buffers of x4 to x12 drive, with clock
wires estimated on M5. The buffers were LVT until run g1: the sign-off's 5%
early and late derates charge each path a tenth of the latency that its
launch and capture do not share, and the branches share only the clock
port, so a shorter tree is worth more than the SLVT share it costs (run
record *Clock latency and the derate*). It treats each clock gate as a sink of the tree above
it, builds a tree below each gate, and balances the latency to the registers
across the gate levels with delay buffers on the shallower branches. On run
q1's placement the registers' clock arrived at 502 to 571 ps (late, SS), the
free registers at 543.8 ps on average behind eight balancing buffers, the
gated groups within about 60 ps of them, the IP registers at 505 ps, and the
macros' clock pins with their registers (run record *Clock gates, placement
and global route on the frozen RTL*). Smaller or larger sink clusters and
stronger buffers were tried and gave more skew.

What the tree still costs is its depth. The tree builder splits the clock at
the port into a tree for the gates and macros and a chain of delay buffers in
front of the free registers, so a free launch and a gated capture share
nothing below the port, and the 5% early and late derates act on about 500 ps
of insertion on each side, about 50 ps of the loop's period. After the tree
the flow therefore moves the head of the free registers' chain behind the
root buffer of the gates' tree and removes as many chain buffers as that
buffer and its wire replace (``CLOCK_SHARED_ROOT``). On run rc1's placement
that gave the worst path 31 ps of clock reconvergence pessimism back and took
setup after the tree's repair from -33.6 to -22.6 ps (run record *Clock
latency and the derate*, The shared root in the flow). A shallower tree, with
the region gates as the true first level next to the clock port, would cut
the rest; the budgets that it has to meet are under Clock budgets.

After the tree the flow reads the SDC again with ``::clock_tree_built`` set,
so the port budgets count from the built tree's mean arrival
(``flow/post_cts.tcl``). It then leaves ``scan_en`` free, so that hold repair
also covers the scan paths that shift mode uses, buffers it, repairs setup (at
most 80 moves: on q1's tree a move took about 11 s, and 110 moves gained 8 ps)
and hold at the slow and fast corners with a 15 ps hold margin. Hold repair
stops at 3% of the instances in buffers. It may use the delay cells
``HB1xp67`` to ``HB4xp67``, which the platform bars with every other cell of
fractional drive: on run n1's placement, the tree's hold repair met hold with
1,582 ``HB4xp67`` cells (run n2), where with ``BUFx2`` alone it reached its cap
at 1,918 buffers with -35.2 ps left (run n1). Most of them sit on the rename
bus into the D0 skid and group registers, which capture the ports directly
(run record *Detailed route of run s1, router hotspots, and runs n1 and n2*).

Scan
~~~~

``flow/scan_replace.tcl`` swaps each ``DFFHQNx*`` for the ``SDFHx*`` of the
same drive and Vt before the power grid is built. The two synchronizer flops
keep their asynchronous clear and stay off the chains.
``flow/scan_stitch.tcl`` runs after global placement. It cuts the placed
block into eight horizontal bands of equal flop count, one a chain, and runs
each chain from its ``scan_in`` west along the lower half of its band and back
east along the upper half to its ``scan_out``. Inside a band, the flops of each
clock branch (the gate or cell that drives their clock pins) are cut into
pieces of at most 40 um along x, and a gap of 20 um starts a new piece. Each
piece goes to the half of the band that holds its mean height. The pieces are
taken in the direction of the sweep, each time the cheapest to reach of those
that start within 20 um of the piece furthest behind, and the flops inside a
piece follow by nearest neighbour. The path is then shortened with its ends
fixed, by reversing stretches and by moving runs of one to three flops, within
100 flops along the chain (2-opt and or-opt). A hop costs its length, 40 um
more where the clock branch changes, and three times any length beyond 40 um.

Flops of different gated branches are clocked up to 75 ps apart at the fast
corner, so each change of branch is a scan path that may need hold buffers.
Ordering by branch cut the failing hold endpoints after the tree from 2,661 to
1,636 (run record *Routing pass*), which is why a change of branch is priced
and not left free. ``SDFHx*`` has only the inverted output, so a chain inverts
once per flop, and the chain's output buffer sets its parity.

``flow/scan_pins.tcl`` runs just before pin placement, on the placement without
pins. It cuts the same bands and puts chain i's ``scan_in`` within 1.5 um of
the middle height of the lower half of band i and its ``scan_out`` within
1.5 um of the upper half's. The stitch takes the ports in order of height, so
chain i is band i, counted from the south. The band edges moved by up to 8.5 um
between that placement and the final one in run h6. That lengthens only the
hops between the ports and the ends of the chains, which go through the
chains' input and output buffers.

``make scan-hops`` (``scripts/scan_hops.tcl``) follows each chain from
``scan_in`` to ``scan_out`` and measures the Manhattan hop from each driver to
the next scan input, through any buffers on the way. Its budget of 125 um is
the M2 hop at which an ``SDFHx1`` output reaches the 320 ps slew limit at SS,
from the kit's Liberty and the platform's wire estimates. With the earlier
stitch, which ran each branch's flops across the band in one sweep and left
the scan ports where the pin placer put them, run ms's final database had
every chain intact with 492 or 493 flops, and the hops added up to
36.4 mm (9.25 um on average). Of these, 313 were longer than 20 um, 149 longer
than 50 um and 31 over the budget, the longest 181.6 um. Chains 2 and 3, in
the queue's bands, held 17.6 mm of it and 100 of the hops over 50 um, because
the flops behind one queue entry's gate spread across the band and the
stitching visits each gate's flops in one sweep. The sign-off record of run ms
has 105 scan inputs over the slew limit at SS, and 72 of them follow a hop of
50 um or more. Of the 54 unbuffered hops of 75 to 125 um, 50 fail, because
their routes ran a median 1.8 times the hop. Treat the budget as an upper
bound and keep hops well under 50 um.

On the placed databases, the stitch above (run h6) against the earlier one
(run s1, the same floorplan and flow otherwise) gives:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - placed database
     - s1
     - h6
   * - hops, total
     - 31.0 mm
     - 13.3 mm
   * - hops over 20 um
     - 266
     - 51
   * - hops over 50 um
     - 143
     - 0
   * - longest hop
     - 152.3 um
     - 48.8 um
   * - clock branch changes
     - 159
     - 265

The run record *Scan stitching by location and scan pins by chain* has the
figures by chain, the timing and the wire length.

Verification
------------

The reference model, ``model/sch_model.py``, is written from *Outcrop-SCH
interface* and is cycle-accurate at the ports. ``model/gen_cases.py`` runs it
in a closed loop with a model of rename, the ROB and the execution cluster
and writes one case file per run into ``tests/cases``. Each line of a case
file holds one cycle's inputs and the expected outputs. The testbench
replays the inputs, compares every output in every cycle in which it is
defined, and checks that every micro-op that the model selects reaches its
issue port exactly three cycles later.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - content
   * - ``sustained``
     - the sustained run below, also the power workload
   * - ``idle``
     - traffic, then 600 idle cycles with a load hit and a flush arriving
   * - ``backtoback``
     - dependent one-cycle micro-ops queue to queue, queue to shelf, shelf to
       queue and shelf to shelf, on every bank and port
   * - ``hazard``
     - in-place writers reading their own destination, older shelf and queue
       readers, two in-place writes of one register in one group, a stream
       of in-place writers each held by one older queue reader, queue entries
       reused while a writer still waits, and writers beside empty slots
   * - ``wakeup``
     - consumers in D1 during a port tag, a delayed tag and a load-hit tag,
       producer and consumer in one group
   * - ``latency``
     - mixed latencies on ports 0, 1 and 3, then a branch-and-link behind a
       stream of multiplies, queued and as shelf head 0, granted at most three
       cycles after the last older multiply, and a one-cycle ALU micro-op
       behind two-cycle ones on port 0, granted at most two cycles after the
       last older one; then a one-cycle queue micro-op in each queue entry in
       turn, on ports 0, 1 and 3, holding back three-cycle shelf heads
   * - ``flush``
     - flushes with every stage occupied, groups on the bus in f and f+1,
       packets at the flush, rename restarting after it
   * - ``reset``
     - seven resets after power-up: falling mid-cycle with a group held on
       the bus, with the queue waiting or full, in mid-traffic on every port,
       and with the block idle; a transfer, a commit and a flush in the first
       cycle after reset (Reset tests below)
   * - ``config``
     - packets in every slot, mask changes with bound entries waiting, mask
       00 and reserved-bit packets, shelf disabled, override
   * - ``full``
     - queue-full backpressure and shelf-only throughput from the banks
   * - ``wrap``
     - ROB ID wrap with 128 micro-ops in flight, every payload row rewritten,
       young queue entries past the wrap against the shelf head, and queue
       entries one ROB ID older or younger than the shelf head, on every port
   * - ``random``
     - constrained-random traffic with dependencies, packets and flushes

Sustained issue rate
~~~~~~~~~~~~~~~~~~~~

The sustained run sends independent micro-ops. Each group holds two ALU
micro-ops, one load/store and one branch or multiply, in random slot order,
with the prediction bit set on a random half. Branches are conditional and
write no register, so they broadcast nothing. Before the RTL existed, the
reference model gave 4.000 micro-ops a cycle over 2,680 cycles, and the
testbench measures the same on the RTL. The requirement is 3.6.

The rate depends on port 3. With branch-and-link micro-ops (latency 1) in
place of the conditional branches, next to three-cycle multiplies there, a
link that finds its slot taken by a multiply waits and holds the next
multiply back for a cycle, and the model gives 3.605 over 2,970 cycles
(``python3 model/gen_cases.py --linked-rate``).

Hazard matrix and age tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hazard matrix has one row per window slot and one column per queue
entry, and a row is written through one of four direct-write ranks or one of
four bank reads. A test of one cell needs an in-place writer whose only
blocker is one older reader in that entry, so that a missed bit lets the
writer issue a cycle early. The ``hazard`` run therefore sends a stream in
which each writer has its own reader. The readers are stores on port 2. One
is issued and one placed in each cycle, so the queue stays full and each
reader takes the entry that the oldest one left. Readers then cycle through
all 25 entries while the writers cycle through the 12 window slots, and since
25 and 12 have no common factor every slot meets every entry. Passes with
three and four writers a group and a one-position shift between passes move
the writers over the direct-write ranks. A pass with the readers only six ahead fills the
window from the banks instead. Further episodes place readers and writers in
one group, to test the hazard of a new entry, and let younger entries take
over every queue entry while the writers wait, to test that an allocation
clears its column. In the last episodes every queue entry reads one register,
and writers are placed beside empty slots and packets whose unused
destination field names that register, so a slot that holds no micro-op must
not hold a writer.

The age comparisons are tested in the ``wrap`` run. Young queue entries past
the ROB ID wrap compete with an older shelf head on port 2, with the commit
head chosen so that the upper ROB ID bits of the young entries decide the
comparison. Queue and shelf stores one ROB ID apart are woken by the same
load hit in every queue entry, with the queue store older in one half and
younger in the other.

Reset tests
~~~~~~~~~~~

There is one reset, ``rst_n``, so no other reset is ever asserted beside it.
The ``reset`` run asserts it seven times after the power-up reset, which holds
``rst_n`` low in cycles 0 to 2. In the tables, a reset alone is one with every
input quiet, and r is the cycle in which ``rst_n`` rises, so r+2 is the first
cycle after reset. The cycles are those of ``tests/cases/reset.vec``, whose
header lists the cycles in which ``rst_n`` falls. The case generator stops
with an error if a reset does not meet its condition.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 8 62

   * - reset
     - ``rst_n`` low
     - r
     - r+2
     - state when ``rst_n`` falls
   * - 1
     - 53 to 55
     - 56
     - 58
     - queue entries waiting, a group on the bus with ``disp_ready`` high
   * - 2
     - 116
     - 117
     - 119
     - as reset 1
   * - 3
     - 177 to 181
     - 182
     - 184
     - as reset 1
   * - 4
     - 251 and 252
     - 253
     - 255
     - queue full
   * - 5
     - 339 and 340
     - 341
     - 343
     - mid-traffic on every port: ``iss_valid`` high, a group on the bus,
       and load hits, flush and commit driven from the fall to r+1
   * - 6
     - 402 and 403
     - 404
     - 406
     - block idle, every input quiet through the reset
   * - 7
     - 465 to 467
     - 468
     - 470
     - as reset 6

The testbench applies the inputs a quarter cycle after the rising edge and
compares the outputs half a cycle later. In every cycle it compares
``disp_ready`` and ``iss_valid`` with the model, and ``iss_uop`` wherever the
model defines it. A ``rst_n`` that falls in a cycle must therefore have pulled
``disp_ready`` and ``iss_valid`` low by the time they are compared in that
cycle. The table gives, for each port, what the run drives there and what
must follow.

.. list-table::
   :header-rows: 1
   :widths: 10 22 36 32

   * - port
     - reset alone
     - mid-traffic
     - first cycle after reset
   * - rename
     - Resets 6 and 7, bus empty. ``disp_ready`` is high before the fall
       and must be low from the fall cycle (402, 465) up to r+1.
     - Resets 1, 2, 3 and 5. The group on the bus when ``rst_n`` falls stays
       there up to r+1 (53 to 57, 116 to 118, 177 to 183, 339 to 342), as
       rename holds a group that was not taken. ``disp_ready`` must be low
       throughout. Rename sends the group again from r+2, so a group taken
       during reset is a second copy in D0, which shows in ``disp_ready``
       and at the issue ports.
     - Every reset, the power-up reset included (5, 58, 119, 184, 255, 343,
       406, 470). ``disp_ready`` must be high in r+2, and the group
       transferred then must issue as in the model.
   * - issue
     - Resets 6 and 7, ``iss_valid`` low throughout.
     - Reset 5 falls while ``iss_valid`` is high (338). It must be low from
       339, and the micro-ops in flight are dropped.
     - An output, with no access of its own. ``iss_valid`` is low in r+2.
   * - load hits
     - Resets 6 and 7, no hit.
     - Reset 5 drives both pipes with tags 5 and 6 in 339 to 342. Reset
       sets every register ready, so a hit taken during reset shows at no
       port. The run checks only that no port changes.
     - None. A load-hit tag in r+2 would have to belong to a load granted
       after ``rst_n`` fell, and no micro-op is granted before r+2, so the
       interface allows no access here and the run drives none.
   * - flush
     - Resets 6 and 7, no flush.
     - Reset 5 drives ``flush_valid`` in 339 to 342. The group transferred
       in 343 must issue (port 2 from 348), so a flush taken during reset
       fails the run.
     - Reset 7 flushes in 470, with a commit of ROB ID 0. The group
       transferred in 470 must be dropped, so nothing may issue in 475, and
       the group sent again in 472 must issue from 477.
   * - commit
     - Resets 6 and 7, no commit.
     - Reset 5 drives ``commit_valid`` in 339 to 342 with ROB ID 2, that of a
       shelf store in the group transferred in 343. One load hit wakes it and
       the queue store with ROB ID 1. The queue store must win port 2 (select
       369, issue 372), which it does only while the commit head is 0.
     - Reset 6 commits ROB ID 120 in 406, where rename restarts. The queue
       store with ROB ID 127 must win port 2 against the shelf store with ROB
       ID 0 (select 437, issue 440).

The run fails on each of these copies of the RTL. Six of them are patches in
``tests/cases/``, which sign-off's faults check plants one at a time and
which must each turn the bench's reset run from pass to fail:

- flush, commit and load hits taken while the synchronized reset is asserted
  (``reset_inputs_bad.patch``);
- flush, commit and load hits ignored in r+2 because their input register
  leaves reset one cycle late (``reset_inputs_late_bad.patch``);
- D0 on ``rst_n`` instead of the synchronized reset
  (``reset_bus_held_bad.patch``), which takes the held group in r or r+1
  while ``disp_ready`` is low;
- D0 held in reset one cycle longer, which loses the group of r+2
  (``reset_bus_late_bad.patch``);
- ``disp_ready`` or ``iss_valid`` without its reset gate
  (``reset_disp_ready_bad.patch``, ``reset_iss_valid_bad.patch``).

Each patch changes flush, commit and load hits together; no copy with flush
alone or commit alone is kept. The two copies that change D0's
reset and the one without the ``disp_ready`` gate fail every run of the
bench, not only the reset run.

Each of them fails by a mismatch at a port. The copy that ignores a flush in
r+2 stops first on the scoreboard's assertion, and without the assertion it
fails by a mismatch in 475. The D0 copy on ``rst_n`` passed the run while the
bus was left empty after the fall cycle. Copies that take load hits during
reset, or ignore them in r+2, pass, as the table says.

*Outcrop-SCH interface* names the commit head among the registers that reset
sets, but of load hits and flush it says only that reset empties the stages
and the tag delay lines. The reference model takes neither while the
synchronized reset is asserted, and the run follows the model.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The runs together reach every line and every branch of the RTL, so no
coverage exclusion is needed. Mutants that no test can catch are listed with
their reasons in the verification run record. They are changes that show only
in ``iss_uop`` between a reset and the first issue on the port, where its
value is undefined, and logic that no sequence of inputs reaches, such as a
direct write in a cycle with four bank reads.

The macro model (``model/fakeregfile_32x46.sv``) stops with an assertion on a
read of a row that was never written, from the fifth cycle of a run on: each
macro's read gate takes the exact read enable, so a macro is read only where a
micro-op was written. That catches a payload read enable widened to every
grant of its port (the mutant that survived on run ms), which no port shows.
Two control mutants survive the signoff mutants check, and the sign-off
testbench cannot catch them. One lets window slot 6 count as reachable from
every fetch slot, the other lets queue entry 10 count as reachable while
entries 6 to 9 are free. Each only opens a fine clock gate in front of a word
that is not read while it is empty, so no port shows it, and the signoff proof
of equivalence ran out of its time on both. The sign-off testbench may not
reach inside the design (signoff's design check counts every such place), and
the mutants check runs it on a flattened copy of the RTL, so it cannot watch a
gate enable.

The gate enables are therefore checked apart from sign-off, against the gate
table in Clocking. ``scripts/gate_enable_sim.sh`` builds
``tb/gate_enable_tb.sv`` in Verilator. It instantiates the testbench, reads
the enables of all 103 gates by hierarchical path and replays the twelve case
files. From the ports and the model's selects it finds the cycles in which the
queue and the shelf hold no micro-op, which is the case when every micro-op
transferred up to two cycles earlier has been granted since the last reset or
flush. The synchronized reset opens every gate, so no cycle is judged before
the first cycle after reset. These are the rules.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - cycle
     - gates
   * - queue and shelf empty
     - every entry gate from entry 4 up closed, and the slot gates either all
       closed or open on exactly four consecutive slots
   * - queue and shelf empty, no flush in this or the three cycles before
     - the age gate, entry gates 0 to 3, every hazard row gate and the slot
       gates open exactly when a group was transferred in the cycle before,
       since D1 then holds that group and no other
   * - idle: queue and shelf empty in this and the cycle before, no transfer
       for four cycles, no grant for six, no flush for five, and at least the
       second cycle after reset
     - every gate closed

Every run must judge at least one empty cycle with a group in D1, and the
``idle`` run at least one idle cycle. The script passes only when the RTL
passes every run and each case in ``tests/cases/gate_*_bad.sed`` fails at
least one with a wrong gate enable. Two cases make the two surviving mutants
in a copy of the RTL, and a third sets the enable flop of the shelf region gate
in every cycle, which only the idle rule catches. The check does not raise the
signoff mutant counts, and it is not yet part of CI or ``make signoff``.
