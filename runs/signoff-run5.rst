Fifth whole sign-off run
========================

``make signoff`` (``THREADS=8``) on a clean checkout of commit 1494331. It carries the pair-step
training rule of review R18, the bench cases for the mutant survivors (with the part of
``stride_loops`` that catches survivor 12 of the fourth run), the locked limits with every macro
at its own Liberty power, the pad feed model and the site map over the tracker pairs, and the
grid of 279ae4e, since the band straps of the fourth run were taken out. The flow ran from
synthesis to GDS and the hand-off views in the same call, and the sign-off took 41 minutes. The
figures are recorded in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 596 s
   PASS  coverage     3 of 3 items passed, 852 s
   PASS  power        4 of 4 items passed, 1049 s
           fail drop/VDD: 4.3686 % (at most 3), 30.6 mV at u_tracker.g_bank[1].u_regfile.u_macro (167.172, 16.08)
           fail drop/VSS: 4.5857 % (at most 3), 32.1 mV at u_tracker.g_bank[3].u_regfile.u_macro (191.924, 16.08)
   PASS  routing      6 of 6 items passed, 1367 s
   PASS  gatesim      24 of 24 items passed, 1372 s
   PASS  drc          3 of 3 items passed, 1446 s
   PASS  mutants      2 of 2 items passed, 1610 s
   SIGNOFF OPEN lap (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 27 checks that passed are lock, size, grid, placement, structure, design, equiv, crossings,
lvs, bench, macros, parasitics, electrical, corners, slack, coverage, routing, gatesim, power,
drc, mutants, rtl, exceptions, clocks, constrained, sdc and goals.

The release run, ``signoff run signoff/lap.toml --release`` on the same build with its own
``--out``, took 42 minutes and ended as follows; the release bars allow nothing pending, so the
open IR drop fails it:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1579 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL lap (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults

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
     - +266.5
     - +329.3
   * - hold WNS, ``func`` (ps)
     - +25.8
     - +16.7
     - +9.6
   * - setup WNS, ``shift`` (ps)
     - +4,424.4
     - +4,585.5
     - +4,670.2
   * - hold WNS, ``shift`` (ps)
     - +25.8
     - +16.7
     - +9.6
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
     - ``u_rename.kill_ckpt[1]``
     - ``u_train.g_entry[0].pair_low_q[0]``
     - +48.4
   * - setup, SS
     - ``u_rename.kill_ckpt[1]``
     - ``u_train.g_entry[7].pair_low_q[8]``
     - +48.8
   * - setup, SS
     - ``u_rename.kill_ckpt[1]``
     - ``u_train.g_entry[0].pair_low_q[4]``
     - +50.7
   * - hold, FF
     - ``u_tracker.g_bank[0].hit_addr_q[20]``
     - ``u_tracker.g_bank[0].g_slot[1].addr_q[22]`` (SI)
     - +9.6
   * - hold, FF
     - ``u_tracker.g_bank[3].hit_addr_q[16]``
     - ``u_tracker.g_bank[2].g_slot[0].addr_q[24]``
     - +10.4
   * - hold, FF
     - ``u_context.g_wb[2].data_q[50]``
     - ``u_context.g_wb[1].data_q[52]``
     - +11.5

The worst setup paths run from a recovery's kill checkpoint into the training queue's new pair
offsets. Clock insertion at SS is 299 ps on ``clk`` (skew 43 ps) and 298 ps on ``cfg_clk`` (skew
3 ps), at FF 181 and 175 ps; the two trees' mean arrivals differ by 1 ps at SS and 5 ps at FF.
Port skew is 21.4 ps.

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
     - 65.3 mA
     - 4.37% (30.6 mV)
     - tracker bank 1
     - M6 25.3%
   * - VSS
     - 15
     - 65.3 mA
     - 4.59% (32.1 mV)
     - tracker bank 3
     - M7 32.8%

The power is 45.7 mW on the workload at TT, 36.1 mW of it in the macros, every one above the
specification's figure:

.. list-table:: Power of each macro (``power/instances.tsv`` of the run)
   :header-rows: 1

   * - instance
     - macro
     - power (mW)
     - specification (mW)
   * - ``u_stride.g_bank[0]``
     - ``fakeram_256x64``
     - 2.295
     - 2.0
   * - ``u_stride.g_bank[1]``
     - ``fakeram_256x64``
     - 2.293
     - 2.0
   * - ``u_stride.g_bank[2]``
     - ``fakeram_256x64``
     - 2.292
     - 2.0
   * - ``u_stride.g_bank[3]``
     - ``fakeram_256x64``
     - 2.292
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
     - 4.436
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

The drop misses 3% on both rails and stays open; the attempts and what limits them are in
``ir-feed.rst``.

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
     - pass
   * - 2
     - 72 of 360
     - pass
   * - 3
     - 72 of 360
     - pass

Function
--------

The bench passed 16 of 16 items (4 lookups, 2 launches and 3 validations a cycle, 7 cycles from
rename to launch), coverage reached 99.8% of lines and 99.4% of branches, and gate-level runs
passed 24 of 24. Mutants: 28 of 30 in the general draw (93.3%) and 19 of 20 in control logic
(95%). The survivors are 9, 22 and 100, explained in ``mutants.rst``.

Own scripts
-----------

All passed: 16 scan chains of 48 to 731 flops shifted with their traced lengths and inversions,
no control output unknown after reset, 0% SLVT, no shapes above M7. The outline is the frozen
one (52.9% at freeze); this netlist starts at 55.3% in it and is placed at 56.8%. Synthesis gave
73,014 cells with 11,006 registers, the layout 72,178 logic cells and 12,731 um2 of standard
cells, with 752 mm of signal wire and no router violations.

Hand-off views
--------------

``make signoff`` built every view of ``make handoff`` from the final database before the
sign-off, and the removed-layer and abstract checks passed on them. The timing models agree with
the design's own port paths within 0.8 ps:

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
     - 126.9
     - 126.6
     - 345.2
     - 345.0
   * - input hold
     - ``el_ready[0]``
     - 64.4
     - 64.4
     - 23.8
     - 23.8
   * - input hold
     - ``agu_pc`` / ``agu_addr``
     - 23.0
     - 23.0
     - 11.4
     - 11.4
   * - output setup
     - ``flush_valid``
     - 172.2
     - 171.4
     - 362.0
     - 361.5
   * - output setup
     - ``el_addr[11]``
     - 288.2
     - 287.9
     - 461.4
     - 461.0
   * - output hold
     - ``el_prd[14]``
     - 41.4
     - 41.4
     - 19.9
     - 19.8

Layout
------

.. image:: ../doc/images/lap-routed.png
   :width: 640

The routed block (``make picture``): table macros along the north edge, tracker macros in the
south-east, rename and flush pins on the west edge, launch pins on the east.
