Revision 6: mends and layout runs
=================================

Revision 6 mends two faults of revision 5 (review R71 to R73): its redirect check missed a group
with two redirects on one entry and a redirect whose own result came before its EQ, and its
training judged the order of single results by their addresses. It is laid out anew with
``REVISION=6`` by the same stages, constraints and settings as revision 5, into
``build/lap_rev6``, at eight threads, except that ``flow/levels/lap_rev6.tcl`` pads ``clk`` to
320 ps instead of 325 (below). Each layout took about ten minutes from synthesis to GDS.

RTL
---

The redirect check takes the oldest redirecting lane's ROB ID and fold, and keeps the last two
cycles' AGU results at the speculative table so that a redirect whose result came first is
judged at EQ. For training, the stride unit keeps the ROB ID of the instance that set each of the
last 16 trained loads' last address, requests carry the ROB ID of their youngest result, and the
rows judge a request older or younger by it (specification, section Confidence and training).

The first draft left an older request that disagrees with S alone while C is above 0. In a small
rule model outside the project (every order of a block of 2 to 7 results repeated over 96
instances, THRESHOLD 2, strides 24, -40 and 8, a confident wrong guess flushing) it lost 2, 12
and 148 orders of blocks of 5, 6 and 7, 37 of them orders that revision 4 predicts, because even
results taught 2S and confidence and the odd ones arrived older. Clearing C and relearning there
as well, as a younger mismatch does, loses none that revision 4 predicts and 4 of blocks of 7 in
that model, and none when the model does not flush.

The bench runs of the first draft also showed three readings to change, each found from a
failing existing test and the trace of the training requests:

- ``short_walk`` (``stride_loops``): after a flush the core hands the flushed load's ROB ID to
  the next load, which the draft read as older because its ID equalled the kept one, and relearned
  S = -8. An equal ID is now read by address.
- ``no_room_flush`` (``recovery``): a squashed load renamed again brings its result a second time
  under the same ID; read as younger it restarted the walk and cleared a counter that a no-room
  flush must leave alone. Read by address it lies on L and changes nothing.
- ``context_held_redirect`` and ``stride_loops``' probe set-up: training the context table on a
  younger result behind L planted the walk's jump back as a row, which redirected the next pass
  and broke the tests' set-ups. The context table trains as before on results that are not
  behind L, now only younger ones.

With those changes every run of the bench passed in Verilator and in the four-state simulator
(``tb/run``), with these figures from the new tests::

   agu_sweep   reordered_walk_most_unpredicted 6 block_reorder_unpredicted 0
               first_pair_swapped_first_launch 7
   recovery    grouped_redirects_first_launch_cycles 1 ...

The same bench on revision 5's RTL (with revision 5's ID) fails ``agu_sweep`` and ``recovery``
on exactly the new tests: no right launch in any pass of the reordered walks, 3 instances
unpredicted from the 13th on in the blocks of six and a first launch at instance 22 for the
swapped first pair, and for the redirects no launch in the last 600 instances and a first launch
251 cycles after the results slow.

The training cone of the final RTL was compared with the model's stride entry in 3,000,000 random
requests (strides including 0, +-1023 and -1024, distances around 2^14 and 2^15, counters,
merged requests, steps, clear flags, tag misses, and kept, stale, missing and equal ROB IDs): no
mismatch. The comparison harness is not part of the project.

Layouts
-------

.. list-table:: Revision 6 layouts (flow reports, SS)
   :header-rows: 1

   * - RTL
     - synthesis cells
     - repaired at placement (ps)
     - routed, extracted (ps)
     - final setup / hold (ps)
   * - first draft (older requests only at C = 0)
     - 80,724
     - +27.3
     - +3.5
     - +2.54 / +9.74
   * - older requests at any C
     - 80,131
     - -63.7
     - -43.0
     - -71.25 / +1.50
   * - training queue with both issue outcomes
     - 81,434
     - +27.2
     - +30.7
     - +30.89 / +10.33

The second layout missed setup by 71 ps on paths from the RN kill's checkpoint register to the
training queue's entries (``u_rename.kill_ckpt`` to ``u_train.g_entry[0].pair_low_q``)::

   -71.25 u_rename.kill_ckpt[1] -> u_train.g_entry[0].pair_low_q[4]
          clock network delay 342.8 launch, 271.2 capture (the entries sit behind clock gates)

The kill decides which lanes use a stride bank, that decides ``train_accept``, and the accept
decided which queue entry is dequeued, which groups merge and where the rest append, through
about 600 ps of the queue's logic. The same paths had +2.54 ps in the first layout. The queue now
works out its next state for both outcomes and ``train_accept`` selects at the flops, so the
accept is the last input of each entry's update. At global placement the worst slack went from
-151.9 to -13.8 ps. The restructured queue and the old one ran side by side on 2,000,000 random
cycles (result density, merges, drops, mismatches, accepts and train_enable all varied) with
identical outputs, and a copy with the head's merge exclusion removed differed 74 cycles after
the first results came.

The third layout met timing, but its clock insertion failed the own ``clock_tree`` check on
both clocks: ``clk`` at SS 314.0 ps (11.0 below release 1.1's 325) and ``cfg_clk`` 319.1 ps
(10.1 above 309). The level file then aimed ``clk`` at 320 ps, since revision 5's sign-off had
read 5 ps more than the ECO's estimate, and the ECO found no root buffer that came closer to
320 than the 6.1 ps it lacked. The ECO had also balanced the two clocks, which were 10.2 ps
apart, with a BUFx6f at the ``cfg_clk`` root (15.6 ps), because its gap limit was 5 ps, while
release 1.1's own trees are 16 ps apart. With ``clk`` aimed at 325 ps and the gap limit at 20 ps
for this level, the ECO padded ``clk`` alone (BUFx6f, 3.6 ps over by its estimate), and the own
check gives::

   clock_tree PASS clk slow insertion 334 (307 to 356); clk fast 200; cfg_clk slow 302;
   cfg_clk fast 181; clk slow +8.7 from 325; clk fast +5.0 from 195; cfg_clk slow -7.3 from 309;
   cfg_clk fast -0.5 from 181

That is the layout that the eleventh whole sign-off run rebuilt (``runs/signoff-run11.rst``),
which then found a port without its buffer. The layout that keeps the port buffers (commit
8300de7) is recorded there, and the twelfth whole run rebuilt it to the same flow figures and
signed it off (``runs/signoff-run12.rst``).
