Sixth whole sign-off run: release 1.1
=====================================

``make signoff`` (``THREADS=8``) on a clean checkout of commit 97e0c52. Each macro port is
clocked through a clock gate on its own enable (``rtl-freeze.rst``), the tree stage places and
sizes those gates beside their macros (review R31 and R32), and the IR check counts every macro
at no less than the specification's figure by adding 0.95 mW to each table bank and 1.0 mW to
each tracker bank. Grid, feed model, site map, constraints, bench and limits are those of
release 1.0. The flow ran from synthesis to GDS and the hand-off views in the same call, and the
sign-off took about 35 minutes. The figures are recorded in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 446 s
   PASS  equiv        6 of 6 items passed, 558 s
   PASS  gatesim      24 of 24 items passed, 1129 s
   PASS  drc          3 of 3 items passed, 1294 s
   PASS  power        4 of 4 items passed, 1372 s
   PASS  mutants      2 of 2 items passed, 1466 s
   PASS  ir           2 of 2 items passed, 1490 s
   SIGNOFF PASS lap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 28 checks that passed are lock, size, grid, placement, structure, design, equiv, crossings,
lvs, bench, macros, parasitics, electrical, corners, slack, coverage, routing, gatesim, power,
drc, mutants, rtl, exceptions, clocks, constrained, sdc, goals and ir. ``signoff/pending`` is
empty. The project's own scripts then passed 9 of 9 and reported the track share:

.. code-block:: text

   PASS   unread_word      unread word: 0 of 12 runs failed
   PASS   clock_tree       ... macros slow 319 to 350, most 26 from launch and 29 from capture registers;
                           macros fast 191 to 208, most 14 from launch and 13 from capture registers
   PASS   macro_power      fakeram_256x64 1.067 to 1.335 mW + 0.95 = at least 2.017 (floor 2);
                           fakeregfile_64x64 0.542 to 0.542 mW + 1 = at least 1.542 (floor 1.5)
   REPORT ir_track_share   IR drop 2.5819% (18.1 mV), ir check pass; grid tracks M6 25.3%, M7 32.8%

