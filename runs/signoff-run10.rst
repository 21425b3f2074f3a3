Tenth whole sign-off run: revision 5
====================================

``make signoff`` (``THREADS=8``) on a clean checkout of commit f579e90 with an empty HOME. The
call rebuilt release 1.1, revision 5 and the 900 MHz speed grade from synthesis to GDS in about
17 minutes, then signed off ``lap`` and ``lap_rev5`` with ``--record`` and ran their hand-off
views and own scripts. The machine was shared with bench and rule-model runs of the same
session for part of the time. The session ended during ``lap_900``'s sign-off run, which was
stopped unfinished, so the call gave no exit status and ``lap_900`` no verdict. Release 1.1's
and revision 5's final DEF are the same bytes as in the build of the session's main tree (commit
e544c3f, the same RTL). The ``lap`` and ``lap_rev5`` figures are recorded in
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS lap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   8 passed or open, 1 reported, 0 failed

   SIGNOFF PASS lap_rev5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS   scan_shift       16 chains (1 on cfg_clk, 15 on clk) of 52 to 760 flops shifted 856
                           cycles with their traced lengths and inversions
   FAIL   clock_tree       mean insertion more than 10 ps from the reference: clk at slow 335.5 ps
                           against 325 ps
   PASS   feed_points      600 VDD and 582 VSS feed points on same-net straps; released straps
                           kept M6 294, M7 106; straps added M6 0, M7 0
   9 passed or open, 1 reported, 1 failed

The own script ``clock_tree`` measured the mean insertion at the registers and macros::

   clk       slow    11402          318.9  335.5  351.9       32.9
   clk       fast    11402          186.2  198.8  210.4       24.2
   cfg_clk   slow       52          311.7  312.4  312.8        1.1
   cfg_clk   fast       52          184.3  185.2  186.5        2.2

The ECO stage found ``clk`` 9.3 ps short of 325 ps on the routed, extracted database and padded its
root with a ``BUFx6f``, which by its own estimate left it 5.5 ps over. The ECO's hold buffers and
the final extraction added 5 ps, as in revision 4's layout (2.8 ps short by the ECO's estimate,
+6.2 ps at sign-off). The miss is listed in ``signoff/pending``. Aiming the pad below the target
by the drift, or no pad at all, is the fix to try; it has not been run.

The mutant check caught 27 of 30 and 18 of 20 in control. Two survivors are new and lie on the
redirect check: 17 (its fold compare stuck at "differs") and 90 (its "seen" term stuck at 0).
Removing the whole compare in a scratch copy fails ``context_held_redirect`` in both holds (0 of
300 launched), so the check is tested, but no test yet has a right redirect whose own AGU result
arrives before the next anchor resolves, which survivor 17 needs, or a ROB ID reused while a check
is armed, which survivor 90 needs.

.. list-table:: Revision 5 against revision 4 and release 1.1
   :header-rows: 1

   * - figure
     - release 1.1 (this run)
     - revision 4 (run 9)
     - revision 5 (this run)
   * - setup WNS ``func`` SS / TT / FF (ps)
     - +58.5 / +251.1 / +313.8
     - +29.5 / +230.1 / +297.7
     - +50.7 / +249.3 / +312.6
   * - hold WNS SS / FF (ps)
     - +18.2 / +10.3
     - +22.5 / +9.3
     - +24.8 / +10.4
   * - static drop VDD / VSS
     - 2.58% / 1.92%
     - 2.58% / 1.92%
     - 2.60% / 1.94%
   * - power counted by the IR check (mW)
     - 32.96
     - 33.24
     - 33.13
   * - cells in synthesis / placed
     - 73,478 / 93,564
     - 73,618 / 99,369
     - 78,887 / 100,490
   * - cell area (um2)
     - 12,724.6
     - 13,203.6
     - 13,512.5
   * - coverage lines / branches
     - 99.84% / 99.42%
     - 99.84% / 99.71%
     - 99.85% / 99.72%
   * - mutants all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
