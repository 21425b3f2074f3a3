Syrma-LAP integration notes
===========================

Block and views
---------------

Syrma-LAP is one hard block, ``lap``, that sits beside the rename stage and
the load pipe of each core. It holds eight ``fakeram_256x64`` and four
``fakeregfile_64x64`` macros. We close it flat on ASAP7 with the metal stack
cut to M7, at 800 MHz at SS (0.63 V, 100 C). ``make handoff`` writes the views
that the chip takes (GDS, LEF, netlist, SPEF, constraints of each mode and
corner, timing model, scan chains and the slack between the two clocks) from
the final database of revision 6 into ``build/lap_rev6/handoff``. Revision 6
has revision 3's registers, takes revision 4's mends of six faults of its
prediction, training and reset outputs and revision 5's of three more in its
context flag, training and victim choice, and mends its redirect check and the
order in which training reads results (Syrma-LAP specification, sections
Revision 4 to Revision 6). It is laid
out anew in release 1.1's outline, ports, pin shapes, pin order, macro places
and grid, with its clock insertion within 10 ps of release 1.1's, so it drops
into the same slot. Its cells, scan chains and timing views are its own.
``make handoff-rev1`` writes release 1.1's views into ``build/lap/handoff``,
and ``make handoff-rev2`` and ``make handoff-rev3`` those of the ECO
revisions, which share release 1.1's layout. The 900 MHz part has views of
its own (Speed grade: 900 MHz, below).

At the ports, revisions 4 to 6 differ from revision 3 in the ``ID`` and in
three outputs during core reset: ``ren_ready``, ``el_valid`` and
``flush_valid`` are low from the cycle after the first cycle with ``rst_n``
low, one cycle earlier than in revision 3. Their other changes alter which
loads are predicted, not the port protocol.

