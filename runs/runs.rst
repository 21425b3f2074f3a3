Runs
====

One row for each run that decided something. Figures are at SS in ``func`` unless the row says
otherwise. WNS, TNS and hold are in ps; area is standard-cell area in um2 (macros excluded).
Each run names the commit that made it and the record that explains it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - first synthesis, queue depth 16
     - caa3c86
     - placement
     - +36.3
     - 0
     - -11.7 (ideal clocks)
     - not routed
     - not routed
     - 17,908
     - `queue-depth.rst <queue-depth.rst>`_
   * - queue depth 8
     - 1bde089
     - placement
     - +9.1
     - 0
     - -11.7 (ideal clocks)
     - not routed
     - not routed
     - 17,159
     - `queue-depth.rst <queue-depth.rst>`_
   * - first whole sign-off run
     - 1bde089
     - GDS
     - +60.1
     - 0
     - +10.5 (FF)
     - 0 after detailed routing
     - see record (merge fault)
     - 11,738
     - `signoff-run1.rst <signoff-run1.rst>`_
   * - RTL freeze, outline held
     - 2fb5f22
     - placement
     - +34.4
     - 0
     - -12.1 (ideal clocks)
     - not routed
     - not routed
     - 17,386
     - `rtl-freeze.rst <rtl-freeze.rst>`_
   * - second whole sign-off run (``make signoff``)
     - c9b81b4
     - GDS, signed-off checks
     - +64.0
     - 0
     - +6.3 (FF)
     - 0 after detailed routing
     - 0 (72 windows)
     - 12,159
     - `signoff-run2.rst <signoff-run2.rst>`_
   * - function checks on the final bench
     - 7ff64f3
     - sign-off function checks
     - 
     - 
     - 
     - 
     - 
     - 
     - `mutants.rst <mutants.rst>`_
   * - denser grid, power and IR only
     - 91e2ef0
     - GDS; power, ir, drc, lvs
     - +41.4 (flow)
     - 0
     - +10.9 (flow)
     - 0 after detailed routing
     - 0 (72 windows)
     - 
     - `ir-grid.rst <ir-grid.rst>`_
   * - third whole sign-off run (``make signoff``), R22 and R24 fixed
     - 3f60063
     - GDS, signed-off checks
     - +59.5
     - 0
     - +10.8 (FF)
     - 0 after detailed routing
     - 0 (72 windows)
     - 12,570
     - `signoff-run3.rst <signoff-run3.rst>`_
   * - feed model, site map and tracker band, power and IR only
     - 279ae4e and the R18 RTL
     - GDS; power, ir, drc, lvs
     - +37.1 (flow)
     - 0
     - +11.9 (flow)
     - 0 after detailed routing
     - see record
     - 
     - `ir-feed.rst <ir-feed.rst>`_
   * - fourth whole sign-off run (``make signoff``), R18 fixed, band straps
     - b886371
     - GDS, signed-off checks, hand-off views
     - +48.4
     - 0
     - +11.3 (FF)
     - 0 after detailed routing
     - 0 (72 windows); seeds 2 and 3 fail at the band
     - 12,785
     - `signoff-run4.rst <signoff-run4.rst>`_
   * - fifth whole sign-off run (``make signoff``), band taken out
     - 1494331
     - GDS, signed-off checks, hand-off views
     - +48.4
     - 0
     - +9.6 (FF)
     - 0 after detailed routing
     - 0 (72 windows, and seeds 2 and 3)
     - 12,731
     - `signoff-run5.rst <signoff-run5.rst>`_
   * - macro clock gates, power and IR only, three added macro powers
     - 97e0c52 (its flow)
     - GDS; power, ir
     - +48.3 (flow)
     - 0
     - +10.5 (flow)
     - 0 after detailed routing
     - 
     - 
     - `ir-feed.rst <ir-feed.rst>`_
   * - sixth whole sign-off run (``make signoff``), release 1.1
     - 97e0c52
     - GDS, signed-off checks, hand-off views
     - +58.5
     - 0
     - +10.3 (FF)
     - 0 after detailed routing
     - 0 (72 windows, and seeds 2 and 3)
     - 12,725
     - `signoff-run6.rst <signoff-run6.rst>`_
   * - revision 2 ECO, development: first edits, no repair
     - before a67df2d (no repair yet)
     - ECO stage
     - +48.3 (flow)
     - 0
     - -12.9 (flow, FF)
     - 0 after detailed routing
     - 
     - 
     - `eco-rev2.rst <eco-rev2.rst>`_
   * - revision 2 ECO, first sign-off run of ``lap_eco1`` (port buffers, names, equivalence)
     - before a67df2d (both fixes missing)
     - GDS, signed-off checks
     - +58.5
     - 0
     - +10.3 (FF)
     - 0 after detailed routing
     - 0 (72 windows)
     - 12,733
     - `eco-rev2.rst <eco-rev2.rst>`_
   * - seventh whole sign-off run (``make signoff``), ``lap``
     - 19de8fc
     - GDS, signed-off checks, hand-off views
     - +58.5
     - 0
     - +10.3 (FF)
     - 0 after detailed routing
     - 0 (72 windows)
     - 12,725
     - `signoff-run7.rst <signoff-run7.rst>`_
   * - seventh whole sign-off run (``make signoff``), ``lap_eco1``, release 1.2
     - 19de8fc
     - GDS, signed-off checks but ``equiv``, hand-off views
     - +58.5
     - 0
     - +10.3 (FF)
     - 0 after detailed routing
     - 0 (72 windows, and seeds 2 and 3)
     - 12,733
     - `signoff-run7.rst <signoff-run7.rst>`_
   * - revision 3 ECO, development build and pre-check of ``lap_eco2`` (cell and net named alike, then fixed)
     - 653d1c0 and the bench patches of 5b7e355
     - GDS, signed-off checks but ``equiv`` and ``record``, DRC seeds 2 and 3
     - +58.5
     - 0
     - +10.3 (FF)
     - 0 after detailed routing
     - 0 (72 windows, and seeds 2 and 3)
     - 12,738
     - `eco-rev3.rst <eco-rev3.rst>`_
   * - eighth whole sign-off run (``make signoff``), ``lap``
     - eb66347
     - GDS, signed-off checks, hand-off views
     - +58.5
     - 0
     - +10.3 (FF)
     - 0 after detailed routing
     - 0 (72 windows)
     - 12,725
     - `signoff-run8.rst <signoff-run8.rst>`_
   * - eighth whole sign-off run (``make signoff``), ``lap_eco1``
     - eb66347
     - GDS, signed-off checks but ``equiv``, hand-off views
     - +58.5
     - 0
     - +10.3 (FF)
     - 0 after detailed routing
     - 0 (72 windows)
     - 12,733
     - `signoff-run8.rst <signoff-run8.rst>`_
   * - eighth whole sign-off run (``make signoff``), ``lap_eco2``, release 1.3
     - eb66347
     - GDS, signed-off checks but ``equiv``, hand-off views
     - +58.5
     - 0
     - +10.3 (FF)
     - 0 after detailed routing
     - 0 (72 windows, and seeds 2 and 3)
     - 12,738
     - `signoff-run8.rst <signoff-run8.rst>`_
   * - study: release 1.1's routed database at 900 MHz (timing at SS and FF, IR with the 900 MHz floors)
     - 045e899
     - timing and IR of the released layout
     - -90.7
     - -100,590
     - +10.5 (FF)
     - not routed again
     - not run
     - 12,725
     - `lap-900-study.rst <lap-900-study.rst>`_
   * - speed grade, first layout (SLVT for setup repair only)
     - defff38
     - routed and extracted; fill stopped on SLVT fillers
     - +53.9
     - 0
     - +10.4 (FF)
     - 933 tracks over the adjusted capacity, all with free tracks; 0 after detailed routing
     - not run
     - 12,685
     - `lap-900.rst <lap-900.rst>`_
   * - speed grade with root pads, development sign-off run
     - 063a1e8
     - GDS, sign-off run (bench ``reset_cfg`` failed, timing audit timed out)
     - +71.2
     - 0
     - +9.4 (FF)
     - 0 after detailed routing
     - 0 (72 windows)
     - 12,748
     - `lap-900.rst <lap-900.rst>`_
   * - speed grade, second development sign-off run (doubled time-outs)
     - dce9cdf
     - sign-off run on the same layout: 25 passed, bench items listed, record without rows
     - +71.2
     - 0
     - +9.4 (FF)
     - 0 after detailed routing
     - 0 (72 windows, and seeds 2 and 3)
     - 12,748
     - `lap-900.rst <lap-900.rst>`_
   * - revision 4, trial layout of the unmended function
     - 0434435
     - sign-off run stopped in its timing audit, 23 passed
     - +2.8 (routed, before ECO)
     - 0
     - +10.3 (routed)
     - 0 after detailed routing
     - 0 (72 windows)
     - not kept
     - `lap-rev4.rst <lap-rev4.rst>`_
   * - revision 4, first mended layout
     - f08690a
     - development sign-off run: 29 passed, record without rows
     - +26.1
     - 0
     - +9.6 (FF)
     - 0 after detailed routing
     - 0 (72 windows)
     - 12,964
     - `lap-rev4.rst <lap-rev4.rst>`_
   * - revision 4, second mended layout (review fixes)
     - 421b7f6
     - development sign-off run: 29 passed, record without rows
     - +29.5
     - 0
     - +9.3 (FF)
     - 0 after detailed routing
     - 0 (72 windows)
     - 13,204
     - `lap-rev4.rst <lap-rev4.rst>`_
   * - ninth whole sign-off run (``lap``, ``lap_rev4``, ``lap_900``)
     - d5e6e19
     - sign-off: PASS, PASS (29 passed), OPEN with listed bench items
     - +29.5 (``lap_rev4``)
     - 0
     - +9.3 (FF)
     - 0 after detailed routing
     - 0 (72 windows)
     - 13,204
     - `signoff-run9.rst <signoff-run9.rst>`_
   * - revision 5, first draft layout
     - not committed (draft patches)
     - development sign-off run stopped after 15 passed; bench failed three runs
     - +28.0 (routed, before ECO)
     - 0
     - +11.4 (routed)
     - 0 after detailed routing
     - not checked
     - not kept
     - `lap-rev5.rst <lap-rev5.rst>`_
   * - revision 5, second draft layout
     - not committed (draft patches)
     - routed; bench failed two runs
     - +11.1 (routed, before ECO)
     - 0
     - +10.1 (routed)
     - 0 after detailed routing
     - not checked
     - not kept
     - `lap-rev5.rst <lap-rev5.rst>`_
   * - revision 5, third draft layout
     - not committed (draft patches)
     - final: setup missed after the ECO
     - -6.75 (final)
     - -23.8 (routed)
     - +11.3 (routed)
     - 0 after detailed routing
     - not checked
     - not kept
     - `lap-rev5.rst <lap-rev5.rst>`_
   * - revision 5, final RTL layout
     - e544c3f
     - final (flow reports)
     - +43.7 (final)
     - 0
     - +10.8 (final)
     - 0 after detailed routing
     - not checked
     - not kept
     - `lap-rev5.rst <lap-rev5.rst>`_
   * - tenth whole sign-off run (``lap``, ``lap_rev5``; ``lap_900`` stopped unfinished)
     - f579e90
     - sign-off: PASS, PASS (29 passed); own ``clock_tree`` of ``lap_rev5`` failed by 0.5 ps
     - +50.7 (``lap_rev5``)
     - 0
     - +10.4 (FF)
     - 0 after detailed routing
     - 0 (72 windows)
     - 13,512
     - `signoff-run10.rst <signoff-run10.rst>`_
   * - revision 6, first draft layout
     - not committed (draft patches)
     - final (flow reports)
     - +2.54 (final)
     - 0
     - +9.7 (final)
     - 0 after detailed routing
     - not checked
     - not kept
     - `lap-rev6.rst <lap-rev6.rst>`_
   * - revision 6, second draft layout
     - not committed (draft patches)
     - final: setup missed
     - -71.25 (final)
     - -13,965.3 (routed)
     - +1.5 (final)
     - 0 after detailed routing
     - not checked
     - not kept
     - `lap-rev6.rst <lap-rev6.rst>`_
   * - revision 6, queue with both issue outcomes, ``clk`` aimed at 320 ps
     - not committed
     - final; own ``clock_tree`` failed (``clk`` 314.0, ``cfg_clk`` 319.1 ps)
     - +31.15 (final)
     - 0
     - +10.0 (final)
     - 0 after detailed routing
     - not checked
     - not kept
     - `lap-rev6.rst <lap-rev6.rst>`_
   * - eleventh whole sign-off run (``lap``, ``lap_rev6``, ``lap_900``)
     - 805e89c
     - sign-off: PASS, FAIL (27 passed; ``electrical`` and ``mutants`` failed), OPEN (25 passed)
     - +41.4 (``lap_rev6``)
     - 0
     - +10.4 (FF)
     - 0 after detailed routing
     - 0 (72 windows)
     - 14,399
     - `signoff-run11.rst <signoff-run11.rst>`_
   * - revision 6 with port buffers kept
     - 8300de7
     - final (flow reports); own ``clock_tree`` passed; ``--only electrical,slack`` passed
     - +40.9 (final)
     - 0
     - +11.7 (final)
     - 0 after detailed routing
     - not checked
     - not kept
     - `signoff-run11.rst <signoff-run11.rst>`_
   * - twelfth whole sign-off run (``lap``, ``lap_rev6``, ``lap_900``)
     - f7c87dc
     - sign-off: PASS, PASS (29 passed), OPEN (25 passed)
     - +50.2 (``lap_rev6``)
     - 0
     - +11.0 (FF)
     - 0 after detailed routing
     - 0 (72 windows)
     - 14,357
     - `signoff-run12.rst <signoff-run12.rst>`_
   * - revision 6 bench with ``redirect_checks`` and ``pair_merges``
     - 243f01a
     - ``--only bench,coverage,mutants`` and ``--only gatesim`` on the twelfth run's layout: passed, mutants 28 of 30 and 19 of 20
     - as the twelfth run
     - 0
     - as the twelfth run
     - as the twelfth run
     - not checked
     - 14,357
     - `signoff-run12.rst <signoff-run12.rst>`_
