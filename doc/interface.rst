Outcrop-SCH interface
=====================

This is what you see at the ports of ``outcrop_sch``, cycle by cycle. The
reference model and the testbench are written from it, so every rule that
changes a port value is stated here once. The plan gives the reasons and the
physical side.

A cycle is the interval between two rising edges of ``clk``. "At the end of
cycle n" means at the rising edge that closes cycle n. A value written at the
end of cycle n is first seen in cycle n+1.

Ports
-----

Every port is timed against ``clk``. Buses are packed with slot 0 (or port 0)
in the least significant bits, so slot ``i`` of ``disp_uop`` is
``disp_uop[96*i +: 96]``.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 9 62

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - east
     - the only clock, 937.5 MHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - east
     - reset, active low, asynchronous at the port
   * - ``disp_valid``
     - in
     - 4
     - north
     - one bit per slot of the rename group
   * - ``disp_uop``
     - in
     - 384
     - north
     - four 96-bit slots, slot 0 oldest
   * - ``disp_ready``
     - out
     - 1
     - north
     - the scheduler accepts a group in this cycle
   * - ``iss_valid``
     - out
     - 4
     - south
     - a micro-op is issued on the port (0 ALU0, 1 ALU1, 2 load/store,
       3 branch/multiply)
   * - ``iss_uop``
     - out
     - 304
     - south
     - four 76-bit issue words
   * - ``lhit_valid``
     - in
     - 2
     - south
     - load-hit tag valid, one per load pipe
   * - ``lhit_tag``
     - in
     - 14
     - south
     - two 7-bit register tags
   * - ``flush_valid``
     - in
     - 1
     - west
     - full flush
   * - ``commit_valid``
     - in
     - 1
     - west
     - ``commit_rob_id`` is valid
   * - ``commit_rob_id``
     - in
     - 7
     - west
     - ROB ID of the oldest micro-op in flight, or, when none is, the ID that
       rename allocates next
   * - ``scan_en``
     - in
     - 1
     - east
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - east
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - east
     - scan chain outputs, 0 in the RTL before the chains are stitched

Rename bus formats
------------------

Each slot carries either a micro-op (bit 0 clear) or a configuration packet
(bit 0 set). Every bus bit is read in at least one of the two formats.

.. list-table:: Micro-op (bit 0 = 0)
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - meaning
   * - 0
     - marker
     - 0
   * - 1
     - prediction
     - rename predicts the micro-op ready in order; it goes to the shelf
   * - 3:2
     - class
     - 0 ALU, 1 load/store, 2 branch, 3 multiply
   * - 5:4
     - latency
     - 0 none, else the cycles from grant to the destination's broadcast (1 to 3)
   * - 12:6
     - ROB ID
     - consecutive over the valid micro-ops of a group, in slot order
   * - 19:13
     - destination
     - register tag
   * - 20
     - destination valid
     -
   * - 27:21
     - source 1
     - register tag
   * - 28
     - source 1 valid
     -
   * - 35:29
     - source 2
     - register tag
   * - 36
     - source 2 valid
     -
   * - 82:37
     - payload
     - 46 bits, stored in the payload macros and returned on the issue port
   * - 95:83
     - unused
     - not read in a micro-op

.. list-table:: Configuration packet (bit 0 = 1)
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - meaning
   * - 0
     - marker
     - 1
   * - 1
     - shelf enable
     - 1: predicted micro-ops go to the shelf; 0: every micro-op goes to the
       queue
   * - 2
     - steering override
     - 1: every micro-op goes to the shelf while the shelf is enabled
   * - 4:3
     - ALU port mask
     - bit 3 enables port 0, bit 4 enables port 1
   * - 82:5
     - unused
     - not read in a packet
   * - 95:83
     - reserved
     - must be zero; a packet with any of these bits set is ignored

A packet whose ALU port mask is 00 is ignored as a whole. An ignored packet is
still consumed in its slot order. The configuration after reset is shelf
enabled, no override, mask 11.

A valid micro-op with a valid destination and latency 0 is a load. Its
destination becomes ready only by a load-hit tag. Latency 0 with no valid
destination (a store, say) broadcasts nothing.