Software written for revision 1 runs unchanged on revisions 3 to 6. THRESHOLD reads
0x3 after either reset, and any write that keeps bits 7:4 at 0 (whole-word
writes of revision 1's fields and read-modify-writes) gives revision 1's
behaviour. Software written for revision 2 that writes both fields keeps its
behaviour, with two exceptions. Bits 7:4 reset to 0 and then follow bits 3:0,
so software that changes bits 3:0 and relied on bits 7:4 staying at 3 must
write them, and a context threshold of 0 now means the stride threshold.
``ID`` tells the revisions apart (0x4C415003 on revision 3, 0x4C415004 on revision 4,
0x4C415005 on revision 5, 0x4C415006 on revision 6).

The README describes each file in its section Hand-off views, and its section Status says what is signed off. The port
rules and the registers are given in the Syrma-LAP interface, and the design
in the Syrma-LAP specification.

Outline and pins
----------------

The die is 231.552 by 144.720 um (33,510 um2) and the core runs from
(3.456, 2.160) to (228.096, 142.560) um. Signal pins sit on the die edge, on
M4 on the west and east edges and on M5 on the north and south edges. Places
below are from the die's lower-left corner. Lanes and ports are placed in
order from lane or port 0, which is the southmost on the west and east edges
and the westmost on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 10 8 44 26 12

   * - edge
     - layer
     - ports
     - place (um)
     - pins
   * - west
     - M4
     - ``flush_*``
     - y 4.3 to 9.2
     - 15
   * - west
     - M4
     - ``ren_*`` by lane, with the recovery inputs and ``ren_ready`` beside
       lane 0
     - y 9.5 to 97.4
     - 256
   * - east
     - M4
     - ``el_*`` by port
     - y 4.6 to 97.2
     - 120
   * - south
     - M5
     - ``agu_*`` by port
     - x 5.9 to 225.7
     - 264
   * - north
     - M5
     - ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``
     - x 171.6 to 173.1
     - 4
   * - north
     - M5
     - ``axi_*``
     - x 173.6 to 225.9
     - 106
   * - north
     - M5
     - ``scan_en``, ``scan_in``, ``scan_out``, above the table macros
     - x 7.9 to 164.9
     - 33

The LEF obstructs M1 to M7 over the whole die, and the product has no layer
above M7, so the parent routes nothing across the block. VDD and VSS are
pins on the block's M7 straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
   * - ``clk``
     - 1.25 ns (800 MHz)
     - 10 ns
   * - ``cfg_clk``
     - 2.5 ns, ``clk`` divided by two outside the block, rising edges aligned
     - 10 ns, at the rate of ``clk``

Each clock comes in on its own port, so the AXI4-Lite port has its clock at
the boundary. The two clocks form one synchronous group. Paths between them
are timed in one ``clk`` period and have no synchronizer, and each hand-off
SDC states this beside the clock definitions.

Both constraint sets define each clock on its own port with the rising edge at
time 0, and they set no latency and no uncertainty between the two clocks. The
block therefore assumes 0 ps of skew between the rising edges of ``clk`` and
``cfg_clk`` at its pins. Inside the block, in revision 6's layout (twelfth
whole sign-off run, commit f7c87dc), the mean insertion from pin to register and macro clock pins is 326 ps
on ``clk`` and 314 ps on ``cfg_clk`` at SS, and 198 and 180 ps at FF (release
1.1's are 325, 309, 195 and 181 ps). The
40 ps setup and 8 ps hold uncertainty are the block's own and hold no
allowance for skew at the pins. Skew that the parent leaves between the two
pins costs setup on the paths between the clocks in one direction and hold in
the other. The timing model leaves those paths out, so the parent must keep
that skew within the slack that the block's own sign-off leaves on them,
which ``clock_crossings.txt`` in the hand-off gives. In revision 6's layout
``cfg_clk`` may arrive up to 45.1 ps later or 90.3 ps earlier than ``clk`` at
SS, and 30.8 ps later or 33.9 ps earlier at FF. These are the worst hold
slacks from ``clk`` to ``cfg_clk`` and from ``cfg_clk`` to ``clk``, and the
setup slacks in the same directions are larger.

Port budgets are given in the Syrma-LAP interface, section Ports. In
``constraints/`` they count from the clock's arrival at the block's own port
registers, not from the pin, and the hand-off SDC writes them as numbers for
its corner. The insertion delay from each clock pin to the registers is
given by the clock tree path arcs of ``clk`` and ``cfg_clk`` in the timing
model.

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low and synchronous to their own
clocks, ``clk`` and ``cfg_clk``. Each is registered once at its pin before it
fans out. ASAP7 scan flops have no asynchronous reset, so every flop resets
synchronously and the clock must run while a reset is asserted. Either reset
can be asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - reset
     - clock
     - what it does alone
   * - ``rst_n``
     - ``clk``
     - Clears the pipeline, the launch queue, the tracker state, the
       speculative table, the training state and the event counters. Holds
       ``ren_ready``, ``el_valid`` and ``flush_valid`` low and ignores AGU
       results and recoveries, through the reset and the 256-cycle table clear
       after it. The configuration registers keep their values.
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - Holds the AXI ready and response-valid signals low and drops a pending
       response. A write taken at the first edge that sees the reset gets no
       response but takes effect until CONTROL and THRESHOLD return to their
       defaults one edge later, and the core side goes on predicting with
       the defaults. The reset does not touch the event counters, so a clear taken at
       that edge still clears them.

The exact cycles are given in the Syrma-LAP interface, sections Resets and
Configuration port. ``rst_n`` may be asserted only together with the core's
own pipeline reset, which is one of the duties below.

Scan
----

Every flop is a scan flop (``SDFHx*``). The flow stitches 16 chains by
location after the first global placement, 15 on ``clk`` and one on
``cfg_clk``, from ``scan_in[k]`` to ``scan_out[k]``, numbered from west to
east. ``scan_en`` high selects shift and also opens every clock gate through
its test enable. The core holds it low in ``func``. In shift both clocks run
at 10 ns with rising edges aligned, so ``cfg_clk`` must then run at the rate
of ``clk`` rather than divided by two.

The chains of revision 6, from ``build/lap_rev6/handoff/scan_chains.txt``
(twelfth whole sign-off run, commit f7c87dc):

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 3, 4, 5, 6, 8, 9, 10, 12, 14, 15
     - ``clk``
     - 808
     - same
   * - 2, 7, 13
     - ``clk``
     - 809
     - inverted
   * - 11
     - ``cfg_clk``
     - 52 (48 in release 1.1)
     - same

That is 12,175 flops in all, against 11,442 in revision 5, 11,090 in revision
4, 11,010 in revisions 2 and 3 and 11,006 in release 1.1: revision 4 widens the
speculative table's two counts by two bits in each of 16 entries and adds a
strided bit to each, revision 5 adds a redirect check of 22 flops to each,
revision 6 adds the training order table (480 flops), two cycles of AGU results
for the redirect check (222) and 31 more for ROB IDs, and all keep revision 2's
four ``context_threshold`` flops in the ``cfg_clk`` chain. The cells were
placed anew, so the order, lengths and inversions differ from release 1.1's,
and the ``cfg_clk`` chain is number 11. ASAP7 scan flops have a QN output only, so every
flop inverts, and buffers on a chain can invert as well. The last column gives
the result over the whole chain. The file lists every flop by position from
``scan_in`` with whether its SI sees the complement of the bit shifted in, and
``make handoff`` rewrites it for each layout.

The shift constraints (``constraints/lap_shift.sdc``, and
``lap_shift_SS.sdc``, ``lap_shift_TT.sdc`` and ``lap_shift_FF.sdc`` in the
hand-off) set ``scan_en`` to 1 by case analysis, run both clocks at 10 ns and
give every port 50% of the period, with the derates and uncertainty of
``func``. In ``func`` the scan ports are timed at 625 ps against ``clk``, so
the scan enable tree and the shift paths are also repaired at 1.25 ns. We
sign off the block in ``func`` and ``shift`` only.

Power feed
----------

The IR result assumes the following feed from the parent.

- The parent's bumps lie on a 50 um lattice for each rail, and the two rails
  are interleaved. Each VDD site is 25 um from the VSS sites in x and in y,
  and 35 um from them on the diagonal.
- Each bump lands on a square pad at least 20 um and less than 25 um wide,
  whose via array meets every M7 strap of its net under the pad. A smaller
  pad meets fewer straps and voids the IR figure, and a pad of 25 um or more
  would reach the other net's pads.
- The block is placed so that, from its lower-left corner, VSS sites are at
  (9 + 50i, 5 + 50j) um and VDD sites at (34 + 50i, 30 + 50j) um.

This puts a column of VSS pads over the middle of the western tracker pair
(x = 159 um) and a column of VDD pads over the middle of the eastern one
(x = 184 um). Rows of both nets cross the tracker band on the south edge
(y = 5 and 30 um) and the table row on the north edge (y = 105 and 130 um).
Every instance must land at this phase of the lattice, so the origins of two
instances differ by whole multiples of 50 um. The figures hold for the block
in its drawn orientation, because a mirrored or rotated instance moves the
pads against the straps and needs a run of its own. ``make power-sources``
writes the feed points for the sign-off into ``signoff/lap.power.toml`` from
the power-grid stage's DEF.

The drop below is revision 6's in the twelfth whole sign-off run (commit
f7c87dc). Release 1.1's in the same run is 2.58% and 1.92%.

