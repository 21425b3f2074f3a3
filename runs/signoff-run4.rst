Fourth whole sign-off run
=========================

``make signoff`` (``THREADS=8``) on a clean checkout of commit b886371, which carries the
pair-step training rule of review R18, the bench cases for the last mutant survivors, the locked
limits with every macro at its own Liberty power, the pad feed model with the site map over the
tracker pairs, and the band straps over the trackers. The flow ran from synthesis to GDS and the
hand-off views in the same call, and the sign-off took 40 minutes. The fifth whole run
supersedes it, because other DRC seeds failed on the band straps (below), and its figures
replaced these in ``runs/signoff.csv``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 179 s
   PASS  lvs          7 of 7 items passed, 413 s
   PASS  bench        16 of 16 items passed, 511 s
   PASS  slack        36 of 36 items passed, 630 s
   PASS  coverage     3 of 3 items passed, 1080 s
   PASS  gatesim      24 of 24 items passed, 1393 s
   PASS  power        4 of 4 items passed, 1398 s
   PASS  drc          3 of 3 items passed, 1457 s
           note: the deck ran on 72 of the die's 360 windows; --seed draws others
   FAIL  ir (open)
           fail drop/VDD: 4.3314 % (at most 3), 30.3 mV at u_tracker.g_bank[1].u_regfile.u_macro (167.172, 16.08)
           fail drop/VSS: 4.3177 % (at most 3), 30.2 mV at u_tracker.g_bank[3].u_regfile.u_macro (191.924, 16.08)
   PASS  mutants      2 of 2 items passed, 1685 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF OPEN lap (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing
------

Every slack is positive, so the total negative slack is 0 in every mode and corner.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup WNS, ``func`` (ps)
     - +48.4
     - +219.0
     - +285.9
   * - hold WNS, ``func`` (ps)
     - +24.0
     - +18.4
     - +11.3
   * - setup WNS, ``shift`` (ps)
     - +4,413.5
     - +4,575.7
     - +4,664.5
   * - hold WNS, ``shift`` (ps)
     - +24.0
     - +18.4
     - +11.3
   * - TNS, setup and hold, both modes (ps)
     - 0
     - 0
     - 0

.. list-table:: Three worst paths in ``func``
   :header-rows: 1

   * - check
     - start
     - end
     - slack (ps)
   * - setup, SS
     - ``u_rename.kill_ckpt[2]``
     - ``u_train.g_entry[3].rob_q[2]``
     - +48.4
   * - setup, SS
     - ``u_rename.kill_ckpt[2]``
     - ``u_train.g_entry[3].rob_q[1]``
     - +49.9
   * - setup, SS
     - ``u_rename.kill_ckpt[2]``
     - ``u_train.g_entry[3].pair_low_q[4]``
     - +50.2
   * - hold, FF
     - ``u_stride.ca_context_tag[25]``
     - ``u_context.cr_base[2][21]``
     - +11.3
   * - hold, FF
     - ``u_stride.ca_context_tag[26]``
     - ``u_context.pred_addr[138]``
     - +11.6
   * - hold, FF
     - ``u_stride.ca_guess[81]``
     - ``u_context.cr_guess[2][1]``
     - +11.6

The worst setup paths run from a recovery's kill checkpoint into training queue entry 3, whose
merge now also picks the pair's page offset. Clock insertion at SS is 289 ps on ``clk`` (skew
40 ps) and 288 ps on ``cfg_clk`` (skew 6 ps), at FF 177 and 170 ps. Port skew is 21.6 ps.

IR drop and the grid
--------------------

.. list-table::
   :header-rows: 1

   * - rail
     - sites
     - current
     - worst drop
     - where
     - grid tracks
   * - VDD
     - 12
     - 65.4 mA
     - 4.33% (30.3 mV)
     - tracker bank 1
     - M6 25.3%
   * - VSS
     - 15
     - 65.4 mA
     - 4.32% (30.2 mV)
     - tracker bank 3
     - M7 33.8%

The power is 45.8 mW on the workload at TT, 36.1 mW of it in the macros: 2.29 mW for each
``fakeram_256x64`` (eight) and 4.44 mW for each ``fakeregfile_64x64`` (four), all above the
specification's 2.0 and 1.5 mW. The drop misses 3% on both rails and stays open; the attempts
and what limits them are in ``ir-feed.rst``.

