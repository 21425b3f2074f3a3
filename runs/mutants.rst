Mutants and coverage on the final bench
=======================================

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