The limit of 3% of the supply per rail is the block's own share of the drop,
judged from its feed points on its M7 straps to its cells. The drop from a
bump through the package and the chip's redistribution down to the pad is
budgeted by the chip, not out of the block's 3%, so the site map and the pad
rules above are duties of the parent. The sign-off takes the power at TT on
the activity of the testbench's workload run, with every macro counted at no
less than the specification's figure, and the drop against the 0.7 V TT
supply.

.. list-table:: Static IR drop
   :header-rows: 1

   * - rail
     - sites
     - current
     - worst drop
     - where
   * - VDD
     - 12
     - 48.4 mA
     - 2.62% (18.3 mV)
     - stride bank 0, (11.8, 121.7) um
   * - VSS
     - 15
     - 48.4 mA
     - 1.96% (13.7 mV)
     - stride bank 3, (78.0, 121.3) um

Layers
------

The block uses M1 to M7 only. M8, M9, V7 and V8 carry nothing, and the
hand-off LEF has pins on M4, M5 and M7 only.

The layers are removed at build time by ``flow/kit/cut_stack.py``, which
writes a seven-layer copy of the kit's technology LEF, RC settings,
extraction rules, routing tracks and KLayout technology into
``build/lap/kit``, with the removed layers listed in ``removed_layers.txt``
(V7, M8, V8, M9, V9 and Pad). Every later stage reads that copy. The kit's
DRC and LVS decks apply unchanged. ``make kit`` runs the removal alone.

