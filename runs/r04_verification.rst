Testbench, coverage and mutants
===============================

This record is for the RTL with the registered hazard matrix, the head-issue
choice in ``sch_select`` and the group and skid registers of D0, with
``QUEUE_DEPTH`` at 25. On that RTL the earlier case files still passed the
bench and coverage, but the seed 5 draw of mutants caught 23 of 30, under the
bar of 26. The ``hazard`` and ``wrap`` runs were extended until the survivors
that a test can reach were caught. The RTL was not changed.

.. code-block:: text

   signoff run signoff/outcrop_sch.toml --only lock,design,bench,coverage,mutants -j 2

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  coverage     3 of 3 items passed, 163 s
   PASS  bench        15 of 15 items passed, 164 s
   PASS  mutants      2 of 2 items passed, 481 s
   figures: bench_sustained_issue_rate=4 ... bench_shelf_issue_rate=3.933

The whole run took 8 min 7 s on two threads. The twelve runs take 26,859
cycles together (22,241 before), which is 1.5 s of simulation. The longest
are ``hazard`` (6,533 cycles, 2,959 before), ``random`` (3,567), ``full``
(3,528) and ``wrap`` (2,881, 1,837 before).

Coverage
--------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - measure
     - covered
     - bar
   * - lines
     - 363 of 363, 100 %
     - 90 %
   * - branches
     - 116 of 116, 100 %
     - 90 %

Nothing is excluded. The new tests did not change these figures, which were
already 100 % with the earlier case files.

Mutants
-------

"Before" is the earlier case files against this RTL, "after" the ones
generated now. The default draw ran inside the command above, the seed 5 draw
on its own in 423 s.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - draw
     - before
     - after
     - bar
   * - default, all
     - 28 of 30
     - 29 of 30
     - 26 of 30
   * - default, control
     - 19 of 20
     - 19 of 20
     - 14 of 20
   * - ``--seed 5``, all
     - 23 of 30
     - 28 of 30
     - 26 of 30
   * - ``--seed 5``, control
     - 20 of 20
     - 20 of 20
     - 14 of 20

The survivors before were these.

.. code-block:: text

   survivor 12 (all): rtl/sch_queue.sv:138: u_queue.g_entry[6].word_q[9] stuck at 1 in 'first >= head'
   survivor 17 (all): rtl/sch_queue.sv:131: 'user[SOURCE1_LSB +: 7] == dest' stuck at 0 ... g_entry[16].slot_uses
   survivor 19 (all): rtl/sch_queue.sv:326: u_queue.bypass_hazard[54] stuck at 0 ... g_hazard_row[2].written_row
   survivor 23 (all): rtl/sch_queue.sv:326: u_queue.g_hazard_row[9].filled[1] inverted ...
   survivor 28 (all): rtl/sch_queue.sv:326: bit 16 of 'written_row | ...' stuck at 0 ... g_hazard_row[11]
   survivor 29 (all): rtl/sch_queue.sv:163: bit 0 of a constant inverted in 'queue_rank_select[write] & older_user'
   survivor 30 (all): rtl/sch_shelf.sv:146: u_shelf.read_count[2] stuck at 0 in '4'(read_count) + 4'(rank)'
   survivor 27 (all, default draw): rtl/sch_queue.sv:341: u_queue.allocate[19] stuck at 0 in '~allocate' ... g_hazard_row[7]

Most of them sit in the hazard matrix, and the cause was the same in each.
The old hazard tests gave each in-place writer many older readers, so a
missing bit for one entry was hidden by the bits of the others, and no test
reused a queue entry while a writer was still waiting. The ``hazard`` run now
adds a stream of 1,800 writers, each held by exactly one older queue reader.
The readers keep the queue full, so each takes the entry that the oldest one
left, and the stream moves every window slot past every entry through the
direct writes and the bank reads. Episodes with the reader and its writer in
one group test the hazard of an entry allocated in the same cycle, and
episodes in which younger entries take over every queue entry while the
writers wait test that an allocation clears its column. Counted in an
instrumented run of the model, the tests that hold a writer to the cycle after
its one reader reach 1,014 of the 1,200 combinations of window slot,
direct-write rank and entry, and 288 of the 300 combinations of slot and entry
through the bank reads.

A spot check with ``--seed 7`` found one more such gap. The hazard of an
entry against a placed writer was computed for every slot of the group,
and a mutant that took in a slot holding no micro-op survived, because no run
put a register name into an empty slot or a packet. The last ``hazard``
episodes fill every queue entry with readers of one register and place
writers beside empty slots and packets whose unused destination field names
it, in all twelve pairs of slot positions.

