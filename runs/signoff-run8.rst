Eighth whole sign-off run: release 1.3
======================================

``make signoff`` (``THREADS=8``) on a clean checkout of commit eb66347. The call rebuilt release
1.1 from synthesis to GDS, revision 2 on its final database and revision 3 on revision 2's (the
patched copies, their synthesis and the functional ECOs, ``eco-rev3.rst``), then the hand-off
views of all three, and signed off ``lap``, ``lap_eco1`` and ``lap_eco2`` one after the other,
each with the own scripts. Release 1.1's final DEF and revision 2's are the same bytes as in the
seventh run. The three configurations' figures are recorded in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS lap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   9 passed or open, 1 reported, 0 failed

.. code-block:: text

   OPEN  equiv        5 of 6 items passed
           error registers: 530 of 11026 registers' next states are undecided:
           u_stride.g_spec_entry[0].last_q[10], ...
   SIGNOFF OPEN lap_eco1 (not signed off): 28 passed; open: equiv; not applicable: antenna,
           rebuilt, levels, faults, record
   PASS   eco_equiv        Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
   OPEN   rev1_bench_rev2  bench pass; 10 of 12 runs print the same as on revision 1; differ:
                           test=random,seed=1, test=stride_loops
   11 passed or open, 1 reported, 0 failed

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 1485 s
           error registers: 514 of 11026 registers' next states are undecided:
           u_stride.g_spec_entry[0].last_q[10], ...
   PASS  frozen       7 of 7 items passed
   SIGNOFF OPEN lap_eco2 (not signed off): 28 passed; open: equiv; not applicable: antenna,
           rebuilt, levels, faults, record
   PASS   scan_shift       16 chains (1 on cfg_clk, 15 on clk) of 52 to 731 flops shifted 827
                           cycles with their traced lengths and inversions
   PASS   eco_equiv        Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
   PASS   rev1_bench_rev3  bench pass; 12 of 12 runs print the same as on revision 1
   11 passed or open, 1 reported, 0 failed

Both ECO revisions passed every check but ``equiv``, which is listed for each in
``signoff/pending`` with its cause: the ECO's netlist and the resynthesized revision build the
speculative table's ``last_q`` cones differently, and the check's SAT search ends before it
decides them. For revision 3 every undecided point is such a register (``points.txt`` of the
check lists 514 ``last_q`` bits and nothing else), ``rtl`` proved 10,313 of the 11,026
registers against the patched RTL with no difference in 64 random runs for the rest, and the own
``eco_equiv`` proved the ECO's netlist equal to the resynthesized one. ``rev1_bench_rev3``
compares the frozen bench's output on revision 3 with release 1.1's and is never listed; it
passed in all 12 runs. Before this run, revision 2's listed check was tried again with the
sign-off command's version 1.6d (``--only equiv`` on release 1.2's build, own ``--out``): still
530 registers undecided, in 1160 s.

The release run, ``signoff run signoff/lap_eco2.toml --release`` on the same build with its own
``--out``, took about 34 minutes:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 1760 s
           error registers: 514 of 11026 registers' next states are undecided: ...
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL lap_eco2 (not signed off): 29 passed; failed: equiv; not applicable: antenna,
           rebuilt, levels, faults

The release bars allow no open item, so revision 3's listed equivalence fails there, as revision
2's did in the seventh run. No release run was made of ``lap`` or ``lap_eco1`` in this run;
their layouts are the same bytes as in the seventh run, whose release runs gave SIGNOFF PASS and
SIGNOFF FAIL.

The ECO
-------