The release run, ``signoff run signoff/lap.toml --release`` on the same build with its own
``--out``, took about 40 minutes and passed every check, the record of ``runs/signoff.csv``
among them:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1798 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` on a clean checkout of the release commit 03022af, which adds only records and
documents to 97e0c52, repeated the run: SIGNOFF PASS with 28 checks passed, the same figures
(``runs/signoff.csv`` unchanged) and the own scripts 9 of 9.

Before and after
----------------

Run 5 is the whole run of release 1.0 (commit 1494331, ``signoff-run5.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 5 (1.0)
     - run 6 (1.1)
   * - power on the workload, Liberty (mW)
     - 45.7
     - 21.4
   * - of it in the 12 macros (mW)
     - 36.1
     - 11.9
   * - power counted by the IR check (mW)
     - 45.7
     - 33.0 (11.6 added)
   * - static drop, VDD
     - 4.37% (30.6 mV), tracker bank 1
     - 2.58% (18.1 mV), stride bank 0
   * - static drop, VSS
     - 4.59% (32.1 mV), tracker bank 3
     - 1.92% (13.4 mV), stride bank 1
   * - grid tracks, M6 and M7
     - 25.3%, 32.8%
     - 25.3%, 32.8%
   * - setup WNS ``func``, SS / TT / FF (ps)
     - +48.4 / +266.5 / +329.3
     - +58.5 / +251.1 / +313.8
   * - hold WNS ``func``, SS / TT / FF (ps)
     - +25.8 / +16.7 / +9.6
     - +18.2 / +15.2 / +10.3
   * - setup WNS ``shift``, SS / TT / FF (ps)
     - +4,424.4 / +4,585.5 / +4,670.2
     - +4,407.8 / +4,575.4 / +4,665.6
   * - hold WNS ``shift``, SS / TT / FF (ps)
     - +25.8 / +16.7 / +9.6
     - +18.2 / +15.2 / +10.3
   * - TNS, setup and hold, both modes
     - 0
     - 0
   * - cells from synthesis
     - 73,014
     - 73,478
   * - logic cells after layout
     - 72,178
     - 72,609
   * - cell area (um2)
     - 12,731.2
     - 12,724.6
   * - die (um2)
     - 33,510.2
     - 33,510.2
   * - wire length (um)
     - 752,411
     - 776,116
   * - DRC, 72 of 360 windows
     - pass in the default seed and seeds 2 and 3
     - pass in the default seed and seeds 2 and 3
   * - LVS
     - pass
     - pass
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.8%, 99.4%
     - 99.8%, 99.4%

Timing
------

Every slack is positive in both modes at SS, TT and FF. The worst setup paths at SS still start
at a recovery's kill checkpoint (``u_rename.kill_ckpt[1]`` to
``u_stride.g_spec_entry[1].last_q[28]``, +58.5 ps), and the worst hold at FF is
``u_tracker.a1_pc_q[1][4]`` to ``u_tracker.g_stage[0].g_lane[1].payload[4]`` (+10.3 ps).
Constraints are unchanged: the clock gates need no addition, because their enable checks come
from the gate's Liberty and ``scan_en`` at 1 opens every gate in ``shift``.

.. list-table:: Macro clock gates and macro pins
   :header-rows: 1

   * - check
     - worst slack (ps)
     - where
   * - setup of a gate's enable, SS
     - +145.9
     - ``u_context.g_bank[2].u_bank.u_gate``
   * - hold of a gate's enable, FF
     - +87.1
     - ``u_tracker.g_bank[1].u_regfile.u_write_gate``
   * - hold into a macro pin, FF, both modes
     - +16.6
     - ``u_stride.g_bank[0]`` ``wd_in[54]``

Every table bank is gated, since the worst enable keeps 146 ps at SS. Clock insertion at SS is
324 ps mean on ``clk`` (302 to 350, skew 48 ps) and 307 ps on ``cfg_clk``. The macro clock
pins arrive at 319 to 350 ps, at most 26 ps from the mean of the registers that launch their
inputs and 29 ps from those that capture their outputs. At FF the pins arrive at 191 to 208 ps,
within 14 ps of both. Release 1.0 had 23 and 25 ps at SS on the same measure. The two trees'
mean arrivals differ by 17 ps at SS and 14 ps at FF (1 and 5 ps in run 5), because hold repair
after the balance added buffers on ``clk``; the paths between the clocks meet setup and hold.

Power and IR drop
-----------------

.. list-table:: Power of each macro on the workload (``power/instances.tsv``, mW)
   :header-rows: 1

   * - instance
     - run 5
     - run 6, Liberty
     - run 6, counted by the IR check
   * - ``u_stride.g_bank[0]`` to ``[3]``
     - 2.292 to 2.295
     - 1.328 to 1.335
     - 2.278 to 2.285
   * - ``u_context.g_bank[0]`` to ``[3]``
     - 2.287 to 2.289
     - 1.067 to 1.130
     - 2.017 to 2.080
   * - ``u_tracker.g_bank[0]`` to ``[3]``
     - 4.436
     - 0.542
     - 1.542

The least-loaded table bank (context bank 0, 1.067 mW) and every tracker bank (0.542 mW) set
the added power: 0.95 and 1.0 mW, the gaps to 2.0 and 1.5 mW rounded up to 0.05 mW. The block's
Liberty power is 21.4 mW, and the IR check counts 33.0 mW. The drop is 2.58% on VDD at stride
bank 0 (11.8, 121.7 um) and 1.92% on VSS at stride bank 1 (36.6, 121.3 um), both in the table
row at the north-west corner, on the grid and feed of release 1.0. The grid attempt with M6
straps over the macros was not needed. Runs of ``--only power,ir`` before the whole run, with
and without the added power and with the larger addition of review R33, are in ``ir-feed.rst``.

DRC windows
-----------

The deck checks 72 of the die's 360 windows, drawn by a seed. Runs of ``--only drc`` with seeds
2 and 3 on the same build, each with its own ``--out``, passed 3 of 3 items each (890 and 894 s),
like the whole run's default draw. LVS passed 7 of 7.

Not checked
-----------

- The figure of the IR check rests on the workload window of 869 cycles, 256 of which are the
  table clear. In steady traffic the context banks are enabled less often, so a table bank can
  draw less than the 1.067 mW that set the addition (review R33). ``macro_power`` fails a run
  in which the window changes this.
- Mutant survivors 9, 22 and 100 are those of run 5 (``mutants.rst``); the bench is unchanged.
