Twelfth whole sign-off run: revision 6 signed off
=================================================

``make signoff`` (``THREADS=8``) on a clean checkout of commit f7c87dc. The call rebuilt
release 1.1, revision 6 and the 900 MHz speed grade from synthesis to GDS in about 20 minutes, signed off the three with ``--record`` and ran their hand-off views and own scripts.
Revision 6's layout is the one that keeps its port buffers (commit 8300de7), and its flow reports
are the same as there (repaired +38.4 ps, routed and extracted setup +40.9 ps and hold +11.6 ps).
The figures are recorded in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS lap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lap_rev6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lap_900 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
     not applicable: antenna, rebuilt, levels, faults, record

Revision 6
----------

Both checks that failed in the eleventh run pass: ``electrical`` (13 of 13 items, the buffer of
``ren_valid[0]`` kept) and ``mutants``.

.. list-table:: ``lap_rev6``, eleventh and twelfth runs
   :header-rows: 1

   * - figure
     - eleventh (805e89c)
     - twelfth (f7c87dc)
   * - setup WNS at SS / TT / FF (ps)
     - +41.4 / +235.1 / +300.4
     - +50.2 / +234.3 / +300.6
   * - hold WNS at SS / FF (ps)
     - +22.6 / +10.4
     - +25.5 / +11.0
   * - static IR drop, VDD / VSS
     - 2.62% / 1.95%
     - 2.62% / 1.96%
   * - power counted by the IR check
     - 33.72 mW
     - 33.88 mW
   * - placed cells, cell area
     - 107,214, 14,398.7 um2
     - 106,105, 14,356.8 um2
   * - wire length
     - 874,907 um
     - 861,465 um
   * - ``electrical``
     - failed (``ren_valid[0]``)
     - 13 of 13
   * - mutants, all / control
     - 24 of 30 / 16 of 20 (failed)
     - 26 of 30 / 16 of 20
   * - own ``clock_tree`` (mean insertion at SS)
     - ``clk`` 334, ``cfg_clk`` 302 ps
     - ``clk`` 326, ``cfg_clk`` 314 ps

Synthesis gave 81,422 cells (12,175 registers), coverage 99.86% of lines and 99.74% of branches
(``lap_stride.sv`` lines 911 and 912 not reached), DRC 0 violations in 72 of 360 windows, and
``equiv`` proved every output, register, clock, reset and macro input equal to the synthesized
netlist. The ``rtl`` check passed with 11,414 of 12,191 register next states proved and the
other 777 compare points (``u_stride.ca_base`` among them) resting on 64 random runs of 20,000
cycles, as its note says. The own scripts of revision 6 gave 10 passed and the track share
reported::

   clock_tree PASS clk slow insertion 326 (307 to 351) skew 44; clk fast insertion 198;
              cfg_clk slow insertion 314; cfg_clk fast insertion 180;
              clk slow +1.0 from 325; cfg_clk slow +4.9 from 309
   scan_shift PASS 16 chains (1 on cfg_clk, 15 on clk) of 52 to 809 flops shifted 905 cycles

The mutant survivors were 9, 13, 19 and 25 of the general draw and 90, 92, 102 and 105 of the
control draw, as in the partial run of commit 42e9dcd, since the run's bench is that commit's.

Tests for the survivors
-----------------------

After the run, commit 01d4794 adds two tests to revision 6's bench. The mutated RTL of the check
was traced to the instance that each survivor changes:

- 19: the fold compare of AGU slot 2 against speculative entry 2, stuck at "differs". Slot 2
  carries a result only when three arrive in one cycle, which no redirect test had.
- 90: the check of slot 0 on entry 9 never sees its result. 105: the compare of a result that
  came two cycles before its EQ, on slot 2 and rename lane 3, stuck at "equal".
- 92: queue entry 7's pair offset when an older result merges into it as the head issues. A
  single result merged into a single request keeps the pair offset, so ``merged_requests``
  could not show it.
