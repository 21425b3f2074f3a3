# Syrma-LAP

Syrma-LAP is the load-address predictor and register-file prefetch block of a wide out-of-order
server core. It predicts the address of up to four loads a cycle at rename from a stride table
and a context table, launches the confident predictions on two early-issue ports of the L1 so
that the load pipe writes the register file before the load's own address is known, and checks
every launch against the AGU result, raising a flush to the load's checkpoint when it was wrong.
The block is SystemVerilog RTL with 12 SRAM macros, closed flat on ASAP7 with the metal stack
cut to M7, at 800 MHz at the slow corner. Integration takes revision 6, laid out anew in release
1.1's outline and pins. A 900 MHz speed grade of revision 3's function, `lap_900`, is implemented
anew in the same outline and pins.

<img src="doc/images/lap-rev6-routed.png" width="400" alt="Routed layout of revision 6"> <img src="doc/images/lap-900-routed.png" width="400" alt="Routed layout of the 900 MHz speed grade">

The left picture is the routed revision 6 of the twelfth whole sign-off run (commit f7c87dc,
`make picture REVISION=6`): table macros along the north edge, tracker macros in the south-east,
rename and flush pins on the west edge, launch pins on the east. The right picture is the routed
900 MHz speed grade of commit 063a1e8 (`make picture GRADE=900`), with the same macros, pins and
grid and its cells placed anew.

## Status

Revision 6 (`ID` 0x4C415006) is **signed off**: SIGNOFF PASS in the twelfth whole sign-off run
(commit f7c87dc). It mends two faults of revision 5 at their causes. The redirect check took the
OR of every redirect of a group on one entry, which could name no redirect, and never saw a
redirect whose own AGU result came before its EQ, so a dense strided loop stopped predicting.
Training judged whether a single result came before or after the last one trained from its
address, so arrival order was read as program order: walks repeated by an outer loop whose
first results arrived as 0, 2, 1 were never predicted, blocks arriving as 0, 3, 5, 1, 2, 4 were
lost, and a first pair arriving as 1, 0 was slow. Revision 6 records the oldest redirect and
judges early results at EQ, and orders single results by their ROB IDs against the kept ROB ID
of the instance that set the last address. The specification's section Revision 6 gives the new
rules, and the review table (`doc/design_review.rst`, R71 to R74) each case with its test.
Revision 6 is laid out anew by release 1.1's stages in release 1.1's outline, ports, pin shapes,
pin order, macro places and grid, with its clock insertion within 10 ps of release 1.1's
(`runs/lap-rev6.rst`). Revision 5 (`ID` 0x4C415005) ran its last whole sign-off in the tenth run
(commit f579e90), with SIGNOFF PASS and its `clk` insertion 0.5 ps outside the own window;
revision 4 was signed off in the ninth (commit d5e6e19). Both layouts still build with
`REVISION=5` and `REVISION=4`, but `make signoff` and CI no longer run them.

The last whole sign-off run (`make signoff` on a clean checkout of commit f7c87dc, recorded in
`runs/signoff.csv` and `runs/signoff-run12.rst`) rebuilt all three layouts and gives:

- `lap` (revision 1, rebuilt to the same layout as release 1.1): **SIGNOFF PASS** with 28 checks
  passed. Own scripts: 8 passed, the track share reported.
- `lap_rev6` (revision 6): **SIGNOFF PASS** with 29 checks passed: timing in both modes at SS,
  TT and FF, electrical, static IR drop, DRC, LVS, equivalence with its own RTL, gate-level
  simulation, coverage, mutants (26 of 30 and 16 of 20) and the frozen outline and pins of
  release 1.1 among them. Own scripts: 10 passed (`clock_tree` among them, `clk` +1.0 ps and
  `cfg_clk` +4.9 ps from release 1.1's insertion at SS), the track share reported.
- `lap_900` (the speed grade): **SIGNOFF OPEN** with 25 checks passed and the bench, gate-level,
  coverage and mutant items of the locked bench's `reset_cfg` run open, as listed (section
  "Speed grade: 900 MHz" below); its sources and settings are those of the ninth run, whose
  figures it gave again. Own scripts: 11 passed (`bench_whole_ps` among them, its bench and
  gate-level runs at 1.112 ns passing), the track share reported.