Issue word
----------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - 45:0
     - payload
   * - 52:46
     - ROB ID
   * - 59:53
     - destination
   * - 66:60
     - source 1
   * - 73:67
     - source 2
   * - 75:74
     - class

Tags are passed as rename sent them, whether or not their valid bit was set.

``iss_uop`` of port p is loaded at every edge at which the issue stage IP of
port p holds a micro-op, including one that a flush drops, and keeps its
value otherwise. Its value is undefined from reset until its first load after
reset ends.

Architectural state
-------------------

Only the registers below influence the ports beyond the micro-ops in flight.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 44

   * - register
     - width
     - reset value
     - meaning
   * - shelf enable
     - 1
     - 1
     - configuration
   * - steering override
     - 1
     - 0
     - configuration
   * - ALU port mask
     - 2
     - 11
     - configuration
   * - ALU toggle
     - 1
     - 0 (port 0 next)
     - ALU port for the next ALU micro-op when both ports are enabled
   * - commit head
     - 7
     - 0
     - reference point of program order
   * - ready
     - 128
     - all 1
     - scoreboard: the register's latest value is produced
   * - reserved
     - 128
     - all 0
     - scoreboard: an in-place write to the register is pending

The configuration, toggle and head are not changed by a flush.

Program order
-------------

The age of ROB ID x is ``(x - head) mod 128``, where head is the commit head
register. Micro-op a is older than b when its age is smaller. The core keeps
at most 128 micro-ops in flight, so ages are unique. Rename may send an ID
again from the cycle in which ``commit_valid`` names a younger micro-op as the
oldest. IDs may skip between groups.

``commit_valid`` high in cycle c writes ``commit_rob_id`` into the commit head
at the end of c. The core must drive ``commit_valid`` in every cycle in which
the oldest micro-op in flight changes. When nothing is in flight,
``commit_rob_id`` is the ID that rename allocates next. After reset the first
ID is 0, unless ``commit_valid`` writes it into the head in or before the cycle
of the first transfer. With a flush the core drives ``commit_valid`` in the
same cycle, with the ID of the first micro-op that rename sends after the
flush.

Reset
-----

``rst_n`` passes a two-flop synchronizer. It asserts asynchronously and
releases on the second rising edge after ``rst_n`` rises. While the
synchronized reset is asserted:

- ``disp_ready`` and ``iss_valid`` are low, from the moment ``rst_n`` falls;
- every register that this document names takes its reset value at each edge;
- the D0 and D1 stages, the queue, the shelf, the issue stages and the tag
  delay lines are emptied, and the result-slot reservations cleared.

If ``rst_n`` rises during cycle r, the synchronized reset is asserted up to the
edge that closes cycle r+1 and the flops reset at that edge too. Cycle r+2 is
the first cycle after reset, and ``disp_ready`` is high in it. A group
transferred in cycle r+2 is accepted. A group on the bus in a cycle in which
``disp_ready`` is low is not transferred. Load-hit tags, flush and commit in a
cycle up to r+1 are ignored. The execution cluster sends no load-hit tag from
cycle r+2 on for a micro-op that was in flight when ``rst_n`` fell.

Dispatch
--------

A group is transferred in cycle t when ``disp_ready`` is high and at least one
``disp_valid`` bit is set. Slots whose ``disp_valid`` bit is clear are empty.

D0 is a queue of two groups. A transferred group is written at the end of t.
``disp_ready`` in cycle t+1 is high when D0 holds at most one group after that
edge, so a group sent in the last cycle in which ``disp_ready`` is high always
has room. ``disp_ready`` is high after reset.

D1 works on the oldest group in D0 (the D1 group), and places its remaining
slots in slot order up to the first slot that it cannot place. Placed slots
leave the group. When every remaining slot of the D1 group is placed, the
group leaves D0 at the end of that cycle, and the next group is the D1 group
in the following cycle. At most one group is worked on per cycle, and a group
transferred in cycle t is worked on from t+1.

A slot is placed as follows.

- Empty or dropped slot: placed, with no effect.
- Configuration packet: placed. Unless ignored, it replaces the configuration
  for every later slot, in this group and after it.
