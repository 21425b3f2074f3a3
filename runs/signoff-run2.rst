Second whole sign-off run
=========================

``make signoff`` from a clean checkout of commit c9b81b4: synthesis to GDS, then
``signoff run signoff/lap.toml --record`` and the project's own scripts. It took 77 minutes
(the sign-off run about 70 of them). Since run 1 the GDS merge keeps its vias, every port has a
buffer, the grid's rail stacks use a 0.078 um cut pitch with an M2 cap, the two clock trees are
balanced to each other, the ECO stage sits between routing and fill, the power sources are the
parent's bump sites, and the RTL has the order-free stride training.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 13.117 % (at most 3), 91.8 mV at u_tracker.g_bank[1].u_regfile.u_macro (167.172, 16.08)
           fail drop/VSS: 23.581 % (at most 3), 165 mV at u_tracker.g_bank[2].u_regfile.u_macro (175.532, 16.08)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 72 of the die's 360 windows; --seed draws others
   FAIL  mutants      0 of 2 items passed
   SIGNOFF FAIL lap (not signed off): 26 passed; failed: mutants, ir; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, ``func`` (ps)
     - +64.0
     - +251.2
     - +319.4
   * - hold slack, ``func`` and ``shift`` (ps)
     - +15.1
     - +11.8
     - +6.3
   * - setup slack, ``shift`` (ps)
     - +4,347
     - +4,530
     - +4,631

Power 67.3 mW on the workload, 58.1 mW of it in the macros. Clock latency 298 ps, skew 38.5 ps,
clock-pin slew 28.3 ps, port skew 25.9 ps. 66,305 logic cells, 12,159 um2 of standard cells,
placed utilization 59.7%, 729 mm of signal wire, no router violations. The testbench figures are
4 lookups, 2 launches and 3 validations a cycle, and 7 cycles from rename to launch.

The own scripts all passed: 16 scan chains of 48 to 704 flops shifted with their traced lengths
and inversions, no control output unknown after reset, 0% SLVT, no shapes above M7, starting
utilization 52.9% at 1.6:1. Insertion delay at SS is 320 ps on ``clk`` (skew 51 ps, macros
included) and 313 ps on ``cfg_clk`` (skew 3 ps), 7 ps apart; at FF 188 and 183 ps, 5 ps apart.
The grid takes 10.8% of the M6 and 25.6% of the M7 tracks.

Causes and what followed
------------------------

- ``ir``: the worst points are the tracker macros. Each tracker's current leaves through one
  M7 strap and runs about 20 um up it to the nearest feed point, and one M6 strap per net every
  22 rows is the only sideways path between M7 straps. The sign-off also adds the
  specification's 2.0 and 1.5 mW per macro to each macro's own Liberty power, so the 12 macros
  draw 58 mW where the specification assumes 22 mW. Commit 91e2ef0 then doubled the M7 straps
  over the tracker columns and drew M6 straps every 10 rows; see ``ir-grid.rst``.
- ``mutants``: 17 of 30 in the general draw and 12 of 20 in control logic with this commit's
  bench. The bench cases added after it are measured in ``ir-grid.rst``'s neighbour record,
  ``mutants.rst``.