After that run, commit 01d4794 adds two tests to revision 6's bench, `redirect_checks` and
`pair_merges`, that catch five of the run's eight mutant survivors. The bench change has had
these partial runs, not a whole run; the layout and every other check are those of the run.

- `signoff run signoff/lap_rev6.toml --only bench,coverage,mutants` on a clean checkout of commit
  243f01a with the run's layout: bench (16 of 16), coverage (99.86% of lines, 99.74% of
  branches) and mutants passed, the mutants with 28 of 30 and 19 of 20 caught.
- `--only gatesim` on the same checkout and layout: 24 of 24 items passed.

Revisions 2 and 3 (releases 1.2 and 1.3) were functional ECOs on release 1.1's database and
were released **not signed off**, with their `equiv` rows listed; their layouts and checks are
no longer built, and they run at release 1.3's commit 31d3d6b.

RTL changes after the freeze are listed with their reasons in `runs/rtl-freeze.rst`. The figures
below are from the twelfth run; the column "of" says which revision each is of.

| target | specification | measured | of | status |
|---|---|---|---|---|
| clock, `func` | 800 MHz at SS | setup WNS +50.2 ps at SS, +234.3 at TT, +300.6 at FF; TNS 0 (revision 1: +58.5, +251.1, +313.8) | 6 | met, estimate |
| hold | met at FF, 8 ps uncertainty | hold WNS +11.0 ps at FF, +25.5 at SS; TNS 0 (revision 1: +10.3, +18.2) | 6 | met, estimate |
| modes and corners | `func`, `shift` at SS and FF | setup and hold met in both modes at SS, TT and FF | 1, 6 | met, estimate |
| configuration clock | 400 MHz, related to `clk` | met; insertion 314 ps at SS and 180 ps at FF (`clk` 326 and 198; release 1.1 325, 195, 309 and 181), within the 10 ps window | 6 | met, estimate |
| lookups per cycle | 4 | 4.0 | 1, 6 | met |
| launches per cycle | 2 | 2.0 | 1, 6 | met |
| validations per cycle | 3 | 3.0 | 1, 6 | met |
| rename to launch | at most 9 cycles | 7 | 1, 6 | met |
| static IR drop | at most 3% per rail, with 2.0 mW per `fakeram_256x64` and 1.5 mW per `fakeregfile_64x64` | VDD 2.62% (18.3 mV), VSS 1.96% (13.7 mV) (revision 1: 2.58%, 1.92%) | 6 | met |
| grid tracks taken | reported beside IR | M6 25.3%, M7 32.8% | 1, 6 | reported |
| macro power | 2.0 and 1.5 mW each assumed | 1.067 to 1.335 and 0.542 mW each on the workload with gated clocks, counted at 2.017 to 2.285 and 1.542 mW by the IR check; 33.88 mW counted in all | 6 | reported, estimate |
| cells | about 50,000, corrected to about 73,000 | synthesis 81,422 (revision 5: 78,887, revision 1: 73,478); layout 106,105 placed cells (93,564) | 1, 6 | revision 6 12% over the corrected figure |
| equivalence | final netlist equal to the RTL | proved for revisions 1 and 6 | 1, 6 | met |
| early-launch queue depth | 8 to 24 | 8, nearest the cell estimate (`runs/queue-depth.rst`) | 1, 6 | met |
| starting utilization | 53%, outline fixed at RTL freeze | 52.9% at freeze; 59.3% for revision 6's netlist in the frozen outline | 1, 6 | met at freeze |
| outline | 1.6:1 rectangle, fixed at RTL freeze | die 231.552 x 144.720 um (33,510 um2, ratio 1.600), core 224.640 x 140.400 um | 1, 6 | met |
| layers | signals M1 to M7, no M8, M9, V7, V8 | none above M7 in the GDS and the LEF | 1, 6 | met |
| SLVT share | at most 25% | 0% | 1, 6 | met |
| scan | full scan, 16 chains | 16 chains of 52 to 809 flops, each shifted in simulation (revision 1: 48 to 731) | 6 | met |
| DRC, LVS | kit deck, no class beyond a stock block's | pass in 72 of 360 windows; LVS pass | 1, 6 | met, estimate |
| port buffers | a buffer on every switching port | every switching port buffered (13 of 13 electrical items) | 1, 6 | met |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 in the run; 28 of 30, 19 of 20 with the tests added after it (`--only` run) | 6 | met |
| coverage | 90% of lines and branches | 99.86% of lines, 99.74% of branches | 6 | met |

