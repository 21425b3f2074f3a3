# Syrma-LAP

Syrma-LAP is the load-address predictor and register-file prefetch block of a wide out-of-order
server core. It predicts the address of up to four loads a cycle at rename from a stride table
and a context table, launches the confident predictions on two early-issue ports of the L1 so
that the load pipe writes the register file before the load's own address is known, and checks
every launch against the AGU result, raising a flush to the load's checkpoint when it was wrong.
The block is SystemVerilog RTL with 12 SRAM macros, closed flat on ASAP7 with the metal stack
cut to M7, at 800 MHz at the slow corner.

<img src="doc/images/lap-routed.png" width="480" alt="Routed layout of the block">

The picture is the routed block of commit 3f60063 (`make picture`): table macros along the
north edge, tracker macros in the south-east, rename and flush pins on the west edge, launch pins
on the east.

## Status

The block is **not signed off**. The last whole sign-off run (`make signoff` on commit 3f60063,
recorded in `runs/signoff.csv` and `runs/signoff-run3.rst`) passed 26 checks, timing in both
modes at SS, TT and FF, DRC and LVS among them. Static IR drop stands open in
`signoff/pending`, and mutants failed on that commit's bench. The bench of commit 0920661, which
adds cases for the new logic and leaves the RTL as it was, passes both mutant bars in a run of
the function checks (`runs/mutants.rst`); no whole run has been made on it. RTL changes after
the freeze are listed with their reasons in `runs/rtl-freeze.rst`.

| target | specification | measured | run |
|---|---|---|---|
| clock, `func` | 800 MHz at SS | setup slack +59.5 ps at SS | run 3 |
| hold | met at FF, 8 ps uncertainty | hold slack +10.8 ps at FF | run 3 |
| modes and corners | `func`, `shift` at SS and FF | setup and hold met in both modes at SS, TT and FF | run 3 |
| configuration clock | 400 MHz, related to `clk` | met; insertion 290 and 292 ps at SS, 172 and 173 ps at FF | run 3, own clock script |
| lookups per cycle | 4 | 4.0 | run 3, workload |
| launches per cycle | 2 | 2.0 | run 3, workload |
| validations per cycle | 3 | 3.0 | run 3, workload |
| rename to launch | at most 9 cycles | 7 | run 3, latency |
| static IR drop | at most 3% per rail | VDD 8.51%, VSS 10.74% (missed) | run 3 |
| grid tracks taken | reported beside IR | M6 23.6%, M7 31.3% | run 3, own track script |
| cells | about 50,000 | 71,106 logic cells at queue depth 8 (missed) | run 3 |
| early-launch queue depth | 8 to 24 | 8, nearest the cell estimate | `runs/queue-depth.rst` |
| starting utilization | 53%, outline fixed at RTL freeze | 52.9% at freeze; 54.8% for the current netlist in the frozen outline | run 3, floorplan check |
| outline | 1.6:1 rectangle, fixed at RTL freeze | die 231.552 x 144.720 um (33,510 um2), core 224.640 x 140.400 um | run 3 |
| layers | signals M1 to M7, no M8, M9, V7, V8 | none above M7 | run 3, GDS layer check |
| SLVT share | at most 25% | 0% | run 3, own Vt script |
| scan | full scan, 16 chains | 16 chains of 48 to 723 flops, each shifted in simulation | run 3, scan shift script |
| DRC, LVS | kit deck, no class beyond a stock block's | pass (72 of 360 windows drawn by the deck) | run 3 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 on the bench of 0920661; 25 of 30, 9 of 20 on run 3's bench | function checks on 0920661; run 3 |
| coverage | 90% of lines and branches | pass | run 3; function checks on 0920661 |

"Run 3" is the third whole sign-off run above.

### Open

- Static IR drop misses 3% on both rails. The tracker macros are the worst points, and the
  sign-off adds the specification's per-macro power to each macro's own Liberty power, so macros
  count 58 mW where the specification assumes 22.
- The cell count is about 42% over the estimate with the queue at its smallest depth, and the
  current netlist starts at 54.8% in the outline frozen at 53%.
- A load whose training requests always merge learns no new stride (review R18, open).
- A context load whose instances pass SR less than four cycles apart stops predicting until its
  speculative entry re-seeds exactly (a stated performance limit of the redirect rule).

## Use

The project needs the sign-off command `signoff`, the open tools on the machine (OpenROAD,
KLayout, Verilator, Yosys, rumur for the protocol models) and the four team tools described in
[tools/README.rst](tools/README.rst). Thread counts are pinned, so runs repeat.

| command | what it does |
|---|---|
| `make ci` | the test command: own script tests, sign-off function checks (lock, design, bench, coverage, mutants), the bench in the four-state simulator with the write-buffer check, the flow through placement with its floorplan and scan check, equivalence of the placed netlist with the RTL, early sign-off of the placed design |
| `make place` | synthesis, floorplan, scan, power grid and placement |
| `make final` | clock tree, routing, ECO, fill, final netlist, DEF, SPEF and GDS |
| `make handoff` | the hand-off views of the final database (below) |
| `make signoff` | `make final`, `make handoff`, the whole sign-off run (recorded in `runs/signoff.csv`) and the own scripts |
| `make picture` | layout pictures of the placed and routed block |
| `make sim` | every testbench run in both simulators |
| `make model` | the protocol models (outside CI) |

Build results go to `build/lap`. Stages are redone when the content of their inputs changes.
The block is one flat level, so there is no flat timing across a hierarchy to merge.

## Hand-off views

`make handoff` writes the views that chip integration takes into `build/lap/handoff`, from the
final database. Each timing view comes from a session that loads one corner only, because with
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

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the block's RTL, one module per file |
| `tb/`, `model/` | testbench, reference model, macro models, protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | kit preparation, floorplan, scan, grid, placement, clock tree, routing, ECO and final stages |
| `tools/` | synthesis script, tool commands and router hooks |
| `signoff/` | sign-off configuration, locked limits, pending list and own sign-off scripts |
| `doc/` | specification, interface, design review, integration notes (`doc/integration.rst`) |
| `runs/` | the table of runs and their records |
| `tests/` | tests of the project's own scripts and their inputs |
