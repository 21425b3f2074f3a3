First whole sign-off run
========================

``signoff run signoff/lap.toml -j 8`` on the layout that ``make final`` built from commit 1bde089
(queue depth 8), before any fix of this record. It took 59 minutes. Every class of violation
that the run found is below; timing closed at the first attempt.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  constrained  19 of 19 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   FAIL  structure    4 of 6 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 43 ports meet logic with no buffer or pad between
   FAIL  lvs          5 of 7 items passed
           fail gds/wires: 3828832 wires, vias or pins of the database are missing from the GDS
   FAIL  drc          2 of 11 items passed
   FAIL  bench        11 of 16 items passed
   SIGNOFF FAIL lap (not signed off): 17 passed; failed: bench, coverage, mutants, gatesim,
   structure, power, ir, drc, lvs, electrical, goals, record

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, ``func`` (ps)
     - +60.1
     - +249.5
     - +315.2
   * - hold slack, ``func`` and ``shift`` (ps)
     - +21.1
     - +17.7
     - +10.5
   * - setup slack, ``shift`` (ps)
     - +4,394
     - +4,563
     - +4,659

Clock latency 271 ps, skew 30.5 ps, clock-pin slew 26.7 ps, port skew 16.8 ps. Die 231.552 by
144.720 um, core 224.640 by 140.400 um, 65,588 logic cells, 11,738 um2 of standard cells,
placed utilization 58.4%, 658 mm of signal wire, no router violations.

Causes and fixes
----------------

- ``lvs`` and most of ``drc``: the GDS merge emptied every child cell of the top before reading
  the cell libraries, via cells included, so the GDS had no V2 to V6 and no via landing pads.
  The merge now empties only the cells that a library draws (commit a3b39b7). A rerun of ``lvs``
  on the rebuilt layout passed 7 of 7.
- ``electrical``: 43 ports met logic directly. The placement stage now buffers every switching
  port before global placement (commit bb83e53). A rerun of ``electrical`` passed 13 of 13.
- ``structure``: the byte offset, upper data bits and upper strobes of the AXI4-Lite port are
  not read, and bit 0 of each response is constant. These are listed under ``[[allow]]`` with
  their reasons (commit 7759f1b).
- ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power``, ``ir`` and ``goals``: the bench
  failed in four runs, first on its own reading of the training-request counter, which the
  interface document now states exactly, and then on front-end RTL faults that it found
  (strided loops with AGU results out of order). Power and IR need the workload run to pass on
  the final netlist, and the goals need its figures.
- ``record``: no ``runs/signoff.csv`` yet; it is written by the first run that is recorded.