Rows marked "estimate" rest on the SRAM macros' typical-only or abstract views. Their timing and
power views have one typical operating condition, which sign-off reads at SS and FF with a 10%
derate, and in the GDS the macros are empty cells.

### Planned size

The plan estimated about 50,000 cells. The block's state in flops (the speculative last-address
table, the tracker's valid bits, checkpoints and write buffers, the four-lane training queue)
was not in that estimate, and the fixes and clock gates after the freeze added about 7,300 cells. The
specification's Size section corrects the planned size to about 73,000 cells, with a table of
cells and flops per unit (`make cell-table`). The outline frozen at RTL freeze is kept.

### Power

Each macro port is clocked only in the cycles it is used, through a clock gate on its own
enable, so the workload's power fell from 45.7 mW in release 1.0 to 21.4 mW. The IR check
counts each macro at no less than the specification's figure, which adds 0.95 mW to each table
bank and 1.0 mW to each tracker bank (`MACRO_MW` in the Makefile, checked by the own script
`macro_power`).

### Open

- The bench of commit 01d4794 (`redirect_checks`, `pair_merges`) has had the partial runs above,
  not a whole sign-off run.
- Mutant survivors of revision 6's draw with that bench: 9 and 25 of 30, the clock-gate and
  held-timer changes of the earlier runs, and 102 of the control 20, the stride-change condition
  of entry 7's anchor ROB ID stuck at 1. 102 changes the register only while the entry is live,
  when nothing reads it (argued and simulated, not proved: `runs/signoff-run12.rst`).
- The 900 MHz speed grade is revision 3's function without the mends of revisions 4 to 6, and its
  locked bench fails `reset_cfg` at 1.111 ns for a reason of the bench's own timescale (section
  "Speed grade: 900 MHz" below). Its bench, gate-level, coverage and mutant items are listed, and
  the own script `bench_whole_ps` runs them at 1.112 ns.
- Training reads a result by its address when no ROB ID is kept for its load (16 other loads
  trained since) or the kept one is equal, as revision 3 did (review R74). In a rule model
  outside the project whose flush squashes nothing, 4 orders of blocks of 7 stay unpredicted;
  without flushes none up to blocks of 7. Performance only, stated in the specification.
- A dense strided loop that the context table redirects on purpose re-seeds by the stride
  formula after a kill and is flushed again after each kill (review R68, found by reading, not
  reproduced). The redirect check compares a 12-bit fold, so a wrong redirect that folds to the
  real address's bits still leaves the flag set until a kill (R69).
- A walk of threshold or fewer elements repeated by an outer loop is not predicted after its
  first pass, and a kill within two cycles after a conflict lets a stale base launch and be
  flushed; both are stated performance limits (R59, R62).
- A context load whose instances pass SR less than four cycles apart stops predicting until its
  speculative entry re-seeds exactly (a stated performance limit of the redirect rule).
- Revision 6 has 81,422 cells in synthesis, 12% over the corrected figure of about 73,000. Against
  revision 5 (78,887) it adds the order table (480 flops), the two cycles of AGU results for the
  redirect check (222 flops) and the training queue's next state for both issue outcomes;
  revision 5 had added the redirect check, 22 flops in each of 16 speculative entries.
- The sign-off equivalence of the ECO revisions 2 and 3 stays undecided on the speculative
  table's `last_q` registers (530 and 514), listed with `tool:` and stood in for by `eco_equiv`
  at release 1.3. Both rows were tried again with the current sign-off (1.6d) on rebuilt revisions (`--only
  equiv`, at commit 513feef): the same 530 and 514 registers stayed undecided after 39 and 36
  minutes.
- The added macro power is set on the workload window, whose first 256 cycles clear the tables
  with every bank enabled. In steady traffic a context bank can draw less than the 1.067 mW that
  set it (review R33); `macro_power` fails a run in which the window changes this.
