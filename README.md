# Syrma-LAP

Syrma-LAP is the load-address predictor and register-file prefetch block of a wide out-of-order
server core. It predicts the address of up to four loads a cycle at rename from a stride table
and a context table, launches the confident predictions on two early-issue ports of the L1 so
that the load pipe writes the register file before the load's own address is known, and checks
every launch against the AGU result, raising a flush to the load's checkpoint when it was wrong.
The block is SystemVerilog RTL with 12 SRAM macros, closed flat on ASAP7 with the metal stack
cut to M7, at 800 MHz at the slow corner.

<img src="doc/images/lap-routed.png" width="480" alt="Routed layout of the block">

The picture is the routed block of commit c9b81b4 (`make picture`): table macros along the
north edge, tracker macros in the south-east, rename and flush pins on the west edge, launch pins
on the east.

## Status

The block is **not signed off**. The last whole sign-off run (`make signoff` on a clean checkout
of commit c9b81b4, recorded in `runs/signoff.csv` and `runs/signoff-run2.rst`) passed 26 checks,
timing in both modes at SS, TT and FF among them, and failed two: static IR drop and mutants.
Both stand in `signoff/pending` with their figures. The RTL is frozen (`runs/rtl-freeze.rst`).

| target | specification | measured | run |
|---|---|---|---|
| clock, `func` | 800 MHz at SS | setup slack +64.0 ps at SS | run 2 |
| hold | met at FF, 8 ps uncertainty | hold slack +6.3 ps at FF | run 2 |
| modes and corners | `func`, `shift` at SS and FF | setup and hold met in both modes at SS, TT and FF | run 2 |
| configuration clock | 400 MHz, related to `clk` | met; trees 7 ps apart at SS, 5 ps at FF | run 2, own clock script |
| lookups per cycle | 4 | 4.0 | run 2, workload |
| launches per cycle | 2 | 2.0 | run 2, workload |
| validations per cycle | 3 | 3.0 | run 2, workload |
| rename to launch | at most 9 cycles | 7 | run 2, latency |
| static IR drop | at most 3% per rail | VDD 13.1%, VSS 23.6% (missed); 8.5% and 10.7% with the grid of 91e2ef0 | run 2; `runs/ir-grid.rst` |
| grid tracks taken | reported beside IR | M6 10.8%, M7 25.6%; 23.6% and 31.3% with the grid of 91e2ef0 | run 2, own track script |
| cells | about 50,000 | 66,305 logic cells at queue depth 8 (missed) | run 2 |
| early-launch queue depth | 8 to 24 | 8, nearest the cell estimate | `runs/queue-depth.rst` |
| starting utilization | 53% | 52.9% | run 2, floorplan check |
| outline | 1.6:1 rectangle, fixed at RTL freeze | die 231.552 x 144.720 um (33,510 um2), core 224.640 x 140.400 um | run 2 |
| layers | signals M1 to M7, no M8, M9, V7, V8 | none above M7 | run 2, GDS layer check |
| SLVT share | at most 25% | 0% | run 2, own Vt script |
| scan | full scan, 16 chains | 16 chains of 48 to 704 flops, each shifted in simulation | run 2, scan shift script |
| DRC, LVS | kit deck, no class beyond a stock block's | pass (72 of 360 windows drawn by the deck) | run 2 |
| mutants | 26 of 30, 14 of 20 in control | 17 of 30, 12 of 20 (missed) | run 2 |
| coverage | 90% of lines and branches | pass | run 2 |

"Run 2" is the second whole sign-off run above. After it, commit 91e2ef0 doubled the M7 straps
over the tracker columns and drew the M6 straps every 10 rows; its IR figures come from a
sign-off `power,ir` run on that layout alone and are given in `runs/ir-grid.rst`. The bench
cases added after run 2 are measured in `runs/mutants.rst`.

### Open

- Static IR drop misses 3% on both rails. The tracker macros are the worst points; the grid
  needs more sideways paths near them, and the sign-off adds the specification's per-macro power
  to each macro's own Liberty power, so macros count 58 mW where the specification assumes 22.
- Mutants: the bench misses the bar of the general draw.
- The cell count is about a third over the estimate with the queue at its smallest depth.
- A load whose training requests always merge learns no new stride (review R18, open).

## Use

The project needs the sign-off command `signoff`, the open tools on the machine (OpenROAD,
KLayout, Verilator, Yosys, rumur for the protocol models) and the four team tools described in
[tools/README.rst](tools/README.rst). Thread counts are pinned, so runs repeat.

| command | what it does |
|---|---|
| `make ci` | the test command: own script tests, sign-off function checks (lock, design, bench, coverage, mutants), the bench in the four-state simulator with the write-buffer check, the flow through placement with its floorplan and scan check, equivalence of the placed netlist with the RTL, early sign-off of the placed design |
| `make place` | synthesis, floorplan, scan, power grid and placement |
| `make final` | clock tree, routing, ECO, fill, final netlist, DEF, SPEF and GDS |
| `make signoff` | `make final`, the whole sign-off run (recorded in `runs/signoff.csv`) and the own scripts |
| `make picture` | layout pictures of the placed and routed block |
| `make sim` | every testbench run in both simulators |
| `make model` | the protocol models (outside CI) |

Build results go to `build/lap`. Stages are redone when the content of their inputs changes.
The block is one flat level, so there is no flat timing across a hierarchy to merge.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the block's RTL, one module per file |
| `tb/`, `model/` | testbench, reference model, macro models, protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | kit preparation, floorplan, scan, grid, placement, clock tree, routing, ECO and final stages |
| `tools/` | synthesis script, tool commands and router hooks |
| `signoff/` | sign-off configuration, locked limits, pending list and own sign-off scripts |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and their records |
| `tests/` | tests of the project's own scripts and their inputs |
