Ninth whole sign-off run: revision 4
====================================

``make signoff`` (``THREADS=8``) on a clean checkout of commit d5e6e19 with an empty HOME, alone on
the machine, in 5,688 s. The call rebuilt release 1.1, revision 4 and the 900 MHz speed grade from
synthesis to GDS, signed off ``lap``, ``lap_rev4`` and ``lap_900`` one after the other with
``--record``, and ran each name's hand-off views and own scripts beside the next run. It exited 0,
every summary passing. Release 1.1's final DEF is the same bytes as in the build of this
session's main tree, and so is revision 4's, built there at commit 421b7f6 from the same RTL. The
three configurations' figures are recorded in ``runs/signoff.csv``. The ECO revisions 2 and 3 are
no longer part of the call (``lap-rev4.rst``).

.. code-block:: text

   SIGNOFF PASS lap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   9 passed or open, 1 reported, 0 failed

   SIGNOFF PASS lap_rev4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS   scan_shift       16 chains (1 on cfg_clk, 15 on clk) of 52 to 736 flops shifted 832
                           cycles with their traced lengths and inversions
   PASS   clock_tree       ... clk slow +6.2 from 325; clk fast +8.9 from 195; cfg_clk slow +2.4
                           from 309; cfg_clk fast +1.5 from 181 ...
   PASS   feed_points      600 VDD and 582 VSS feed points on same-net straps; released straps
                           kept M6 294, M7 106; straps added M6 0, M7 0
   11 passed or open, 1 reported, 0 failed

   SIGNOFF OPEN lap_900 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
           not applicable: antenna, rebuilt, levels, faults, record
   OPEN  bench        15 of 16 items passed
           fail run/test=reset_cfg: ... cycle 3227: bits 3:0 written in mid-traffic ...
   PASS   bench_whole_ps   PASS bench 16 of 16 items passed, 92 s; PASS gatesim 24 of 24 items
                           passed, 366 s
   12 passed or open, 1 reported, 0 failed

The speed grade's four open items are the listed rows of the locked bench's timescale fault
(``lap-900.rst``); its figures are those of its second development run, which had the same
layout. ``lap`` gave release 1.1's figures again.

.. list-table:: Revision 4 against release 1.1 in this run
   :header-rows: 1

   * - figure
     - ``lap`` (release 1.1)
     - ``lap_rev4``
   * - setup WNS ``func`` SS / TT / FF
     - +58.5 / +251.1 / +313.8 ps
     - +29.5 / +230.1 / +297.7 ps, TNS 0
   * - setup WNS ``shift`` SS / TT / FF
     - +4,407.8 / +4,575.4 / +4,665.6 ps
     - +4,431.3 / +4,588.9 / +4,673.2 ps
   * - hold WNS SS / TT / FF, both modes
     - +18.2 / +15.2 / +10.3 ps
     - +22.5 / +13.3 / +9.3 ps
   * - port register skew ``clk``
     - 21.3 ps
     - 36.9 ps
   * - mean insertion ``clk`` SS / FF (own ``clock_tree``)
     - 324 / 195 ps
     - 331 / 204 ps
   * - mean insertion ``cfg_clk`` SS / FF
     - 307 / 181 ps
     - 311 / 183 ps
   * - power counted by the IR check
     - 32.96 mW
     - 33.24 mW
   * - static drop VDD / VSS
     - 2.58% / 1.92%
     - 2.58% / 1.92%
   * - grid tracks M6 / M7
     - 25.3% / 32.8%
     - 25.3% / 32.8%, no strap added
   * - SLVT share
     - 0%
     - 0%
   * - cells in synthesis; placed; cell area
     - 73,478; 93,564; 12,724.6 um2
     - 73,618; 99,369; 13,203.6 um2
   * - registers
     - 11,006
     - 11,090
   * - DRC (72 of 360 windows), LVS
     - pass, pass
     - pass, pass
   * - equivalence, ``rtl``, ``frozen``
     - pass, pass, not applicable
     - pass, pass, pass (ports, pins, pin order, outline of release 1.1)
   * - coverage of lines and branches
     - 99.84%, 99.42%
     - 99.84%, 99.71%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20

Revision 4 places 5,805 more cells than release 1.1, while its synthesis has only 140 more, so
the difference comes from the new layout's repair buffers, among them 906 hold buffers of the ECO
stage against release 1.1's 541. Its setup margin at SS
is half of release 1.1's; the worst path runs from the recovery checkpoint register
``u_rename.kill_ckpt[1]`` into the training queue. Its ``clk`` tree is 8.9 ps above release
1.1's mean at FF, inside the 10 ps window but close to it.

Revision 4's control-draw survivor 106 (the strided bit of entry 13 stuck at 1) is caught by
``chase_entries``, which was merged after this run at commit 5018782 (``mutants.rst``). On commit
49a2f04, which holds it, ``signoff run signoff/lap_rev4.toml --only bench,gatesim,coverage,mutants`` on the same
layout passed all four checks: bench 16 of 16, gate-level 24 of 24, and mutants 28 of 30 and 19 of
20 with survivors 9, 23 and 100. The rest of that commit's sign-off is this run's, since the RTL,
constraints and layout are the same.

The two ``tool:`` rows of the ECO revisions were tried again beside this run's records, with
``signoff run signoff/lap_eco1.toml --only equiv`` and ``signoff/lap_eco2.toml --only equiv`` (own
``--out`` each, four threads) on revisions 2 and 3 rebuilt in the main tree this session: still
530 and 514 of 11,026 registers undecided, all the speculative table's ``last_q``, in 1,592 s and
1,548 s. The rows stay.

Not run here: the ``--release`` runs, and the ECO revisions' other checks, which stand at release
1.3.