- The frozen bench's `stride_loops` builds a two-element PC array with one assignment pattern,
  which Verilator fills with 0 in its second element, so one case there runs with PC 0. The
  revision 2 bench patch assigns the elements one by one; the frozen bench keeps the fault.
- The bench's random run answers no flush with a recovery, which the interface asks of the
  core; only the launch bar depends on the answer, and the directed cases cover it.

## Use

The project needs the sign-off command `signoff`, the open tools on the machine (OpenROAD,
KLayout, Verilator, Yosys, rumur for the protocol models) and the four team tools described in
[tools/README.rst](tools/README.rst). Thread counts are pinned, so runs repeat.

| command | what it does |
|---|---|
| `make ci` | the test command: own script tests, sign-off function checks (lock, design, bench, coverage, mutants) of release 1.1 and of revision 6's patched copy, and lock, design and bench of the speed grade, the bench in the four-state simulator with the write-buffer check, and for release 1.1, revision 6 and the speed grade the flow through placement with its floorplan and scan check, equivalence of the placed netlist with the RTL and early sign-off of the placed design |
| `make place` | synthesis, floorplan, scan, power grid and placement |
| `make final` | clock tree, routing, timing ECO, fill, final netlist, DEF, SPEF and GDS of release 1.1 |
| `make rev6-src` | the patched copy of revision 6 (`eco/*.patch`, `eco/rev3/*.patch`, `eco/rev4/*.patch`, `eco/rev5/*.patch` and `eco/rev6/*.patch` applied in order to `rtl/`, `tb/` and `model/`) in `build/lap_rev6/src`; `make rev5-src` and `make rev4-src` write revision 5's and 4's in `build/lap_rev5/src` and `build/lap_rev4/src`, and `make rev2-src` and `make rev3-src` revision 2's and 3's in `build/lap_eco1/src` and `build/lap_eco2/src` |
| `make final REVISION=6` | revision 6 laid out anew to GDS in `build/lap_rev6` (any stage target with `REVISION=6`, such as `make place REVISION=6`); `REVISION=5` and `REVISION=4` build revision 5's and 4's layouts, which neither `make ci` nor `make signoff` runs |
| `make rev2-final`, `make rev3-final` | the functional ECOs of revisions 2 and 3 on the final database of the revision before, as released; no longer part of `make signoff` or CI |
| `make handoff` | the hand-off views of revision 6 (below); `make handoff HANDOFF_REVISION=5` or `4` writes revision 5's or 4's; `make handoff-rev1` writes release 1.1's, and `make handoff-rev2` and `make handoff-rev3` the ECO revisions' |
| `make lap_900` | the 900 MHz speed grade from revision 3's patched copy to GDS in `build/lap_900` (any stage target with `GRADE=900`, such as `make place GRADE=900`) |
| `make handoff-900` | the speed grade's hand-off views in `build/lap_900/handoff` |
| `make signoff` | the three layouts and sets of views, the whole sign-off run of `lap`, `lap_rev6` and `lap_900` (recorded in `runs/signoff.csv`) and the own scripts of each; it fails when any of them fails |
| `make study-900` | release 1.1's routed database timed with the speed grade's constraints, failing endpoints by class |
| `make bench-whole-ps GRADE=900` | the speed grade's sign-off bench and gate-level checks with the clocks at 1.112 and 2.224 ns |
| `make eco-equiv` | an ECO's netlist against its resynthesized revision in the equivalence checker (`ECO_EQUIV_BUILD=build/lap_eco2` for revision 3; revision 2 by default) |
| `make rev1-bench-rev2`, `make rev1-bench-rev3` | the frozen bench with only the new `ID` on revision 2 or 3, compared line by line with release 1.1's sign-off run |
| `make power-sources` | the IR check's feed points from the power-grid stage and the added macro power, into `signoff/lap.power.toml`; `make power-sources-900` writes the speed grade's, with release 1.1's feed points and the 900 MHz floors |
| `make cell-table` | the specification's table of cells and flops per unit |
| `make picture` | layout pictures of the placed and routed block (`REVISION=6` or `GRADE=900` for those levels) |
| `make sim` | every testbench run in both simulators |
| `make unread-word` | every testbench run in the four-state simulator with macro models that lose the read word in each idle cycle |
| `make model` | the protocol models (outside CI) |

