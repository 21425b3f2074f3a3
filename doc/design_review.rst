Syrma-LAP design review
=======================

The plan was reviewed before design work by reading alone, against the
requirements, with each fault shown by a concrete case worked through the
plan. Nothing was simulated or laid out for the review. The table keeps each
finding with its fix and the test or run that covers it. R15 to R20 were
found later, while the specification was written from the fixed plan and the
first RTL, and R21 to R24 in a second reading of the plan after the RTL
freeze. Both were worked through the same way. R25 to R30 come from a review
of the IR feed model, the bump site map and the tracker band straps, worked
through on the built grid, the closing layout and its sign-off power and IR
files. R31 to R33 come from a review of the planned macro clock gates (their
enables and test enable, the tree's handling of the gated macro pins and the
IR model's floor on macro power). It was worked on the routed database of
release 1.0 with a gate swapped in front of each macro clock pin and timed
at SS and FF. Found sound there: setup of the enables through the gates
(85.9 ps worst, on the context banks), the clock slew at the macro pins, every
user of a read word, a tracker read and write of one row in one cycle, the
reset and the four-state run, shift with ``scan_en`` at 1, and the power
arithmetic. R34 to R36 come from a review of the revision 2 ECO plan (the
field's write, reset and mode rules, the cones it changes, the pin move, the
scan stitching, the ``[frozen]`` table and the estimate), worked on the
netlists of release 1.1 and of the resynthesized revision 2, on the ECO's
patch and results, and on bench logs of both revisions. R37 was found while
the revision 2 bench was written. R38 to R40 come from a review of the
revision 3 plan by reading alone, against the specification and interface of
revisions 1 and 2, revision 2's ECO scripts and record, and the frozen
testbench. R41 to R44 come from a review of revision 3's edit list, estimate and
``[frozen]`` table before the ECO first ran. Found sound in the revision 2 review:
the RTL patch against every rule of bits 3:0, that every register whose next
state changes is either copied or reached through the moved pins, that each
first gate behind a ``threshold`` flop serves one consumer only, the polarity
of the moved pins, the dead-gate list, the scan chain of 52 flops with its
inversion count, and the timing and loads of the changed paths.

Budgets that were recomputed and hold: the core near 195 by 122 um, the
table-macro row of 165.9 um and the tracker pairs inside it, pins on every
edge, SR at about 700 ps of 1,152 (an estimate on the typical-only SRAM
views) and the pick loop at about 800 ps, the port stages and the 7-cycle
latency. The queue's own synthesis later put the pick loop near 950 ps at 24
entries. Four lookups a cycle is a peak that needs four distinct banks.
Random PCs average about 2.7, so the throughput run uses conflict-free PCs
after warming the tables. The area budget rested on the estimate of 50,000
cells. The first synthesis later gave 66,220 at queue depth 8, which grew the
outline to 224.6 by 140.4 um, and the cell estimate stands as a listed miss.

R45 to R48 come from a review of the 900 MHz speed grade (Syrma-LAP
architecture, section Speed grade: 900 MHz, and the locked limits of
``lap_900``) by reading alone, against the requirements, the rest of the
architecture and the kit's Liberty tables. Found sound there: the timing gap
(release 1.1's worst path needs 1,191.5 ps, about 80 ps over 1,111), the SLVT
figures, the port shares, which give the 800 MHz budgets again at 1,250 and
2,500 ps, the exact 2:1 periods, the binding of the locked limits to modes,
under which every port in ``shift`` falls to 50% of 10 ns, and the cell
ceiling. The CI time of a second flat flow and release 1.1's skew figures at
the port registers were not judged. The tests and runs named for R45 to R48
were run as each row says.

R49 to R55 come from cases run at the ports of revision 3 after its release,
with every input legal under the interface, at queue depths 8 and 24. R56 to
R62 come from a review of revision 4's rules by reading, against the
specification and the interface, in which each case was then run in
simulation on copies of revisions 3 and 4 and the training rules were worked
in a small model that is not part of the project. The bench tests named in
these rows fail on the revision before the fix and pass on revision 4, in
the sign-off bench of ``lap_rev4`` (``runs/lap-rev4.rst``), except R57, R58
and R61, which revision 5 fixes.

R63 comes from a case run at the ports of revision 4 after its release. R64
to R69 come from a review of revision 5's draft rules by reading, with each
case worked in the same small model, and from the bench runs of the drafts.
Their tests fail on revision 4 or on the draft named and pass on revision 5
(``runs/lap-rev5.rst``).

R71 to R73 come from cases run at the ports of revision 5 after its release,
at queue depths 8 and 24. R74 comes from reading revision 6's rules, with the
orders worked in the same small model. The tests of R71 to R73 fail on
revision 5 and pass on revision 6 (``runs/lap-rev6.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R1
     - With the tracker bank taken from ROB[1:0], picks 0x10 and 0x14 both
       write bank 0 in one cycle, and AGU results for 0x20, 0x24 and 0x28 all
       need bank 0's one read port. One address is then never stored or never
       compared, so a wrong launch escapes or a right one is flushed. Random
       IDs put three results in three banks only 24 times in 64.
     - high
     - Bank is the XOR of the four 2-bit fields of ROB[7:0], row ROB[7:2]. Each
       bank has a two-entry write buffer, searched by validations, and PK
       masks a bank whose buffer could overflow. Each bank has a two-entry
       validation queue with one read a cycle, and a full queue flushes,
       never releases. Every flush owed to an AGU result in cycle a is on
       the port in cycle a + 6.
     - ``+test=banks`` (two launches to one bank in all right and wrong
       combinations, three results on one bank, ROB strides of 4, 5 and 16
       with ``el_ready`` toggled); ``+test=workload`` (two launches and three
       validations a cycle). The wrapper assertion of one read and one write
       per bank a cycle is not written yet.
   * - R2
     - A load whose address is ready early reaches the AGU 1 to 6 cycles after
       rename. In cycles 1 to 4 nothing compares and the load launches later
       with no tracker entry. In cycle 5 A1 races PK, and in cycle 6 A1 reads
       the valid flop before the launch sets it. The register keeps data from
       a wrong address, and the stale valid bit later flushes an unrelated
       load that reuses the ROB ID.
     - high
     - A 256-bit address-seen vector, set at A1 and cleared at rename, keeps a
       load out of EQ and PK. A1 compares against the PK picks and the launch
       registers with their addresses, so a launch that still goes out is
       validated.
     - ``+test=agu_sweep`` (AGU 1 to 12 cycles after rename, right and wrong,
       queue empty and backed up; each case ends with no launch, or one
       launch and one outcome)
   * - R3
     - With the last address written only by training, which reaches SR about
       12 cycles after rename, a stride-8 loop renamed once a cycle was
       predicted 88 bytes behind on every instance, while training saw a
       perfect stride and kept the counter high. Every launch flushed.
     - high
     - Speculative last-address table of 16 entries in flops, advanced at SR
       by every instance in lane order, also for lanes that lost their bank,
       and stopped by a kill that covers its newest instance (see R16 for its
       re-seeding).
     - ``+test=stride_loops`` (one, two and four instances a cycle, AGU 5 to 8
       cycles after rename; after warm-up the launched addresses equal the
       real ones with no flushes, and a recovery mid-loop causes at most one
       flush)
   * - R4
     - Training read at RN and wrote the write buffer at CR, so two requests
       for one entry less than three cycles apart both read the old entry.
       Deltas of 2s and 3s then cleared the counter and left a wrong stride.
     - high
     - The new stride entry is formed at SR and enters the write buffer at
       the end of SR. Context entries are bypassed CR to CR. Write-buffer
       entries for one row merge.
     - ``+test=stride_loops`` (one AGU result a cycle for one PC with stride
       8; after threshold + 2 instances the entry holds stride 8 and a
       confident counter, and the next lookup launches the right address)
   * - R5
     - With one training slot a cycle against three AGU results, dropped
       instances make the next trained delta 2s or 3s, which clears a
       resetting counter, so three interleaved strided loads never become
       confident. Results of one cycle also entered in port order.
     - medium
     - Requests for one PC merge with an instance count k, and a request
       counts as correct when R - L is 1 to 15 strides ahead, so merged or
       reordered results keep the counter. Results of one cycle enter in
       program order. A mismatch that raised a flush trains with a clear
       flag, which clears the counter, through the queued request of its PC
       or a reserved slot.
     - ``+test=stride_loops`` (three interleaved strided loads at three AGU
       results a cycle on rotating ports; after warm-up all three launch
       without a flush, and ``TRAIN_DROPS`` is read and reported)
   * - R6
     - A recovery in cycle 3 for a load renamed in cycle 0 reached the queue
       in cycle 4 or 5 while the load was still in CA. The load enqueued
       after the sweep and launched into a freed register. Up to 20
       predictions between RN and EQ, and both launch registers, were
       exposed.
     - high
     - Checkpoint IDs travel with every load. The registered recovery, and
       the block's own flush, act on every stage from RN to the flush
       register and on the speculative table. No squashed load is on
       ``el_*`` after cycle r + 1, and a kill wins over a tracker valid bit
       set in the same cycle.
     - ``+test=recovery`` (recovery at every offset 0 to 9 cycles after the
       rename of a confident load, with ``el_ready`` high and low and with
       ``recover_all``; no squashed ROB ID launches after the stated cycle,
       and reuse of the ROB ID raises no flush)
   * - R7
     - ``rst_n`` alone in mid-traffic cleared the tracker while a wrong launch
       was outstanding. Its AGU result then found no valid bit and the wrong
       value committed, and the flush port cannot name all launches before a
       reset.
     - medium
     - The specification states that ``rst_n`` is asserted only with the
       core's own pipeline reset, which discards every load in flight, and
       the testbench's core model discards the earlier launches.
     - ``+test=reset_core`` (core reset in mid-traffic with a wrong launch
       outstanding and a flush in each stage, then an AGU result and a rename
       in the first cycle after the walk); ``+test=reset_cfg`` (the same for
       ``cfg_rst_n`` with AXI traffic)
   * - R8
     - The flush was chosen each cycle with no memory. A wrong launch at
       checkpoint 3 and a younger one at checkpoint 5 one cycle later raised a
       flush to 3 and then a flush to 5, for a load the first flush had
       already squashed.
     - medium
     - The last flushed or recovered checkpoint is held for eight cycles. A
       mismatch at or younger than it raises no flush and an older one
       replaces it. Flushes are chosen by ROB age.
     - ``+test=flush_filter`` (two wrong launches with AGU results 0 to 4
       cycles apart in both age orders, with and without a recovery between
       them; exactly the flushes the specification lists)
   * - R9
     - Event counters on ``cfg_clk`` sampled one-cycle pulses from ``clk`` only
       on every second edge, so half the events were lost and three drops in
       one cycle counted once. Static timing still passed.
     - medium
     - The counters live on ``clk`` and are read over the synchronous path,
       and each counts up to four events a cycle.
     - ``+test=counters`` (training queue full with three AGU results every
       cycle for 100 cycles, and single drops on alternate cycles; the AXI
       read equals the model's count)
   * - R10
     - With the macro pairs at a 41.44 um pitch and a uniform M7 strap pair
       every 5.4 um, the strap phase moves by 0.94 um from one channel to the
       next (41.44 mod 2.7), and no single offset put both a VDD and a VSS
       strap over the row segment of all four channels. Cells there sat on a
       floating rail.
     - medium
     - The M7 pitch is derived from the pair pitch (41.472 / 8 = 5.184 um),
       so every table channel has the same phase, with a VDD and a VSS strap
       1.296 um either side of its centre. The tracker pairs are placed in
       step with that phase. Added straps count in the reported track share.
     - CI floorplan run: the power-grid check of VDD and VSS, and the
       placed-design check that every row segment reaches both nets
   * - R11
     - The context index was a hash of the last two addresses, but a 64-bit
       stride entry (40-bit last address and a counter) has no room for a
       second address.
     - medium
     - The stride field holds the last delta, so the address before the last
       is last - stride. Fields are tag 9, last 40, stride 11, counter 4.
     - ``+test=stride_loops`` (one last address with two histories reaches two
       context rows); ``+test=random`` against the reference model
   * - R12
     - ``el_ready`` meaning "free next cycle" had to reach the one-cycle pick
       loop from a port with a 625 ps input delay.
     - medium
     - ``el_ready[p]`` in cycle t allows a launch on port p in cycle t + 2,
       and it is registered at the pin.
     - ``+test=el_ready`` (each bit toggled at random; no launch on a port two
       cycles after it was low)
   * - R13
     - Interface gaps gave a wrong value from a right address: an older store
       to the predicted address executing after the launch, the size and
       sign of the load, and a predicted address that faults or points at
       device memory.
     - medium
     - The interface document states the core's duties: its store-to-load
       check covers an early-launched load from its launch cycle, the load
       pipe takes size and extension by ``el_rob``, and a predicted address
       raises no fault and never reaches device memory.
     - Interface document, and the testbench's core model, which follows
       these rules and checks them where the block can see them
   * - R14
     - The plan cited section 1 of "Dynamic Hammock Predication for
       Non-predicated Instruction Set Architectures" for the counter rule,
       but that section only names the estimator of Jacobsen et al.
     - low
     - The specification cites the paper for the choice of estimator and
       states the update rule as our own.
     - Specification wording (Confidence and training)
   * - R15
     - The plan masks a tracker bank at PK when its write buffer is full, by a
       mask registered one cycle early. Read as occupancy alone, six queued
       loads of bank 0 (ROB 0x00, 0x05, 0x0A, 0x0F, 0x11, 0x14) launch two a
       cycle for three cycles. The buffer holds 1, then 2 entries, and the
       mask seen by the third pick still shows 1, so the third pair makes 3
       entries in a two-entry buffer. A launched address is lost, and its
       validation compares against nothing.
     - high
     - The mask counts the launches already picked. The flop for cycle t is
       high when the buffer would hold two or more entries at the end of t,
       counting the launch registers, one drain and the picks of t - 1, so two
       picks in t still find room.
     - ``+test=banks`` (ROB stride 5 puts 0x00, 0x05, 0x0A, 0x0F and 0x14 in
       bank 0, launched two a cycle with ``el_ready`` dropped and raised; the
       scoreboard's one-outcome check fails if an address is lost)
   * - R16
     - The plan re-seeds the speculative table from the stride table after a
       kill and launches nothing until the PC's in-flight count drains. Take
       a stride-8 loop renamed once a cycle with AGU results six cycles
       later. Its stride entry exists only after the first instance trains,
       about nine cycles on, so the first speculative entry starts from a
       last address about nine instances old. Training sees a perfect stride
       and the counter rises, so every launch is wrong and flushes. After the
       flush about six instances are always in flight, so the count never
       drains while the loop runs, and if it is miscounted it drains early
       and re-seeds from the same lagging table.
     - high
     - Each speculative entry takes the first instance after allocation, a
       kill or a stride change as its anchor and launches nothing until the
       anchor's AGU result arrives. Its last address is then the anchor's
       real address plus one stride for every later instance, which does not
       depend on training latency.
     - ``+test=stride_loops`` (a cold loop at one, two and four instances a
       cycle launches right addresses after the anchor resolves, and a
       recovery mid-loop causes at most one flush)
   * - R17
     - The core was to send one AGU result per renamed load. A load with ROB
       ID 0x40 squashed by a recovery in cycle r gets its result late, in
       cycle r + 9, after a new-path load took ROB 0x40 in cycle r + 1 and
       launched in cycle r + 8. The old result validates the new launch. When
       the two addresses match it is released, the new load's own result then
       finds no tracker entry, and a wrong value can commit.
     - high
     - The interface document states that a squashed load gets no AGU result
       after the cycle of the recovery or flush that squashed it. The block
       cannot tell an old result from a new one, so the duty sits with the
       core.
     - ``+test=recovery`` (the core model reuses squashed ROB IDs in the next
       cycle and sends no result for squashed loads; reuse raises no flush
       and every new launch gets its own outcome)
   * - R18
     - Three strided loads with one AGU result each in every cycle share one
       training issue a cycle, so from the second cycle the third load's
       results merge into its queued request, which then carries k = 2 and
       later k = 3. Its first request allocates the entry with stride 0. If a
       new stride is learned only from a request with k = 1, every later
       request finds R - L = 3s, not 0, clears the counter and keeps stride
       0, and the load never becomes confident.
     - medium
     - Fixed. A first fix set the stride to (R - L) / k and was withdrawn,
       because AGU results arrive out of order and merged results can skip
       an instance: a stride-24 loop at four loads a cycle gave k = 3 with
       R - L = 96 and learned 32. A request of two or more results now keeps
       a pair of them in ROB order, and a merged request learns the pair's
       step D (both in one 4 KiB page, fitting 11 signed bits) instead of
       anything from R - L. D is a whole number of strides in the walk's
       direction and never shorter than the stride, so a step shorter than
       S, or as long the other way, also replaces S. A request still counts
       as correct when R - L is 1 to 15 strides ahead. The third load's
       second request carries D = s and sets the stride, and the later ones
       count up from there.
     - ``+test=stride_loops`` (the three-load case of R5, with AGU results 5
       to 8 cycles after rename; after warm-up all three launch). Its third
       part has the strictly regular case: three loads trained from cold by
       one result each a cycle and one issue a cycle must each launch every
       probe right. On the RTL before the pair-step rule that part fails,
       because none of the three learns a stride.
   * - R19
     - A PC without a speculative entry predicts from the stride table. Take
       a loop of 20 strided loads renamed four a cycle, so each PC is renamed
       every five cycles, with AGU results six cycles after rename. Each hot PC
       always has an instance in flight, so no entry is ever free for
       replacement and four PCs get none. Training reaches the table for loads
       renamed three cycles after the AGU result, so those four predict the
       previous instance's address. Each launch is wrong, each flush clears
       the counter, and the counter is confident again three requests later,
       so each of the four PCs flushes about once every four iterations.
     - medium
     - None. Kept as a known limitation, because it costs performance only
       and every wrong launch is flushed. The alternative was to launch only
       from a live speculative entry.
     - None; the specification states the limitation
   * - R20
     - Under the order-free training rule a request 0 to 15 strides behind L
       changes nothing. A trained stride-8 loop that walks the same 8
       addresses again and again restarts 7 strides behind L, so every
       request of a new pass is behind and L stays at the array's end. The
       first flush clears the counter and no later request is ever ahead of
       L, so the counter never rises again. A scratch run launched 8 of 8 in
       the first pass, 3 with one flush in the second and none in passes 3
       to 8. Any walk of 16 or fewer elements repeated by an outer loop
       loses prediction after its first pass, and context training, which
       skips requests behind L, cannot take over.
     - medium
     - Fixed. A request behind L with a clear counter, or the flushing
       mismatch itself, is a restart and becomes the new last address, so the
       next pass trains ahead of it again.
     - ``+test=stride_loops``: a trained stride-8 loop walks the same 8
       addresses for 8 passes; every pass after the first flushes at most
       once at its restart and then launches the right addresses again
   * - R21
     - The plan holds the last flushed checkpoint with no end. After a flush
       to checkpoint 5 the core restores it, and a new-path load under
       checkpoint 6 launches a wrong address. (6 - 5) mod 32 is below 16, so
       the filter takes its mismatch for a repeat and the load retires with
       wrong data. The IDs cannot end the hold, because old-path loads taken
       before the core reacts carry checkpoint 6 too.
     - high
     - Already handled by the specification. The hold has a window of 8
       cycles after a flush and 6 after a recovery's kill, and a load taken
       in cycle n raises no flush before n + 11, so no new-path load reaches
       A3 inside a window. The core's duty to answer every flush with a
       recovery to its checkpoint, which squashes the old-path loads taken
       meanwhile, is now stated in the interface.
     - ``+test=flush_filter`` (second part): flush to C, recovery to C after 0 to 20 cycles,
       wrong new-path launches under C and C + 1 each flush at a + 6
   * - R22
     - A flush for a full validation queue can repeat for ever. Nine right
       predictions under checkpoint C in tracker bank 0, all launched before
       their AGU results, which then come three a cycle, overflow the queue
       and flush C. Nothing is untrained, the core renames the same loads
       with the same timing, and the queue overflows again, so nothing under
       C retires.
     - high
     - Fixed. A flush whose load found its queue full sets a launch bar on
       its checkpoint. The core's recovery to that checkpoint makes it
       active, loads renamed under it then predict nothing, and the first
       load under another checkpoint ends it. An older recovery clears it.
       No other flush of a right prediction exists, since a launch that
       escapes the address-seen kill is compared by address.
     - ``+test=recovery`` (second part): the nine-load case answered and renamed three
       times gives one flush; the bar ends at the next checkpoint and an
       older recovery clears it
   * - R23
     - With a write-buffer mask registered a cycle early, six loads queued
       for tracker bank 0 behind a low ``el_ready`` are picked two a cycle
       for three cycles. The mask in the third cycle was formed when the
       buffer held one entry, so the bank needs three places in the fourth
       cycle and one launch address is lost. Its validation then compares an
       old address of the row, giving a needless flush or a wrong release.
     - high
     - Already handled by the specification. The mask for cycle t counts the
       picks of t - 1 that write in t, so it never lags the buffer, and two
       places suffice.
     - ``+test=banks`` (second part: the six-load case with right, wrong and
       stale addresses and several ``el_ready`` patterns), and a check bound
       into the tracker in every ``tb/run`` run that fails when a buffer
       would hold three entries
   * - R24
     - The speculative entry advances by the stride at SR, but a context hit
       at CR launches another address and is never written back. A load
       visiting 0, 8, 64, 72, 128, 136 predicts 64 from context, while its
       entry moves on to 16, so the next instance indexes the context table
       with a history it never had and misses. Context prediction worked
       only with no earlier instance in flight.
     - medium
     - Fixed. A context redirect writes its address back to the entry at
       EQ. When a younger instance read the entry first, the entry goes to
       resync with a context flag, their predictions are dropped, and the
       entry re-seeds only from an exact anchor. Context PCs chain when
       their instances pass SR four or more cycles apart; denser ones stop
       predicting until a re-seed, a stated performance limit.
     - ``+test=stride_loops`` (second part): the alternating walk (24 addresses, repeated
       by an outer loop) with instances 4 to 6 cycles apart and AGU results
       24 cycles after rename launches every instance right after warm-up;
       with two instances in one group, or one a cycle, nothing wrong
       launches
   * - R25
     - The band straps stop 2 um inside the trackers, so they reach no row
       above and join only the tracker M4 stripes that the grid straps beside
       them already join. In the sign-off current files of the closing
       layout, the 14 band straps that no pad of their own net covers carry
       at most 0.16 mA each. On the two worst trackers, bank 1 on VDD (band
       straps at x = 167.400 and 168.696 um) and bank 3 on VSS (190.728 and
       192.024 um), they carry 0.011, 0.060, 0.094 and 0.007 mA, while the
       grid straps beside them carry 2.3, 2.4, 2.0 and 2.2 mA at the top edge
       of the tracker. The plan keeps the track share as small as the drop
       allows, and those 14 straps take about 0.6 points of M7 without
       lowering the drop. The run record (Feed model and tracker band for the
       IR drop) compares attempts 2 and 3c across two netlists (279ae4e and
       the R18 RTL), so its gains of 0.03 and 0.26 points are not the band's
       alone.
     - medium
     - Fixed by taking the band out. Runs of ``--only drc`` with seeds 2
       and 3 on the layout with the band also found 100 and 208 bent M5 and
       M6 shapes at the copied stacks inside the trackers (at y = 6.1 and
       14.5 um), which the default seed's windows had missed. The closing
       layout has the grid of 279ae4e.
     - ``signoff run --only power,ir`` on the changed grid, reading the
       strap currents from ``VDD.current.csv`` and ``VSS.current.csv``, and
       the track share from ``make pdn``
   * - R26
     - ``flow/grid/track_share.py`` takes the wire width of a layer from every
       three-word ``WIDTH`` line, so on M6 and M7 of the cut kit the spacing
       table row ``WIDTH 0.0 0.032`` sets it to 0. The keep-out is then
       0.072 um instead of 0.072 + 0.016 um. Keep-outs are also summed strap
       by strap, so the overlap between a band strap and its neighbours 0.104
       um away counts twice. On the grid DEF of the closing layout the script
       reports 23.6% of M6 and 32.5% of M7. With the 0.032 um wire counted and
       overlapping keep-outs merged, the same DEF gives 25.3% and 33.8%, and
       the band adds 1.0 points of M7, not the 1.2 of the run record.
     - low
     - Fixed. The script reads the width from the layer's own ``WIDTH``
       statement and merges the keep-outs in each stretch between strap ends.
       The run record, the integration notes and the README give 25.3% and
       33.8%.
     - ``tests/test_grid.py`` (in ``make test``), which fails on the old
       script, and the script run again on the fourth whole run's DEF
   * - R27
     - The integration notes ask for a pad "no wider than 20 um", but the
       sign-off is fed as if every pad were 20 um wide, and a smaller pad
       meets fewer straps. A 10 um pad at the VDD site (184, 30) meets 5 VDD
       straps instead of 12, and the VDD feed of the block falls from 616
       points to 152 (``flow/grid/power_sources.py --pad 10`` on the grid DEF
       of the closing layout). Taking feed points out of a resistive grid
       never lowers the drop. On one layout a single point per site gave
       6.35% and 8.01% against 3.98% and 4.77% with 20 um pads (run record,
       attempts before and 1), so a parent that follows the note can void the
       IR figure.
     - medium
     - Fixed in the notes and the specification: pads at least 20 um wide
       and narrower than 25 um, so that the pads of the two nets stay apart.
     - Integration notes (Power feed); ``make power-sources`` with pads of 10
       and 20 um for the point counts
   * - R28
     - The integration notes hold the block to 3% from ideal feed points on
       its M7 straps and ask for the parent's drop to the bumps to be agreed
       on top of the 3%. The requirement shares one limit between the levels
       because their drops add. A parent grid that drops 0.5% between a bump
       and the via array of its pad leaves the trackers at 3.5% when the
       block meets its own 3%, and the notes allow it.
     - medium
     - Closed, no change. The specification's 3% is the block's own share,
       judged from its feed points on its M7 straps to its cells. The drop
       from a bump through the package and the chip's redistribution down to
       the pad is budgeted by the chip, not out of the block's 3%. The site
       map and the pad rules stay in the integration notes as the parent's
       duty.
     - Integration notes (Power feed)
   * - R29
     - At the die edge the feed model leaves pads out. The VDD column at
       x = 234 um lies 2.448 um east of the die, so
       ``flow/grid/power_sources.py`` drops its three sites, although each of
       their pads (x = 224 to 244 um) covers the VDD strap at x = 225.072 um.
       The south row of VSS pads at y = 5 um hangs 5 um off the die, and its
       points are clipped to the straps (y = 2.151 to 15 um), which is right.
     - low
     - None needed. Leaving pads out can only raise the computed drop, and
       the worst points are the trackers, about 29 um or more from that
       strap.
     - ``make power-sources`` on the grid DEF of the closing layout (15 VSS
       and 12 VDD sites, 612 and 616 points)
   * - R30
     - The specification, and the comment over ``make power-sources``, say
       that a column of each net's pads stands over the middle of each
       tracker pair. Only one net does: VSS at x = 159 um over the channel of
       the west pair (centre 158.976 um) and VDD at x = 184 um over that of
       the east pair (183.728 um). The nearest VDD column to the west pair is
       at x = 134 um. The M7 row of the grid share table in the integration
       notes also leaves out the band straps.
     - low
     - Fixed. The specification and the Makefile comment say which net's
       column stands over which pair, and the table lists the band straps.
     - Specification (Power grid and IR model); integration notes (Power
       feed, Layers)
   * - R31
     - The planned gate is the ``ICGx1`` of ``lap_clock_gate``, and it drives
       the macro clock pin (25 fF) in place of the leaf-sized buffer. At FF
       it takes about 70 ps against the buffer's 18 to 20 ps, so every macro
       is clocked 40 to 50 ps later. All 808 macro input pins meet hold at
       FF today, by 17 to 60 ps. With the gates swapped in, 637 of them miss
       it on all 12 macros (worst -23.3 ps at tracker bank 2 ``raddr_in[5]``),
       in ``shift`` too, and the resizer may not touch ``ICG*`` cells.
     - high
     - Fixed. The tree stage places each macro gate beside its macro clock
       pin after the tree, feeds it from the nearest ungated leaf's branch or
       the net one buffer above, and picks ``ICGx2`` to ``ICGx5`` to bring the
       macro's clock closest to the leaf's registers at SS. At the tree the
       gates came within 6 ps of them.
     - ``build/lap/cts/reports/macro_hold.txt`` (hold into the macro pins
       before repair); the macro rows of the own ``clock_tree`` script; hold
       at FF in ``func`` and ``shift`` in the sixth whole sign-off run
   * - R32
     - At SS the same ``ICGx1`` takes 151 ps, so the macro clocks arrive at
       406 to 417 ps instead of 307 to 325 ps. The read path from stride bank
       0 ``rd_out[5]`` to ``u_stride.g_wb[1].data_q[43]`` falls from 94.4 ps of
       setup slack to 0.2 ps, and a context read to ``pred_addr[159]`` from 131
       to 40 ps, under the flow's 15 ps margin.
     - medium
     - Fixed by the sizing of R31. The worst read path out of a macro has
       31.6 ps before repair at the tree.
     - ``build/lap/cts/reports/macro_read_setup.txt``; setup at SS in the
       sixth whole sign-off run
   * - R33
     - The added macro power is set from the least-loaded instance on the
       workload window, 869 cycles of which 256 are the table clear, when
       every table bank is enabled. Outside the clear, context bank 0 is
       enabled in 20% of cycles and draws 0.56 mW, so if the window moved to
       steady traffic that bank would be counted at about 1.5 mW, under the
       2.0 mW of the requirements, and no check would fail.
     - low
     - Fixed in part. The own check ``macro_power`` now fails any run in
       which an instance is counted below its figure, so a change of window
       or workload shows at once. The reviewer's alternative, adding the gap
       above leakage alone (1.9 and 1.4 mW), counts the table banks at 2.97
       to 3.24 mW, well above the 2.0 mW that the requirements assume, and
       gives 3.64% on VDD at stride bank 0 (``--only power,ir`` on the gated
       layout), so the floor stays set on the window that the sign-off runs.
     - ``macro_power`` (seen failing with 0.1 mW less added) in
       ``make test`` and in the sixth whole sign-off run
   * - R34
     - Revision-1 software writes THRESHOLD as a whole word with bits 7:4 at
       0 (0x3, 0x4, 0xC), as the frozen bench does. On revision 2 that loads
       ``context_threshold`` with 0, so from the next ``clk`` edge every
       context tag hit overrides the stride guess. The frozen bench with only
       the new ``ID`` passes on revision 2, but ``stride_loops`` prints "31 of
       31 loads launched through a context word" where release 1.1 printed
       21, and the random run makes 508 launches instead of 551. Revision 2
       behaves exactly as revision 1 only until software writes THRESHOLD.
     - high
     - Not changed in the design. The field is specified as written: bits
       7:4 of THRESHOLD, read and write, reset 3, under strobe 0. The
       reviewer's alternatives (the field in a word of its own, or 0 meaning
       "follow bits 3:0") change that register map. The interface notes
       now tell software to write 0x33 for the defaults, and the own check
       ``rev1_bench`` stays in ``make signoff`` as a listed miss, now
       ``rev1_bench_rev2`` (R40). Revision 3 fixes the fault (R38).
     - ``rev1_bench_rev2`` (``make rev1-bench-rev2``); bench logs of both
       revisions
   * - R35
     - The revision 2 bench patch kept the frozen bench's restore writes,
       ``{28'h0, THRESHOLD_DEFAULT}`` (0x03), and its write of 4 in
       ``reset_core``. Each sets bits 7:4 to 0, so the rest of ``reset_core``,
       ``reset_cfg`` after its register checks, the short walk of
       ``stride_loops`` and the random run after its configuration changes
       ran at context threshold 0, not at the defaults. The short walk
       printed "6 of 8 launched right" where release 1.1 printed "4 of 8",
       and every run still passed.
     - medium
     - Fixed in ``eco/tb.patch``: the restores write 0x33 and the write in
       ``reset_core`` is 0x34, so only the stride field changes there.
     - Revision 2 bench in the sign-off run of ``lap_eco1``
   * - R36
     - The estimate said 26 compare pins on 25 gates; the patch moves them on
       18 (the 25 was the ECO report's count of rewired cells, which also
       holds the six read-data pins and a scan input). It also expected one
       or two hold buffers on each new input path, but release 1.1 needed
       three on each of ``axi_wdata[3:0]``, and the ECO's first run added
       nine, 144 cells against an estimate of 139 to 143.
     - low
     - Fixed. The specification gives 18 gates, says what the estimate
       missed, and sets the measured figures beside it.
     - Specification (Revision 2, Estimate and goals); ``frozen`` figures of
       the sign-off run
   * - R37
     - Found while the revision 2 bench was written. The pipeline table put
       "confidence" at CR, but the stride compare stands at SR and the context
       compare at CR. A THRESHOLD write from 0x34 to 0x45 in mid-traffic,
       with a load at stride counter 4 and context counter 3 whose CR is the
       first cycle of 0x45, launched the stride guess, which neither whole
       value gives: its SR saw bits 3:0 at 4 and its CR bits 7:4 at 4. The
       same split holds in revision 1 with one field.
     - low
     - Fixed in the specification, which names the stage of each compare and
       says which field a load straddling the write sees. The bench accepts
       bits 3:0 from any cycle from RN to CR and checks bits 7:4 exactly at
       CR.
     - ``reset_cfg`` of the revision 2 bench
   * - R38
     - With ``context_threshold`` reset to 3, THRESHOLD reads 0x33 after
       either reset where revision 1 read 0x3. A revision-1 driver that raises
       the stride threshold by read-modify-write writes 0x35, so the stride
       compare uses 5 and the context compare 3: a load at stride counter 6
       with a context hit at counter 3 launches the context guess, where
       revision 1 launches the stride guess. Lowering to 1 writes 0x31, and
       context hits at counters 1 and 2 then no longer override. The frozen
       bench reads THRESHOLD under the mask 0xF and writes whole words only,
       so its comparison would not see this.
     - high
     - Fixed in the plan and in revision 3: ``context_threshold`` resets to 0
       at a configuration reset and at start-up, and THRESHOLD reads 0x3 from
       either reset. The claim of revision-1 behaviour is narrowed to writes
       that keep bits 7:4 at 0. The reset-value change of
       ``context_threshold[1:0]`` is a copied cone.
     - Revision 3 bench case: a read-modify-write of bits 3:0 from each
       reset, with loads whose counters lie between the old and new values,
       and the read of 0x3 after each reset
   * - R39
     - Revision 2's patch generator moves pins only onto a new register's QN
       and copies whole register cones. Revision 3 adds no register, so the
       move stops with "1 source and 0 target registers", and copying the
       cones of ``pred_addr``, ``pred_valid`` and ``pred_redirect`` would
       bring in the CR stage's adders and muxes, many times revision 2's 144
       cells. The stage also stitches scan unconditionally and fails on an
       empty list of new registers. One moved pin (``_106968_/A``) sits behind
       revision 2's threshold inverter, not on a QN net, so a select built on
       QN nets gives it the wrong polarity there.
     - medium
     - Fixed in the scripts: a new kind of edit, a listed insertion of gates
       on named nets, with the pins on each ``context_threshold`` QN net that
       reach only the context registers re-pointed to the select output of
       the same polarity (the inverter's input among them, so the pin behind
       it keeps the true value). Stitching is skipped when no register is
       added. Revision 2's outputs stay byte-identical.
     - ``eco_equiv`` of revision 3's netlist against the resynthesized
       revision 3, seen failing on a copy with one select input swapped;
       revision 2's final DEF compared byte for byte with release 1.2's run
   * - R40
     - The pending row ``rev1_bench`` has no revision in its key and stays
       for revision 2's known differences, so a wrong select in revision 3
       that again printed "31 of 31 loads launched through a context word"
       would be reported OPEN and the run would not fail.
     - medium
     - Fixed: each revision's comparison has its own key,
       ``rev1_bench_rev2`` (listed with R34) and ``rev1_bench_rev3``, which
       is never listed.
     - ``rev1_bench_rev3`` seen failing once on revision 2's sources
   * - R41
     - Each select's A2 input hangs on a ``threshold`` QN net, which also
       feeds the stride compare at SR through release 1.1's repair buffers
       (``rebuffer11937`` and its loads). The selects sit near the context
       compare, about 75 um from the ``threshold`` flops, so those nets gain
       a long branch, and the finish stage timed only paths through new,
       copied and re-pointed cells, which leaves the slowed stride paths
       unseen until sign-off.
     - medium
     - Fixed in the scripts: a plan may name further cells whose paths are
       timed and repaired with the changed ones (``[timing]``), and revision
       3's plan names the ``threshold`` flops. The finish stage also reports
       the worst paths from both threshold fields and the design-rule
       violators.
     - ``threshold_setup.txt`` and ``changed_setup.txt`` of the ECO's finish
       stage; ``slack`` of the ``lap_eco2`` sign-off run
   * - R42
     - The estimate counted nets with a changed pin (178), but the stage
       reroutes every net of a rewired cell, which adds the clock, scan and
       output nets of the three copied registers and of the 17 compare gates:
       227 nets before hold repair, about 275 with revision 2's ratio of
       routed to ripped nets.
     - low
     - The specification gives both counts. The goal of 400 stays, as set
       before the run.
     - "nets routed anew" in the ECO stage's log; ``frozen`` figures of the
       sign-off run
   * - R43
     - ``eco2_context_set`` (``NAND4xp25``, the weakest drive) feeds four
       ``AO22`` inputs across about 20 um, so its slew may be high.
     - low
     - Kept, and checked: the finish stage writes the design-rule violators
       (``design_rules.txt``), and the sign-off judges slew.
     - ``design_rules.txt`` of the finish stage; ``electrical`` of the
       sign-off run
   * - R44
     - The specification said that revision 2 met the ``cfg_clk`` to ``clk``
       path from ``context_threshold`` into the compare with 480 ps to spare,
       but revision 2's changed-path report lists only the ten worst paths of
       each group, and none of them starts at ``context_threshold``.
     - low
     - The finish stage now writes the worst paths from the
       ``context_threshold`` and ``threshold`` flops of each revision, and
       the record gives their slack from that report.
     - ``context_threshold_setup.txt`` of both revisions' finish stages
   * - R45
     - Port budgets count from the mean clock arrival at the block's own
       registers, and the core balances its tree to release 1.1's insertion
       (about 325 ps at SS). A rebuilt tree that comes out 40 ps shorter
       clocks the block's registers 40 ps early against the core's, so the
       rename and AGU inputs lose 40 ps of their budgets and the launch and
       flush outputs lose 40 ps of hold at FF, where the uncertainty is 8 ps.
       Nothing in the plan, the ``[frozen]`` keep list or the limits held
       the insertion, so the drop-in did not follow.
     - high
     - Fixed in the specification: the mean insertion of ``clk`` and
       ``cfg_clk`` at the registers stays within 10 ps of release 1.1's at SS
       and FF, and a shorter tree is padded at its root.
     - The own script ``clock_tree`` on ``lap_900`` with a window of 10 ps
       around 325 and 195 ps (``clk``) and 309 and 181 ps (``cfg_clk``) at SS
       and FF: failed on the first layout, whose tree had no root pad (``clk``
       -22.3 ps at SS), and passed once the ECO stage padded the roots (+4.5 ps
       at SS, +1.2 at FF; ``runs/lap-900.rst``)
   * - R46
     - The parent connects to the block's M7 straps, whose pitch release 1.1
       derives from the macro pair pitch (R10). A context pair moved 4 um west
       for timing takes its channel's straps with it, so the parent's
       connection lands between straps or on the other net. The speed grade's
       own IR check, fed at its own points, and a ``[frozen]`` table of signal
       pins both still pass.
     - high
     - Fixed in the specification: release 1.1's M6 and M7 strap centre
       lines, widths and nets and its feed points stay, and more metal comes
       only as straps between them. A macro moves only where every channel
       and tracker macro keeps a VDD and a VSS strap.
     - The own script ``feed_points``, in which every release 1.1 feed point
       lies on a strap of the same net in ``lap_900`` and every M6 and M7
       strap of release 1.1 is kept: failed on a copy of release 1.1's grid
       with the M7 straps shifted by one pitch (1,182 of 1,182 points off),
       and passed on the speed grade's development layout
   * - R47
     - The plan scaled release 1.1's VDD drop of 2.58% to 2.90% without
       saying at what power that drop was judged, so the margin of 0.1
       points and the strap change rested on an undefined base. Had only the
       measured 21.4 mW been counted, the 900 MHz macro floors alone would
       put the drop near 2.98%.
     - medium
     - Fixed in the specification, which states the base: every macro at or
       above its floor, 33.0 mW counted. Before the grid changes, the IR
       check runs on release 1.1's routed database with the 900 MHz activity
       and floors, and added strap metal is sized from that run.
     - The IR run on release 1.1's routed database with the 900 MHz
       activity and floors gave 2.86% on VDD (``runs/lap-900-study.rst``), so
       no strap was added; the speed grade's own development run gave 2.93%
       with every macro at or above its floor
   * - R48
     - 48% of 1,111 ps is 533.28 ps and 40% is 444.4 ps. The plan gave 533
       and 444 ps, and an SDC typed from it sets delays below the locked
       shares, which fails the ``sdc`` check.
     - low
     - Fixed in the constraints: ``constraints/lap_900_func.sdc`` computes
       each delay as its share of the period rounded up to the next integer
       picosecond (534, 489, 445, 556 and 889 ps).
     - The ``sdc`` check of ``lap_900`` passed in CI's ``--early`` run on
       the placed layout and in the second development sign-off run on the
       final layout (21 of 21 items each; ``runs/lap-900.rst``)
   * - R49
     - THRESHOLD 0. A trained stride-8 loop whose base B meets a context row
       with delta 24 launches B + 24; younger instances have passed SR, so
       the redirect is a conflict and sets the context flag. The launch is
       flushed and answered, but the flag makes the entry re-seed only
       exactly, which a loop renamed every cycle never does: 11 launches in
       the first 300 cycles, none in the next 300.
     - high
     - Fixed in revision 4: a kill clears the flag of an entry whose stride
       was confident at its last SR, so the loop re-seeds by the formula.
     - ``context_flag_kill`` in ``stride_loops``: revision 3 launched 0 of
       the last 300, revision 4 all 300
   * - R50
     - A new stride -40 loop whose first results arrive as 1, 0, 2: result 0
       teaches +40, and every later in-order result lies one stride behind
       L with C = 0, a restart that keeps the wrong sign. None of 60
       instances launches; arrival orders 0, 2, 1 and 1, 0, 2 fail alike.
     - high
     - Fixed in revision 4: a result exactly one stride behind L with C = 0
       and no clear flag relearns the stride. A walk repeated by an outer
       loop still restarts (R20).
     - ``result_order`` in ``agu_sweep``, six orders at -40, +40 and +8: two
       orders never predicted in revision 3, all 18 cases in revision 4
   * - R51
     - After a kill, a loop with more than 63 instances in flight (one a
       cycle at AGU latency 70) drops each new anchor when its 6-bit since
       count passes 63, so the entry never re-seeds: 0 of 600 launch.
     - high
     - Fixed in revision 4: since and in-flight counts of 8 bits; the
       256-entry ROB bounds the since count to 255, so no anchor is dropped
       for it.
     - ``inflight_reseed`` in ``recovery`` at one, two and three a cycle:
       none launched in revision 3, 300 of 300, 600 of 600 and 600 of 900
       in revision 4
   * - R52
     - A load that finds its validation queue full is flushed with a right
       prediction, and the flush trains as a flushing mismatch, clearing the
       load's counter: the next instance does not launch.
     - medium
     - Fixed in revision 4: a no-room flush does not reach training.
     - ``no_room_flush`` in ``recovery``, against a branch recovery in its
       place: revision 3 did not launch the probe, revision 4 does
   * - R53
     - For a stride-0 load previous equals base, and the context hash folds
       to 32 rows per PC. Nodes 0x5500000100 and 0x5500000008 of one PC
       share a row and tag, so each pass rewrites the other's delta and
       neither becomes confident at a threshold above 0.
     - medium
     - Fixed in revision 4: the hash adds base[7:3] to the upper index half
       and is one-to-one in base[12:3] when previous equals base (R60).
     - ``stride_zero_chain`` in ``counters``: the six transitions from the
       two nodes did not launch in revision 3 and launch in revision 4
   * - R54
     - ``ren_ready``, ``el_valid`` and ``flush_valid`` are registers cleared
       at the edge that ends c + 1, so in cycle c + 1 of a core reset a load
       offered on ``ren_*`` is taken and lost, and a launch or flush is
       driven.
     - medium
     - Fixed in revision 4: each is masked by the registered reset, so all
       three are low from c + 1; in cycle c they follow the cycle before.
     - ``reset_outputs`` in ``reset_core``, resets of 2 to 6 cycles: all
       five failed in revision 3 and pass in revision 4
   * - R55
     - ``make signoff`` ignored the summaries of three of its names, so a
       failing revision left the target passing.
     - medium
     - Fixed in the Makefile: every summary runs and the target fails when
       any fails.
     - Seen failing on missing logs (exit 1) and in the whole sign-off run
   * - R56
     - With the kill clearing every context flag, a dense pointer chase
       (stride counter at 0, confident context rows) re-seeds by the stride
       formula after one unrelated kill, launches from a wrong base, conflicts
       and is flushed, and the flush's kill clears the flag again: a flush
       every 38 cycles for as long as the chase runs, where revision 3 raised
       none.
     - high
     - Fixed in revision 4 before release: the kill clears the flag only of
       an entry whose stride was confident at its last SR (a strided bit per
       entry).
     - ``chase_kill`` in ``recovery``: 12 flushes, every launch wrong, with
       the first revision 4 RTL; no flush with the fix
   * - R57
     - A loop whose results arrive in blocks of four as 2, 3, 1, 0, each a
       request of its own, alternates a restart two strides behind with a
       relearn one stride behind and never leaves C = 0: 0 of 96 launch in
       revision 4, 62 in revision 3. Over the periodic block orders of sizes
       2 to 5 each revision predicts 67 of 148, six of them different.
     - medium
     - Fixed in revision 5: a result behind L without the clear flag changes
       nothing at any C, and the one-stride-behind relearn is gone, so 1 and
       0 no longer move L or S.
     - ``repeated_reorder`` in ``agu_sweep``: no launch from instance 48 on
       in revision 4, 48 of 48 in revision 5
   * - R58
     - Results swapped in pairs for as long as a loop runs (1, 0, 3, 2 and
       so on) keep C at 0 in revisions 3 and 4 alike, and the specification
       said the 15-stride window covers reordering.
     - medium
     - Fixed in revision 5: a single result 16 to 31 strides behind an
       unconfident stride turns it round, so the swapped pairs lie behind a
       stride of the wrong sign only until one lies 16 strides back.
     - ``repeated_reorder`` in ``agu_sweep``, stride 24 and -40: no launch
       from instance 48 on in revision 4, 48 of 48 in revision 5
   * - R59
     - A kill in e + 1 or e + 2 after a conflict in e clears the flag, and a
       lane that took the stale base at SR in e - 1 then launches it instead
       of being dropped at EQ; it is flushed, which also squashes the right
       redirect.
     - low
     - None: performance only, every such launch is validated. The
       specification states the window.
     - Review simulation only
   * - R60
     - The first revision 4 hash (adding base[12:8] to the lower half) puts
       every stride-0 node aligned to 32 bytes in one context bank, where
       each context training read loses to the next lookup: 65 of 80 context
       updates dropped and no right launch, against 8 of 81 and 11 in
       revision 3.
     - medium
     - Fixed in revision 4 before release: base[7:3] goes to the upper half,
       so the bank takes base[4:3] ^ base[9:8].
     - ``aligned_chain`` in ``counters``: no right launch from pass 5 on
       with the first revision 4 hash, 10 with the fix (at least 7 asked)
   * - R61
     - The speculative table allocates an entry to a new key in the cycle in
       which the old key's anchor result matches (a + 2); the pending resolve
       then sets the new key's last address from the old anchor, and eight
       instances launch wrong addresses. The fault is in revisions 1 to 4.
     - low
     - Fixed in revision 5: an entry whose anchor result matches on any AGU
       port in this cycle is no victim.
     - ``anchor_match_victim`` in ``recovery``, with the new key's first
       instance in cycles a - 1, a and a + 1: six wrong launches in revision
       4 at a, none in revision 5
   * - R62
     - A walk of 2 or 3 elements repeated by an outer loop launches nothing
       after its first pass at THRESHOLD 3 in revisions 3 and 4, while R20
       claimed recovery for 16 or fewer.
     - low
     - Fixed in the specification: a pass gives at most n - 1 requests ahead
       of L, so walks of threshold or fewer elements are not predicted after
       their first restart.
     - Review simulation only
   * - R63
     - A context redirect of a dense strided loop that conflicts and never
       launches (``launch_enable`` low, or held in the queue behind
       ``el_ready`` low until its AGU result came) sets the context flag, and
       with no flush no kill clears it: the loop is never re-seeded, and 0 of
       600 instances launch after launches are allowed again.
     - high
     - Fixed in revision 5: a conflict records its redirect's ROB ID and a
       12-bit fold of its address, and when that instance's AGU result shows
       another address, a strided entry clears its flag, as the kill of a
       flushed redirect would.
     - ``context_held_redirect`` in ``stride_loops``, both holds: 0 of 300
       instances of the last 300 cycles launch in revision 4, 300 in
       revision 5
   * - R64
     - A first draft of the R63 fix let a strided entry re-seed by the stride
       formula while its flag is set. A strided loop that the context table
       redirects on purpose then re-seeds after a dense conflict from a base
       that misses its jump, and launches a wrong address.
     - medium
     - Not taken; the redirect check clears the flag only when the redirect
       was wrong, so a right redirect keeps the exact re-seed.
     - ``context_chain`` in ``stride_loops``: fails with the draft (ROB 0a4
       launched 2000a001a0 for 2000a00200), passes in revision 5
   * - R65
     - A first draft of the R58 fix turned the stride round on any single
       result 16 to 31 strides behind, which is where a walk of 17 to 32
       elements restarts when an outer loop repeats it: a 20-element walk
       launched 0 to 2 right per pass, against 15 to 18 in revision 4.
     - medium
     - Fixed in revision 5: the turn applies only while C is below
       THRESHOLD or 0, so a confident walk relearns as before and the flush
       of its first wrong launch restarts it.
     - ``outer_walk`` in ``stride_loops``, walks of 8 to 40 elements
   * - R66
     - A second draft shortened S by up to three strides on a single result
       that is no whole number of strides from L. A walk that ends in a jump
       (stride 16, then +24) then learns 8, every element of the next pass
       lies behind L, and the load never trains again.
     - medium
     - Not taken; a result that is no whole number of strides away relearns
       S = R - L as in revision 4.
     - The probe set-up check of ``reset_cfg``: probes end at stride 8 and
       counter 0 with the draft, at stride 16 and counter 4 in revision 5
   * - R67
     - Not every reorder that repeats is predicted. In the model at
       THRESHOLD 2, 2 of the 24 orders of blocks of 4 stay unpredicted, 12 of
       120 of 5, 95 of 720 of 6 and 659 of 5,040 of 7 (revision 3: 13, 64,
       376 and 2,746). Of the orders of 6 and 7 that revision 3 predicts,
       revision 5 loses 10 and 68, such as 0, 3, 5, 1, 2, 4. Short walks
       repeated by an outer loop whose first results arrive as 0, 2, 1 keep
       a stride of the wrong sign for good (walks of 10 and 16 in the model),
       which revision 4 predicted.
     - low
     - Fixed in revision 6 (R73): training orders single results by ROB ID,
       and in the model no order of blocks up to 7 is lost that revision 4
       predicts, and short walks whose first results arrive as 0, 2, 1 are
       predicted.
     - Review model only; ``reordered_walk`` in ``agu_sweep`` for the walks
   * - R68
     - A dense strided loop that the context table redirects on purpose (a
       skip every fourth element) re-seeds by the stride formula after any
       kill that reaches it, because its strided bit clears the flag. The
       base then misses the skips, the launch is flushed, and each flush's
       kill repeats it. Revision 4 does the same.
     - low
     - None in revision 5, which adds no change beyond its mends: a right
       redirect now keeps the flag, so only a kill starts the flushes.
       Performance only.
     - Review reading only; not reproduced in simulation
   * - R69
     - The redirect check compares a 12-bit fold of the addresses, so a wrong
       redirect whose address folds to the real address's 12 bits passes,
       and the flag then waits for a kill or an exact re-seed, as in revision
       4.
     - low
     - None: performance only; a full compare would add 28 flops an entry.
     - Review reading only
   * - R70
     - A third draft turned the stride round on a single result on L with C
       clear, for a short walk whose first results taught the wrong sign. A
       flushed instance that the core renames again brings exactly that
       result right after the flush's restart, so a walk of 8 repeated by an
       outer loop lost every other pass (4, 0 and 5 right launches).
     - medium
     - Not taken; a result one stride behind with C clear turns the stride
       instead, as in revision 4, and a result two or more strides behind
       no longer moves L.
     - ``outer_walk`` in ``stride_loops``: fails with the draft, passes in
       revision 5
   * - R71
     - Two lanes of one group redirect on one strided entry (both confident
       context guesses wrong, launches held low). The redirect check records
       the OR of their ROB IDs and of their address folds, which named the
       instance at B + 40 with the fold of B + 40, so the check passed, the
       flag stayed set and no instance launched in the 600 cycles after
       launches were allowed again.
     - high
     - Fixed in revision 6: the check records the oldest redirecting lane's
       ROB ID and fold.
     - ``grouped_redirects`` in ``recovery``: first launch never and 0 of
       600 instances of the last 300 cycles in revision 5, 1 cycle after
       CONTROL 0xF and 600 of 600 in revision 6
   * - R72
     - A redirect whose own AGU result reached the table before its EQ (a
       result three cycles after rename) armed a check that no later result
       could end, so the flag waited until the ROB ID came round again, 253
       cycles later.
     - medium
     - Fixed in revision 6: the table keeps the last two cycles' results and
       judges a redirect at EQ from them and from that cycle's own.
     - ``early_result_redirect`` in ``recovery``: first launch 251 cycles
       after the results slow in revision 5, 7 in revision 6 (as without the
       row)
   * - R73
     - Training judged a single result ahead of or behind L by its address,
       so arrival order was read as program order. A walk of 8 to 16
       elements repeated 12 times whose first results arrive as 0, 2, 1 (or
       2, 1, 0) launched no right address in revision 5. Blocks of six
       arriving as 0, 3, 5, 1, 2, 4 launched none (revision 4: 84 of 96), and
       a loop whose first two results arrive as 1, 0 first launched at
       instance 22 (revision 4: 8).
     - high
     - Fixed in revision 6: the stride unit keeps, for the last 16 loads
       trained, the ROB ID of the instance that set L, and judges each
       request older or younger by ROB ID; revision 5's turns of the stride
       are gone.
     - ``reordered_walk``, ``block_reorder`` and ``first_pair_swapped`` in
       ``agu_sweep``: in revision 5 no right launch in any pass, none of 83
       instances from 13 on, and a first launch at instance 22; in revision 6
       8, 10, 10, 10, 13 right launches a pass for the walk of 16, all 83,
       and a first launch at 7
   * - R74
     - Revision 6 reads a request by address when no ROB ID is kept for its
       load (16 other loads trained since) or the kept ID is equal. A load
       that trains among many others therefore meets revision 3's reading
       again, in which a result 0 to 15 strides behind L changes nothing
       whatever its order. In the model, whose flush squashes nothing, 4
       orders of blocks of 7 stay unpredicted.
     - low
     - None: performance only. Stated in the specification.
     - Review reading and model only
