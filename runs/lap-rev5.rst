Revision 5: mends and layout runs
=================================

Revision 5 mends three faults of revision 4 (review R57, R58, R61 and R63) and is laid out anew
with ``REVISION=5`` by the same stages, constraints and settings as revision 4, into
``build/lap_rev5``, at eight threads. A functional ECO on revision 4's database was not tried:
the redirect check adds 21 flops to each of the 16 speculative entries and the training rows
change the cone from the stride banks to the write buffer, which together came to about 5,300
cells in synthesis. Each layout below took about six minutes from synthesis to GDS.

First draft
-----------

The first draft took the mend that the fault report had tried for R63 (a strided entry re-seeds
by the stride formula while its context flag is set), dropped the C = 0 restart and the
one-behind relearn of revision 4, turned the stride round on a single result 16 to 31 strides
behind, and shortened the stride on a non-whole distance. Synthesis gave 74,703 cells::

   global_placement         WNS      9.2 ps  TNS        0.0 ps  hold    -11.6 ps  area 18318 um2
   repaired                 WNS     37.3 ps  TNS        0.0 ps  hold    -11.7 ps  area 18304 um2
   routed, extracted        setup    28.0 ps  TNS       0.0 ps  hold    11.4 ps

A development sign-off run of that layout passed the 15 checks it reached (``frozen``,
``equiv``, ``lvs`` and ``slack`` among them) and was stopped when the bench results came in. The
new tests passed, but three existing runs failed in both simulators:

- ``stride_loops``, test ``context_chain``: "trained load ROB 0a4 launched address 2000a001a0,
  expected 2000a00200". The chain's entry resolved with its flag and strided bit set and three
  instances counted, and the formula missed the chain's jump (R64).
- ``reset_cfg``, probe set-up: "probe 0 ends at last 2000c00018 stride 8 counter 0". The jump
  from B to B + 24 shortened stride 16 to 8, and every element of the next pass lay behind L
  (R66).
- ``banks``, test ``buffer_mask``: a retrained loop's first result lay 26 strides behind a
  confident stride and turned it round.

A review of the draft found that the same turn loses walks of 17 to 32 elements repeated by an
outer loop (R65); a scratch bench run of a 20-element walk launched 0 to 2 right per pass,
against 15 to 18 in revision 4.

Second draft
------------

The R63 mend became the redirect check, the turn at 16 to 31 strides was limited to a counter
below THRESHOLD or 0, a flushed result one stride behind turns the stride round, and the
shortening kept what is left after up to three strides, in the direction of the result.
Synthesis gave 78,728 cells::

   global_placement         WNS    -46.3 ps  TNS    -3927.7 ps  hold    -11.3 ps  area 18977 um2
   repaired                 WNS     21.7 ps  TNS        0.0 ps  hold    -11.2 ps  area 19189 um2
   routed, extracted        setup    11.1 ps  TNS       0.0 ps  hold    10.1 ps

``stride_loops`` passed, but ``reset_cfg`` still failed on the probe set-up (stride 16 shortened
to 8) and ``banks`` on "combination 3 did not launch both loads in one cycle". In the small
model the shortening lost every walk that ends in a jump of 24 after steps of 16, for walks of 5
to 12 elements. It was dropped, and a result on L with a clear counter turns the stride round
instead, which a short walk repeated by an outer loop always brings.

Third draft
-----------

The third draft dropped the shortening and turned the stride round on a single result on L with
a clear counter, for short walks whose first results taught the wrong sign. Every run of the
bench passed in Verilator, but the first layout missed setup after its ECO (synthesis 77,896
cells)::

   repaired                 WNS      9.9 ps  TNS        0.0 ps  hold    -11.9 ps  area 18864 um2
   routed, extracted        setup    -6.6 ps  TNS     -23.8 ps  hold    11.3 ps
   final                    setup    -6.75 ps
   -6.75 u_stride.g_bank[0].u_bank.u_macro -> u_stride.g_wb[2].data_q[4]
   -5.58 u_stride.g_bank[0].u_bank.u_macro -> u_stride.g_wb[2].data_q[10]

Every failing path ran from a stride bank's read word to the stride field of a write-buffer
entry. The turn at 16 to 31 strides compared the distance less 16 strides with the multiples, an
adder in series after the distance. The multiples 16 to 31 now come from the stride alone (the
even ones as shifts, the odd ones as 16 strides plus an odd multiple), beside the distance, and
the compare takes the distance directly. With that change the layout routed at +28.7 ps and
closed at +29.5 ps setup and +10.7 ps hold (synthesis 77,883 cells, commit d5c557a).

The bench's new ``outer_walk`` test, which renames a flushed instance again as the core does,
then failed for a walk of 8: the renamed instance's result lands on L right after the flush's
restart and turned the stride round, so every other pass launched nothing (4, 0 and 5 right
launches in three passes, R70). Revision 4 meets the test's bounds exactly.

Final RTL
---------

A single result exactly one stride behind with a clear counter turns the stride instead, as in
revision 4, and a turn at 16 to 31 strides leaves C at 1, so the next result of pairs swapped
does not turn it back. In the rule model this also predicts 22 more repeating orders of 5 to
7 results than the third draft. The RTL at commit e544c3f gave 78,899 cells::

   repaired                 WNS     31.2 ps  TNS        0.0 ps  hold    -11.7 ps  area 18852 um2
   routed, extracted        setup    43.9 ps  TNS       0.0 ps  hold    10.8 ps
   final                    setup    43.69 ps  hold    10.76 ps

Every run of the bench passed in Verilator and in the four-state simulator (``tb/run``), with
these figures::

   stride_loops   context_flag_kill_late_launches 300 context_held_redirect_late_launches 300
                  outer_walk_most_unpredicted 4
   agu_sweep      result_order_unpredicted 0 repeated_reorder_unpredicted 0
   recovery       ... chase_kill_flushes 0 chase_entries_flushes 0 anchor_match_victim_launches 0

The training cone of that RTL was extracted and compared with the model's stride entry in
3,000,000 random requests (strides including 0, +-1023 and -1024, distances around 2^14 and
2^15, counters, thresholds, merged requests, steps and clear flags): no mismatch. The comparison
harness is not part of the project.

.. list-table:: Revision 5 against revision 4 (flow reports)
   :header-rows: 1

   * - figure
     - revision 4 (421b7f6)
     - revision 5 (e544c3f)
   * - synthesis cells
     - 73,618
     - 78,899
   * - setup after repair at placement (ps)
     - +30.9
     - +31.2
   * - setup routed and extracted, before the ECO (ps)
     - +18.4
     - +43.9