Build results go to `build/lap` (release 1.1), `build/lap_rev6` (revision 6), `build/lap_rev5` and `build/lap_rev4` (revisions 5 and 4), `build/lap_900`
(the speed grade), and `build/lap_eco1` and `build/lap_eco2` (revisions 2 and 3). Stages are
redone when the content of their inputs changes. For every level `make ci` leaves out the clock
tree, routing, ECO and every check of the routed layout, which `make signoff` runs. It also
leaves out the speed grade's coverage and mutants, which are revision 3's and ran for
`lap_eco2` at release 1.3. The ECOs of revisions 2 and 3, their own scripts (`eco_equiv`,
`rev1_bench_rev2`, `rev1_bench_rev3`) and their sign-off runs are in neither `make ci` nor
`make signoff`; they last ran at release 1.3 (commit 31d3d6b) and still run there. Revision 4's
layout and sign-off (`signoff/lap_rev4.toml`) last ran in the ninth whole run at commit d5e6e19,
and revision 5's (`signoff/lap_rev5.toml`) in the tenth at commit f579e90.
The block is one flat level, so there is no flat timing across a hierarchy to merge.

## Hand-off views

`make handoff` writes the views that chip integration takes, those of revision 6, into
`build/lap_rev6/handoff`; `make handoff-rev1` writes release 1.1's into `build/lap/handoff`, and
`make handoff-rev2` and `make handoff-rev3` the ECO revisions' into their build folders. `make handoff-900` writes the 900 MHz speed grade's into
`build/lap_900/handoff`, with the same files. Each timing view comes from a session that loads one corner only, because with
several loaded the fast views take on slow delays. The sign-off corners are SS, TT and FF.

| file | contents |
|---|---|
| `lap.gds` | the merged layout that sign-off reads, checked for shapes on the removed layers |
| `lap.lef` | abstract with the outline, the signal pins on M4 and M5 at their edges, VDD and VSS on the M7 straps and M1 to M7 obstructed over the block, checked for removed layers and for a pin on every port |
| `lap.v` | final netlist without fill, with the macros as instances of their cells and the scan chains stitched |
| `scan_chains.txt` | each chain's clock, length, inversions and order from `scan_in` |
| `lap_SS.spef`, `lap_TT.spef`, `lap_FF.spef` | parasitics extracted at each corner |
| `lap_func_CORNER.sdc`, `lap_shift_CORNER.sdc` | constraints of each mode at each corner, which need no tree or helper |
| `lap_SS.lib`, `lap_FF.lib` | timing model (mode `func`) |
| `timing_model_check.txt` | the model's port paths beside the same paths in the design |
| `clock_crossings.txt` | worst setup and hold slack of the paths between `clk` and `cfg_clk` at SS and FF, which the model leaves out, and the skew between the two pins that they allow |

Note the following when the views are used:

- ASAP7 has one set of extraction rules, so the three SPEF files hold the same resistances and
  capacitances.
- The constraints in `constraints/` count port delays from a register's clock arrival, which the
  built tree gives. The hand-off SDC has these delays as numbers for its corner, so inputs time as
  in sign-off. Output paths lose the common-path credit of the reference register and come out
  with less slack than in sign-off, never more.
- `cfg_clk` is `clk` divided by two outside the block, with rising edges aligned. Each SDC states
  this beside the clocks, which it defines on their own ports.
- The timing model is written from the `func` constraints without their driving cells, because
  the model would count the clock port's driver into every arc. Its setup and hold checks contain
  the block's derates and its clock-to-output arcs do not, so the parent derates the model's
  delays as it does its own cells.

## Speed grade: 900 MHz

`lap_900` is revision 3's function (`ID` 0x4C415003) at 900 MHz at SS, implemented anew to drop
into release 1.1's slot in the core: same outline, ports, pin shapes and pin order, same M7
straps and feed points, and the same clock insertion within 10 ps. It is built by release 1.1's
stages with `GRADE=900` (`make lap_900`) from revision 3's patched copy, with its own constraints
(`constraints/lap_900_func.sdc`, every port delay computed from its share of the period and
rounded up) and the settings of `flow/levels/lap_900.tcl`: SLVT cells open to setup repair
only, SLVT fillers, and root pads that bring each clock's mean insertion up to release 1.1's. The
specification's section "Speed grade: 900 MHz" derives the targets; `runs/lap-900-study.rst`
times release 1.1 at 900 MHz (1,827 endpoints failed by at most 90.7 ps, no port path, no hold
miss; VDD drop 2.86%) and gives the plan, and `runs/lap-900.rst` records the runs. The plan held
at the first attempt, with no RTL change, no macro move and no added strap.