- 13: bit 0 of queue entry 3's pair source forced to 0, so a pair on slots 1 and 2 that merges
  into the entry takes slot 0's pair offset. The reason given after the eleventh run (slot 2
  never holds a pair) was wrong, since the change is to bit 0 of the source, not to slot 2.
- 102: the stride-change condition of entry 7's anchor ROB ID stuck at 1. The anchor ROB ID is
  read only by the anchor match, which needs an entry that is not live with a valid anchor, and
  the mutant differs only while the entry is live; every way out of live writes the register
  alike in both designs or clears the valid bit. A copy with a shadow of the original register,
  run through the 12 bench runs, differed in up to 205,140 entry-cycles of a run and in none in
  which the anchor is read. This is an argument and a simulation, not a proof, the same as for
  survivor 100 of the earlier runs.

``redirect_checks`` (``recovery`` run) holds all 16 speculative entries with strided loads and
judges a right and a wrong context redirect whose own result comes on each of the three AGU
slots after its EQ in every entry, and two cycles or one before its EQ or in that cycle in every
rename lane, 168 cases. ``pair_merges`` (``counters`` run) trains new loads from one merged
request of either kind in each of the eight queue entries, with the queue head issuing or held.
On a copy of the check's mutant bench, each of 19, 90, 105, 92 and 13 fails a new test and the
unmutated design passes, and the same changes written into other entries, slots, lanes and ages
of a scratch copy of the RTL fail too. The two runs grow by about 11% in simulated time.

On a clean checkout of commit 243f01a, with the twelfth run's synthesized netlist, kit and final
layout of revision 6 copied into its build folder, ``signoff run signoff/lap_rev6.toml --only
bench,coverage,mutants -j 4`` and then ``--only gatesim -j 4`` passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1222 s
   PASS  coverage     3 of 3 items passed, 1233 s
   PASS  mutants      2 of 2 items passed, 1692 s
           note: survivor 9 (all): lap_clock_gate.sv:9: ... clk inverted at pin CLK of
                 u_launch_queue.g_entry[1].u_gate.u_cell
           note: survivor 25 (all): lap_tracker.sv:576: bit 1 of a constant inverted ...,
                 in the logic of u_tracker.held_timer
           note: survivor 102 (control): lap_stride.sv:933: '... leader_stride !=
                 spec_stride[entry]' stuck at 1 ..., in the logic of
                 u_stride.g_spec_entry[7].anchor_rob_next
   PASS  gatesim      24 of 24 items passed, 1229 s

The mutants were 28 of 30 (93.3%) and 19 of 20 (95%) caught, coverage the same 99.86% and 99.74%.
The first call had also named ``gatesim``, which stopped on the missing kit folder of the copied
build (``there is no file build/lap_rev6/kit/tech.lef``); the second call, with the kit copied,
is the one above. No whole run has used this bench.

``lap_900``
-----------

The speed grade's sources and settings are those of the ninth run, and it gave the ninth run's
figures again: setup +71.2 / +205.2 / +262.8 ps at SS / TT / FF, hold +24.7 ps at SS and +9.4
ps at FF, static drop 2.93%, 37.00 mW counted, 74,732 cells in synthesis and 95,156 placed. The
open items are the locked bench's ``reset_cfg`` run at 1.111 ns, as listed (``cycle 3227: bits
3:0 written in mid-traffic``). Its own scripts gave 11 passed, ``bench_whole_ps`` among them::

   bench_whole_ps PASS PASS bench 16 of 16 items passed, 195 s; PASS gatesim 24 of 24 items
                  passed, 948 s

and the track share reported. Release 1.1's own scripts gave 8 passed and the track share
reported. The call ended with exit status 0 after 4 h 21 min, with the partial runs of this record beside it.

Listed ``tool:`` rows
---------------------

Revision 3 was rebuilt (``make rev3-final`` on the rebuilt revision 2 of commit 513feef) and its
``equiv`` check run again with signoff 1.6d (``--only equiv -j 2``). The same 514 ``last_q``
registers stayed undecided after 2,158 s, and no other point was undecided or differed, so
``lap_eco2:equiv:registers`` stays listed. Revision 2's row had been retried after the eleventh
run with the same result.
