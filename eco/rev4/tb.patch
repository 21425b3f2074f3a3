diff --git a/tb/lap_tb.sv b/tb/lap_tb.sv
--- a/tb/lap_tb.sv
+++ b/tb/lap_tb.sv
@@ -1646,7 +1646,7 @@
     write_register(REG_CONTROL, 32'h7);
     check_probes(probes, "read-modify-write after configuration reset", boundaries);
     expect_register(REG_THRESHOLD, 32'hFFFF_FFFF, 32'h2);
-    expect_register(REG_ID, 32'hFFFF_FFFF, 32'h4C41_5003);
+    expect_register(REG_ID, 32'hFFFF_FFFF, 32'h4C41_5004);
     write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
     release_blockers();
     check_counters("context threshold");
@@ -4263,6 +4263,828 @@
     drain(8);
   endtask
 
+  // LOOP STREAM WITH EVERY FLUSH ANSWERED
+  // Rate instances of one loop every gap cycles, each AGU result latency cycles after its rename
+  // (first_delays gives the first ones). The core answers every flush in the next cycle with a
+  // recovery to its checkpoint and renames the squashed instances again, from the oldest. A new
+  // checkpoint opens every ckpt_every instances, or with 0 only at the first. At step recover_at
+  // the core recovers to that first checkpoint and goes on from the oldest squashed instance
+  // under a new one. Instances at positions free_from to free_to may launch any address.
+  function automatic int loop_position(lap_loop loop, core_load load);
+    return int'((longint'(load.address) - longint'(loop.base)) / loop.stride);
+  endfunction
+
+  task automatic loop_stream(lap_loop loop, int rate, int gap, int steps, int latency, int ckpt_every,
+                             int recover_at, int first_delays[$], int free_from, int free_to,
+                             output core_load loads[$]);
+    bit squashed[$];
+    int answered;
+    int start_index = loop.index;
+    int since_ckpt = 0;
+    bit open_ckpt = 1;
+    bit waiting;
+    int quiet = 0;
+    loads = {};
+    wait_plan();
+    answered = flush_log.size();
+    for (int step = 0; step < steps || waiting || quiet < FLUSH_DEADLINE + 2; step++) begin
+      core_group group = make_group();
+      int oldest = -1;
+      if (flush_log.size() > answered) begin
+        answered = flush_log.size();
+        group.recover = 1;
+        group.recover_ckpt = flush_log[answered - 1].ckpt;
+      end else if (step == recover_at) begin
+        group.recover = 1;
+        group.recover_ckpt = loads[0].ckpt;
+        open_ckpt = 1;
+      end else if (step < steps && step % gap == 0) begin
+        for (int lane = 0; lane < rate; lane++) begin
+          int index = loop.index;
+          core_load load = loop_load(loop, index - start_index < first_delays.size() ? first_delays[index - start_index] : latency);
+          load.expect_launch = (index >= free_from && index <= free_to) ? EXPECT_FREE : EXPECT_RIGHT_IF;
+          if (lane == 0 && (open_ckpt || (ckpt_every > 0 && since_ckpt >= ckpt_every))) begin
+            load.new_ckpt = 1;
+            open_ckpt = 0;
+            since_ckpt = 0;
+          end
+          since_ckpt++;
+          group.lane[lane] = load;
+          loads.push_back(load);
+          squashed.push_back(1'b0);
+        end
+      end
+      issue(group);
+      wait_plan();
+
+      // squashed instances are renamed again
+      foreach (loads[i]) begin
+        if (!loads[i].killed || squashed[i]) continue;
+        squashed[i] = 1'b1;
+        if (oldest < 0 || loop_position(loop, loads[i]) < oldest) oldest = loop_position(loop, loads[i]);
+      end
+      if (oldest >= 0) loop.index = oldest;
+
+      // after the last step, until every result has come and its flush could have followed
+      waiting = 0;
+      foreach (loads[i]) if (!loads[i].killed && !loads[i].agu_sent) waiting = 1;
+      quiet = (step < steps || waiting) ? 0 : quiet + 1;
+    end
+  endtask
+
+  // CONTEXT REDIRECT IN A DENSE STRIDED LOOP
+  // The loop is trained one instance at a time, and in one pass a context row is planted at
+  // base B with delta 24 (three strides). After recover_all it re-seeds from B - 96 and then
+  // runs one instance a cycle through B. The instance after B launches the context guess B + 24
+  // while younger instances have passed SR, and its flush is answered. The loop must launch
+  // every instance of the last 300 cycles, as it does in the pass without the row.
+  function automatic bit context_row_shared(bit [PC_BITS-1:0] pc, bit [ADDR_BITS-1:0] base);
+    for (int k = -40; k <= 700; k++) begin
+      bit [ADDR_BITS-1:0] other = base + ADDR_BITS'(longint'(k) * 8);
+      if (k == 0) continue;
+      if (context_hash(pc, other, other - 40'd8) == context_hash(pc, base, base - 40'd8) &&
+          context_tag(pc, other) == context_tag(pc, base))
+        return 1;
+    end
+    return 0;
+  endfunction
+
+  task automatic test_context_flag_kill();
+    int empty[$];
+    for (int planted = 0; planted < 2; planted++) begin
+      lap_loop loop = new_loop(planted + 1, 8);
+      bit [ADDR_BITS-1:0] row_base;
+      core_load loads[$];
+      core_group group;
+      int last_cycle = 0;
+      int late = 0;
+      int late_launches = 0;
+      int early = 0;
+      int early_launches = 0;
+      int redirects = 0;
+      string label = planted ? "planted row" : "no row";
+
+      while (context_row_shared(loop.pc, loop.address(10))) loop.base = loop.base + 40'd8;
+      row_base = loop.address(10);
+      write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
+      write_register(REG_THRESHOLD, {24'h0, THRESHOLD_RESET});
+
+      // ten instances one at a time; the threshold drops to 0 once they have trained
+      for (int i = 0; i < 10; i++) begin
+        group = make_group();
+        group.lane[0] = loop_load(loop, 14);
+        group.lane[0].expect_launch = EXPECT_RIGHT_IF;
+        issue(group);
+        idle(17);
+      end
+      drain(8);
+      write_register(REG_THRESHOLD, 32'h0);
+
+      // B, then B + 24, each result before its launch could go out
+      if (planted) begin
+        group = make_group();
+        group.lane[0] = loop_load(loop, 2);
+        issue(group);
+        idle(17);
+        group = make_group();
+        group.lane[0] = make_load(loop.pc, row_base + 40'd24, 2);
+        issue(group);
+        idle(17);
+        drain(8);
+      end
+
+      // the entry re-seeds exactly from B - 96
+      group = make_group();
+      group.recover = 1;
+      group.recover_all = 1;
+      issue(group);
+      loop.index = -2;
+      for (int i = 0; i < 3; i++) begin
+        group = make_group();
+        group.lane[0] = loop_load(loop, 14);
+        group.lane[0].expect_launch = EXPECT_RIGHT_IF;
+        issue(group);
+        idle(17);
+      end
+      drain(8);
+
+      loop_stream(loop, 1, 1, 600, 14, 4, -1, empty, 11, 11, loads);
+      drain(16);
+
+      foreach (loads[i]) if (loads[i].accepted && loads[i].rename_cycle > last_cycle) last_cycle = loads[i].rename_cycle;
+      foreach (loads[i]) begin
+        if (!loads[i].accepted) continue;
+        if (loads[i].rename_cycle > last_cycle - 300) begin
+          late++;
+          if (launched(loads[i])) late_launches++;
+        end else begin
+          early++;
+          if (launched(loads[i])) early_launches++;
+        end
+        if (launched(loads[i]) && loads[i].address == row_base + 40'd8 && loads[i].record.launch_address == row_base + 40'd24)
+          redirects++;
+      end
+      $display("context_flag_kill: %s, %0d of %0d instances launched in the first 300 cycles, %0d of %0d in the last 300",
+               label, early_launches, early, late_launches, late);
+      if (planted && redirects == 0)
+        bench_fail("scenario not reached: context_flag_kill: the instance after B did not launch the context guess B + 24");
+      if (late_launches < late)
+        bench_fail($sformatf("context_flag_kill: %s, %0d of %0d instances of the last 300 cycles launched; a strided loop must go on being predicted after a context redirect's flush, as it is with the context flag clear",
+                             label, late_launches, late));
+      if (planted) $display("FIGURE context_flag_kill_late_launches %0d", late_launches);
+      write_register(REG_THRESHOLD, {24'h0, THRESHOLD_RESET});
+    end
+  endtask
+
+  // FIRST RESULTS OF A NEW LOOP IN EVERY ORDER
+  // A new PC, one instance every 6 cycles, AGU results 14 cycles after rename except the first
+  // three, which arrive 20, 23 and 26 cycles after the first rename in each of the six orders.
+  // Confidence takes threshold + 2 requests, and the window of 15 strides bounds a stride of
+  // the wrong sign, so every instance from the 28th on must launch.
+  localparam int ORDER_INSTANCES = 48;
+  localparam int ORDER_PREDICTED = 28;
+
+  task automatic test_result_order();
+    longint strides[3] = '{-40, 40, 8};
+    int ranks[6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
+    int unpredicted = 0;
+    write_register(REG_THRESHOLD, 32'h2);
+    write_register(REG_CONTROL, 32'hB);
+    foreach (strides[s]) begin
+      foreach (ranks[o]) begin
+        lap_loop loop = new_loop((s * 6 + o) % BANKS, strides[s]);
+        int delays[$];
+        core_load loads[$];
+        int total = 0;
+        int launches = 0;
+        int first_launch = -1;
+        string order = $sformatf("%0d-%0d-%0d", ranks[o][0], ranks[o][1], ranks[o][2]);
+        for (int j = 0; j < 3; j++) delays.push_back(20 + 3 * ranks[o][j] - 6 * j);
+        loop_stream(loop, 1, 6, 6 * ORDER_INSTANCES, 14, 4, -1, delays, 1, 0, loads);
+        drain(8);
+        for (int j = 0; j < 3; j++)
+          if (loads[j].agu_cycle != loads[0].rename_cycle + 20 + 3 * ranks[o][j])
+            bench_fail($sformatf("bench: result_order: first result %0d in cycle %0d, planned %0d",
+                                 j, loads[j].agu_cycle, loads[0].rename_cycle + 20 + 3 * ranks[o][j]));
+        foreach (loads[i]) begin
+          int position = loop_position(loop, loads[i]);
+          if (!loads[i].accepted || loads[i].killed) continue;
+          if (launched(loads[i]) && (first_launch < 0 || position < first_launch)) first_launch = position;
+          if (position < ORDER_PREDICTED) continue;
+          total++;
+          if (launched(loads[i])) launches++;
+        end
+        $display("result_order: stride %0d, arrival ranks %s, first launch %s, %0d of %0d from instance %0d launched",
+                 strides[s], order, first_launch < 0 ? "none" : $sformatf("at instance %0d", first_launch),
+                 launches, total, ORDER_PREDICTED);
+        if (launches < total || total < ORDER_INSTANCES - ORDER_PREDICTED) begin
+          unpredicted++;
+          bench_fail($sformatf("result_order: stride %0d, first results in arrival ranks %s: %0d of %0d instances from instance %0d launched; a loop must be predicted after a bounded number of training requests whatever the order of its first results",
+                               strides[s], order, launches, total, ORDER_PREDICTED));
+        end
+      end
+    end
+    $display("FIGURE result_order_unpredicted %0d", unpredicted);
+    write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
+    write_register(REG_THRESHOLD, {24'h0, THRESHOLD_RESET});
+  endtask
+
+  // RE-SEED AFTER A KILL WITH MANY INSTANCES IN FLIGHT
+  // A trained loop runs 150 cycles under a new checkpoint, one, two or three instances a cycle
+  // with AGU results 70, 40 or 25 cycles after rename, and a recovery to that checkpoint squashes
+  // the instances in flight. The loop then goes on from the oldest squashed instance under
+  // another checkpoint for 600 cycles, with about 70 instances in flight. The entry must
+  // re-seed: at one a cycle every instance of the last 300 cycles launches, and at two or three
+  // a cycle at least one a cycle does.
+  task automatic test_inflight_reseed();
+    int rates[3] = '{1, 2, 3};
+    int latencies[3] = '{70, 40, 25};
+    int empty[$];
+    write_register(REG_THRESHOLD, 32'h2);
+    write_register(REG_CONTROL, 32'hB);
+    foreach (rates[c]) begin
+      lap_loop loop = new_loop(c, 8);
+      core_load loads[$];
+      int last_cycle = 0;
+      int late = 0;
+      int late_launches = 0;
+      int wanted;
+
+      loop_stream(loop, 1, 12, 120, 8, 0, -1, empty, 1, 0, loads);
+      drain(8);
+      agu_spread_banks = rates[c] > 1;
+      loop_stream(loop, rates[c], 1, 751, latencies[c], 0, 150, empty, 1, 0, loads);
+      drain(8);
+      agu_spread_banks = 0;
+
+      foreach (loads[i]) if (loads[i].accepted && loads[i].rename_cycle > last_cycle) last_cycle = loads[i].rename_cycle;
+      foreach (loads[i]) begin
+        if (!loads[i].accepted || loads[i].rename_cycle <= last_cycle - 300) continue;
+        late++;
+        if (launched(loads[i])) late_launches++;
+      end
+      wanted = rates[c] == 1 ? late : 300;
+      $display("inflight_reseed: %0d a cycle, AGU after %0d cycles, %0d of %0d instances of the last 300 cycles launched",
+               rates[c], latencies[c], late_launches, late);
+      if (late_launches < wanted)
+        bench_fail($sformatf("inflight_reseed: %0d a cycle with AGU results %0d cycles after rename, %0d of %0d instances of the last 300 cycles after a kill launched, expected at least %0d; the entry must re-seed whatever the number of instances in flight",
+                             rates[c], latencies[c], late_launches, late, wanted));
+      if (c == 0) $display("FIGURE inflight_reseed_late_launches %0d", late_launches);
+    end
+    write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
+    write_register(REG_THRESHOLD, {24'h0, THRESHOLD_RESET});
+  endtask
+
+  // NO-ROOM FLUSH AGAINST A BRANCH RECOVERY
+  // Seven instances one at a time leave the counter at 5. Three more in one rename group, in one
+  // tracker bank, under checkpoints C, C and C + 1, launch right and get their AGU results in
+  // one cycle, the youngest on the last AGU port, so it finds the validation queue full and is
+  // flushed. The core answers with a recovery to C + 1 and renames that instance again, which
+  // anchors the entry. Once the entry is live, an instance under C + 2 must launch. In the
+  // second variant a branch recovery to C + 1 replaces the flush.
+  task automatic test_no_room_flush();
+    write_register(REG_THRESHOLD, 32'h2);
+    write_register(REG_CONTROL, 32'hB);
+    for (int branch = 0; branch < 2; branch++) begin
+      lap_loop loop = new_loop(branch, 8);
+      core_load trio[3];
+      core_load again;
+      core_load probe;
+      core_group group;
+      int start;
+      int due;
+      bit [CKPT_BITS-1:0] younger;
+      string label = branch ? "branch recovery" : "no-room flush";
+
+      for (int i = 0; i < 7; i++) begin
+        group = make_group();
+        group.lane[0] = loop_load(loop, 8);
+        group.lane[0].expect_launch = EXPECT_RIGHT_IF;
+        issue(group);
+        idle(12);
+      end
+      drain(8);
+
+      group = make_group();
+      for (int k = 0; k < 3; k++) begin
+        trio[k] = loop_load(loop, 1);
+        trio[k].agu_hold = 1;
+        trio[k].same_tracker_bank = k > 0;
+        trio[k].new_ckpt = k == 2;
+        trio[k].expect_launch = EXPECT_RIGHT;
+        group.lane[k] = trio[k];
+      end
+      issue(group);
+      wait_plan();
+      wait_cycles(12);
+      younger = trio[2].ckpt;
+      foreach (trio[k]) if (!launched(trio[k]))
+        bench_fail($sformatf("scenario not reached: no_room_flush: instance %0d of the rename group did not launch", k));
+      if (tracker_bank(trio[1].rob) != tracker_bank(trio[0].rob) || tracker_bank(trio[2].rob) != tracker_bank(trio[0].rob))
+        bench_fail("bench: no_room_flush: the rename group is not in one tracker bank");
+      start = flush_log.size();
+      due = now + 1;
+      while (due % AGU_PORTS != 0) due++;
+      for (int k = 0; k < 3 - branch; k++) begin
+        trio[k].agu_due = due;
+        trio[k].agu_hold = 0;
+      end
+      wait_until(due + FLUSH_CYCLE + 1);
+      if (!branch) begin
+        if (flushes_since(start) != 1 || flush_log[start].rob != trio[2].rob || flush_log[start].cycle != due + FLUSH_CYCLE)
+          bench_fail($sformatf("scenario not reached: no_room_flush: %0d flushes after three results in one tracker bank, expected one for ROB %03h in cycle %0d",
+                               flushes_since(start), trio[2].rob, due + FLUSH_CYCLE));
+      end else if (flushes_since(start) != 0) begin
+        bench_fail($sformatf("scenario not reached: no_room_flush: %0d flushes after two results in one tracker bank", flushes_since(start)));
+      end
+      recover_to(younger, now);
+      loop.index--;
+
+      // the squashed instance anchors the entry; its result comes before it could launch
+      group = make_group();
+      again = loop_load(loop, 4);
+      again.expect_launch = EXPECT_NONE;
+      group.lane[0] = again;
+      issue(group);
+      idle(10);
+      group = make_group();
+      probe = loop_load(loop, 12);
+      probe.new_ckpt = 1;
+      probe.expect_launch = EXPECT_RIGHT;
+      probe.exact_latency = 1;
+      group.lane[0] = probe;
+      issue(group);
+      drain(8);
+      if (again.ckpt != younger || probe.ckpt != younger + 1'b1)
+        bench_fail("bench: no_room_flush: loads after the recovery not under their checkpoints");
+      $display("no_room_flush: %s, instance under the next checkpoint launched %0d", label, launched(probe));
+      if (!launched(probe))
+        bench_fail($sformatf("no_room_flush: after a %s the instance under checkpoint %02h did not launch; a no-room flush must not untrain the load, so its counter stands and the instance launches",
+                             label, probe.ckpt));
+    end
+    write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
+    write_register(REG_THRESHOLD, {24'h0, THRESHOLD_RESET});
+  endtask
+
+  // POINTER CHAIN OF A STRIDE-0 LOAD
+  // One PC walks the nodes A, X, B and Y again and again, one instance at a time, with hops too
+  // long for the stride field, so its stride stays 0 and its counter at 0. The speculative table
+  // is held by blockers, so each instance looks up the context row of its previous node. A and
+  // B differ in base[12:3] but have the same base[12:8] ^ base[7:3] and the same context tag.
+  // Each transition is confident once its row has trained threshold + 1 times, so from that pass
+  // on every instance launches, those from A and B included.
+  task automatic test_stride_zero_chain();
+    bit [PC_BITS-1:0] pc = make_pc(2, 120, 57);
+    bit [ADDR_BITS-1:0] nodes[4] = '{40'h55_0000_0100, 40'h55_0000_1200, 40'h55_0000_0008, 40'h55_0000_2C48};
+    int passes;
+    int aliased = 0;
+    int aliased_launches = 0;
+    core_load loads[$];
+
+    for (int k = 0; k < 4; k++) begin
+      if (context_tag(pc, nodes[k]) == 0) bench_fail("bench: stride_zero_chain: a node has context tag 0");
+      for (int m = 0; m < k; m++)
+        if (nodes[k][12:3] == nodes[m][12:3]) bench_fail("bench: stride_zero_chain: two nodes share base[12:3]");
+    end
+    if (context_tag(pc, nodes[0]) != context_tag(pc, nodes[2]) ||
+        (nodes[0][12:8] ^ nodes[0][7:3]) != (nodes[2][12:8] ^ nodes[2][7:3]))
+      bench_fail("bench: stride_zero_chain: nodes A and B do not fold together");
+
+    write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
+    write_register(REG_THRESHOLD, {24'h0, THRESHOLD_RESET});
+    passes = model.threshold + 4;
+    block_speculative_table();
+    for (int i = 0; i <= 4 * passes; i++) begin
+      core_group group = make_group();
+      core_load load = make_load(pc, nodes[i % 4], 8);
+      load.expect_launch = EXPECT_RIGHT_IF;
+      group.lane[0] = load;
+      loads.push_back(load);
+      issue(group);
+      idle(15);
+    end
+    settle(16);
+    release_blockers();
+
+    // instance i looks up the row of node (i - 1) % 4 on pass (i - 1) / 4
+    for (int i = 1; i < loads.size(); i++) begin
+      int pass = (i - 1) / 4;
+      int from = (i - 1) % 4;
+      if (pass <= model.threshold) continue;
+      if (!launched(loads[i]))
+        bench_fail($sformatf("stride_zero_chain: ROB %03h, renamed in cycle %0d from node %010h to %010h on pass %0d, did not launch; the context index must keep all ten bits of base when previous equals base, so each transition becomes confident",
+                             loads[i].rob, loads[i].rename_cycle, nodes[from], nodes[i % 4], pass));
+      if (from == 0 || from == 2) begin
+        aliased++;
+        if (launched(loads[i])) aliased_launches++;
+      end
+    end
+    $display("stride_zero_chain: %0d of %0d instances from the two folding nodes launched after %0d passes",
+             aliased_launches, aliased, model.threshold + 1);
+    $display("FIGURE stride_zero_chain_launches %0d", aliased_launches);
+  endtask
+
+  // CONTROL OUTPUTS UNDER THE REGISTERED CORE RESET
+  // The block registers rst_n at the pin, so from the cycle after the first with rst_n low
+  // ren_ready, el_valid and flush_valid must be low.
+  bit reset_outputs_watch;
+  int reset_outputs_length;
+  int reset_low_run;
+
+  always @(posedge clk) begin
+    if (reset_outputs_watch && reset_low_run > 0 && {ren_ready, el_valid, flush_valid} !== 4'b0)
+      bench_fail($sformatf("reset_outputs: ren_ready %b, el_valid %b, flush_valid %b in cycle c + %0d of a %0d-cycle core reset from cycle c; all three must be low from cycle c + 1",
+                           ren_ready, el_valid, flush_valid, reset_low_run, reset_outputs_length));
+    reset_low_run = rst_n !== 1'b1 ? reset_low_run + 1 : 0;
+  end
+
+  // Resets of 2 to 6 cycles from cycle c, in a stream of right launches one a cycle, with a
+  // wrong launch whose result comes in c - 5, so its flush falls in c + 1. The load renamed
+  // in c - 6 launches in c + 1 unless the reset stops it.
+  task automatic test_reset_outputs();
+    reset_outputs_watch = 1;
+    for (int length = 2; length <= 6; length++) begin
+      lap_loop set[$];
+      core_load wrong;
+      core_load stream[$];
+      core_group group;
+      int first;
+      int reset_cycle;
+      longint launches_before;
+
+      set.push_back(new_loop(0, 8));
+      set.push_back(new_loop(1, 16));
+      train(set);
+      group = make_group();
+      wrong = loop_load(set[0], 1, 1);
+      wrong.new_ckpt = 1;
+      wrong.agu_hold = 1;
+      wrong.expect_launch = EXPECT_ANY;
+      group.lane[0] = wrong;
+      issue(group);
+      wait_plan();
+      wait_cycles(10);
+
+      first = now;
+      reset_cycle = first + 30;
+      wrong.agu_due = reset_cycle - 5;
+      wrong.agu_hold = 0;
+      for (int i = 0; i < 30; i++) begin
+        group = make_group();
+        group.lane[0] = loop_load(set[i % 2], 10);
+        group.lane[0].expect_launch = EXPECT_RIGHT_IF;
+        stream.push_back(group.lane[0]);
+        issue(group);
+      end
+      wait_until(reset_cycle - 4);
+      launches_before = launch_total;
+      wait_until(reset_cycle);
+      reset_outputs_length = length;
+      core_reset_left = length;
+      if (stream[29].rename_cycle != reset_cycle - 1 || wrong.agu_cycle != reset_cycle - 5)
+        bench_fail("bench: reset_outputs: stream or wrong result not on its cycles");
+      if (launch_total == launches_before)
+        bench_fail($sformatf("scenario not reached: reset_outputs: no launch in the four cycles before a %0d-cycle reset", length));
+      wait_cycles(length + 1);
+      wait_ready();
+
+      loops.delete();
+      next_row = '{16, 16, 16, 16};
+      spare_row = '{0, 0, 0, 0};
+      blockers_trained = 0;
+      flush_log.delete();
+    end
+    reset_outputs_watch = 0;
+  endtask
+
+  // DENSE LOOPS IN EVERY SPECULATIVE ENTRY
+  // Sixteen strided loops hold the sixteen entries and run round-robin, one instance a cycle
+  // in all, with AGU results 40 cycles after rename, so two later instances of a PC are in
+  // flight when its anchor's result comes. A recovery kills every entry, and later every walk
+  // drops from a stride of 16 to 8, which sends each live entry to resync by a stride change
+  // alone. Either way every entry must re-seed by the stride formula, and every instance of
+  // the last 160 cycles must launch its own address 7 cycles after rename. A kill clears the
+  // context flag and a stride change keeps it, so only the second case shows a flag that is
+  // set where it must be clear.
+  localparam int RESEED_LATENCY = 40;
+  localparam int RESEED_STEPS = 320;
+  localparam int RESEED_CHECKED = 160;
+
+  task automatic reseed_stream(lap_loop set[$], int recover_at, string label, output int launches);
+    core_load loads[$];
+    core_load opened;
+    int total[SPEC_ENTRIES];
+    int launched_count[SPEC_ENTRIES];
+    int fewest = RESEED_CHECKED;
+    int turn = 0;
+    int start_flushes = flush_log.size();
+
+    for (int step = 0; step < RESEED_STEPS; step++) begin
+      core_group group = make_group();
+      if (step == recover_at) begin
+        group.recover = 1;
+        group.recover_ckpt = opened.ckpt;
+      end else begin
+        core_load load = loop_load(set[turn % set.size()], RESEED_LATENCY);
+        load.new_ckpt = step == recover_at - 32;
+        load.expect_launch = step >= RESEED_STEPS - RESEED_CHECKED ? EXPECT_RIGHT : EXPECT_RIGHT_IF;
+        load.exact_latency = load.expect_launch == EXPECT_RIGHT;
+        if (load.new_ckpt) opened = load;
+        group.lane[0] = load;
+        loads.push_back(load);
+        turn++;
+      end
+      issue(group);
+      wait_plan();
+
+      // each loop goes on from its oldest squashed instance
+      if (step == recover_at) begin
+        foreach (set[j]) begin
+          int oldest = -1;
+          foreach (loads[i]) begin
+            if (!loads[i].killed || loads[i].pc != set[j].pc) continue;
+            if (oldest < 0 || loop_position(set[j], loads[i]) < oldest) oldest = loop_position(set[j], loads[i]);
+          end
+          if (oldest < 0) bench_fail($sformatf("scenario not reached: dense_reseed: the recovery squashed no instance of loop %0d", j));
+          else set[j].index = oldest;
+        end
+      end
+    end
+    drain(16);
+
+    // density
+    foreach (loads[i]) begin
+      if (!loads[i].accepted) bench_fail($sformatf("bench: dense_reseed: %s, instance %0d not taken", label, i));
+      if (i > 0 && loads[i].rename_cycle - loads[i - 1].rename_cycle > 2)
+        bench_fail($sformatf("bench: dense_reseed: %s, instance %0d renamed %0d cycles after the previous",
+                             label, i, loads[i].rename_cycle - loads[i - 1].rename_cycle));
+      if (!loads[i].killed && loads[i].agu_cycle - loads[i].rename_cycle != RESEED_LATENCY)
+        bench_fail($sformatf("bench: dense_reseed: %s, instance %0d AGU result %0d cycles after rename, planned %0d",
+                             label, i, loads[i].agu_cycle - loads[i].rename_cycle, RESEED_LATENCY));
+    end
+
+    // every loop in the last cycles
+    foreach (total[j]) begin
+      total[j] = 0;
+      launched_count[j] = 0;
+    end
+    foreach (loads[i]) begin
+      if (loads[i].expect_launch != EXPECT_RIGHT) continue;
+      foreach (set[j]) begin
+        if (set[j].pc != loads[i].pc) continue;
+        total[j]++;
+        if (launched(loads[i])) launched_count[j]++;
+      end
+    end
+    launches = 0;
+    foreach (set[j]) begin
+      launches += launched_count[j];
+      if (launched_count[j] < fewest) fewest = launched_count[j];
+      if (total[j] == 0 || launched_count[j] < total[j])
+        bench_fail($sformatf("dense_reseed: after %s, loop %0d (PC %010h) launched %0d of its %0d instances of the last %0d cycles; its entry must re-seed by the stride formula with instances in flight, and its later instances launch",
+                             label, j, set[j].pc, launched_count[j], total[j], RESEED_CHECKED));
+    end
+    $display("dense_reseed: after %s, %0d of %0d instances of the last %0d cycles launched, at least %0d of each loop",
+             label, launches, RESEED_CHECKED, RESEED_CHECKED, fewest);
+    if (flush_log.size() != start_flushes)
+      bench_fail($sformatf("dense_reseed: %0d flushes after %s, where every launch is right", flush_log.size() - start_flushes, label));
+  endtask
+
+  task automatic test_dense_reseed();
+    lap_loop set[$];
+    int launches[2];
+    write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
+    write_register(REG_THRESHOLD, {24'h0, THRESHOLD_RESET});
+    for (int j = 0; j < SPEC_ENTRIES; j++) set.push_back(new_loop(j % BANKS, 16));
+    train(set);
+
+    reseed_stream(set, 80, "a recovery", launches[0]);
+
+    // One instance of each loop at half the stride teaches the table the new stride. Its AGU
+    // result in the next cycle comes before it could launch.
+    foreach (set[j]) begin
+      core_group group = make_group();
+      set[j].base = set[j].address(set[j].index - 1) + 40'd8;
+      set[j].stride = 8;
+      set[j].index = 0;
+      group.lane[0] = loop_load(set[j], 1);
+      group.lane[0].expect_launch = EXPECT_NONE;
+      issue(group);
+      idle(1);
+    end
+    drain(8);
+
+    reseed_stream(set, -1, "a stride change", launches[1]);
+    $display("FIGURE dense_reseed_launches %0d", launches[0] + launches[1]);
+  endtask
+
+  // NODE WALK WITH EVERY FLUSH ANSWERED
+  // One PC walks the nodes in turn, one instance every gap steps, each AGU result latency cycles
+  // after its rename, with a new checkpoint every four instances. The core answers every flush
+  // in the next cycle with a recovery to its checkpoint and renames the squashed instances
+  // again, from the oldest. From step kill_at, in the first step with no flush to answer, the
+  // core recovers for a reason of its own to the checkpoint of the instance renamed six
+  // earlier. Instances renamed after that recovery may launch only their own address.
+  task automatic node_walk(bit [PC_BITS-1:0] pc, bit [ADDR_BITS-1:0] nodes[$], int gap, int latency, int steps,
+                           int kill_at, output core_load loads[$], output int kill_cycle,
+                           output int squashed_by_kill);
+    int positions[$];
+    bit squashed[$];
+    int position = 0;
+    int answered;
+    int opened = 0;
+    bit killed = 0;
+    bit waiting;
+    int quiet = 0;
+    loads = {};
+    kill_cycle = -1;
+    squashed_by_kill = 0;
+    wait_plan();
+    answered = flush_log.size();
+    for (int step = 0; step < steps || waiting || quiet < FLUSH_DEADLINE + 2; step++) begin
+      core_group group = make_group();
+      bit kill_step = 0;
+      int oldest = -1;
+      if (flush_log.size() > answered) begin
+        answered = flush_log.size();
+        group.recover = 1;
+        group.recover_ckpt = flush_log[answered - 1].ckpt;
+      end else if (kill_at >= 0 && step >= kill_at && !killed) begin
+        int back = 0;
+        for (int i = loads.size() - 1; i >= 0 && group.recover_load == null; i--) begin
+          if (loads[i].killed) continue;
+          back++;
+          if (back == 6) group.recover_load = loads[i];
+        end
+        group.recover = 1;
+        kill_step = 1;
+        killed = 1;
+      end else if (step < steps && step % gap == 0) begin
+        core_load load = make_load(pc, nodes[position % nodes.size()], latency);
+        load.expect_launch = killed ? EXPECT_RIGHT_IF : EXPECT_FREE;
+        load.new_ckpt = opened % 4 == 0;
+        opened++;
+        group.lane[0] = load;
+        loads.push_back(load);
+        positions.push_back(position);
+        squashed.push_back(1'b0);
+        position++;
+      end
+      issue(group);
+      wait_plan();
+      if (kill_step) kill_cycle = now - 1;
+
+      // squashed instances are renamed again
+      foreach (loads[i]) begin
+        if (!loads[i].killed || squashed[i]) continue;
+        squashed[i] = 1'b1;
+        if (kill_step) squashed_by_kill++;
+        if (oldest < 0 || positions[i] < oldest) oldest = positions[i];
+      end
+      if (oldest >= 0) position = oldest;
+
+      waiting = 0;
+      foreach (loads[i]) if (!loads[i].killed && !loads[i].agu_sent) waiting = 1;
+      quiet = (step < steps || waiting) ? 0 : quiet + 1;
+    end
+  endtask
+
+  // DENSE POINTER CHASE THROUGH AN UNRELATED KILL
+  // One PC walks seven nodes 0x1_1040 apart, again and again. The hops are too long for the
+  // stride field, so its stride stays 0 with the counter at 0, and only the context rows can
+  // predict it. Six passes, one instance every 16 cycles, train every row, and the last pass
+  // must launch all seven nodes right. The walk then runs one instance a cycle with AGU results
+  // 14 cycles after rename. Its first redirect meets younger instances, so the entry sets its
+  // context flag and nothing launches until an exact re-seed. A recovery to the checkpoint of
+  // the instance renamed six earlier then reaches the entry. The load's stride was not
+  // confident, so the entry keeps the flag through that kill, and from then on no instance may
+  // launch a wrong address or raise a flush.
+  localparam int CHASE_NODES = 7;
+  localparam int CHASE_PASSES = 6;
+  localparam int CHASE_STEPS = 600;
+  localparam int CHASE_KILL_STEP = 150;
+  localparam int CHASE_QUIET = 100;
+
+  task automatic test_chase_kill();
+    bit [PC_BITS-1:0] pc = make_pc(2, 121, 59);
+    bit [ADDR_BITS-1:0] nodes[$];
+    core_load trained[$];
+    core_load loads[$];
+    int last_pass = 0;
+    int kill_cycle;
+    int squashed_by_kill;
+    int flushes_before = 0;
+    int flushes_after = 0;
+    int launches_before = 0;
+    int launches_quiet = 0;
+    int launches_after = 0;
+    int renamed_after = 0;
+
+    for (int k = 0; k < CHASE_NODES; k++) begin
+      nodes.push_back(40'h30_0000_0000 + ADDR_BITS'(k) * 40'h1_1040);
+      if (context_tag(pc, nodes[k]) == 0) bench_fail("bench: chase_kill: a node has context tag 0");
+    end
+    write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
+    write_register(REG_THRESHOLD, {24'h0, THRESHOLD_RESET});
+
+    // training passes
+    for (int i = 0; i < CHASE_NODES * CHASE_PASSES; i++) begin
+      core_group group = make_group();
+      core_load load = make_load(pc, nodes[i % CHASE_NODES], 8);
+      group.lane[0] = load;
+      trained.push_back(load);
+      issue(group);
+      idle(15);
+    end
+    drain(16);
+    for (int i = CHASE_NODES * (CHASE_PASSES - 1); i < trained.size(); i++)
+      if (launched(trained[i]) && !trained[i].record.wrong()) last_pass++;
+    if (last_pass < CHASE_NODES)
+      bench_fail($sformatf("scenario not reached: chase_kill: %0d of %0d nodes of the last training pass launched right",
+                           last_pass, CHASE_NODES));
+
+    // dense walk
+    node_walk(pc, nodes, 1, 14, CHASE_STEPS, CHASE_KILL_STEP, loads, kill_cycle, squashed_by_kill);
+    drain(16);
+
+    foreach (flush_log[i]) begin
+      if (flush_log[i].cycle < loads[0].rename_cycle) continue;
+      if (flush_log[i].cycle <= kill_cycle + 1) flushes_before++;
+      else flushes_after++;
+    end
+    foreach (loads[i]) begin
+      if (!loads[i].accepted) continue;
+      if (loads[i].rename_cycle > kill_cycle) begin
+        renamed_after++;
+        if (launched(loads[i])) launches_after++;
+      end else if (launched(loads[i])) begin
+        launches_before++;
+        if (loads[i].rename_cycle >= kill_cycle - CHASE_QUIET) launches_quiet++;
+      end
+    end
+    $display("chase_kill: dense walk, %0d launches and %0d flushes before the recovery in cycle %0d, which squashed %0d instances; after it %0d instances, %0d launches and %0d flushes up to cycle %0d",
+             launches_before, flushes_before, kill_cycle, squashed_by_kill, renamed_after, launches_after,
+             flushes_after, now);
+    if (launches_before == 0 || launches_quiet > 0 || squashed_by_kill == 0)
+      bench_fail($sformatf("scenario not reached: chase_kill: %0d launches in the dense walk, %0d of them in the %0d cycles before the recovery, which squashed %0d instances",
+                           launches_before, launches_quiet, CHASE_QUIET, squashed_by_kill));
+    if (flushes_after > 0)
+      bench_fail($sformatf("chase_kill: %0d flushes in the %0d cycles after a recovery in cycle %0d; the kill must leave the context flag of a load whose stride is not confident, so its entry re-seeds only exactly and launches no wrong address",
+                           flushes_after, now - kill_cycle, kill_cycle));
+    $display("FIGURE chase_kill_flushes %0d", flushes_after);
+  endtask
+
+  // STRIDE-0 CHASE OVER ALIGNED NODES
+  // One PC walks seven nodes 0x1_1100 apart, each aligned to 256 bytes, so base[7:3] is 0 at
+  // every node. One instance every 16 cycles with AGU results 14 cycles after rename puts the
+  // context training read of each instance at CA in the cycle of the next instance's lookup at
+  // CA, which wins its bank, and every flush is answered. The context hash spreads such nodes
+  // over the four banks, so their rows train and the context launches take over: from pass
+  // threshold + 2 on, at least a pass's worth of instances must launch right.
+  localparam int ALIGNED_PASSES = 12;
+  localparam int ALIGNED_GAP = 16;
+
+  task automatic test_aligned_chain();
+    bit [PC_BITS-1:0] pc = make_pc(2, 123, 63);
+    bit [ADDR_BITS-1:0] nodes[$];
+    core_load loads[$];
+    int kill_cycle;
+    int squashed;
+    int pass_cycles = ALIGNED_GAP * CHASE_NODES;
+    int from_pass;
+    int right = 0;
+    int wrong = 0;
+    int late_right = 0;
+
+    for (int k = 0; k < CHASE_NODES; k++) begin
+      nodes.push_back(40'h30_0000_0000 + ADDR_BITS'(k) * 40'h1_1100);
+      if (context_tag(pc, nodes[k]) == 0) bench_fail("bench: aligned_chain: a node has context tag 0");
+    end
+    write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
+    write_register(REG_THRESHOLD, {24'h0, THRESHOLD_RESET});
+    from_pass = model.threshold + 2;
+
+    node_walk(pc, nodes, ALIGNED_GAP, 14, pass_cycles * ALIGNED_PASSES, -1, loads, kill_cycle, squashed);
+    drain(16);
+
+    foreach (loads[i]) begin
+      if (!launched(loads[i])) continue;
+      if (loads[i].record.wrong()) begin
+        wrong++;
+      end else begin
+        right++;
+        if (loads[i].rename_cycle >= loads[0].rename_cycle + from_pass * pass_cycles) late_right++;
+      end
+    end
+    $display("aligned_chain: %0d instances, %0d launched right and %0d wrong, %0d flushes; %0d right launches from pass %0d on",
+             loads.size(), right, wrong, flush_log.size(), late_right, from_pass);
+    if (late_right < CHASE_NODES)
+      bench_fail($sformatf("aligned_chain: %0d right launches from pass %0d of %0d on, expected at least %0d; 256-byte-aligned nodes of a stride-0 load must reach more than one context bank, or each training read loses its bank to the next lookup",
+                           late_right, from_pass, ALIGNED_PASSES, CHASE_NODES));
+    $display("FIGURE aligned_chain_right_launches %0d", late_right);
+    check_counters("aligned chain");
+  endtask
+
   // SECOND PART OF A RUN
   // A core reset and its clear walk empty the tables, counters and checkpoints. The bench's
   // own loop rows, random stream and flush log start over too, so the next part renames the
@@ -4306,17 +5128,29 @@
     case (test_name)
       "workload":     fork test_workload(); join
       "latency":      fork test_latency(); join
-      "reset_core":   fork test_reset_core(); join
+      "reset_core": begin
+        fork test_reset_core(); join
+        restart_core();
+        fork test_reset_outputs(); join
+      end
       "reset_cfg": begin
         fork test_reset_cfg(); join
         fork test_context_threshold(); join
       end
-      "agu_sweep":    fork test_agu_sweep(); join
+      "agu_sweep": begin
+        fork test_agu_sweep(); join
+        restart_core();
+        fork test_result_order(); join
+      end
       "counters": begin
         fork test_counters(); join
         restart_core();
         fork merged_requests(); join
         fork context_companion(); join
+        restart_core();
+        fork test_stride_zero_chain(); join
+        restart_core();
+        fork test_aligned_chain(); join
       end
       "el_ready":     fork test_el_ready(); join
       "random":       fork test_random(); join
@@ -4333,17 +5167,36 @@
         fork regular_training(); join
         restart_core();
         fork same_cycle_pairs(); join
+        restart_core();
+        fork test_context_flag_kill(); join
       end
       "recovery": begin
         fork test_recovery(); join
         restart_core();
         fork test_overflow_bar(); join
+        restart_core();
+        fork test_inflight_reseed(); join
+        restart_core();
+        fork test_no_room_flush(); join
+        restart_core();
+        fork test_dense_reseed(); join
+        restart_core();
+        fork test_chase_kill(); join
       end
       "flush_filter": begin
         fork test_flush_filter(); join
         restart_core();
         fork test_held_end(); join
       end
+      "context_flag_kill": fork test_context_flag_kill(); join
+      "result_order":      fork test_result_order(); join
+      "inflight_reseed":   fork test_inflight_reseed(); join
+      "no_room_flush":     fork test_no_room_flush(); join
+      "stride_zero_chain": fork test_stride_zero_chain(); join
+      "reset_outputs":     fork test_reset_outputs(); join
+      "dense_reseed":      fork test_dense_reseed(); join
+      "chase_kill":        fork test_chase_kill(); join
+      "aligned_chain":     fork test_aligned_chain(); join
       default:        bench_fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
