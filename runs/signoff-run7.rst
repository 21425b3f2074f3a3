Seventh whole sign-off run: release 1.2
=======================================

``make signoff`` (``THREADS=8``) on a clean checkout of commit 19de8fc. The call rebuilt release
1.1 from synthesis to GDS (its final DEF the same bytes as release 1.1's), then revision 2: the
patched copy, its synthesis and the functional ECO on release 1.1's final database
(``eco-rev2.rst``), then the hand-off views of both revisions, and signed off ``lap`` and
``lap_eco1`` one after the other, each with the own scripts. The flow and views took about 10
minutes, each sign-off about 30. Both configurations' figures are recorded in
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS lap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   9 passed or open, 1 reported, 0 failed

   OPEN  equiv        5 of 6 items passed, 1593 s
           error registers: 530 of 11026 registers' next states are undecided:
           u_stride.g_spec_entry[0].last_q[10], ...
   SIGNOFF OPEN lap_eco1 (not signed off): 28 passed; open: equiv; not applicable: antenna,
           rebuilt, levels, faults, record
   PASS   eco_equiv        Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
   OPEN   rev1_bench       bench pass; 10 of 12 runs print the same as on revision 1; differ:
                           test=random,seed=1, test=stride_loops
   11 passed or open, 1 reported, 0 failed

``lap_eco1`` passed every check but ``equiv``, which is listed in ``signoff/pending`` with its
cause (``eco-rev2.rst``, Equivalence): the ECO's netlist and the resynthesized revision 2 build
the speculative table's ``last_q`` cones differently, and the check's SAT search ends before it
decides 530 of them. ``rtl`` proved 10,311 of the 11,026 registers against the patched RTL, the
rest rested on 64 random runs of 20,000 cycles with no difference (release 1.1: 10,296 of
11,022), and the own ``eco_equiv`` proved the ECO's netlist equal to the resynthesized one.
``rev1_bench`` is the frozen bench's output on revision 2, which review R34 explains.

The release runs, ``signoff run --release`` on the same build, each with its own ``--out``,
took about 40 minutes each:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   ERROR equiv        5 of 6 items passed, 1642 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL lap_eco1 (not signed off): 29 passed; failed: equiv; not applicable: antenna,
           rebuilt, levels, faults

The release bars allow no open item, so revision 2's listed equivalence fails there.

The ECO
-------

The patch copied the fan-in cones of ten registers from the resynthesized netlist
(``context_threshold[3:0]``, new, and ``read_data[7:4]`` and ``[1:0]``), 130 gates, moved the
26 threshold pins of the context compare on 18 gates to the new flops, and removed the 49 gates
that then drove nothing. Four input buffers went on the newly read ``axi_wdata[7:4]``, five hold
buffers ahead of the new flops, and the four flops into the ``cfg_clk`` chain (48 to 52 flops).

.. list-table:: Frozen figures against the goals
   :header-rows: 1

   * - figure
     - estimate
     - goal
     - measured
   * - ``cells_added``
     - 135 + 4 to 8 hold buffers
     - at most 160
     - 144
   * - ``cells_removed``
     - 49
     - at most 60
     - 49
   * - ``cells_resized``
     - 0
     - at most 10
     - 0
   * - ``cells_moved``
     - 0
     - 0
     - 0
   * - ``nets_rerouted``
     - about 330 with changed pins
     - at most 660
     - 395

``frozen`` kept ports, pin shapes, pin order, outline, placement and clock tree, with the 49
removed gates and the four new clock-tree sinks under ``except``.

The worst paths of the changed logic, from the ECO stage's timing on its own extraction:

.. code-block:: text

   setup, SS  u_context.cr_index[3][5] -> (moved pin) -> u_context.pred_addr[143]   +208.0 ps
   setup, SS  u_config.context_threshold[0] -> u_context.pred_addr[143]              +480.5 ps
   setup, SS  u_config.event_count[2][6] -> u_config.read_data[6]                    +821.7 ps
   hold, FF   axi_wdata[5] -> u_config.context_threshold[1]                           +13.4 ps
   hold, FF   u_config.context_threshold[2] -> u_context.pred_addr[5]                 +87.7 ps
   hold, FF   u_config.context_threshold[1] -> context_threshold[2]/SI (scan)          +42.4 ps

Before and after
----------------

Run 6 is the whole run of release 1.1 (commit 97e0c52, ``signoff-run6.rst``). In run 7, ``lap``
is release 1.1 rebuilt and ``lap_eco1`` is revision 2.

.. list-table::
   :header-rows: 1

   * - figure
     - run 6 (1.1)
     - run 7, lap
     - run 7, lap_eco1 (revision 2)
   * - setup WNS ``func`` SS / TT / FF (ps)
     - +58.5 / +251.1 / +313.8
     - +58.5 / +251.1 / +313.8
     - +58.5 / +249.4 / +313.6
   * - setup WNS ``shift`` SS / TT / FF (ps)
     - +4407.8 / +4575.4 / +4665.6
     - +4407.8 / +4575.4 / +4665.6
     - +4406.0 / +4574.4 / +4665.7
   * - hold WNS ``func`` and ``shift`` SS / TT / FF (ps)
     - +18.2 / +15.2 / +10.3
     - +18.2 / +15.2 / +10.3
     - +18.7 / +15.2 / +10.3
   * - TNS, every mode and corner
     - 0
     - 0
     - 0
   * - power counted by the IR check (mW)
     - 33.0
     - 32.96
     - 32.96
   * - static drop VDD / VSS
     - 2.58% / 1.92%
     - 2.58% / 1.92%
     - 2.58% / 1.92%
   * - DRC (72 of 360 windows)
     - pass in the default seed, 2 and 3
     - pass in the default seed
     - pass in the default seed, 2 and 3 (``--only drc --seed``, 786 and 731 s)
   * - LVS
     - pass
     - pass
     - pass
   * - equivalence (``equiv``; ``rtl``)
     - pass; pass
     - pass; pass
     - open, 530 undecided; pass
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.8%, 99.4%
     - 99.8%, 99.4%
     - 99.8%, 99.4%
   * - cells from synthesis
     - 73,478
     - 73,478
     - 73,901 (resynthesis; the layout keeps release 1.1's)
   * - cells of ``files.synth`` without buffers and ties (``logic_cells``)
     - 72,609
     - 72,609
     - 73,235 (resynthesis)
   * - placed cells (``placed_cells``, fill aside); registers
     - 93,564; 11,006
     - 93,564; 11,006
     - 93,659; 11,010
   * - standard-cell area (um2)
     - 12,724.6
     - 12,724.6
     - 12,732.7

Bench and mutants of revision 2
-------------------------------

The revision 2 bench (``eco/tb.patch``) passed its twelve runs in the sign-off (16 of 16 items)
and in gate-level simulation. The mutant draw of the patched RTL is that of release 1.1: 28 of
30 and 19 of 20 caught, the survivors 9, 22 and 100 the same, none of them in the changed code,
and no mutant fell on a changed line. The new directed cases were each seen to fail on a copy
with one planted fault in the changed code: the context compare on bits 3:0, ``>`` for ``>=``,
``context_threshold`` one ``clk`` late, ``ID`` 0x4C415001, bits 7:4 not reset by
``cfg_rst_n``, bits 7:4 reset by ``rst_n``, and bits 7:4 written without strobe 0. Every one
failed ``reset_cfg``.

Not run or not met
------------------

- The sign-off equivalence of ``lap_eco1`` is undecided on 530 registers, as above.
- ``rev1_bench`` fails: 10 of 12 runs of the frozen bench print the same on revision 2.
- The floorplan script's note on placed utilization reads 97.1% for revision 2, because it counts
  the fill of the final DEF, which release 1.1's placed DEF does not have. Its checks all pass.