Figures of the ninth whole sign-off run (commit d5e6e19, `runs/signoff-run9.rst`), which rebuilt
the layout of the development runs to the same figures, against release 1.1's. The twelfth run
(commit f7c87dc) rebuilt it once more and gave the same figures and verdict.

| figure | release 1.1 at 800 MHz | speed grade at 900 MHz |
|---|---|---|
| setup WNS `func` SS / TT / FF | +58.5 / +251.1 / +313.8 ps | +71.2 / +205.2 / +262.8 ps, TNS 0 |
| setup WNS `shift` SS / TT / FF | +4,407.8 / +4,575.4 / +4,665.6 ps | +4,419.1 / +4,572.2 / +4,655.4 ps |
| hold WNS SS / TT / FF, both modes | +18.2 / +15.2 / +10.3 ps | +24.7 / +16.9 / +9.4 ps |
| mean insertion `clk` SS / FF (own `clock_tree`) | 324 / 195 ps (325 / 195 at release) | 329 / 196 ps |
| mean insertion `cfg_clk` SS / FF | 307 / 180 ps (309 / 181 at release) | 316 / 186 ps |
| SLVT share | at most 25% | 0% | 1, 5 | met |
| power counted by the IR check | 32.96 mW | 37.00 mW |
| static drop VDD / VSS | 2.58% / 1.92% | 2.93% / 2.19% (at most 3%) |
| grid | M6 294 straps, M7 106 | the same straps and all 1,182 feed points (own `feed_points`) |
| cells in synthesis; placed; cell area | 73,478; 93,564; 12,724.6 um2 | 74,732; 95,156; 12,747.6 um2 |
| port register skew `clk` SS, against the window | 21.3 ps against 62.5 ps | 23.6 ps against 55.6 ps |
| DRC (72 of 360 windows) | pass in the default seed | pass in the default seed, and in seeds 2 and 3 in the development runs |
| LVS, equivalence, `rtl`, `frozen`, `sdc`, `clocks`, `exceptions`, `constrained` | pass | pass |
| bench, gate-level simulation | pass | 15 of 16 and 22 of 24: `reset_cfg` fails at 1.111 ns (listed, below) |

Open in that run (SIGNOFF OPEN, 25 passed):

- The locked bench turns simulated time into cycles by the nominal period, but under its own
  timescale of 1 ns with 1 ps precision a 1.111 ns clock has no whole-picosecond half and ticks at
  1.112 ns. By cycle 3,300 the count is three cycles ahead, and `reset_cfg`, which times its
  `THRESHOLD` writes against the loads around it, fails; the other eleven runs pass. The run
  passes at 1.110 and 1.112 ns. The bench, gate-level, coverage and mutant items that it fails
  are listed in `signoff/pending`, and the own script `bench_whole_ps` runs the sign-off bench
  and gate-level checks of the same design and layout with the clocks at 1.112 and 2.224 ns:
  16 of 16 and 24 of 24 passed.

A first development run (`signoff-dev1`, commit 063a1e8) stopped its timing audit at the 60
minutes that the tools then had, so `sdc`, `exceptions`, `clocks` and `constrained` gave no
verdict; every configuration now doubles the time-outs (`patience = 2`), and the audit took 89
minutes in the second run. The static drop of 2.93% leaves 0.07 points, with each table bank
counted at no less than 2.25 mW.

`make handoff-900` writes the speed grade's views into `build/lap_900/handoff`, as for revision 6;
its timing model matches the design's port paths within 1 ps at SS and FF. Its `--release` run
has not been made.

## Release 1.3