.. list-table:: Power of each macro (``power/instances.tsv`` of the run)
   :header-rows: 1

   * - instance
     - macro
     - power (mW)
     - specification (mW)
   * - ``u_stride.g_bank[0]``
     - ``fakeram_256x64``
     - 2.294
     - 2.0
   * - ``u_stride.g_bank[1]``
     - ``fakeram_256x64``
     - 2.293
     - 2.0
   * - ``u_stride.g_bank[2]``
     - ``fakeram_256x64``
     - 2.291
     - 2.0
   * - ``u_stride.g_bank[3]``
     - ``fakeram_256x64``
     - 2.291
     - 2.0
   * - ``u_context.g_bank[0]``
     - ``fakeram_256x64``
     - 2.287
     - 2.0
   * - ``u_context.g_bank[1]``
     - ``fakeram_256x64``
     - 2.287
     - 2.0
   * - ``u_context.g_bank[2]``
     - ``fakeram_256x64``
     - 2.287
     - 2.0
   * - ``u_context.g_bank[3]``
     - ``fakeram_256x64``
     - 2.289
     - 2.0
   * - ``u_tracker.g_bank[0]``
     - ``fakeregfile_64x64``
     - 4.437
     - 1.5
   * - ``u_tracker.g_bank[1]``
     - ``fakeregfile_64x64``
     - 4.436
     - 1.5
   * - ``u_tracker.g_bank[2]``
     - ``fakeregfile_64x64``
     - 4.436
     - 1.5
   * - ``u_tracker.g_bank[3]``
     - ``fakeregfile_64x64``
     - 4.436
     - 1.5

The run's own track script printed 23.6% of M6 and 32.5% of M7. It read each layer's wire width
from the spacing table's ``WIDTH 0.0`` line and added up the overlapping keep-outs of neighbouring
straps (review R26). The fixed script, run again on this run's DEF, gives the 25.3% and 33.8% in
the table; ``tests/test_grid.py`` fails on the old script.

DRC windows
-----------

The deck checks 72 of the die's 360 windows, drawn by a seed. Runs of ``--only drc`` with two
other seeds on the same layout, each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - seed
     - windows
     - result
   * - default (whole run)
     - 72 of 360
     - pass, 0 violations beyond the classes that stock blocks break
   * - 2
     - 72 of 360
     - fail: 100 of M5.AUX.3 and 100 of M6.AUX.3 ("may not bend") at (151.8, 6.1) and nearby
   * - 3
     - 72 of 360
     - fail: 208 of M5.AUX.3 and 208 of M6.AUX.3 at (192.0, 14.5) and nearby

The markers of seeds 2 and 3 sit at the via stacks that the band straps copied inside the
trackers, in windows that the default seed does not draw. The band was taken out after this run
(``ir-feed.rst``, review R25), and the fifth whole run (``signoff-run5.rst``) is on the grid of
279ae4e.

Function
--------

The bench passed 16 of 16 items (4 lookups, 2 launches and 3 validations a cycle, 7 cycles from
rename to launch), coverage reached 99.8% of lines and 99.4% of branches, and gate-level runs
passed 24 of 24. Mutants: 27 of 30 in the general draw (90%) and 19 of 20 in control logic
(95%). The survivors are 9, 22 and 100, explained in ``mutants.rst``, and 12, new in this draw
because it sits in the pair-step logic; a part of ``stride_loops`` added after the run catches
it (``mutants.rst``).

Own scripts
-----------

All passed: 16 scan chains of 48 to 731 flops shifted with their traced lengths and inversions,
no control output unknown after reset, 0% SLVT, no shapes above M7. The outline is the frozen
one (52.9% at freeze); this netlist starts at 55.3% in it and is placed at 56.8%. Synthesis gave
73,014 cells with 11,006 registers, the layout 72,178 logic cells and 12,785 um2 of standard
cells, with 756 mm of signal wire and no router violations.

Hand-off views
--------------

``make signoff`` built every view of ``make handoff`` from the final database before the
sign-off: the GDS (154 MB, no shapes on the removed layers), the LEF abstract (798 ports, pins on
M4, M5 and M7, obstructions on M1 to M7 and nothing above), the final netlist, the scan chain
description, SPEF at SS, TT and FF, standalone SDC for both modes at each corner, and timing
models at SS and FF. The models agree with the design's own port paths within 0.6 ps:

.. list-table:: Model against design, worst slack of some port paths in ``func`` (ps)
   :header-rows: 1

   * - path
     - port
     - SS design
     - SS model
     - FF design
     - FF model
   * - input setup
     - ``ren_recover_ckpt``
     - 105.3
     - 105.1
     - 339.4
     - 339.3
   * - input hold
     - ``ren_prd`` / ``ren_rob``
     - 44.2
     - 44.2
     - 25.6
     - 25.6
   * - input hold
     - ``el_ready[0]``
     - 58.5
     - 58.5
     - 19.0
     - 19.0
   * - output setup
     - ``flush_valid``
     - 171.8
     - 171.2
     - 359.1
     - 358.5
   * - output setup
     - ``el_rob[13]``
     - 281.7
     - 281.0
     - 465.0
     - 464.7
   * - output hold
     - ``el_prd[14]``
     - 34.0
     - 34.0
     - 15.2
     - 15.1

Layout
------

.. image:: ../doc/images/lap-routed.png
   :width: 640

The routed block (``make picture``): table macros along the north edge, tracker macros in the
south-east, rename and flush pins on the west edge, launch pins on the east.
