900 MHz speed grade: implementation runs
========================================

The speed grade is built by release 1.1's stages with ``GRADE=900`` (``make lap_900``), into
``build/lap_900``, at eight threads. The plan in ``lap-900-study.rst`` held at the first
attempt, so no second or third attempt at the period was needed. The runs below each changed one
thing that the run before showed.

First layout
------------

Synthesis of revision 3's patched copy at 1,111 ps in LVT gave 74,744 cells (11,010 registers,
16,716 um2), and estimated the clock missed by 116 ps after layout. Placement, tree,
routing and repair then ran with SLVT open to setup repair only (commit defff38)::

   global_placement         WNS   -183.8 ps  TNS  -110263.8 ps  hold    -12.2 ps  area 18387 um2
   repaired                 WNS     37.5 ps  TNS        0.0 ps  hold    -12.1 ps  area 18231 um2
   routed, extracted        setup    53.9 ps  TNS       0.0 ps  hold    10.4 ps

The tree stage added 7,794 hold buffers, all LVT. Detailed routing left no violation. The ECO
stage found nothing to mend. The final stage then stopped at fill (``DPL-0050: No fillers found
for SLVTN``), because the filler placer matches each cell's implant and had LVT fillers only.
The speed grade's settings now add the SLVT fillers.

With fill, the final layout had 13.98% SLVT cells (13,196 of 94,371), but its tree was short.
The own script ``clock_tree``, with release 1.1's insertion as reference, failed::

   clk at slow: mean insertion 302.7 ps against 325.0 ps, -22.3 ps (window 10 ps)
   clk at fast: mean insertion 178.8 ps against 195.0 ps, -16.2 ps (window 10 ps)
   cfg_clk at slow: mean insertion 298.9 ps against 309.0 ps, -10.1 ps (window 10 ps)
   cfg_clk at fast: mean insertion 175.9 ps against 181.0 ps, -5.1 ps (window 10 ps)
   FAIL: clock_tree: mean insertion more than 10 ps from the reference: ...

This is review R45's case on the real layout, a tree with no root pad, and it is the run in
which the insertion script was seen failing on a layout. The tree is all LVT (BUFx4, BUFx8 and
BUFx12f and the clock gates), so no SLVT cell shortened it; the tree builder simply placed it
differently for the new placement.

Root pads
---------

The ECO stage now pads each clock's root on extracted wires (``flow/clock/insertion.tcl``, commit
063a1e8): one buffer at each root, sized from eleven LVT buffers to bring the mean late arrival
at SS closest to release 1.1's::

   insertion: clk 22.4 ps short of 325.0 ps before
   insertion: clock_insertion30825 BUFx12_ASAP7_75t_L at the clk root, -0.1 ps short
   insertion: cfg_clk 10.2 ps short of 309.0 ps before
   insertion: clock_insertion30826 BUFx6f_ASAP7_75t_L at the cfg_clk root, -6.5 ps short

Repair after the pads added 785 cells and resized 186, and 2,797 nets were routed again. The
final layout measures:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - release 1.1
     - speed grade
     - difference
   * - ``clk``, SS
     - 325
     - 329.5
     - +4.5
   * - ``clk``, FF
     - 195
     - 196.2
     - +1.2
   * - ``cfg_clk``, SS
     - 309
     - 315.8
     - +6.8
   * - ``cfg_clk``, FF
     - 181
     - 185.5
     - +4.5

Fill and extraction added about 4.5 ps at SS to what the ECO stage saw. The flow's own timing
of the final layout reads +53.0 ps setup at SS and +10.45 ps hold at FF; SLVT is 13.87% of the
cells (13,196 of 95,156).

The drop-in
-----------

The own script ``feed_points`` was first seen failing on a copy of release 1.1's power-grid DEF
with its M7 straps shifted by one pitch (2.592 um), checked against the final DEF::

   FAIL: 1182 of 1182 feed points off a same-net strap: VDD (43.632, 21.000) nearest M7 VSS
   x 43.632 0.000 um away

and 106 M7 straps not kept; the copy was not kept. Its test cases in ``tests/`` repeat the shift
on a small grid.

Release 1.1's stages with ``make final`` after these changes still write release 1.1's final DEF
and netlist byte for byte (``cmp`` against the DEF and netlist built at commit 045e899). The
speed grade's floorplan, pins and grid are release 1.1's: the ``frozen`` check of ``lap_900``
passes on ports, pins, pin order and outline, and the own script ``feed_points`` passes on the
600 VDD and 582 VSS feed points and on all 294 M6 and 106 M7 straps, with none added.

The bench at 1,111 ps
---------------------

The first sign-off run of the speed grade failed the bench in one run, ``reset_cfg``, and the
coverage, mutant and gate-level checks stopped or failed on the same run. The bench is revision
3's, locked. It counts cycles as simulated time over the nominal period (``edge_cycle``), but its
own timescale is 1ns/1ps, and half of 1.111 ns is 555.5 ps, so the simulator clocks at 1.112 ns.
By cycle 3,360, where ``reset_cfg`` writes ``THRESHOLD`` in mid-traffic, the bench's count is
three cycles ahead of the clock, and its expected launches fall on the wrong loads::

   ERROR: ...lap_tb.sv:93: cycle 3361: bits 7:4 switched in mid-traffic: probe 61 (ROB 10d, SR in
   cycle 3305, CR in 3307) launched 2000d00010, THRESHOLD 03 at SR and 03 at CR give the context
   guess 2000d00018