Release 1.3 is commit 31d3d6b. Its design, flow, constraints, bench, patches and limits are those
of commit eb66347, on which the whole sign-off run was made; the commits after it add records
and documents. Release 1.3 is revision 3. A context threshold of 0 now means "use
`threshold`" (bits 3:0), `context_threshold` resets to 0 so that `THRESHOLD` reads 0x3 after
either reset, and `ID` reads 0x4C415003. Software written for revision 1 keeps revision 1's
behaviour with every write that keeps bits 7:4 at 0. It is a second functional ECO, on revision
2's final database, whose patches, scripts and layout stay as released: `make` still rebuilds
revision 2 to the same final DEF bytes. `eco/rev3/` holds the RTL, model and bench patches,
applied after revision 2's; `flow/eco/context_select.toml` lists the edits, a new kind among
them: gates inserted on named nets (a zero detect of the four `context_threshold` flops and one
select per bit), with the 26 context compare pins on those flops re-pointed to the selects with
their polarity. No register is added, so the scan chains and the clock tree stay as they are. The
ECO is described in the specification's section Revision 3 and recorded in `runs/eco-rev3.rst`
and `runs/signoff-run8.rst`.

- Sign-off: `make signoff` on a clean checkout of commit eb66347 gives SIGNOFF PASS on `lap`,
  SIGNOFF OPEN on `lap_eco1` and SIGNOFF OPEN on `lap_eco2` (28 passed each, `equiv` open as
  above). The release run of `lap_eco2` on the same build gives SIGNOFF FAIL with 29 passed,
  the record among them, and `equiv` failed, since the release bars allow no open item. Revision
  3 is therefore released **not signed off**. Its frozen bench with only the new `ID` prints
  what release 1.1 printed in all 12 runs, and its DRC passed in seeds 2 and 3 as well.
- Figures of revision 3 against revision 2: setup WNS at SS +58.5 ps (unchanged), hold WNS at FF
  +10.3 ps (unchanged) and at SS +17.3 ps (+18.7), static drop 2.58% and 1.92% (unchanged),
  32.96 mW counted by the IR check (unchanged); 89 cells added and 22 removed, 230 nets
  rerouted, no cell moved or resized. The paths through the selects: from `context_threshold`
  into the context compare +306.1 ps at SS (+480.5 in revision 2), from `threshold` +375.6 ps.
- Views: at that commit `make handoff` builds revision 3's views into `build/lap_eco2/handoff`, with its own
  timing model check; `make handoff-rev2` and `make handoff-rev1` build the earlier ones.
- Pending (`signoff/pending`): `lap_eco1:equiv:registers` and `lap_eco2:equiv:registers`
  (`tool:`), and the own script `rev1_bench_rev2`.
- Integration: at that commit `doc/integration.rst` and `doc/interface.rst` point to revision 3 and say what
  changes for software written for revisions 1 and 2.

## Release 1.2

Release 1.2 is commit c57c1cb. Its design, flow, constraints, bench, patches and limits are those
of commit 19de8fc, on which the whole sign-off run was made; the commits after it add the
revision 2 checks to CI, the run's records and documents. No second run was made on c57c1cb
itself. Release 1.2 is revision 2: `THRESHOLD` bits 7:4 become `context_threshold` (read and write,
reset 3), against which a context hit's counter is compared, and `ID` reads 0x4C415002. It is a
functional ECO on release 1.1's final database, whose RTL, bench, model and scripts stay as they
were, so `make` still rebuilds release 1.1. `eco/` holds the RTL, model and bench changes as
patches; `flow/eco/patch.py` copies the fan-in cones of the changed configuration registers from
the resynthesized patched copy, moves the context compare's threshold pins to the new register,
and removes the gates that then drive nothing; `flow/stages/functional_eco*.tcl` place, stitch,
route and hold-repair only what changed. The ECO is described in the specification's section
Revision 2 and recorded in `runs/eco-rev2.rst` and `runs/signoff-run7.rst`.

- Sign-off: `make signoff` on a clean checkout of commit 19de8fc gives SIGNOFF PASS on `lap`
  (28 passed) and SIGNOFF OPEN on `lap_eco1` (28 passed, `equiv` open as above). The release
  runs on the same build give SIGNOFF PASS on `lap` (29 passed, the record among them) and
  SIGNOFF FAIL on `lap_eco1` (29 passed, `equiv` failed, since the release bars allow no open
  item). Revision 2 is therefore released **not signed off**.