Survivor 12 needs a queue entry past the ROB ID wrap, at an age of 120 or
more, that competes with an older shelf head on its port. The
``wrap`` run now moves the commit head to chosen ROB IDs and places young
stores in chosen entries against a shelf store that waits for the same load.
A second set of episodes wakes a queue store and a shelf store one ROB ID
apart in every entry. That also catches ``sch_queue.sv:140``, an age-compare
bit of entry 10, which random traffic in the old ``wrap`` run caught by chance
and which survived once the run's random stream had moved.

The generator checks that the holding load of a wrap or reused-entry episode
has not hit before the episode is in place, and stops with an error otherwise.
This check was seen to fail with the hit delays shortened in a copy of the
generator.

Survivors that remain
---------------------

None of these can be caught at the ports.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - mutant
     - reason
   * - ``sch_payload.sv:72``, port 3 bank 0 read enable without its bank
       match (default draw)
     - Bank 0 of port 3 is read on every grant to port 3. The issue-port
       register takes only the bank named by the ROB ID, and that bank was
       read on the same edge in both designs, so a valid issue word never
       differs. The extra reads show only when the issue-port register loads
       during reset, that is in ``iss_uop[3]`` between a reset and the first
       issue on port 3, which *Outcrop-SCH interface* leaves undefined.
   * - ``sch_select.sv:154``, reset term of the IS2 clock-gate enable of port 3
       inverted (default draw)
     - The IS2 tags of port 3 are then loaded in every cycle outside reset
       and not during reset. They have no reset and are read only with the
       IS2 valid bit, which is loaded from the same grant, so the difference
       again reaches only ``iss_uop[3]`` between a reset and the first issue
       on port 3.
   * - ``sch_queue.sv:163``, ``write_hazard[2][2]`` set from slot 0 (seed 5)
     - The constant that the mutant inverts belongs to the pair of the third
       queue write and the third shelf write of one group. Both exist only in
       a group with three queue-bound and three shelf-bound micro-ops, which
       four slots cannot hold, so the wrong bit is never used.
   * - ``sch_shelf.sv:146``, ``read_count[2]`` stuck at 0 in the direct-write
       slot (seed 5)
     - The bit matters only when four positions are read from the banks and
       a placed micro-op is written directly in the same cycle. That needs
       exactly four unfetched positions and room for five. Room grows by at
       most four issues a cycle, and a cycle with room for five and more than
       four unfetched positions can only follow another such cycle, which
       reset and flush never leave. No run writes directly after four reads,
       and the model counts none.

Mutants 13 (a hazard row clock-gate enable stuck at 1), 18 and 92 were proved
equivalent by the command itself. The seed 5 draw now passes, so its entry
in ``signoff/pending`` no longer applies.

The ``--seed 7`` draw, run as a spot check in 500 s, catches 27 of 30 and 18
of 20 with the case files before the empty-slot episodes, and 28 of 30 and 18
of 20 with the final ones. Its four survivors change only clock gating, so
they cost power but never change a port.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - mutant
     - reason
   * - ``outcrop_sch.sv:143``, shelf region clock gate always enabled
     - Outside reset the shelf flops are then clocked while the shelf is
       empty. Only the shelf's copy of the broadcast tags changes, and it is
       reloaded at the edge that writes the first micro-op, before any head
       is present to read it.
   * - ``sch_ram_32x46.sv:33``, write enable pin of one payload macro stuck at 1
     - The clock gate in front of the macro still uses the real enable, so
       the macro is clocked, and written, only when it should be.
   * - ``sch_shelf.sv:244``, reset term of the clock gate of window slot 2
       stuck off
     - The slot's word has no reset and is not loaded during reset. It
       matters only once the slot is present, and the slot is written before
       it is present.
   * - ``sch_shelf.sv:359``, shelf busy stuck at 1
     - The shelf and issue region clocks then never stop. With nothing in
       flight the flops behind them load the values that they already hold,
       or values that are read only with a valid bit that is clear.

Checks of the bench itself
--------------------------

With the earlier case files, copies edited under ``build/`` were run against
the RTL. A flipped ``iss_uop`` bit, a flipped ``disp_ready``, a flipped
``iss_valid``, a wrong selected ROB ID, a changed input payload bit and a
dropped load hit each ended in ``BENCH FAIL``, and so did a truncated and a
missing case file. The reference model raises an error on a set and a clear
of one scoreboard bit in one cycle. These were not repeated with the new case
files, whose bench is unchanged. Every mutant above that the new tests catch
was seen to end in ``BENCH FAIL`` in the ``hazard`` or ``wrap`` run.

