Mutants and coverage on the bench
=================================

``signoff run signoff/lap.toml --only lock,design,bench,coverage,mutants -j 6`` (the checks that
CI runs) on commit 0920661, with the RTL of the launch bar and the context redirect (f656726).
Its bench holds the four cases of review R21 to R24, folded into ``flush_filter``, ``recovery``,
``banks`` and ``stride_loops``, and the cases aimed at the new logic's survivors: the context
load's chain pass and a strided load run through all 16 speculative entries, with redirects in
every lane, re-seeds with later instances counted, younger recoveries, and neighbouring ROB IDs
of tracker row 33 launched in pairs. It took 57 minutes beside the third whole run.

.. list-table::
   :header-rows: 1

   * - check
     - run 3 bench (3f60063)
     - this run (0920661)
     - bar
   * - mutants, general draw
     - 25 of 30
     - 26 of 30 (86.7%)
     - 85%
   * - mutants, control logic
     - 9 of 20
     - 17 of 20 (85%)
     - 70%
   * - coverage, lines and branches
     - pass
     - pass (two branches of the re-seed rule left, below)
     - 90%

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1460 s
   PASS  coverage     3 of 3 items passed, 1585 s
   PASS  mutants      2 of 2 items passed, 3412 s

Survivors: 9 (inverted clock into launch-queue entry 1's gate), 12 (a merged request's ROB bit
in training queue entry 3), 22 (the flush window constant 8 read as 10), 24 (context bank 3
taking every training read) in the general draw; 94 (tracker checkpoint row 46's write select),
100 (speculative entry 7's anchor ROB on a stride change) and 106 (entry 5's context flag seen
as set in the conflict branch) in control logic. Numbers 9, 12 and 22 were judged unreachable
before (below). Number 100 changes the anchor ROB only of a live entry, whose anchor is never
used until it leaves live, and every way out of live sets the anchor again. Number 106 was
applied by hand as entry 5's flag taken as set and was caught in that form, so the drawn change
must differ; it and 24 are not understood yet. No equivalence proof was run for any survivor.

Uncovered: the two branches of the exact re-seed in which a lane of the key is at SR in the
same cycle as a dropped anchor (``lap_stride.sv`` lines 807 and 808).

Earlier run
-----------

``signoff run signoff/lap.toml --only lock,design,bench,coverage,mutants -j 10`` (the checks that
CI runs) on commit 7ff64f3, whose bench has the cases added after the second whole run: tracker
rows and kills, lane and entry recoveries, context forwarding, exact queue drops, the repeated
short walk of review R20 and the context-forwarding probe. It took 17 minutes on a loaded
machine.

.. list-table::
   :header-rows: 1

   * - check
     - run 2 (c9b81b4)
     - this run (7ff64f3)
     - bar
   * - mutants, general draw
     - 17 of 30
     - 26 of 30 (86.7%)
     - 85%
   * - mutants, control logic
     - 12 of 20
     - 15 of 20 (75%)
     - 70%
   * - coverage, lines and branches
     - pass
     - pass (100% of 1,123 lines and 305 branches)
     - 90%
   * - bench
     - 16 of 16
     - 16 of 16
     -

.. code-block:: text

   PASS  bench        16 of 16 items passed, 634 s
   PASS  coverage     3 of 3 items passed, 710 s
   PASS  mutants      2 of 2 items passed, 995 s
           note: survivor 9 (all): rtl/lap_clock_gate.sv:9: u_tracker.g_bank[0].g_slot[0].u_gate.clk inverted at pin CLK of u_launch_queue.g_entry[1].u_gate.u_cell
           note: survivor 12 (all): rtl/lap_train.sv:382: bit 3 of the value after 'if (rob_older(q_rob[entry], group_rob[source])) begin' inverted, in the logic of u_train.g_entry[3].rob_next

Control survivors: #90, #94, #95, #101 and #109 (speculative-table AGU match, tracker checkpoint
row writes, speculative entry checkpoint and allocation). Survivors of the general draw: #9 (an inverted clock into one queue entry's clock gate), #22 (the held
checkpoint's window of 8 cycles read as 10, which the next cycle's kill reloads anyway) and #25
(one context bank taking every training read as its own, which only moves a read that nothing
uses) are believed unreachable by any input, but no proof was run. #12 (a ROB bit of training
queue entry 3 after a merge) needs a prediction from the stride table right after a merge in
that one entry, which no run reaches yet. The coverage figure is from the bench author's run on
the bench before the last two cases; this run passed the bar again.
