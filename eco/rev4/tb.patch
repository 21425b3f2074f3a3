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
@@ -4263,6 +4263,170 @@
     drain(8);
   endtask
 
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
   // SECOND PART OF A RUN
   // A core reset and its clear walk empty the tables, counters and checkpoints. The bench's
   // own loop rows, random stream and flush log start over too, so the next part renames the
@@ -4306,7 +4470,11 @@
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
@@ -4338,12 +4506,16 @@
         fork test_recovery(); join
         restart_core();
         fork test_overflow_bar(); join
+        restart_core();
+        fork test_no_room_flush(); join
       end
       "flush_filter": begin
         fork test_flush_filter(); join
         restart_core();
         fork test_held_end(); join
       end
+      "no_room_flush":     fork test_no_room_flush(); join
+      "reset_outputs":     fork test_reset_outputs(); join
       default:        bench_fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