Not run
-------

Gate-level simulation, equivalence and the whole sign-off run were not run
on these case files.

Clock-gate enable check, 2026-12-21
-----------------------------------

The default draw of the mutants check left two control survivors on the
frozen RTL, and the signoff proof ran out of its time on both.

.. code-block:: text

   survivor 106 (control): rtl/sch_shelf.sv:254: 'distance < (drained ? 4'd4 : 4'd8)' stuck at 1 ... u_shelf.g_slot[6].reachable
   survivor 109 (control): rtl/sch_queue.sv:196: u_queue.g_entry[10].reachable stuck at 1

Each opens the fine gate of one window slot or one queue entry while D1 holds
a group, in cycles where the plan's gate table keeps it closed. The word behind
the gate is empty then and is written before it is read, so no port shows
the change, and only the enable itself can catch it.

A reference to the entry 10 enable was first added to the sign-off testbench
in a scratch clone. The design check then failed.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 5 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/outcrop_sch_tb.sv:47 dut.u_queue

The mutants check also runs the testbench on a flattened netlist of the RTL
(``mutants/mutated.v`` in its folder), in which only the clock-gate cells keep
their hierarchical names, so a path into the RTL hierarchy would not resolve
there. The check was therefore written as ``tb/gate_enable_tb.sv``, which
instantiates the unchanged testbench and reads the 103 gate enables by path,
and ``scripts/gate_enable_sim.sh``, which builds it in Verilator and runs the
twelve case files. Its rules are in *Outcrop-SCH plan*, Coverage and mutants.
The whole script took 103 s with four builds.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - run
     - empty cycles
     - of them with a group in D1
     - idle cycles
   * - sustained
     - 12
     - 1
     - 5
   * - idle
     - 839
     - 3
     - 813
   * - backtoback
     - 7
     - 1
     - 0
   * - hazard
     - 558
     - 95
     - 69
   * - wakeup
     - 907
     - 139
     - 98
   * - latency
     - 11
     - 2
     - 3
   * - flush
     - 150
     - 47
     - 9
   * - reset
     - 40
     - 6
     - 7
   * - config
     - 167
     - 27
     - 4
   * - full
     - 299
     - 54
     - 44
   * - wrap
     - 612
     - 34
     - 401
   * - random
     - 460
     - 31
     - 242

The RTL passes every run. Each case in ``tests/cases`` was applied to a copy
of the RTL and failed as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - case
     - runs failed
     - first line
   * - ``gate_slot_reach_bad.sed`` (survivor 106)
     - 12 of 12
     - ``shelf empty, slot gates open: slot[0] slot[1] slot[2] slot[3] slot[6]``
   * - ``gate_entry_reach_bad.sed`` (survivor 109)
     - 12 of 12
     - ``queue empty, entry gates open: entry[0] entry[1] entry[2] entry[3] entry[10]``
   * - ``gate_region_held_bad.sed``
     - 11 of 12
     - ``block idle, open: region[1]`` (``backtoback`` has no idle cycle)

As a spot check that is not kept, the enables of the slot 6 and entry 10
gates were also held at 1, and each copy failed all twelve runs.

The sign-off testbench is unchanged, so the signoff figures stay as they were.
Both runs below were made from the main checkout with two threads.

.. code-block:: text

   signoff run signoff/outcrop_sch.toml --only mutants -j 2 --out build/h9/so_mut
   PASS  mutants      2 of 2 items passed, 263 s
   signoff run signoff/outcrop_sch.toml --only bench,coverage -j 2 --out build/h9/so_bench
   PASS  bench        15 of 15 items passed, 69 s
   PASS  coverage     3 of 3 items passed, 69 s

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - default draw
     - before
     - after
     - bar
   * - all
     - 30 of 30
     - 30 of 30
     - 26 of 30
   * - control
     - 18 of 20
     - 18 of 20
     - 14 of 20

"Before" is the last mutants run of the default draw ahead of this work, in
``build/signoff/outcrop_sch``. In both runs two further control mutants were
proved equivalent and replaced, and 106 and 109 survived. Coverage is 376 of 376 lines and 122 of
122 branches. The design check passes with the new files in the checkout.

Gate-level simulation, other seeds of the mutants check and ``make signoff``
were not run. The gate check runs on the RTL only, and neither CI nor
``make signoff`` runs it yet. It judges the entry and slot gates only while
the queue and the shelf are empty, because *Outcrop-SCH interface* does not
say which queue entry or window slot a micro-op takes, and it does not judge
the reset term of any enable.
