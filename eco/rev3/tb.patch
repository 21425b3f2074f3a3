--- a/tb/lap_tb.sv
+++ b/tb/lap_tb.sv
@@ -1073,7 +1073,7 @@
     raw_agu_t stray;
     int flushes_before;
 
-    write_register(REG_THRESHOLD, 32'h34);
+    write_register(REG_THRESHOLD, 32'd4);
     for (int i = 0; i < 8; i++) set.push_back(new_loop(i % BANKS, 16));
     train(set);
 
@@ -1341,13 +1341,13 @@
     return probe_base[probe] - ADDR_BITS'(16 * (PROBE_STEPS - 2 - step));
   endfunction
 
-  function automatic int probe_guess(int probe, bit [7:0] thresholds, output bit [ADDR_BITS-1:0] address);
+  function automatic int probe_guess(int probe, bit [7:0] at_sr, bit [7:0] at_cr, output bit [ADDR_BITS-1:0] address);
     bit hit;
     longint delta;
     int counter;
     int guess;
     probe_context.lookup(probe_pc[probe], probe_entry[probe], hit, delta, counter);
-    guess = model.prediction(thresholds, probe_entry[probe].valid, probe_entry[probe].counter, hit, counter);
+    guess = model.prediction(at_sr, at_cr, probe_entry[probe].valid, probe_entry[probe].counter, hit, counter);
     address = guess == GUESS_CONTEXT ? probe_entry[probe].last + ADDR_BITS'(delta) : probe_entry[probe].guess();
     return guess;
   endfunction
@@ -1372,8 +1372,9 @@
       probe_base[1] = probe_base[1] + 40'd8;
     foreach (probe_entry[k]) probe_entry[k] = new();
 
-    // no launches while the rows warm up
-    write_register(REG_THRESHOLD, 32'hFF);
+    // no launches while the rows warm up, because no counter here reaches 15
+    if (model.threshold_register() != 32'h0F)
+      bench_fail($sformatf("bench: probes warm up under THRESHOLD %02h, expected 0F", model.threshold_register()));
     block_speculative_table();
     for (int pass = 0; pass <= passes[PROBES - 1]; pass++) begin
       for (int step = 0; step < PROBE_STEPS; step++) begin
@@ -1411,7 +1412,9 @@
   endtask
 
   // One instance of each probe PC a cycle. Results are held until the stream is checked, so
-  // nothing trains even while a configuration reset turns training back on.
+  // nothing trains even while a configuration reset turns training back on. A PC can launch
+  // both its guesses in one stream, so the model takes any launch, and check_probes judges
+  // each against THRESHOLD.
   task automatic probe_stream(int cycles, output core_load probes[$]);
     probes = {};
     // ROB IDs stay clear of the blockers' 0x0C0 to 0x0CF
@@ -1421,7 +1424,7 @@
       for (int k = 0; k < PROBES; k++) begin
         core_load load = make_load(probe_pc[k], probe_address[k], 12);
         load.agu_hold = 1;
-        load.expect_launch = EXPECT_RIGHT_IF;
+        load.expect_launch = EXPECT_FREE;
         group.lane[k] = load;
         probes.push_back(load);
       end
@@ -1429,54 +1432,52 @@
     end
   endtask
 
-  // Each probe launches the guess that THRESHOLD picks in its CR cycle, or nothing. A
-  // boundary is the first cycle that uses a new value of bits 7:4, and probes must meet CR in
-  // it and in the cycle before.
+  // Each probe launches the guess that THRESHOLD picks, with bits 3:0 as they stood in its SR
+  // cycle and the context limit as it stood in its CR cycle, or nothing. A boundary is the
+  // first cycle that uses a new value, and probes must meet both SR and CR in it and in the
+  // cycle before.
   task automatic check_probes(core_load probes[$], string label, int boundaries[$]);
     int launches = 0;
     wait_plan();
     wait_cycles(16);
     foreach (probes[i]) begin
       core_load load = probes[i];
-      int cr;
       int guess;
-      bit [7:0] values[$];
+      bit [7:0] at_sr;
+      bit [7:0] at_cr;
       bit [ADDR_BITS-1:0] address;
-      bit matched = 0;
       if (!load.accepted) begin
         bench_fail($sformatf("bench: %s probe %0d not renamed", label, i));
         continue;
       end
-      cr = load.rename_cycle + CONFIDENCE_STAGE;
-      model.thresholds_seen(load.rename_cycle, values);
-      foreach (values[v]) begin
-        guess = probe_guess(i % PROBES, values[v], address);
-        if (guess == GUESS_NONE ? !launched(load) : launched(load) && load.record.launch_address == address) matched = 1;
-      end
+      model.thresholds_met(load.rename_cycle, at_sr, at_cr);
+      guess = probe_guess(i % PROBES, at_sr, at_cr, address);
       if (launched(load)) launches++;
-      if (!matched) begin
+      if (guess == GUESS_NONE ? launched(load) : !launched(load) || load.record.launch_address != address) begin
         string seen;
         string expected;
-        guess = probe_guess(i % PROBES, values[0], address);
         if (launched(load)) seen = $sformatf("launched %010h", load.record.launch_address);
         else seen = "did not launch";
         if (guess == GUESS_NONE) expected = "no guess";
         else expected = $sformatf("the %s guess %010h", guess_name(guess), address);
-        if (values.size() > 1) expected = {expected, ", or bits 3:0 from earlier in the pipeline another"};
-        bench_fail($sformatf("%s: probe %0d (ROB %03h, CR in cycle %0d) %s, THRESHOLD %02h gives %s",
-                             label, i, load.rob, cr, seen, values[0], expected));
+        bench_fail($sformatf("%s: probe %0d (ROB %03h, SR in cycle %0d, CR in %0d) %s, THRESHOLD %02h at SR and %02h at CR give %s",
+                             label, i, load.rob, load.rename_cycle + STRIDE_STAGE, load.rename_cycle + CONFIDENCE_STAGE,
+                             seen, at_sr, at_cr, expected));
       end
     end
     foreach (boundaries[b]) begin
-      bit old_value_met = 0;
-      bit new_value_met = 0;
-      foreach (probes[i]) begin
-        if (probes[i].accepted && probes[i].rename_cycle + CONFIDENCE_STAGE == boundaries[b] - 1) old_value_met = 1;
-        if (probes[i].accepted && probes[i].rename_cycle + CONFIDENCE_STAGE == boundaries[b]) new_value_met = 1;
-      end
-      if (!(old_value_met && new_value_met))
-        bench_fail($sformatf("scenario not reached: %s has no probe at CR in cycle %0d or %0d",
-                             label, boundaries[b] - 1, boundaries[b]));
+      for (int stage = 0; stage < 2; stage++) begin
+        int offset = stage == 0 ? STRIDE_STAGE : CONFIDENCE_STAGE;
+        bit old_value_met = 0;
+        bit new_value_met = 0;
+        foreach (probes[i]) begin
+          if (probes[i].accepted && probes[i].rename_cycle + offset == boundaries[b] - 1) old_value_met = 1;
+          if (probes[i].accepted && probes[i].rename_cycle + offset == boundaries[b]) new_value_met = 1;
+        end
+        if (!(old_value_met && new_value_met))
+          bench_fail($sformatf("scenario not reached: %s has no probe at %s in cycle %0d or %0d",
+                               label, stage == 0 ? "SR" : "CR", boundaries[b] - 1, boundaries[b]));
+      end
     end
     foreach (probes[i]) begin
       probes[i].agu_due = now + 1 + i / 2;
@@ -1486,39 +1487,108 @@
     $display("reset_cfg: %s, %0d of %0d probes launched", label, launches, probes.size());
   endtask
 
+  // Read-modify-write of bits 3:0, as software for revision 1 makes it. The model takes the
+  // value that the write has when the read returns bits 7:4 at 0, so a wrong reset value of
+  // bits 7:4 also shows in the launches and not only in the read.
+  task automatic modify_threshold(logic [31:0] read_value, bit [3:0] value);
+    write_register(REG_THRESHOLD, {read_value[31:4], value});
+    model.write_threshold({28'h0, value}, 4'h1, write_edge + 1);
+  endtask
+
+  // CORE AND CONFIGURATION RESET TOGETHER
+  // The configuration side enters reset as the core reset starts and leaves it while the clear
+  // walk runs, as at start-up. THRESHOLD is read in the first cfg_clk cycle after it.
+  task automatic restart_together(output logic [31:0] first_read);
+    logic [1:0] response;
+    bit done;
+    fork
+      restart_core();
+      begin
+        wait (core_reset_left > 0);
+        cfg_reset(6);
+        axi_read(REG_THRESHOLD, first_read, response, done);
+        if (!done || response !== RESP_OKAY) bench_fail("THRESHOLD read in the first cycle after both resets failed");
+      end
+    join
+  endtask
+
   task automatic test_context_threshold();
     core_load probes[$];
     int boundaries[$];
     logic [1:0] response;
     logic [31:0] data;
     bit done;
-    bit [7:0] settings[$] = '{8'h42, 8'h25, 8'h3F, 8'h34, 8'h16, 8'hA4, 8'h05, 8'hB1, 8'h4C, 8'h56};
-
+    bit [7:0] settings[$] = '{8'h00, 8'h02, 8'h03, 8'h04, 8'h0F, 8'h42, 8'h25, 8'h3F, 8'h34, 8'h16, 8'hA4, 8'h05,
+                               8'hB1, 8'h4C, 8'h56};
+    bit [7:0] switched[$] = '{8'h23, 8'h03, 8'h43, 8'h03};
+
+    // read-modify-write of bits 3:0 from 3 to 15 after both resets, before the warm-up
+    restart_together(data);
+    if (data !== 32'h3) bench_fail($sformatf("THRESHOLD reads %08h after both resets, expected 00000003", data));
+    modify_threshold(data, 4'hF);
     probe_setup();
 
-    // counters between the two thresholds with either field the higher, and both boundaries
+    // Every counter of the probes lies between 3 and 15, so the reset value would launch both
+    // PCs and 15 launches neither.
+    boundaries = {};
+    foreach (probe_address[k]) void'(probe_guess(k, 8'h0F, 8'h0F, probe_address[k]));
+    probe_stream(3, probes);
+    check_probes(probes, "bits 3:0 at 15 after both resets", boundaries);
+
+    // counters between the two thresholds with either field the higher, both boundaries, and
+    // bits 7:4 at 0 with bits 3:0 below, between and above the two context counters
     foreach (settings[i]) begin
       write_register(REG_THRESHOLD, {24'h0, settings[i]});
       expect_register(REG_THRESHOLD, 32'hFFFF_FFFF, model.threshold_register());
-      foreach (probe_address[k]) void'(probe_guess(k, settings[i], probe_address[k]));
+      foreach (probe_address[k]) void'(probe_guess(k, settings[i], settings[i], probe_address[k]));
       probe_stream(3, probes);
-      boundaries = {};
       check_probes(probes, $sformatf("THRESHOLD %02h", settings[i]), boundaries);
     end
 
-    // context reads off: the stride guess alone, whatever bits 7:4 say
+    // context reads off: the stride guess alone, whatever the context limit
     write_register(REG_CONTROL, 32'h3);
-    write_register(REG_THRESHOLD, 32'h04);
-    foreach (probe_address[k]) void'(probe_guess(k, 8'h04, probe_address[k]));
+    write_register(REG_THRESHOLD, 32'h02);
+    foreach (probe_address[k]) void'(probe_guess(k, 8'h02, 8'h02, probe_address[k]));
     probe_stream(3, probes);
     check_probes(probes, "context reads off", boundaries);
     write_register(REG_CONTROL, 32'h7);
 
+    // Bits 3:0 written in mid-traffic with bits 7:4 at 0, from 5 to 3 and back. The first PC
+    // shows the change at SR, where its stride guess starts or stops, and the second at CR,
+    // where its context guess does. A load with SR before the change and CR after it gets
+    // bits 3:0 of each value, so on the way back to 5 the second PC launches its stride guess
+    // there.
+    write_register(REG_THRESHOLD, 32'h05);
+    foreach (probe_address[k]) void'(probe_guess(k, 8'h03, 8'h03, probe_address[k]));
+    probe_stream(48, probes);
+    wait_cycles(4);
+    write_register(REG_THRESHOLD, 32'h03);
+    boundaries = {write_edge + 1};
+    wait_cycles(5);
+    write_register(REG_THRESHOLD, 32'h05);
+    boundaries.push_back(write_edge + 1);
+    check_probes(probes, "bits 3:0 written in mid-traffic", boundaries);
+
+    // Bits 7:4 switched on and off in mid-traffic with bits 3:0 at 3. 0x03 gives the first PC
+    // its stride guess and the second its context guess, 0x23 both the context guess and 0x43
+    // both the stride guess.
+    write_register(REG_THRESHOLD, 32'h03);
+    foreach (probe_address[k]) void'(probe_guess(k, 8'h03, 8'h03, probe_address[k]));
+    probe_stream(72, probes);
+    wait_cycles(4);
+    boundaries = {};
+    foreach (switched[i]) begin
+      write_register(REG_THRESHOLD, {24'h0, switched[i]});
+      boundaries.push_back(write_edge + 1);
+      wait_cycles(4);
+    end
+    check_probes(probes, "bits 7:4 switched in mid-traffic", boundaries);
+
     // THRESHOLD written in mid-traffic, with bits 3:0 at 15 so that only the context guess
     // launches: 0x4F gives it to neither PC, 0x2F to both and 0x3F to the second alone. A
     // write without strobe 0 in between changes nothing.
     write_register(REG_THRESHOLD, 32'h4F);
-    foreach (probe_address[k]) void'(probe_guess(k, 8'h2F, probe_address[k]));
+    foreach (probe_address[k]) void'(probe_guess(k, 8'h2F, 8'h2F, probe_address[k]));
     probe_stream(48, probes);
     wait_cycles(3);
     axi_write(REG_THRESHOLD, 32'h2F, 4'hE, response, done);
@@ -1530,46 +1600,79 @@
     boundaries.push_back(write_edge + 1);
     check_probes(probes, "THRESHOLD written in mid-traffic", boundaries);
 
-    // configuration reset alone in mid-traffic: 0xA5 gives neither PC a guess, and the
-    // defaults (0x33) give the first its stride guess and the second its context guess. In
+    // Configuration reset alone in mid-traffic. 0xA5 gives neither PC a guess, and the
+    // defaults (0x03) give the first its stride guess and the second its context guess. In
     // the first cycle after the reset a read and a write of THRESHOLD meet at one edge, so
-    // the read returns the defaults, and the write (0x35) ends the stride guess.
+    // the read returns the defaults, and the write (0x05) ends both guesses, the stride one
+    // at SR and the context one at CR.
     write_register(REG_THRESHOLD, 32'hA5);
-    foreach (probe_address[k]) void'(probe_guess(k, THRESHOLD_RESET, probe_address[k]));
+    foreach (probe_address[k]) void'(probe_guess(k, THRESHOLD_RESET, THRESHOLD_RESET, probe_address[k]));
     probe_stream(48, probes);
     wait_cycles(8);
     cfg_reset(3);
     boundaries = {defaults_cycle};
     fork
       begin
-        axi_write(REG_THRESHOLD, 32'h35, 4'hF, response, done);
+        axi_write(REG_THRESHOLD, 32'h05, 4'hF, response, done);
         if (!done || response !== RESP_OKAY) bench_fail("THRESHOLD write in the first cycle after configuration reset failed");
       end
       begin
         logic [1:0] read_response;
         bit read_done;
         axi_read(REG_THRESHOLD, data, read_response, read_done);
-        if (!read_done || data !== {24'h0, THRESHOLD_RESET})
-          bench_fail($sformatf("THRESHOLD read in the first cycle after configuration reset returned %08h, expected %08h",
-                               data, {24'h0, THRESHOLD_RESET}));
+        if (!read_done || data !== 32'h3)
+          bench_fail($sformatf("THRESHOLD read in the first cycle after configuration reset returned %08h, expected 00000003",
+                               data));
       end
     join
     boundaries.push_back(write_edge + 1);
     // training back off before the held results go
     write_register(REG_CONTROL, 32'h7);
     check_probes(probes, "configuration reset in mid-traffic", boundaries);
-    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
+
+    // Configuration reset alone in mid-traffic, then a read-modify-write of bits 3:0 from 3 to
+    // 2. 0x45 gives neither PC a guess, the defaults give the first its stride guess and the
+    // second its context guess, and 2 gives both the context guess.
+    write_register(REG_THRESHOLD, 32'h45);
+    foreach (probe_address[k]) void'(probe_guess(k, 8'h02, 8'h02, probe_address[k]));
+    probe_stream(64, probes);
+    wait_cycles(8);
+    cfg_reset(3);
+    boundaries = {defaults_cycle};
+    read_register(REG_THRESHOLD, data);
+    if (data !== 32'h3) bench_fail($sformatf("THRESHOLD reads %08h after configuration reset, expected 00000003", data));
+    modify_threshold(data, 4'h2);
+    boundaries.push_back(write_edge + 1);
+    write_register(REG_CONTROL, 32'h7);
+    check_probes(probes, "read-modify-write after configuration reset", boundaries);
+    expect_register(REG_THRESHOLD, 32'hFFFF_FFFF, 32'h2);
+    expect_register(REG_ID, 32'hFFFF_FFFF, 32'h4C41_5003);
     write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
     release_blockers();
     check_counters("context threshold");
 
-    // core reset alone keeps both fields; read in the first cycle after it
+    // Core reset alone keeps both fields. In the first cycle after it a read and a write of
+    // THRESHOLD meet at one edge, and the read returns the kept value.
     write_register(REG_THRESHOLD, 32'h7B);
     core_reset_left = 6;
     wait_cycles(6);
-    expect_register(REG_THRESHOLD, 32'hFFFF_FFFF, 32'h7B);
+    fork
+      begin
+        axi_write(REG_THRESHOLD, 32'h06, 4'hF, response, done);
+        if (!done || response !== RESP_OKAY) bench_fail("THRESHOLD write in the first cycle after core reset failed");
+      end
+      begin
+        logic [1:0] read_response;
+        bit read_done;
+        axi_read(REG_THRESHOLD, data, read_response, read_done);
+        if (!read_done || data !== 32'h7B)
+          bench_fail($sformatf("THRESHOLD read in the first cycle after core reset returned %08h, expected 0000007B", data));
+      end
+    join
+    expect_register(REG_THRESHOLD, 32'hFFFF_FFFF, 32'h06);
     wait_ready();
     expect_register(REG_THRESHOLD, 32'hFFFF_FFFF, model.threshold_register());
+    write_register(REG_THRESHOLD, {24'h0, THRESHOLD_RESET});
   endtask
 
   // R1: TRACKER BANK CONFLICTS
@@ -2131,8 +2234,8 @@
   // after the words of up to three holders, whose own lookups hold their banks as the probe's
   // lookups hold the row's bank. The word therefore waits in entry 0, 1, 2 or 3.
   // The other PC's warm-up and the probe's second result leave the row's counter at 11 in the
-  // macro, and the probe result that is not held raises it to 12 in the buffer. Both THRESHOLD
-  // fields are set to 12 for the case, so only the buffered word can launch the probe.
+  // macro, and the probe result that is not held raises it to 12 in the buffer. THRESHOLD is set to
+  // 12 for the case, so only the buffered word can launch the probe.
   task automatic context_lane_zero(int holders);
     bit [PC_BITS-1:0] probe_pc = make_pc(0, 110 + holders, 130 + holders);
     bit [ADDR_BITS-1:0] address = 40'h20_0090_0000 + 40'(holders * 'h1000);
@@ -2169,7 +2272,7 @@
       issue(group);
       drain(8);
     end
-    write_register(REG_THRESHOLD, 32'hCC);
+    write_register(REG_THRESHOLD, 32'd12);
     wait_cycles(8);
 
     for (int i = 0; i < 32; i++) begin
@@ -4206,7 +4309,6 @@
       "reset_core":   fork test_reset_core(); join
       "reset_cfg": begin
         fork test_reset_cfg(); join
-        restart_core();
         fork test_context_threshold(); join
       end
       "agu_sweep":    fork test_agu_sweep(); join