``flow/kit/check_gds_layers.py`` reads a GDS with KLayout and fails on any
shape on a removed layer, in every purpose that the kit's layer map gives it.
It runs on the final GDS in ``make final``, on the hand-off GDS in
``make handoff`` and once more in ``make signoff``. To run it alone on the
final GDS:

.. code-block:: sh

   python3 flow/kit/check_gds_layers.py build/lap/final/lap.gds \
       --layermap $PDK_ROOT/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap \
       --removed build/lap/kit/removed_layers.txt

It prints ``PASS: no shapes on M8 M9 V7 V8 V9 in lap.gds``. Pad is not in
the kit's layer map, so the check names it in a note and cannot check it.
``make test`` shows the check failing on a GDS with M8 and V7 shapes.
``flow/handoff/check_lef.py`` checks the hand-off LEF for the removed layers
and for a pin on every port.

The grid takes M6 and M7 tracks from the block's own signals.
``flow/grid/track_share.py`` counts a track as lost where a wire would sit
closer to a strap than the layer's wide-wire spacing. ``make pdn`` writes its
result to ``build/lap/pdn/track_share.txt``, and the sign-off reports it
beside the IR result.

.. list-table:: Grid share of M6 and M7
   :header-rows: 1

   * - layer
     - straps of each net
     - straps
     - width share
     - track share
   * - M6
     - 0.288 um wide every 2.7 um, horizontal
     - 294
     - 15.7%
     - 25.3%
   * - M7
     - 0.544 um wide every 5.184 um, vertical, with a second set midway
       between them over the tracker columns
     - 106
     - 24.8%
     - 32.8%

Macro power
-----------

Every macro port is clocked only in the cycles it is used, so on the workload
a macro draws far less than the figure that the specification assumes. The
IR check therefore adds a fixed power to every instance of each macro, so
that the least-loaded one is counted at that figure. The kit's macro views are
typical only, so these figures are estimates. From the sixth whole sign-off
run, the block draws 21.4 mW on the workload, 11.9 mW of it in the macros,
and the IR check counts 33.0 mW. Revision 6, in the twelfth, gives the same
macro figures within 0.001 mW and 33.88 mW counted.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - specification, each
     - workload, each
     - added, each
     - counted, each
   * - ``fakeram_256x64``
     - 8
     - 2.0 mW
     - 1.067 to 1.335 mW
     - 0.95 mW
     - 2.017 to 2.285 mW
   * - ``fakeregfile_64x64``
     - 4
     - 1.5 mW
     - 0.542 mW
     - 1.0 mW
     - 1.542 mW

A parent that budgets its own grid from these figures should take the
counted column. In traffic without the table clear of the workload's start
the context banks are enabled less often, so their own power can be lower.

Duties of the core
------------------