- Micro-op: steered with the configuration in effect at its slot. It goes to
  the shelf when the shelf is enabled and either its prediction bit or the
  steering override is set, and to the queue otherwise.
- Queue-bound micro-op: placed when the queue has more free entries than the
  queue-bound micro-ops placed before it in this cycle.
- Shelf-bound micro-op: placed when the shelf has more free entries than the
  shelf-bound micro-ops placed before it in this cycle, and its destination is
  invalid or is ready and not reserved and is not the valid destination of a
  micro-op placed before it in this cycle.

Free entries are counted at the start of the cycle, so an entry freed by an
issue in the same cycle is not used. The queue has ``QUEUE_DEPTH`` entries
(25, sized from the cell count; 24 to 40 are accepted) and the shelf 128.

Port binding happens at placement. Load/store micro-ops bind to port 2,
branch and multiply to port 3. An ALU micro-op binds to port 0 when only port
0 is enabled, to port 1 when only port 1 is, and otherwise to the port that
the ALU toggle names. The toggle inverts after every placed ALU micro-op,
whatever the mask.

A queue-bound micro-op's sources are captured with a ready bit each. Source s
is ready when it is invalid, or when it is not the valid destination of a
micro-op placed before it in this cycle and either the register is ready and
not reserved, or it equals one of this cycle's six broadcast tags.

At the end of the cycle the queue entries, the shelf, the payload macros and
the scoreboard are written, so a placed micro-op can issue from the next
cycle.

Broadcast tags
--------------

Six tags are broadcast in each cycle.

- Port tags (ports 0 to 3): a micro-op granted in cycle n with latency L in
  1 to 3 and a valid destination broadcasts its destination on its port in
  cycle n+L.
- Load-hit tags: ``lhit_valid[i]`` and ``lhit_tag[7*i +: 7]`` in cycle m are
  broadcast in cycle m+1. The execution cluster sends one load-hit tag for
  each granted load, naming its destination, and no other tag. A load in
  flight at a flush or reset sends none after it (sections Flush and Reset).

Each port has result-slot reservations. A micro-op with latency L in 1 to 3
may be granted in cycle n only when no micro-op granted earlier on its port
broadcasts, or would broadcast were its destination valid, in cycle n+L. Two
port tags therefore never fall due on one port in one cycle.

A micro-op waits in cycle n when only its result slot keeps it back. A queue
entry waits when both its ready bits are set at the start of n and its slot
is taken. Head 0 waits when it was head 0 in cycle n-1 too, was then present
with its sources ready and no hazard (see Shelf) but not granted, and its slot
is taken in n. A waiting micro-op holds back younger micro-ops of its port
from the slots that it needs next:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - waiting micro-op
     - younger micro-ops of its port not granted in cycle n
   * - latency 1
     - latency 2, and latency 3 when slot n+2 is taken as well
   * - latency 2
     - latency 3

From the first cycle in which its hold is in force, a waiting micro-op with
latency 1 is granted within two cycles, and one with latency 2 within one,
unless an older micro-op of its port is granted instead.

Scoreboard
----------

At the end of each cycle, for each register r:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - event in the cycle
     - ready
     - reserved
   * - queue-bound micro-op with destination r placed
     - cleared
     -
   * - shelf-bound micro-op with destination r placed
     -
     - set
   * - shelf micro-op with destination r granted
     - cleared
     -
   * - r broadcast on any of the six tags
     - set
     - cleared

A clear wins over a set of the same bit in the same cycle. A flush (below)
and reset set every ready bit and clear every reserved bit, and win over
everything else.

Queue
-----

A queue entry holds one micro-op from its placement to the end of the cycle in
which it is granted. Its source ready bits are set at the end of any cycle in
which the source equals a broadcast tag.

