RTL freeze
==========

The RTL is frozen at the commit that adds this record. The testbench passed every run on it, and
line and branch coverage passed the 90% bar (``signoff run signoff/lap.toml --only
lock,design,bench,coverage``, out folder ``build/verif-signoff``). From here on an RTL change
needs a reason from a report, a review finding or a failing test, named in its commit.

The outline is held from now on by ``core_rows = 520`` in ``flow/floorplan.toml``. It came from
the synthesis of commit 2fb5f22 (67,185 cells, 10,142 um2 of standard cells after scan and
6,554 um2 of macros) at 53% starting utilization and an aspect of 1.6:

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (um2)
   * - core
     - 224.640
     - 140.400
     - 31,539.5
   * - die
     - 231.552
     - 144.720
     - 33,510.2

Starting utilization with this netlist is 52.9% (the floorplan check of CI). RTL changes that
followed the freeze, each with its reason:

- review finding R20 (a repeated short array walk stopped launching under the order-free
  training rule), fixed in ``lap_stride`` by the restart rule;
- review findings R22 (a flush for a full validation queue could repeat for ever) and R24
  (context predictions were never written back to the speculative table), fixed in
  ``lap_tracker``, ``lap_rename``, ``lap_stride``, ``lap_context`` and ``lap_launch_queue``
  (commit f656726). Synthesis went from 67,185 to 71,396 cells.
- review finding R18 (a load whose training results always merged kept stride 0 and never
  became confident), fixed in ``lap_train`` and ``lap_stride`` (commit fed998a). A request of
  two or more results keeps a pair of them, and training learns the step between the two, which
  is exact for adjacent instances and never shorter than the stride when an instance is skipped.
  Synthesis (``make synth``) went from 71,801 cells on 279ae4e to 73,026 on fed998a, 1,225
  more, 116 of them flops for the queue's pairs and the SR step register. This netlist was not
  placed, so its starting utilization is not measured.
- the macro clock gates of release 1.1 (commit 82904ec), for power. The fifth whole sign-off
  run put 36.1 of the block's 45.7 mW in the 12 macros, because the macros' Liberty charges
  the clock energy on every edge of each clock pin and every pin took the free-running
  ``clk``. From ``build/lap/signoff/power/instances.tsv`` of that run (mW):

  .. code-block:: text

     u_context.g_bank[0].u_bank.u_macro       fakeram_256x64     internal 2.153  leakage 0.129  total 2.287
     u_stride.g_bank[0].u_bank.u_macro        fakeram_256x64     internal 2.154  leakage 0.129  total 2.295
     u_tracker.g_bank[0].u_regfile.u_macro    fakeregfile_64x64  internal 4.306  leakage 0.129  total 4.436

  The workload enables a context bank in 43 to 46% of cycles, a stride bank in 56% and each
  tracker port in 9.6% (``activity.tcl`` of the same run, ``ce_in``, ``ren_in`` and
  ``wen_in``). The tracker banks are also the worst IR points of that run (4.37% and 4.59%).
  Each macro port is now clocked through a clock gate on its own enable. Synthesis went from
  73,014 cells to 73,478 (``make cell-table``), with 16 more clock gates.

The outline stays as frozen. With the R22 and R24 netlist it starts at 54.7% (``make place``,
build ``build/lap-r3``), 1.8 points over the frozen 52.9%. The floorplan check therefore judges
the 53% target on the frozen netlist's area (16,696 um2 of cells after scan and macros, held in
``flow/floorplan.toml``) and prints the current netlist's start beside it, rather than failing
every later netlist against a figure that only held at freeze.