- Figures of revision 2 against release 1.1: setup WNS at SS +58.5 ps (unchanged), hold WNS at
  FF +10.3 ps (unchanged), static drop 2.58% and 1.92% (unchanged), 32.96 mW counted by the IR
  check (unchanged); 144 cells added and 49 removed, 395 nets rerouted, no cell moved.
- Views: at that commit `make handoff` builds revision 2's views into `build/lap_eco1/handoff`, with its own
  timing model check; `make handoff-rev1` builds release 1.1's.
- Pending (`signoff/pending`): `lap_eco1:equiv:registers` (`tool:`) and the own script
  `rev1_bench`.
- Integration: `doc/integration.rst` now describes revision 2's views and chains.

## Release 1.1

Release 1.1 is commit 03022af. It gates each macro's clock on its own accesses and closes the
static IR drop. Its design, flow, constraints, bench and limits are those of commit 97e0c52, on
which the whole sign-off run was made; the commits after it add the run's records and documents.
`make signoff` on a clean checkout of 03022af repeated that run with the same figures and SIGNOFF
PASS.

- Sign-off: `make signoff` gives SIGNOFF PASS with 28 checks passed (`runs/signoff-run6.rst`).
  `signoff run signoff/lap.toml --release` on the same build gives SIGNOFF PASS with 29 checks
  passed, the record among them.
- Figures against release 1.0: power 45.7 to 21.4 mW, static drop 4.37% and 4.59% to 2.58% and
  1.92%, setup WNS at SS +48.4 to +58.5 ps, hold WNS at FF +9.6 to +10.3 ps (table in
  `runs/signoff-run6.rst`).
- Views: `make handoff` (or `make signoff`) builds them from a clean checkout into
  `build/lap/handoff`, as listed above. None is committed.
- Pending (`signoff/pending`): none.
- Integration: `doc/integration.rst` gives the pins, clocks, resets, scan, the power feed that the
  IR result assumes with each macro's counted power, the layers left free and what the timing
  model covers.

## Release 1.0

Release 1.0 is commit 7dc4a8d, whose design, flow, constraints, bench and limits are those of
commit 1494331. It is rebuilt by `git checkout 7dc4a8d` and `make signoff` on a clean checkout,
which gives SIGNOFF OPEN with 27 checks passed and static IR drop open (4.37% on VDD and 4.59%
on VSS, `runs/signoff-run5.rst`); its release run gives SIGNOFF FAIL. It was released **not
signed off**.

## Seven-layer stack

The kit is cut to M7 at build time by `flow/kit/cut_stack.py` (`make kit`), which writes a copy
of the technology LEF, RC settings, extraction rules, tracks and layer map without V7, M8, V8, M9,
V9 and Pad into `build/lap/kit`. `flow/kit/check_gds_layers.py` checks a GDS for shapes on the
removed layers; `make final` and `make handoff` run it, and it runs alone as

    python3 flow/kit/check_gds_layers.py build/lap/final/lap.gds \
        --layermap $PDK_ROOT/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap \
        --removed build/lap/kit/removed_layers.txt

The grid takes 25.3% of the M6 tracks and 32.8% of the M7 tracks (`flow/grid/track_share.py`,
reported beside the IR result in the table above).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the block's RTL, one module per file (release 1.1, frozen) |
| `eco/` | revision 2 (`eco/*.patch`), revision 3 (`eco/rev3/`), revision 4 (`eco/rev4/`), revision 5 (`eco/rev5/`) and revision 6 (`eco/rev6/`) as patches to the RTL, the reference model and the testbench |
| `tb/`, `model/` | testbench, reference model, macro models, protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | kit preparation, floorplan, scan, grid, placement, clock tree, routing, timing ECO and final stages, the settings of the levels built anew (`flow/levels/`), and the functional ECOs of revisions 2 and 3 (`flow/eco` with one plan each, `flow/stages/functional_eco*.tcl`) |
| `tools/` | synthesis script, tool commands and router hooks |
| `signoff/` | sign-off configuration, locked limits, pending list and own sign-off scripts |
| `doc/` | specification, interface, design review, integration notes (`doc/integration.rst`) |
| `runs/` | the table of runs and their records |
| `tests/` | tests of the project's own scripts and their inputs |
