# Syrma-LAP

Syrma-LAP is the load-address predictor and register-file prefetch block of a wide out-of-order
server core. It predicts the address of up to four loads a cycle at rename from a stride table
and a context table, launches the confident predictions on two early-issue ports of the L1 so
that the load pipe writes the register file before the load's own address is known, and checks
every launch against the AGU result, raising a flush to the load's checkpoint when it was wrong.
The block is SystemVerilog RTL with 12 SRAM macros, closed flat on ASAP7 with the metal stack
cut to M7, at 800 MHz at the slow corner.

<img src="doc/images/lap-routed.png" width="480" alt="Routed layout of the block">

The picture is the routed block (`make picture`): table macros along the north edge, tracker
macros in the south-east, rename and flush pins on the west edge, launch pins on the east.

## Status

The block is **not signed off**. The whole flow runs from the RTL to a GDS, and the first whole
sign-off run on it passed timing in both modes at SS and FF, but the testbench, coverage,
mutants, power, IR drop, DRC and LVS are still open (see below and `signoff/pending`).

| target | specification | measured | run |
|---|---|---|---|
| clock, SS, `func` | 800 MHz (1.25 ns) | setup slack +60 ps at SS, hold slack +10.5 ps at FF | sign-off run 1 |
| modes and corners | `func`, `shift` at SS and FF | setup and hold met in both modes at SS, TT and FF | sign-off run 1 |
| configuration clock | 400 MHz | met, timed with `clk` | sign-off run 1 |
| cells | about 50,000 | 66,220 at queue depth 8 (the smallest accepted depth) | first synthesis |
| early-launch queue depth | 8 to 24 | 8 | first synthesis |
| SRAM macros | 12 | 8 x `fakeram_256x64`, 4 x `fakeregfile_64x64` | |
| starting utilization | 53% | 52.7% | floorplan check |
| outline | 1.6:1 rectangle | 1.6:1, die 231.6 x 144.7 um, core 224.6 x 140.4 um | sign-off run 1 |
| grid tracks taken | reported | M6 10.8%, M7 25.5% (with spacing) | power-grid stage |
| layers | M1 to M7 only | no shapes on M8, M9, V7, V8 | GDS layer check |
| static IR drop | at most 3% per rail | not measured yet | |
| SLVT share | at most 25% | 0% (LVT only) | synthesis |
| lookups, launches, validations per cycle | 4, 2, 3 | not measured yet | |
| rename to launch | at most 9 cycles | 7 planned | |

Sign-off run 1 is `signoff run signoff/lap.toml` on the layout of commit 1bde089. Each row names
where its figure comes from; rows without a run have no figure yet.

### Closed

- Floorplan, macro and pin placement, power grid, scan-flop swap and stitching (16 chains),
  placement, clock tree, routing on M1 to M7, fill, GDS merge.
- Timing (setup, hold, pulse width) in `func` and `shift` at SS, TT and FF, constraints,
  exceptions, crossings, equivalence of the final netlist to the synthesized one and to the RTL,
  macro views, grid connectivity, placement legality and routing rules, as sign-off checks.

### Open

- Testbench: the self-checking bench does not pass every run yet, so coverage, mutants, the
  gate-level runs and the workload that gives power and IR drop are open.
- DRC and LVS: run 1 read a GDS whose via cells had been emptied by the merge; the merge is
  fixed and both are being rerun.
- Port buffers on 43 ports (fixed in the flow, not yet signed off).
- Cell count about a third over the estimate at the smallest queue depth.

## Use

The project needs the sign-off command `signoff`, the open tools on the machine (OpenROAD,
KLayout, Verilator, Yosys, rumur for the protocol models) and the four team tools described in
[tools/README.rst](tools/README.rst). Thread counts are pinned, so runs repeat.

| command | what it does |
|---|---|
| `make ci` | the test command: own script tests, sign-off function checks, the flow through placement, equivalence of the placed netlist, early sign-off of the placed design |
| `make place` | synthesis, floorplan, scan, power grid and placement, with the floorplan and scan check |
| `make final` | clock tree, routing, fill, final netlist, DEF and GDS |
| `make picture` | layout pictures of the placed and routed block |
| `make sim` | every testbench run in both simulators |
| `make model` | the protocol models (outside CI) |
| `signoff run signoff/lap.toml` | the whole sign-off of the block |

Build results go to `build/lap`. Stages are redone when the content of their inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the block's RTL, one module per file |
| `tb/`, `model/` | testbench, reference model, macro models, protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | kit preparation, floorplan, scan, grid, placement, clock tree, routing and final stages |
| `tools/` | synthesis script and the tool commands |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and their records |
| `tests/` | tests of the project's own scripts and their inputs |
