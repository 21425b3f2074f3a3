Mutants and coverage on the bench
=================================

Revision 6
----------

Revision 6's draw has 30 mutants from all of the RTL and 20 from control logic. With the bench of
commit 42e9dcd (the twelfth whole run) 26 and 16 were caught, with survivors 9,
13, 19 and 25 and control 90, 92, 102 and 105. Commit 01d4794 adds ``redirect_checks`` and
``pair_merges``, which catch 13, 19, 90, 92 and 105; ``signoff run signoff/lap_rev6.toml --only
bench,coverage,mutants`` on a clean checkout of commit 243f01a gave 28 of 30 (93.3%) and 19 of
20 (95%). The survivors are 9 and 25, the clock-gate and held-timer changes explained below,
and 102, the stride-change condition of entry 7's anchor ROB ID stuck at 1, which is the change
of survivor 100 below at revision 6's line. ``runs/signoff-run12.rst`` gives the traces and the
argument for 102, which is not a proof.

Revision 4
----------

Revision 4's bench (``eco/rev4/tb.patch``) adds a test for each mended fault. The first run of
the mutant check on the mended RTL, with a bench that had none of those tests yet, left survivor
106 in control logic (``spec_ctx[5]`` stuck at 1 in the conflict's next state). It was caught as
soon as the tests were merged, though only in the entries where ``result_order``'s loops happen
to land, so ``dense_reseed`` now runs a dense loop in each of the 16 entries through a kill and
a stride change, and catches a stuck flag in any entry (shown on copies with each entry forced).

The development run of the layout of commit 421b7f6 drew another control mutant numbered 106,
the strided bit of entry 13 stuck at 1, and it survived: the bench then had no pointer chase
that met a kill, and ``chase_kill``, added next, runs in one entry. ``chase_entries`` runs a
dense pointer chase in each of the 16 entries through one kill and requires no flush after it.
On 16 copies with the bit of one entry forced to 1 it failed in each, and ``chase_kill`` alone
failed only in entry 0. With it, ``signoff run signoff/lap_rev4.toml --only mutants`` gave 28 of
30 and 19 of 20, with survivors 9, 23 and 100.

Survivor 23 is the change that earlier runs numbered 22 (a constant bit of the tracker's
``held_timer``). For survivor 100 (the stride-change condition stuck at 1 in entry 7's
``anchor_rob_next``), the stored anchor ROB is read only by the anchor match, which needs the
entry to be not live with a valid anchor, and every way into that state (allocation, stride
change, conflict, the re-anchor after a dropped exact re-seed, a new anchor while none is valid)
writes the register with the same value in both designs, while a kill or an anchor drop clears
the valid bit. A copy of the mutant with a shadow of the original register, run through all 12
bench runs, differed from it on up to about 14,500 cycles of a run and in no cycle of an anchor
match. This is an argument and a simulation, not a proof; the check's own proof stays undecided.

The sixth whole sign-off run
----------------------------

The whole run of release 1.1 on 97e0c52 (``signoff-run6.rst``), with the macro clock gates and
the bench of release 1.0, passed with 28 of 30 (93.3%) in the general draw and 19 of 20 (95%) in
control logic. The survivors are again 9, 22 and 100, the same changes as below. The clock net
of survivor 9 takes another name because the macro gates now sit on it first. The bench is
locked for this release, so no better test was added.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1466 s
           note: survivor 9 (all): rtl/lap_clock_gate.sv:9: u_context.g_bank[0].u_bank.u_gate.clk inverted at pin CLK of u_launch_queue.g_entry[1].u_gate.u_cell
           note: survivor 22 (all): rtl/lap_tracker.sv:576: bit 1 of a constant inverted in 'end else if (|candidate) begin', in the logic of u_tracker.held_timer
           note: survivor 100 (control): rtl/lap_stride.sv:799: '... leader_stride != spec_stride[entry]' stuck at 1 as the condition, in the logic of u_stride.g_spec_entry[7].anchor_rob_next

The fifth whole sign-off run
----------------------------

The whole sign-off run on 1494331 (``signoff-run5.rst``), whose bench has the ``stride_loops``
part described below, passed the mutant check with 28 of 30 (93.3%) in the general draw and 19
of 20 (95%) in control logic. Its draw is that of b886371, and survivor 12 of that run is now
caught. The survivors are 9, 22 and 100, the same changes as in the runs below, believed to
change no output and not proved: each proof ended without an answer.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1610 s
           survivor 9 (all): rtl/lap_clock_gate.sv:9: u_tracker.g_bank[0].g_slot[0].u_gate.clk inverted at pin CLK of u_launch_queue.g_entry[1].u_gate.u_cell
           survivor 22 (all): rtl/lap_tracker.sv:575: bit 1 of a constant inverted in 'end else if (|candidate) begin', in the logic of u_tracker.held_timer
           survivor 100 (control): rtl/lap_stride.sv:798: '... leader_stride != spec_stride[entry]' stuck at 1 as the condition, in the logic of u_stride.g_spec_entry[7].anchor_rob_next

The survivors of the run on b886371
-----------------------------------

The whole sign-off run on b886371 passed the mutant check with 27 of 30 (90%) in the general
draw and 19 of 20 (95%) in control logic. It left survivors 9, 12 and 22 in the general draw and
100 in control logic, numbered as in that draw. Survivors 9, 22 and 100 are the same changes as
9, 22 and 100 of the run on 0920661 (below), at the lines of the current RTL, and stay as
explained there. Survivor 12 is new:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1685 s
           note: survivor 12 (all): rtl/lap_train.sv:232: bit 32 of 'slot_addr[older]' stuck at 1, in
           the logic of u_train.same_page (Yosys's $memrd_v2, pin DATA, bit 32 of 40)

In the sign-off's mutated RTL the change is made only where result 1 of a cycle, in ROB order, is
compared with result 2. Two results of one PC in those places, both with address bit 32 clear
and in one 4 KiB page, are then taken as lying in different pages, so the group gets no pair and
its request sends no step. A merge still pairs through its own compare. The mutant passed every
run, since the bench's strided loads could also learn their stride from a merge's step or from
R - L of a single result, which the change leaves alone.

``+test=stride_loops`` has a fourth part for it (``same_cycle_pairs``). A new load with a stride
of 40 from 0x2000000000 is renamed 24 times with its AGU results held, and the results then come
three a cycle in program order, every second cycle. Each request is a group of three, which
cannot merge, so its only step is the pair of its two youngest results. Training is then turned
off, and six probes must launch right 7 cycles after rename. The part passes on the RTL and
fails on the mutant with:

.. code-block:: text

   %Error: lap_model.sv:295: Assertion failed in lap_model.lap_reference.fail: cycle 18761:
   trained load ROB 019 (pc 000001741d) did not launch 7 cycles after rename

We saw that failure in three builds of the bench, made as the sign-off makes its bench: the
sign-off's mutated RTL of b886371 (``mutants/mutated.v``) run with ``+signoff_mutant=12``, and two
scratch copies of the RTL in which line 232 ORs bit 32 into the older address, of that one
compare or of every compare. Both copies pass the eleven other runs, and the mutated RTL with no
mutant on passes ``stride_loops``. The sign-off's mutant check was not run again. The other
mutants keep their verdicts, because the first three parts of ``stride_loops`` and the other
eleven runs are unchanged.

.. list-table::
   :header-rows: 1

   * - check
     - run on b886371
     - with ``same_cycle_pairs``
     - bar
   * - mutants, general draw
     - 27 of 30 (90%)
     - 28 of 30 (93.3%)
     - 85%
   * - mutants, control logic
     - 19 of 20 (95%)
     - 19 of 20 (95%)
     - 70%

``signoff run signoff/lap.toml --only lock,design,bench -j 4`` on d2c14b9, which adds the case,
passed, and the new part printed ``stride from same-cycle pairs, 6 of 6 probes launched``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 82 s


The seven survivors of the run on 0920661
-----------------------------------------

We repeated the mutant check to reproduce the survivors, with ``signoff run signoff/lap.toml
--only lock,design,bench,mutants -j 4`` on 279ae4e, whose RTL and bench are those of 0920661. It
drew the same mutants and gave the same result: 26 of 30 (86.7%) in the general draw and 17 of 20
(85%) in control logic, with the same seven survivors.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1015 s
   PASS  mutants      2 of 2 items passed, 2437 s
           note: survivor 94 (control): rtl/lap_tracker.sv:405: 'launch_rob[p][7:2] == 6'(row)'
           inverted in 'entry_set[p] & (launch_rob[p][7:2] == 6'(row))', in the logic of
           u_tracker.g_ckpt_row[46].row_write

Each survivor was read in the mutated RTL of that run (``mutants/mutated.v``), and the number is
the draw's. Four change an output and now fail a run. For the other three we found no input that
changes an output, and ran an equivalence check of the RTL against a copy with the one change
(below), which gave no answer.

.. list-table::
   :header-rows: 1
   :widths: 6 28 40 26

   * - no.
     - place and change
     - what it changes
     - answer
   * - 9
     - ``lap_clock_gate.sv:9``: the clock into the gate of launch-queue entry 1
       (``u_launch_queue.g_entry[1].u_gate.u_cell``, pin CLK) inverted
     - Entry 1's payload (address, destination, ROB ID, checkpoint, bank) is
       written at the falling edge in the middle of the cycle in which EQ fills
       the entry, not at the end of it. EQ fills only a free entry, and in that
       cycle nothing reads the payload of a free entry into a register: the pick,
       the eligibility and the launch registers are gated by the valid bit, and
       the A1 compare only clears the valid bit of a valid entry. From the next
       rising edge both hold the same word. With ``scan_en`` high the gate would
       also open while the entry is valid, but the sign-off holds ``scan_en`` at
       0 outside scan.
     - none; believed equivalent, check without an answer (below)
   * - 12
     - ``lap_train.sv:382``: bit 3 of the ROB ID that training queue entry 3
       keeps after a merge inverted (``u_train.g_entry[3].rob_next``)
     - The ROB ID only decides, at the next merge into the same entry, whether
       the merged group is younger. With bit 3 inverted a third result of the
       key can lose to the second, so the request carries an older address with
       k = 3 and the stride table's last address lags. Only a load predicted
       from the stride table shows it.
     - ``+test=counters``, second part (``merged_requests``): three single
       results of a load without a speculative entry merge into one request in
       each of the eight queue places, and the next instance must launch right.
       It fails with ``trained load ROB 126 launched address 20000000e8,
       expected 20000000f0``.
   * - 22
     - ``lap_tracker.sv:575``: bit 1 of the window loaded into the held
       checkpoint's timer at a new flush inverted, so 8 is read as 10
     - Only ``held_timer != 0`` is used. Every flush becomes a kill two cycles
       after the A3 cycle that chose it, and that kill always reloads the timer
       with 6, because its checkpoint is the held one or older (a recovery in the
       same cycle can only make it older), or it is ``recover_all``. A newer
       flush in between reloads the window first and is covered in the same
       way. Between the choice and the kill the timer is 8 and 7, or 10 and 9,
       so it is never zero in either design.
     - none; believed equivalent, check without an answer (below)
   * - 24
     - ``lap_context.sv:172``: the bank compare of context bank 3's training
       read stuck at 1 (``u_context.g_bank[3].train_here``)
     - Bank 3 takes every training read's row as its address when no lookup
       holds it, but its drain is still chosen by the real bank. A bank-3 word
       that drains in a cycle with a training read of another bank is written
       into the training read's row of bank 3 and leaves the buffer, so its own
       row never learns.
     - ``+test=counters``, second part (``context_companion``): the context
       chain warms up beside a training read of another bank in each cycle its
       new word drains, and the pass after it must launch every instance right.
       It fails with ``trained load ROB 043 launched address 2000b00090,
       expected 2000b000c0``.
   * - 94
     - ``lap_tracker.sv:405``: the row compare of one launch port in the clock
       gate enable of tracker checkpoint row 46 inverted
       (``u_tracker.g_ckpt_row[46].row_write``)
     - A launch into row 46 on that port alone does not clock the row, so its
       checkpoint is not stored, and a wrong launch validated from the tracker
       flushes to the checkpoint of an earlier launch. Launches into other rows
       clock row 46 for nothing. The existing cases launched into row 46 in
       pairs, where the other port opens the gate.
     - ``+test=banks`` (``tracker_row_ports``): every tracker row takes a right
       launch on one port alone and then a wrong launch of the same ROB ID on
       the other port alone under the next checkpoint. It fails with ``flush for
       ROB 1bb to checkpoint 1e, the load's checkpoint is 1f``.
   * - 100
     - ``lap_stride.sv:792``: the stride-change condition of speculative entry
       7 stuck at 1 where it selects the anchor ROB
       (``u_stride.g_spec_entry[7].anchor_rob_next``)
     - While entry 7 is live its anchor ROB is overwritten by the leading lane's
       ROB ID in every cycle in which the entry is written. A live entry never
       uses its anchor (the anchor match and the resolve both need a non-live
       entry, and the anchor valid bit is clear while live), and every way out
       of live writes the anchor again or clears its valid bit, which is set
       again only together with a new anchor ROB.
     - none; believed equivalent, check without an answer (below)
   * - 106
     - ``lap_stride.sv:782``: ``spec_ctx[5]`` stuck at 1 where the conflict
       branch keeps it (``u_stride.g_spec_entry[5].ctx_next``)
     - Entry 5's context flag is set in the cycle after the entry goes live,
       without a conflict. After a later kill or stride change its re-seed then
       takes only an exact anchor, so an anchor resolved with later instances
       counted is dropped and the entry predicts nothing. The earlier hand-made
       form (the flag always set) was caught, because it also blocked the first
       seed after allocation.
     - ``+test=recovery`` (``recovery_entries``): every speculative entry is
       killed again once it has been live, and its next anchor resolves with
       three later instances counted. It fails with ``trained load ROB 004 (pc
       0000049d65) did not launch 7 cycles after rename``.

Equivalence checks
~~~~~~~~~~~~~~~~~~

``make equiv-mutant MUTANT=N`` writes the mutant into a copy of ``rtl/`` from
``tests/cases/mutants/N.patch`` and checks the copy against the RTL, sequentially and from both
resets, with ``scan_en`` held at 0 and registers that no reset sets starting alike in both. The
job and the checker's lines are in ``tools/README.rst``. The RTL against itself proves equal in
6 s. None of the three mutants was proved:

.. list-table::
   :header-rows: 1
   :widths: 6 22 14 58

   * - no.
     - scope
     - verdict, time
     - what the checker reported
   * - 22
     - the whole block
     - no answer, 2,125 s (budget)
     - The only point that differs under the pairing by name is
       ``u_tracker.held_timer_reg[1]``, and no trace made a port differ, but no
       relation between the two timers was found. A first attempt with the
       golden left in word cells also ended without an answer, after 2,072 s.
   * - 9
     - the whole block; the launch queue alone at depth 8
     - stopped after about 17 minutes; refuted in 2 s; no answer, 973 s
     - We stopped the whole-block check to free its threads. The queue alone
       was refuted by a trace that changes the queue's inputs between the
       rising and the falling edge, which cannot happen in the block, where
       every one of those inputs comes from a register. With the inputs
       registered in a wrapper, no trace made a port differ, and no relation
       was found for the payload registers of entry 1.
   * - 100
     - the stride unit alone (``lap_stride``), from its reset, inputs free
     - no answer, 1,312 s (budget)
     - Only ``anchor_rob_q`` of entry 7 differs, and no trace made a port
       differ.

We ran ``make equiv-mutant MUTANT=12`` as the bad input, with a budget of 900 s, since the bench
catches that mutant. The make step fails, but only because the checker gave no answer after
853 s, having found no trace that reaches the difference. The check therefore fails on a changed
design, but it has answered "equivalent" only for an unchanged one.

Mutants 9, 22 and 100 stay survivors. We believe that they change no output, for the reasons in
the table above, and no bench run or trace of the checker showed a difference, but they are not
proved. A proof will need hints that give the relation of the changed registers (the timer
values 8 and 7 against 10 and 9, entry 1's payload at the two edges, entry 7's anchor while
live) or a far longer budget.

The failures quoted above come from the sign-off's own mutated RTL of the 279ae4e run
(``mutants/mutated.v``), built in Verilator as the sign-off builds it, with the bench of 425cab2,
and run with ``+signoff_mutant=N``. The same build ran all 50 drawn mutants through the eleven runs
other than ``stride_loops``. A mutant that the 279ae4e run caught only in ``stride_loops`` is
counted as caught, because the first two parts of that run are unchanged. That gives 28 of 30
(93.3%) in the general draw and 19 of 20 (95%) in control logic, with 9, 22 and 100 left.

``signoff run signoff/lap.toml --only lock,design,bench -j 3`` on 425cab2 passed 15 of 16 items.
The eleven runs other than ``stride_loops`` pass and took 1.2 s together, and ``stride_loops``
stops at the R18 case:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 1292 s
           fail run/test=stride_loops: %Error: lap_model.sv:282: Assertion failed in
           lap_model.lap_reference.fail: cycle 18187: trained load ROB 04b (pc 000001741d) did
           not launch 7 cycles after rename

The sign-off's own mutant check was not run on this bench. It needs every run to pass with no
mutant on, and the third part of ``stride_loops`` (review R18) fails on the current RTL until R18
is fixed, so the check would fail as a whole. It should be run again once R18's fix lands.

Run on 0920661
--------------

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

Survivors: 9, 12, 22 and 24 in the general draw, and 94, 100 and 106 in control logic. Each is
explained in the first section, where 12, 24, 94 and 106 now fail a run.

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
