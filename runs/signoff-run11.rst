Eleventh whole sign-off run: revision 6
=======================================

``make signoff`` (``THREADS=8``) on a clean checkout of commit 805e89c with an empty HOME. The
call rebuilt release 1.1, revision 6 and the 900 MHz speed grade from synthesis to GDS in about
20 minutes, then signed off ``lap`` and ``lap_rev6`` with ``--record`` and ran their hand-off
views and own scripts. Revision 6's final DEF is the same bytes as in the session's main tree.
The figures are recorded in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS lap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   8 passed or open, 1 reported, 0 failed

   SIGNOFF FAIL lap_rev6 (not signed off): 27 passed; failed: mutants, electrical
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ren_valid[0]
   FAIL  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught
   10 passed or open, 1 reported, 0 failed   (own scripts, clock_tree among them)

Revision 6 met every other check: timing in both modes at SS, TT and FF (setup +41.4, +235.1
and +300.4 ps; hold +22.6 ps at SS and +10.4 ps at FF), static drop 2.62%, DRC, LVS, equivalence
with its RTL, ``rtl``, gate-level simulation, coverage (99.86% of lines, 99.74% of branches), the
frozen outline and pins, and the control mutants (16 of 20). Synthesis gave 81,422 cells, the
layout 107,214 placed cells and 14,398.7 um2 of cell area, and the IR check counted 33.72 mW.
The own ``clock_tree`` passed (``clk`` 334 ps at SS, +8.7 from release 1.1's 325; ``cfg_clk``
302 ps, -7.3 from 309).

Electrical
----------

Setup repair at placement removed the input buffer that ``buffer_ports`` had put on
``ren_valid[0]`` (1,056 buffers were removed in that repair), so the port met an AND2 directly.
Commit 8300de7 makes every port buffer of revision 6 ``dont_touch`` before repair
(``keep_port_buffers`` in ``flow/levels/lap_rev6.tcl``, off for the other levels). Holding the
port nets instead also kept the buffer, but its layout's trees came out at ``clk`` 337.3 and
``cfg_clk`` 334.9 ps at SS, outside their windows, so it was not taken. The rebuilt layout::

   repaired                 WNS     38.4 ps  TNS        0.0 ps  hold    -11.4 ps
   routed, extracted        setup    40.9 ps  TNS       0.0 ps  hold    11.6 ps
   final                    setup    40.90 ps  hold    11.67 ps
   clock_tree PASS clk slow insertion 326; clk fast 198; cfg_clk slow 314; cfg_clk fast 180;
              clk slow +1.0 from 325; cfg_clk slow +4.9 from 309

``signoff run signoff/lap_rev6.toml --only electrical,slack`` on that layout (commit 8300de7,
the session's main tree) passed both: 13 of 13 electrical items, and 36 of 36 slack items with
setup +50.2 ps and hold +11.0 ps.

Mutants
-------

Of the 30 mutants drawn from all of the RTL, 24 were caught; the bar is 85%. The survivors:

- 1: queue entry 7's address bit 0 stuck at 0 when the head issues. The bench's loads were all
  8-byte aligned. The test ``odd_walk`` (``counters`` run), a two-byte walk from an odd base
  trained one result a cycle, fails on that mutation (one byte off, 2 of 6 probes launched) and
  passes unmutated.
- 3: entry 15 never arms a redirect check, and 19: the fold compare of port 0 against entry 2
  stuck at "differs". The bench's redirect tests run in low-numbered entries; ``right_redirect``
  kills the fold-compare mutation on every entry but not on entry 2 alone. Commit 42e9dcd places ``right_redirect`` in entry 2 and ``context_held_redirect`` in entries
  14 and 15 (``counters`` run). Written into the RTL, each mutation fails that run; in the
  check's own draw 3 is caught and 19 still survives.
- 13: taken here as queue entry 3's append from AGU slot 2 with slot 0's pair offset, and argued
  to be unobservable. That reading was wrong: the change forces bit 0 of the pair source, so a
  pair on slots 1 and 2 takes slot 0's offset, and ``pair_merges`` shows it
  (``runs/signoff-run12.rst``).
- 9 and 25: the clock-gate and held-timer mutations that survived earlier runs (``runs/mutants.rst``).

``signoff run signoff/lap_rev6.toml --only bench,coverage,mutants`` on a clean checkout of commit
42e9dcd, whose bench has all three new tests, passed the three checks: bench 16 of 16, coverage
99.86% of lines and 99.74% of branches, mutants 26 of 30 (1 and 3 now caught) and 16 of 20.
Gate-level simulation has not run with the new tests.

``lap_900``
-----------

``SIGNOFF OPEN lap_900 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim``, the
same as in the ninth run: the locked bench's ``reset_cfg`` run at 1.111 ns, as listed. Its hand-off
views and own scripts were still running at the end of the session and were stopped, so the call
gave no exit status and no own-script summary for ``lap_900``.

Listed ``tool:`` rows
---------------------

Revision 2 was rebuilt (``make rev2-final`` on a clean checkout of commit 513feef) and its
``equiv`` check run again with the current sign-off command (1.6d, ``--only equiv``): the same
530 ``last_q`` registers stayed undecided after 2,348 s, so ``lap_eco1:equiv:registers`` stays
listed. Revision 3's row was not run again.