In cycle n an entry requests its port when both sources are ready (ready bit
set, or equal to one of this cycle's broadcast tags) and its result slot is
free. The oldest requesting entry bound to a port is its queue candidate,
unless a waiting micro-op of the port holds back its latency: an older queue
entry, or head 0 when the entry is younger than head 0. The port then has no
queue candidate in that cycle. Among queue entries, older means placed
earlier, which is program order.

Shelf
-----

The shelf is a first-in first-out store of up to 128 micro-ops in placement
order. Its first four micro-ops are the heads 0 to 3. A head can only issue
once it is present in the head window, which is filled as follows.

Positions are counted from 0 after reset and flush. H is the position of head
0, T the next position to be placed, and F the next position to be brought
into the window, all at the start of cycle c. The window holds, or is
fetching, positions H to F-1, and F - H is at most 12.

- Up to r = min(4, 12 - (F - H), T - F) positions F to F+r-1 are read from the
  shelf banks in cycle c and are present from cycle c+2.
- If F + r = T, the first min(s, 12 - (F - H) - r) of the s shelf-bound
  micro-ops placed in cycle c are written to the window directly and are
  present from cycle c+1. Otherwise none is.
- F then advances over the positions read and written.

Head k may issue in cycle n when all of these hold:

- heads 0 to k-1 issue in cycle n;
- head k is present;
- each valid source is ready by its ready bit alone, or equals one of this
  cycle's broadcast tags, and is not the valid destination of heads 0 to k-1;
- if its destination is valid, no valid queue entry older than head k has it
  as a valid source or as a valid destination;
- none of heads 0 to k-1 is bound to its port;
- its result slot is free;
- no waiting queue entry of its port that is older than the micro-op that
  was head 0 in cycle n-1 holds back its latency;
- its port goes to the shelf (below).

Select
------

Each port issues at most one micro-op per cycle. The port goes to the queue
when some requesting queue entry bound to it is older than head 0; it then
issues its queue candidate, if it has one. Otherwise, if a head bound to the
port may issue, the port issues that head, and else it issues its queue
candidate, if any. The chosen micro-op is granted in cycle n. It leaves the
queue or the shelf at the end of n.

A micro-op granted in cycle n on port p is driven on ``iss_valid[p]`` and
``iss_uop[p]`` in cycle n+3. Select to issue-port register takes exactly three
cycles for every payload bank and port.

Flush
-----

``flush_valid`` high in cycle f has these effects:

- ``iss_valid`` is low from cycle f+1 until micro-ops placed after the flush
  issue. Micro-ops granted in cycles f-2 to f+1 are never driven as valid.
- In cycle f+1 no slot of D1 is placed.
- At the end of cycle f+1 the queue, the shelf, the issue stages, the tag
  delay lines and the result-slot reservations are emptied. Every micro-op in
  D0, including a group transferred in f+1, is dropped. Configuration packets
  in D0 are kept and are placed in order later, so every accepted packet takes
  effect.
- At the end of cycle f+1 every register is set ready and not reserved.

The first micro-op kept is one transferred in cycle f+2. Rename must send the
correct path from f+2 on. The execution cluster sends no load-hit tag in cycle
f+1 or later for a micro-op that was in flight at the flush.

Flushes may come in consecutive cycles. Each has these effects, so the first
micro-op kept is transferred two cycles after the last flush.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - requests
     - outcome
   * - scoreboard set and clear of one register in one cycle
     - the clear wins; under the rules above this does not arise with a correct
       rename, and the testbench reports it
   * - flush and any scoreboard write
     - the flush wins
   * - payload write and read of one ROB ID
     - cannot meet: a micro-op is written at the end of its D1 cycle and first
       read two edges later, and a ROB ID is reused only after it commits
   * - shelf bank write and read of one row
     - cannot meet: reads are of positions below T and writes of positions at or
       above T, and at most 128 positions are live
   * - two tags on one port in one cycle
     - prevented by the result-slot reservation
   * - a waiting micro-op and a younger one of its port after one result slot
     - the waiting one, by the holding rule of the broadcast tags section
   * - queue and shelf on one port
     - the older by the rule of the select section
   * - two shelf heads on one port
     - only the earlier can issue that cycle
   * - configuration packet in mid-group
     - takes effect from the next slot
   * - flush with a group on the bus in f or f+1
     - its micro-ops are dropped, its packets kept
   * - reset with a group on the bus
     - ``disp_ready`` is already low, so no transfer takes place
