diff -ruN a/tb/lap_tb.sv b/tb/lap_tb.sv
--- a/tb/lap_tb.sv	2026-12-22 18:18:59.256753154 +0000
+++ b/tb/lap_tb.sv	2026-12-22 18:18:59.265713198 +0000
@@ -1646,7 +1646,7 @@
     write_register(REG_CONTROL, 32'h7);
     check_probes(probes, "read-modify-write after configuration reset", boundaries);
     expect_register(REG_THRESHOLD, 32'hFFFF_FFFF, 32'h2);
-    expect_register(REG_ID, 32'hFFFF_FFFF, 32'h4C41_5004);
+    expect_register(REG_ID, 32'hFFFF_FFFF, 32'h4C41_5005);
     write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
     release_blockers();
     check_counters("context threshold");
@@ -4436,6 +4436,226 @@
     end
   endtask
 
+  // CONTEXT REDIRECT THAT LAUNCHES NOTHING
+  // The loop and its planted row are those of context_flag_kill, but for the first 60 cycles of
+  // the dense walk launches are held, by CONTROL 0xD or by el_ready low on both ports. The
+  // redirect of the instance after B then never launches, so no flush and no kill follow. Once
+  // launches are allowed again the loop must launch every instance of the last 300 cycles, as
+  // it does in the pass without the row. The conflict itself shows as fewer PREDICTIONS in the
+  // walk than in the pass without the row, because the entry predicts nothing until it re-seeds.
+  localparam int HELD_CYCLES = 60;
+  localparam int HELD_WALK = 420;
+  localparam int HELD_PREDICTION_GAP = 8;
+
+  task automatic test_context_held_redirect();
+    int empty[$];
+    int lowest = -1;
+    for (int by_ready = 0; by_ready < 2; by_ready++) begin
+      string hold = "CONTROL.launch_enable low";
+      logic [31:0] predictions[2];
+      if (by_ready) hold = "el_ready low";
+      for (int planted = 0; planted < 2; planted++) begin
+        lap_loop loop = new_loop(2 * by_ready + planted, 8);
+        bit [ADDR_BITS-1:0] row_base;
+        core_load loads[$];
+        core_group group;
+        int walk_start;
+        int open_cycle;
+        int flushes_before;
+        int held_flushes = 0;
+        int last_cycle = 0;
+        int late = 0;
+        int late_launches = 0;
+        bit redirect_launched = 0;
+        string label = {hold, ", no row"};
+
+        if (planted) label = {hold, ", planted row"};
+        while (context_row_shared(loop.pc, loop.address(10))) loop.base = loop.base + 40'd8;
+        row_base = loop.address(10);
+        write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
+        write_register(REG_THRESHOLD, {24'h0, THRESHOLD_RESET});
+
+        // ten instances one at a time, then threshold 0
+        for (int i = 0; i < 10; i++) begin
+          group = make_group();
+          group.lane[0] = loop_load(loop, 14);
+          group.lane[0].expect_launch = EXPECT_RIGHT_IF;
+          issue(group);
+          idle(17);
+        end
+        drain(8);
+        write_register(REG_THRESHOLD, 32'h0);
+
+        // B, then B + 24
+        if (planted) begin
+          group = make_group();
+          group.lane[0] = loop_load(loop, 2);
+          issue(group);
+          idle(17);
+          group = make_group();
+          group.lane[0] = make_load(loop.pc, row_base + 40'd24, 2);
+          issue(group);
+          idle(17);
+          drain(8);
+        end
+
+        // exact re-seed from B - 96
+        group = make_group();
+        group.recover = 1;
+        group.recover_all = 1;
+        issue(group);
+        loop.index = -2;
+        for (int i = 0; i < 3; i++) begin
+          group = make_group();
+          group.lane[0] = loop_load(loop, 14);
+          group.lane[0].expect_launch = EXPECT_RIGHT_IF;
+          issue(group);
+          idle(17);
+        end
+        drain(8);
+        clear_counters();
+
+        // launches held for the first 60 cycles of the walk
+        if (by_ready) begin
+          ready_value = 2'b00;
+          ready_mode = READY_FIXED;
+        end else begin
+          write_register(REG_CONTROL, 32'hD);
+          wait_cycles(CONFIG_SETTLE + 2);
+        end
+        flushes_before = flush_log.size();
+        walk_start = now;
+        fork
+          loop_stream(loop, 1, 1, HELD_WALK, 14, 4, -1, empty, 11, 11, loads);
+          begin
+            wait_cycles(HELD_CYCLES);
+            if (by_ready) ready_mode = READY_ALWAYS;
+            else write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
+            open_cycle = now;
+          end
+        join
+        drain(16);
+        read_register(counter_address(COUNT_PREDICTIONS), predictions[planted]);
+
+        for (int i = flushes_before; i < flush_log.size(); i++)
+          if (flush_log[i].cycle <= open_cycle) held_flushes++;
+        foreach (loads[i]) if (loads[i].accepted && loads[i].rename_cycle > last_cycle) last_cycle = loads[i].rename_cycle;
+        foreach (loads[i]) begin
+          if (!loads[i].accepted) continue;
+          if (loads[i].address == row_base + 40'd8 && launched(loads[i])) redirect_launched = 1;
+          if (loads[i].rename_cycle <= last_cycle - 300) continue;
+          late++;
+          if (launched(loads[i])) late_launches++;
+        end
+        $display("context_held_redirect: %s, launches allowed again in cycle %0d after a walk from cycle %0d, %0d predictions, %0d of %0d instances of the last 300 cycles launched",
+                 label, open_cycle, walk_start, predictions[planted], late_launches, late);
+        if (redirect_launched || held_flushes > 0)
+          bench_fail($sformatf("scenario not reached: context_held_redirect: %s, the instance after B launched (%0d) or %0d flushes came while launches were held",
+                               label, redirect_launched, held_flushes));
+        if (planted && predictions[1] + HELD_PREDICTION_GAP > predictions[0])
+          bench_fail($sformatf("scenario not reached: context_held_redirect: %s, %0d predictions in the walk against %0d without the row; the context guess B + 24 did not conflict",
+                               hold, predictions[1], predictions[0]));
+        if (late_launches < late)
+          bench_fail($sformatf("context_held_redirect: %s, %0d of %0d instances of the last 300 cycles launched; a strided entry re-seeds by the stride formula at its next anchor whether or not its context flag is set, so a redirect that never launched must not stop the loop",
+                               label, late_launches, late));
+        if (planted && (lowest < 0 || late_launches < lowest)) lowest = late_launches;
+        write_register(REG_THRESHOLD, {24'h0, THRESHOLD_RESET});
+      end
+    end
+    $display("FIGURE context_held_redirect_late_launches %0d", lowest);
+  endtask
+
+  // ARRAY WALK REPEATED BY AN OUTER LOOP
+  // One instance at a time, each AGU result 14 cycles after its rename and the next rename three
+  // cycles after that result, the first cycle in which a lookup sees its training. From the
+  // second pass on the first instance launches past the end of the walk and is flushed, and the
+  // core recovers and renames it again. The flush restarts a walk of 16 or fewer elements, so
+  // threshold + 1 instances of a pass go unpredicted. A longer walk relearns R - L and then the
+  // stride, which costs one instance more. Every other instance must launch its own address.
+  localparam int OUTER_GAP = 17;
+  localparam int OUTER_LATENCY = 14;
+  localparam int OUTER_PASSES = 3;
+
+  task automatic outer_pass(lap_loop walk, int length, output core_load loads[$]);
+    bit squashed[$];
+    int answered;
+    int next_rename = 0;
+    bit waiting = 0;
+    int quiet = 0;
+    loads = {};
+    walk.index = 0;
+    wait_plan();
+    answered = flush_log.size();
+    for (int step = 0; walk.index < length || waiting || quiet < FLUSH_DEADLINE + 2; step++) begin
+      core_group group = make_group();
+      int oldest = -1;
+      if (flush_log.size() > answered) begin
+        answered = flush_log.size();
+        group.recover = 1;
+        group.recover_ckpt = flush_log[answered - 1].ckpt;
+      end else if (walk.index < length && step >= next_rename) begin
+        core_load load = loop_load(walk, OUTER_LATENCY);
+        load.expect_launch = walk.index == 1 ? EXPECT_FREE : EXPECT_RIGHT_IF;
+        load.new_ckpt = loads.size() == 0;
+        group.lane[0] = load;
+        loads.push_back(load);
+        squashed.push_back(1'b0);
+        next_rename = step + OUTER_GAP;
+      end
+      issue(group);
+      wait_plan();
+
+      // squashed instances are renamed again
+      foreach (loads[i]) begin
+        if (!loads[i].killed || squashed[i]) continue;
+        squashed[i] = 1'b1;
+        if (oldest < 0 || loop_position(walk, loads[i]) < oldest) oldest = loop_position(walk, loads[i]);
+      end
+      if (oldest >= 0) walk.index = oldest;
+
+      waiting = 0;
+      foreach (loads[i]) if (!loads[i].killed && !loads[i].agu_sent) waiting = 1;
+      quiet = (walk.index < length || waiting) ? 0 : quiet + 1;
+    end
+  endtask
+
+  task automatic test_outer_walk();
+    int lengths[6] = '{8, 17, 20, 24, 32, 40};
+    int most_unpredicted = 0;
+    write_register(REG_THRESHOLD, 32'h2);
+    write_register(REG_CONTROL, 32'hB);
+    foreach (lengths[w]) begin
+      int length = lengths[w];
+      lap_loop walk = new_loop(w % BANKS, 8);
+      int allowed = model.threshold + (length > 16 ? 2 : 1);
+      string rights = "";
+      string wrongs = "";
+      for (int pass = 0; pass < OUTER_PASSES; pass++) begin
+        core_load loads[$];
+        int flushes = flush_log.size();
+        int right = 0;
+        int wrong = 0;
+        outer_pass(walk, length, loads);
+        foreach (loads[i]) begin
+          if (!launched(loads[i])) continue;
+          if (loads[i].record.wrong()) wrong++;
+          else if (!loads[i].killed) right++;
+        end
+        rights = {rights, $sformatf(" %0d", right)};
+        wrongs = {wrongs, $sformatf(" %0d", wrong)};
+        if (pass == 0) continue;
+        if (length - right > most_unpredicted) most_unpredicted = length - right;
+        if (length - right > allowed || wrong > 1 || flush_log.size() - flushes > 1)
+          bench_fail($sformatf("outer_walk: walk of %0d, pass %0d: %0d launched their own address, %0d wrong, %0d flushes; a walk that an outer loop repeats restarts behind last and must launch again after threshold more instances, with at most %0d unpredicted",
+                               length, pass, right, wrong, flush_log.size() - flushes, allowed));
+      end
+      $display("outer_walk: walk of %0d, right launches by pass%s, wrong launches by pass%s", length, rights, wrongs);
+    end
+    $display("FIGURE outer_walk_most_unpredicted %0d", most_unpredicted);
+    write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
+    write_register(REG_THRESHOLD, {24'h0, THRESHOLD_RESET});
+  endtask
+
   // FIRST RESULTS OF A NEW LOOP IN EVERY ORDER
   // A new PC, one instance every 6 cycles, AGU results 14 cycles after rename except the first
   // three, which arrive 20, 23 and 26 cycles after the first rename in each of the six orders.
@@ -4489,6 +4709,73 @@
     write_register(REG_THRESHOLD, {24'h0, THRESHOLD_RESET});
   endtask
 
+  // RESULTS IN A REPEATING REORDER
+  // A new PC, one instance every 6 cycles, each AGU result a training request of its own. With
+  // instance i renamed in cycle 6i the results come in blocks of four as 2, 3, 1, 0 (instances
+  // 4b + 2, 4b + 3, 4b + 1 and 4b in cycles 24b + 20, + 23, + 26 and + 29) or in swapped pairs
+  // (2p + 1 in cycle 12p + 14, 2p in 12p + 17). Such a loop must be predicted after a bounded
+  // number of requests, so every instance from the 48th of 96 on must launch its own address.
+  localparam int REORDER_INSTANCES = 96;
+  localparam int REORDER_PREDICTED = 48;
+
+  function automatic int reorder_cycle(bit pairs, int index);
+    int offsets[4] = '{29, 26, 20, 23};
+    if (pairs) return 12 * (index / 2) + (index % 2 == 1 ? 14 : 17);
+    return 24 * (index / 4) + offsets[index % 4];
+  endfunction
+
+  task automatic test_repeated_reorder();
+    longint strides[2] = '{24, -40};
+    int unpredicted = 0;
+    write_register(REG_THRESHOLD, 32'h2);
+    write_register(REG_CONTROL, 32'hB);
+    for (int pairs = 0; pairs < 2; pairs++) begin
+      foreach (strides[s]) begin
+        lap_loop loop = new_loop(2 * pairs + s, strides[s]);
+        int delays[$];
+        core_load loads[$];
+        int misplaced = 0;
+        int total = 0;
+        int launches = 0;
+        int first_launch = -1;
+        string order = "blocks of four as 2, 3, 1, 0";
+        if (pairs) order = "swapped pairs";
+        for (int i = 0; i < REORDER_INSTANCES; i++) delays.push_back(reorder_cycle(pairs, i) - 6 * i);
+        loop_stream(loop, 1, 6, 6 * REORDER_INSTANCES, 14, 4, -1, delays, 1, 0, loads);
+        drain(8);
+        if (loads.size() < REORDER_INSTANCES)
+          bench_fail($sformatf("bench: repeated_reorder: %0d instances renamed, planned %0d", loads.size(), REORDER_INSTANCES));
+        for (int i = 0; i < REORDER_INSTANCES && i < loads.size(); i++) begin
+          if (loads[i].killed || loads[i].agu_cycle != loads[0].rename_cycle + reorder_cycle(pairs, i)) begin
+            misplaced++;
+            if (misplaced <= 3)
+              bench_fail($sformatf("bench: repeated_reorder: result of instance %0d in cycle %0d, planned %0d",
+                                   i, loads[i].agu_cycle, loads[0].rename_cycle + reorder_cycle(pairs, i)));
+          end
+        end
+        foreach (loads[i]) begin
+          int position = loop_position(loop, loads[i]);
+          if (!loads[i].accepted || loads[i].killed) continue;
+          if (launched(loads[i]) && (first_launch < 0 || position < first_launch)) first_launch = position;
+          if (position < REORDER_PREDICTED) continue;
+          total++;
+          if (launched(loads[i]) && !loads[i].record.wrong()) launches++;
+        end
+        $display("repeated_reorder: stride %0d, %s, first launch %s, %0d of %0d from instance %0d launched right",
+                 strides[s], order, first_launch < 0 ? "none" : $sformatf("at instance %0d", first_launch),
+                 launches, total, REORDER_PREDICTED);
+        if (launches < total || total < REORDER_INSTANCES - REORDER_PREDICTED) begin
+          unpredicted++;
+          bench_fail($sformatf("repeated_reorder: stride %0d, results in %s: %0d of %0d instances from instance %0d launched their own address; a loop whose results arrive in a repeating reorder must be predicted after a bounded number of training requests",
+                               strides[s], order, launches, total, REORDER_PREDICTED));
+        end
+      end
+    end
+    $display("FIGURE repeated_reorder_unpredicted %0d", unpredicted);
+    write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
+    write_register(REG_THRESHOLD, {24'h0, THRESHOLD_RESET});
+  endtask
+
   // RE-SEED AFTER A KILL WITH MANY INSTANCES IN FLIGHT
   // A trained loop runs 150 cycles under a new checkpoint, one, two or three instances a cycle
   // with AGU results 70, 40 or 25 cycles after rename, and a recovery to that checkpoint squashes
@@ -5260,6 +5547,161 @@
     $display("FIGURE chase_entries_flushes %0d", flushes_after);
   endtask
 
+  // ALLOCATION IN THE CYCLE OF AN ANCHOR MATCH
+  // PC Q, then P0 to P15, each trained by four instances one at a time, so P0 to P14 hold
+  // entries 1 to 15 and P15 takes entry 0 from Q. In cycle T P15 renames I1 under a new
+  // checkpoint C with its result in T + 30, in T + 1 I2 under C + 1 with none, in T + 4 the core
+  // recovers to C + 1, which kills the entry, and in T + 10 A under C + 1 anchors it, with its
+  // result in cycle a = T + 40. I1's result brings the in-flight count back to 0. Qa of Q comes
+  // in cycle a with its result in a + 60, and six more instances of Q in a + 2 to a + 12 with
+  // results from a + 61 on. Qa misses the speculative table, so it may launch its stride-table
+  // guess, which is right. It must not take the entry whose anchor result matches in its
+  // allocation cycle, so none of the six later instances launches before Qa's result, here and
+  // with Qa one cycle earlier or later. For those two a new Q and a new P15 are trained on the
+  // entries that P0 to P14 keep, and each takes entry 0 in turn as the lowest-numbered idle entry.
+  localparam int MATCH_TRAIN_GAP = 30;
+  localparam int MATCH_LATER = 6;
+
+  task automatic match_train(lap_loop loop, output core_load last);
+    for (int i = 0; i < 4; i++) begin
+      core_group group = make_group();
+      last = loop_load(loop, 14);
+      last.expect_launch = EXPECT_RIGHT_IF;
+      group.lane[0] = last;
+      issue(group);
+      idle(MATCH_TRAIN_GAP - 1);
+    end
+  endtask
+
+  task automatic test_anchor_match_victim();
+    lap_loop keepers[$];
+    int offsets[3] = '{0, -1, 1};
+    int early_launches = 0;
+    write_register(REG_THRESHOLD, 32'h1);
+    write_register(REG_CONTROL, 32'hB);
+    foreach (offsets[v]) begin
+      lap_loop newcomer = new_loop(loops.size() % BANKS, 8);
+      lap_loop owner;
+      core_load newcomer_trained;
+      core_load owner_trained;
+      core_load first;
+      core_load second;
+      core_load anchor;
+      core_load newcomer_loads[$];
+      core_group group;
+      int start;
+      int match_cycle;
+      int answered;
+      int quiet = 0;
+      int launches = 0;
+      string first_wrong = "";
+      string label = "in cycle a";
+
+      if (offsets[v] < 0) label = "in cycle a - 1";
+      if (offsets[v] > 0) label = "in cycle a + 1";
+
+      // Q, then P0 to P14 once, then P15
+      match_train(newcomer, newcomer_trained);
+      if (v == 0) begin
+        for (int j = 0; j < SPEC_ENTRIES - 1; j++) begin
+          core_load trained;
+          keepers.push_back(new_loop(loops.size() % BANKS, 8));
+          match_train(keepers[j], trained);
+        end
+      end
+      owner = new_loop(loops.size() % BANKS, 8);
+      match_train(owner, owner_trained);
+      drain(8);
+      if (!launched(newcomer_trained) || !launched(owner_trained))
+        bench_fail($sformatf("scenario not reached: anchor_match_victim: the last training instance of Q launched %0d and of P15 %0d",
+                             launched(newcomer_trained), launched(owner_trained)));
+
+      // I1, I2, the recovery that kills P15's entry, and A
+      answered = flush_log.size();
+      group = make_group();
+      first = loop_load(owner, 30);
+      first.new_ckpt = 1;
+      first.expect_launch = EXPECT_RIGHT_IF;
+      group.lane[0] = first;
+      issue(group);
+      group = make_group();
+      second = loop_load(owner, 30);
+      second.new_ckpt = 1;
+      second.agu_hold = 1;
+      second.expect_launch = EXPECT_FREE;
+      group.lane[0] = second;
+      issue(group);
+      idle(2);
+      group = make_group();
+      group.recover = 1;
+      group.recover_load = second;
+      issue(group);
+      idle(5);
+      group = make_group();
+      anchor = make_load(owner.pc, second.address, 30);
+      anchor.expect_launch = EXPECT_RIGHT_IF;
+      group.lane[0] = anchor;
+      issue(group);
+
+      // Qa, then six more of Q two cycles apart
+      idle(29 + offsets[v]);
+      for (int k = 0; k <= MATCH_LATER; k++) begin
+        core_load load = loop_load(newcomer, k == 0 ? 60 : 60 - k);
+        load.expect_launch = k == 0 ? EXPECT_RIGHT_IF : EXPECT_FREE;
+        newcomer_loads.push_back(load);
+        group = make_group();
+        group.lane[0] = load;
+        issue(group);
+        if (k == 0) idle(1 - offsets[v]);
+        else if (k < MATCH_LATER) idle(1);
+      end
+      wait_plan();
+
+      // flushes answered until every result is back
+      while (pending.size() > 0 || quiet < FLUSH_DEADLINE + 2) begin
+        group = make_group();
+        if (flush_log.size() > answered) begin
+          answered = flush_log.size();
+          group.recover = 1;
+          group.recover_ckpt = flush_log[answered - 1].ckpt;
+        end
+        issue(group);
+        wait_plan();
+        quiet = pending.size() > 0 ? 0 : quiet + 1;
+      end
+      drain(8);
+
+      start = first.rename_cycle;
+      match_cycle = start + 40;
+      if (second.rename_cycle != start + 1 || !second.killed || second.record.kill_cycle != start + 4 ||
+          anchor.rename_cycle != start + 10 || first.agu_cycle != start + 30 || anchor.agu_cycle != match_cycle)
+        bench_fail($sformatf("scenario not reached: anchor_match_victim: from I1 in cycle %0d, I2 in %0d killed in %0d, A in %0d, results of I1 in %0d and A in %0d",
+                             start, second.rename_cycle, second.record.kill_cycle, anchor.rename_cycle, first.agu_cycle, anchor.agu_cycle));
+      if (newcomer_loads[0].rename_cycle != match_cycle + offsets[v] || newcomer_loads[0].agu_cycle != newcomer_loads[0].rename_cycle + 60 ||
+          newcomer_loads[1].rename_cycle != match_cycle + 2 || newcomer_loads[MATCH_LATER].rename_cycle != match_cycle + 2 * MATCH_LATER)
+        bench_fail($sformatf("scenario not reached: anchor_match_victim: A's result in cycle %0d, Qa renamed in %0d with its result in %0d, the other instances of Q from %0d to %0d",
+                             match_cycle, newcomer_loads[0].rename_cycle, newcomer_loads[0].agu_cycle,
+                             newcomer_loads[1].rename_cycle, newcomer_loads[MATCH_LATER].rename_cycle));
+
+      for (int k = 1; k <= MATCH_LATER; k++) begin
+        core_load load = newcomer_loads[k];
+        if (!launched(load) || load.record.launch_cycle >= newcomer_loads[0].agu_cycle) continue;
+        launches++;
+        if (first_wrong == "" && load.record.wrong())
+          first_wrong = $sformatf(", first %010h for %010h", load.record.launch_address, load.address);
+      end
+      $display("anchor_match_victim: Qa %s, A's result in cycle %0d, Qa launched %0d, %0d of the %0d later instances of Q launched before Qa's result%s",
+               label, match_cycle, launched(newcomer_loads[0]), launches, MATCH_LATER, first_wrong);
+      if (launches > 0)
+        bench_fail($sformatf("anchor_match_victim: Qa %s, %0d of the %0d later instances of Q launched before Qa's AGU result in cycle %0d%s; an allocation must not take an entry whose anchor result matches in that cycle, so Q's new entry goes live only from Qa's result and predicts nothing before it",
+                             label, launches, MATCH_LATER, newcomer_loads[0].agu_cycle, first_wrong));
+      early_launches += launches;
+    end
+    $display("FIGURE anchor_match_victim_launches %0d", early_launches);
+    write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
+    write_register(REG_THRESHOLD, {24'h0, THRESHOLD_RESET});
+  endtask
+
   // STRIDE-0 CHASE OVER ALIGNED NODES
   // One PC walks seven nodes 0x1_1100 apart, each aligned to 256 bytes, so base[7:3] is 0 at
   // every node. One instance every 16 cycles with AGU results 14 cycles after rename puts the
@@ -5367,6 +5809,8 @@
         fork test_agu_sweep(); join
         restart_core();
         fork test_result_order(); join
+        restart_core();
+        fork test_repeated_reorder(); join
       end
       "counters": begin
         fork test_counters(); join
@@ -5395,6 +5839,10 @@
         fork same_cycle_pairs(); join
         restart_core();
         fork test_context_flag_kill(); join
+        restart_core();
+        fork test_context_held_redirect(); join
+        restart_core();
+        fork test_outer_walk(); join
       end
       "recovery": begin
         fork test_recovery(); join
@@ -5410,6 +5858,8 @@
         fork test_chase_kill(); join
         restart_core();
         fork test_chase_entries(); join
+        restart_core();
+        fork test_anchor_match_victim(); join
       end
       "flush_filter": begin
         fork test_flush_filter(); join
@@ -5426,6 +5876,10 @@
       "chase_kill":        fork test_chase_kill(); join
       "chase_entries":     fork test_chase_entries(); join
       "aligned_chain":     fork test_aligned_chain(); join
+      "context_held_redirect": fork test_context_held_redirect(); join
+      "repeated_reorder":  fork test_repeated_reorder(); join
+      "anchor_match_victim": fork test_anchor_match_victim(); join
+      "outer_walk":        fork test_outer_walk(); join
       default:        bench_fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