The block relies on the core for the rules in the Syrma-LAP interface,
section Duties of the core: the ordering check over early-launched loads, the
size and extension of a launch, the speculative address, one AGU result for
every load taken, the answer to each flush, the earliest retirement of a
launched load, the use of ``rst_n`` and the reuse of ROB and checkpoint IDs.
The sections Early launch, Flush and Kills give the cycles on which those
duties rest, and Resets and Configuration port give what the ports do around
each reset.

Timing model
------------

``lap_SS.lib`` and ``lap_FF.lib`` model the block in ``func`` at SS and FF.
There is no model at TT and none of ``shift``. For those the parent times the
netlist with the SPEF and the hand-off SDC of that mode and corner.

- The model is written on the extracted parasitics of its corner from the
  ``func`` constraints without their driving cells, because the model would
  otherwise count the clock port's driver into every arc. The parent's own
  drivers apply at the pins.
- Its setup and hold checks contain the block's derates (5% on cells and
  nets, 10% on the macros), and its clock-to-output arcs do not. The parent
  derates the model's delays as it does its own cells.
- The clock pins carry clock tree path arcs with the insertion delay of each
  clock.
- In the hand-off SDC inputs time as in sign-off. Outputs lose the
  common-path credit of their reference register, so their slack comes out a
  little below sign-off's, never above.
- ``timing_model_check.txt`` sets the worst slack of each interface's port
  paths through the model beside the same paths in the design. On revision
  5's layout, the model is at most 0.7 ps below the design at SS and 0.6 ps
  at FF, and never above it.

The model leaves out every path inside the block, the paths between ``clk``
and ``cfg_clk`` among them, which the block's own sign-off covers and
``clock_crossings.txt`` reports (Clocks, above). Every port
is registered at its pin, so the model's arcs run between the pins and the
port registers.

Speed grade: 900 MHz
--------------------

The 900 MHz part carries ``lap_900``, revision 3's function implemented anew
at 900 MHz at SS, without the mends of revisions 4 to 6. It drops into the
slot of release 1.1, so the core's floorplan, wiring, clock tree and grid stay
as they are. Against revision 6 at 800 MHz, the core sees:

- The outline, ports, pin shapes, pin layers and pin order given in Outline
  and pins above.
- The same power connection: release 1.1's M7 straps, with their centre lines,
  widths and nets, and its feed points, so the site map and pad rules of
  Power feed apply unchanged. Its IR drop is judged anew in its own
  sign-off.
- The same clock insertion, within 10 ps of release 1.1's mean at the
  registers at SS and FF (Syrma-LAP specification, section Speed grade:
  900 MHz, Clock insertion), so the core's tree needs no rebalancing.
- ``clk`` at 1.111 ns and ``cfg_clk`` at 2.222 ns in ``func``, ``cfg_clk``
  still ``clk`` divided by two outside the block with rising edges aligned,
  and both at 10 ns in ``shift``.
- Port budgets that keep their shares of the 1.111 and 2.222 ns periods,
  counted from the clock's arrival at the port registers as before. The
  specification's table Port delays in ``func`` gives them beside the
  800 MHz figures.
- The register map of revisions 3 to 6 with revision 3's ``ID``
  (0x4C415003), so software runs on both parts alike, and revision 3's
  behaviour in the cases that revisions 4 to 6 mend, among them ``ren_ready``,
  ``el_valid`` and ``flush_valid`` still high in the second cycle of a core
  reset.
- The same 16 scan chains on the same ports and clocks, but with their own
  order, lengths and inversions, because the cells were placed anew. Test
  patterns take the speed grade's ``scan_chains.txt``.

``make handoff-900`` writes the speed grade's own views (GDS, LEF, Liberty at
SS and FF, netlist, SPEF and the SDC of each mode and corner) from the final
database of ``lap_900`` into ``build/lap_900/handoff``. ``make handoff`` writes
revision 6's at 800 MHz. The two LEFs have the same outline and pins, which
the speed grade's sign-off compares with release 1.1's, but the timing views
differ, so the core must time each part with its own Liberty and SDC. The
speed grade's figures come from its own runs, recorded in ``runs/``.
