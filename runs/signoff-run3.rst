Third whole sign-off run
========================

``make signoff`` on a checkout of commit 3f60063, which carries the RTL of f656726 (the launch bar
after a full-queue flush and the context redirect write-back, review cases R22 and R24), the
denser grid of 91e2ef0 and the bench folded back to 12 runs. The flow to GDS had been built from
a clean checkout of b651002, whose flow inputs are the same; ``make`` redid only the ECO stage's
parasitics. The run took 104 minutes on a shared machine, most of it in drc, gatesim and
mutants.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 72 of the die's 360 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed
   FAIL  mutants      0 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
           fail control: 45 % (at least 70), 9 of 20 caught
   FAIL  ir (open)
           fail drop/VDD: 8.514 % (at most 3), 59.6 mV at u_tracker.g_bank[1].u_regfile.u_macro
           fail drop/VSS: 10.736 % (at most 3), 75.2 mV at u_tracker.g_bank[2].u_regfile.u_macro
   SIGNOFF FAIL lap (not signed off): 26 passed; failed: mutants; open: ir

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, ``func`` (ps)
     - +59.5
     - +262.1
     - +325.3
   * - hold slack, ``func`` and ``shift`` (ps)
     - +21.7
     - +17.8
     - +10.8
   * - setup slack, ``shift`` (ps)
     - +4,325
     - +4,519
     - +4,623

Power 67.5 mW on the workload, 58.1 mW of it in the macros. Clock latency 272 ps, skew 28.6 ps,
port skew 14.3 ps. 71,789 cells from synthesis, 71,106 logic cells after layout, 12,570 um2 of
standard cells, 749 mm of signal wire, no router violations. The testbench figures are 4 lookups,
2 launches and 3 validations a cycle, and 7 cycles from rename to launch.

The own scripts all passed: 16 scan chains of 48 to 723 flops shifted with their traced lengths
and inversions, no control output unknown after reset, 0% SLVT, no shapes above M7. The outline
is the frozen one (52.9% at freeze); this netlist starts at 54.8% in it and is placed at 56.4%.
Insertion delay at SS is 290 ps on ``clk`` (skew 52 ps, macros included) and 292 ps on
``cfg_clk`` (skew 3 ps); at FF 172 and 173 ps. The grid takes 23.6% of the M6 and 31.3% of the
M7 tracks.

Causes and what followed
------------------------

- ``mutants``: the run's bench is that of 3f60063, before the cases aimed at the new logic's
  survivors. Most survivors sat in the redirect and context-flag logic of particular speculative
  entries (4, 5, 6, 7 and 10), which the context runs never used. Commits fcb85fb and 0920661 run
  the context and strided loads through all 16 entries; the mutant run on that bench is in
  ``mutants.rst``.
- ``ir``: unchanged from the denser grid's own run (``ir-grid.rst``), and open. The tracker
  macros are the worst points, and the sign-off counts 58 mW of macro power where the
  specification assumes 22 mW.