The same run passes at 1.110 and 1.112 ns, and the other eleven runs pass at 1.111 ns, in the
four-state simulator. The design is cycle-based, so the period does not change its behaviour at
the ports. The four items are listed in ``signoff/pending``, and the own script
``bench_whole_ps`` runs the sign-off bench and gate-level checks of the same design and layout
with the clocks at 1.112 and 2.224 ns.

``make bench-whole-ps GRADE=900`` on the development layout, run by ``make own-scripts-grade
GRADE=900`` at commit dce9cdf, passed with the clocks at 1.112 and 2.224 ns::

   PASS   bench_whole_ps   PASS bench 16 of 16 items passed, 241 s; PASS gatesim 24 of 24 items passed, 1140 s

The same own scripts gave 11 passed or open and the track share reported, against the
development run's power and IR results.

and was seen failing with the clocks at 1.111 and 2.222 ns (``WHOLE_PS_CLOCKS`` set so, in
result folders of its own)::

   bench_whole_ps FAIL exit 1: FAIL bench 15 of 16 items passed, 186 s; FAIL gatesim 22 of 24 items passed, 888 s

It runs under the configuration name ``lap_900_whole_ps``, which shares everything but the name
with ``lap_900`` (``signoff/lap_900.common.toml``): under ``lap_900`` itself, the rows listed
for 1.111 ns failed the run at 1.112 ns as rows under which nothing fails.

Timing audit
------------

In the development run, the timing audit behind ``sdc``, ``exceptions``, ``clocks`` and
``constrained`` ran past its 60 minutes in ``func`` at SS, so those four checks gave no verdict;
in ``shift`` it ended after 57 minutes. Both ran beside a CI run and the speed grade's builds.
A whole ``make signoff`` on a clean clone of commit 00bd65d, run as a rehearsal and stopped
during ``lap_eco1``, timed release 1.1's layout with the same version of the sign-off command on
this machine: its audits ended after 54 minutes (``func``) and about 50 (``shift``), and ``lap``
gave SIGNOFF PASS with 28 checks passed. Every configuration now doubles the time-outs
(``patience = 2``). The four checks passed on the speed grade's placed layout in CI's early
run. In the same rehearsal, on a machine loaded with CI and a bench run, ``lap_eco1``'s ``equiv``
left 10,961 of 11,026 registers undecided after 1,587 s, under its listed row, which names 530
from run 8; the rehearsal was stopped there.

Continuous integration
----------------------

``make ci`` on a clean clone of commit 0f5d8e8 with an empty ``HOME`` passed in 33 minutes 57
seconds, beside a whole sign-off run of eight threads and a bench run of four on the same
15 cores, so the time says little about the 20-minute aim. Both layout lanes (release 1.1 and
the speed grade, each through placement, equivalence and the early sign-off) ended after 23
minutes, and the function lane, with the speed grade's lock, design and bench checks added to
those of the three revisions, after 36. On a quiet machine, a clean clone of commit 627079b
passed in 24 minutes 49 seconds: the layout lanes ended after 13.5 minutes and the function
lane after 24.8. With the function checks spread over the lanes (commit a4e4a31: the speed
grade's in release 1.1's lane, revision 3's at the end of the speed grade's, with six jobs) CI
passed in 23 minutes 33 seconds, its tail being revision 3's mutants. Commit c0b28b8 gives that
tail the nine jobs that the function lane frees, and passed in 22 minutes 4 seconds, two
minutes over the 20-minute aim. It leaves out the
speed grade's tree, routing, ECO and every check of the routed layout, which only the whole
sign-off builds (about ten minutes of flow and an hour of checks), and its coverage and mutants,
which are revision 3's and which CI runs for ``lap_eco2``.

Second development run
----------------------

``signoff run signoff/lap_900.toml -j 8`` at commit dce9cdf on the same layout
(``build/lap_900/signoff-dev2``), with the doubled time-outs, the table banks' adder of 1.1 mW
and the listed rows::

   PASS  slack        36 of 36 items passed, 896 s
   PASS  ir           2 of 2 items passed, 2670 s
   PASS  exceptions   3 of 3 items passed, 5353 s
   PASS  clocks       16 of 16 items passed, 5354 s
   PASS  sdc          21 of 21 items passed, 5355 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL lap_900 (not signed off): 25 passed; failed: record; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults

The timing audit took 89 minutes in ``func`` at SS. The record fails because ``runs/signoff.csv``
has no ``lap_900`` rows yet, which only a whole run with ``--record`` writes. The drop rose to
2.93% on VDD (2.19% on VSS) with 37.00 mW counted, since the table banks are now counted at no
less than 2.25 mW (``u_stride.g_bank[0]`` holds the worst point, as at 800 MHz). The port
registers of ``clk`` lie within 23.6 ps of the mean at SS, against the window of 55.6 ps.

DRC in seeds 2 and 3 (``signoff run signoff/lap_900.toml --only drc --seed 2`` and ``--seed 3``,
each with its own ``--out``) passed in 1,247 s and 1,251 s.