The patch copied the fan-in cones of three registers from the resynthesized netlist
(``context_threshold[1:0]`` for the reset value, ``read_data[0]`` for ``ID`` bit 0), 80 gates,
inserted a zero detect (``AND4x1``, ``NAND4xp25``) and four ``AO22x1`` selects on the QN nets of
``context_threshold`` and ``threshold``, re-pointed 26 context compare pins (25 on 17 gates and
the input of revision 2's threshold inverter) to the selects, and removed 22 gates that then
drove nothing (19 of revision 2's copied cones, three of its hold buffers). Hold repair added
three buffers ahead of ``context_threshold[1:0]``. No register was added, so the scan chains
and the clock tree are revision 2's.

.. list-table:: Frozen figures against the goals
   :header-rows: 1

   * - figure
     - estimate
     - goal
     - measured
   * - ``cells_added``
     - 86 + 2 to 4 hold buffers
     - at most 100
     - 89
   * - ``cells_removed``
     - 22
     - at most 30
     - 22
   * - ``cells_resized``
     - 0
     - at most 5
     - 0
   * - ``cells_moved``
     - 0
     - 0
     - 0
   * - ``nets_rerouted``
     - about 180 with changed pins, about 275 after the review (R42)
     - at most 400
     - 230

``frozen`` kept ports, pin shapes, pin order, outline, placement and clock tree from revision
2's final DEF, with the 22 removed gates under ``except``.

The worst paths through the inserted gates, from the final database on its own extraction
(``report_checks -through`` the selects and the zero detect), and those of the other changed
logic from the ECO stage's reports:

.. code-block:: text

   setup, SS  u_config.context_threshold[3] -> (select) -> u_context.pred_addr[145]   +306.1 ps
   setup, SS  u_config.threshold[0] -> (select) -> u_context.pred_addr[148]            +375.6 ps
   setup, SS  u_config.threshold -> u_stride (stride compare, selects on its nets)    +638.3 ps
   hold, FF   u_config.context_threshold[2] -> (select) -> u_context.pred_addr[5]      +113.6 ps
   hold, SS   u_config.context_threshold[1] -> (select) -> u_context.pred_addr[5]      +239.2 ps
   setup, SS  u_context.cr_index[3][5] -> (re-pointed pin) -> u_context.pred_addr[143] +211.5 ps
   hold, FF   axi_wdata[5] -> u_config.context_threshold[1] (copied cone)               +13.5 ps

In revision 2 the same ``context_threshold`` paths had +480.5 ps of setup at SS and +87.7 ps
of hold at FF, and ``threshold`` into the stride compare +683.0 ps.

Before and after
----------------

Run 7 is the whole run of release 1.2 (commit 19de8fc, ``signoff-run7.rst``). In run 8,
``lap_eco1`` is revision 2 rebuilt and ``lap_eco2`` is revision 3.

.. list-table::
   :header-rows: 1

   * - figure
     - run 7, lap_eco1 (revision 2)
     - run 8, lap_eco1 (revision 2)
     - run 8, lap_eco2 (revision 3)
   * - setup WNS ``func`` SS / TT / FF (ps)
     - +58.5 / +249.4 / +313.6
     - the same
     - +58.5 / +249.2 / +313.6
   * - setup WNS ``shift`` SS / TT / FF (ps)
     - +4406.0 / +4574.4 / +4665.7
     - the same
     - +4405.5 / +4573.6 / +4662.7
   * - hold WNS ``func`` and ``shift`` SS / TT / FF (ps)
     - +18.7 / +15.2 / +10.3
     - the same
     - +17.3 / +15.2 / +10.3
   * - TNS, every mode and corner
     - 0
     - 0
     - 0
   * - power counted by the IR check (mW)
     - 32.96
     - 32.96
     - 32.96
   * - static drop VDD / VSS
     - 2.58% / 1.92%
     - 2.58% / 1.92%
     - 2.58% / 1.92%
   * - DRC (72 of 360 windows)
     - pass in the default seed, 2 and 3
     - pass in the default seed
     - pass in the default seed, 2 and 3
   * - LVS
     - pass
     - pass
     - pass
   * - ``equiv``; own ``eco_equiv``
     - 530 registers undecided; EQUIVALENT
     - the same
     - 514 registers undecided; EQUIVALENT
   * - ``rtl``: registers proved, rest on 64 random runs
     - 10,311 of 11,026, 0 differences
     - the same
     - 10,313 of 11,026, 0 differences
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - the same
     - 28 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.8%, 99.4%
     - the same
     - 99.8%, 99.4%
   * - frozen bench, runs printing as on release 1.1
     - 10 of 12
     - 10 of 12
     - 12 of 12
   * - cells placed; cell area (um2)
     - 93,659; 12,732.7
     - the same
     - 93,726; 12,738.1
   * - cells in synthesis; registers
     - 73,901; 11,010
     - the same
     - 74,199; 11,010
   * - wire length (um)
     - 778,009
     - the same
     - 778,761

Revision 2's final DEF is the same bytes in both runs, and revision 3's the same as that of
the development build in ``eco-rev3.rst``, whose GDS differs from this run's only in the date
fields of the library and cell headers. DRC seeds 2 and 3 of revision 3 ran on that build
(``signoff run signoff/lap_eco2.toml --only drc --seed 2`` and ``--seed 3``, each with its own
``--out``): pass, in 665 s and 766 s.

Not done
--------

- No layout picture of revision 3 was made: the ECO moves no cell and adds 89 small cells
  around the configuration block and the context compare, which the README's picture cannot
  show.
- The hold WNS at SS of revision 3 is 1.4 ps below revision 2's, on a path from ``scan_in[10]``
  that the ECO did not edit (the same end point as in revision 2). Its wires and neighbours were
  not examined; FF holds the block's hold WNS, which is unchanged.

Continuous integration
----------------------

``make ci`` on a clean clone of commit 16b0731 with an empty ``HOME`` passed in 13 minutes 47
seconds, with the function checks of revision 3's patched copy (lock, design, bench, coverage,
mutants) beside those of release 1.1 and revision 2. It leaves out the revisions' synthesis,
ECOs and netlist and layout checks, which need the routed databases that only ``make signoff``
builds.
