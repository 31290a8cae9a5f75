Testbench, coverage and mutants
===============================

``signoff run signoff/outcrop_sch.toml --only design,bench,coverage,mutants``
was run with ``QUEUE_DEPTH`` at 24 and again at 25. All four checks pass at
both depths. The figures below are from the run at 24.

.. code-block:: text

   PASS  design       14 of 14 items passed, 29 s
   PASS  bench        15 of 15 items passed, 57 s
   PASS  coverage     3 of 3 items passed, 58 s
   PASS  mutants      2 of 2 items passed, 275 s
   figures: bench_sustained_issue_rate=4 ... bench_shelf_issue_rate=3.933

The twelve runs take 22,221 cycles together, about one second of simulation
after a 25 s build. The longest are ``random`` (3,567 cycles) and ``full``
(3,533).

Checks of the bench itself
--------------------------

Copies of the case files were edited under ``build/``, never the committed
ones, and run against the RTL. A flipped ``iss_uop`` bit, a flipped
``disp_ready``, a flipped ``iss_valid``, a wrong selected ROB ID, a changed
input payload bit and a dropped load hit each ended in ``BENCH FAIL``, and so
did a truncated and a missing case file. The reference model raises an
error on a set and a clear of one scoreboard bit in one cycle, shown with a
crafted case.

Mutant survivors
----------------

With the default draw these survive. They are weaknesses of the tests:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - why no run catches it
   * - ``sch_payload.sv:70`` bank match stuck at 1 in a read enable
     - the mutant reads every bank of port 3; the extra reads reach no output
       in any run
   * - ``sch_queue.sv:130`` bypass hazard terms stuck at 0 or inverted
     - no run places a shelf micro-op straight into the window while an
       older queue entry reads or writes its destination
   * - ``sch_select.sv:154`` reset term of an IS2 clock-gate enable
     - no run shows a difference at the ports; the cause was not analysed

With ``--seed 5`` the benches catch 24 of 30 mutants, under the bar of 26.
The survivors there are one age-matrix cell, hazard rows 2, 9 and 11 of the
window fill and bypass paths, a queue clock-gate enable, one slot's
micro-op decode in ``sch_dispatch`` and ``read_count[2]`` in the bypass slot
index. The last cannot be caught, because a bypass in a cycle with four bank
reads cannot happen under the fill rule. The others need directed cases on
the window bypass with older queue readers. This stands in signoff/pending.

Not run
-------

Gate-level simulation, equivalence and the whole sign-off run were not run
on this commit.
