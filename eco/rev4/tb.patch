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
@@ -4263,6 +4263,79 @@
     drain(8);
   endtask
 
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
@@ -4306,7 +4379,11 @@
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
@@ -4344,6 +4421,7 @@
         restart_core();
         fork test_held_end(); join
       end
+      "reset_outputs":     fork test_reset_outputs(); join
       default:        bench_fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
