diff --git a/tb/lap_tb.sv b/tb/lap_tb.sv
--- a/tb/lap_tb.sv
+++ b/tb/lap_tb.sv
@@ -545,6 +545,13 @@ module lap_tb;
   int cfg_cycle;
   int axi_timeout = 64;
   int ar_cycle;                 // clk cycle of the last read address handshake
+  int write_edge;               // clk cycle ended by the last write handshake edge
+  int defaults_cycle;           // first clk cycle that uses the defaults after a configuration reset
+
+  // The monitor counts cycle n at the clk edge that ends it, at n periods plus half a period.
+  function automatic int edge_cycle();
+    return $rtoi(($realtime - period_ns / 2.0) / period_ns + 0.5);
+  endfunction
 
   task automatic cfg_step();
     @(posedge cfg_clk);
@@ -576,6 +583,8 @@ module lap_tb;
         if (waited + 1 != 2)
           bench_fail($sformatf("write to %03h taken at the %0d. edge after its valid signals rose, expected the 2.",
                                address, waited + 1));
+        write_edge = edge_cycle();
+        if (address[11:2] == REG_THRESHOLD[11:2]) model.write_threshold(data, strobe, write_edge + 1);
         break;
       end
       if (axi_awready === 1'b1 || axi_wready === 1'b1)
@@ -673,7 +682,6 @@ module lap_tb;
     if (!done || response !== RESP_OKAY)
       bench_fail($sformatf("write of %08h to %03h: response %b", data, address, response));
     if (address == REG_CONTROL) model.set_control(data[3:0]);
-    if (address == REG_THRESHOLD) model.set_threshold(data[3:0]);
   endtask
 
   task automatic read_register(input logic [11:0] address, output logic [31:0] data);
@@ -691,12 +699,15 @@ module lap_tb;
       bench_fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data, value, mask));
   endtask
 
+  // The defaults return at the cfg_clk edge after the first that sees the reset, two clk
+  // edges later, and the core side uses them from the cycle that edge starts.
   task automatic cfg_reset(int cycles);
     cfg_step();
     cfg_rst_n = 1'b0;
-    model.set_control(CONTROL_DEFAULT);
-    model.set_threshold(THRESHOLD_DEFAULT);
-    repeat (cycles) @(posedge cfg_clk);
+    @(posedge cfg_clk);
+    defaults_cycle = edge_cycle() + 3;
+    model.reset_configuration(defaults_cycle);
+    repeat (cycles - 1) @(posedge cfg_clk);
     @(negedge clk);
     cfg_rst_n = 1'b1;
   endtask
@@ -1062,7 +1073,7 @@ module lap_tb;
     raw_agu_t stray;
     int flushes_before;
 
-    write_register(REG_THRESHOLD, 32'd4);
+    write_register(REG_THRESHOLD, 32'h34);
     for (int i = 0; i < 8; i++) set.push_back(new_loop(i % BANKS, 16));
     train(set);
 
@@ -1105,7 +1116,7 @@ module lap_tb;
     end
     issue(group);
     expect_register(REG_STATUS, 32'h1, 32'h1);
-    expect_register(REG_THRESHOLD, 32'hF, 32'd4);
+    expect_register(REG_THRESHOLD, 32'hFFFF_FFFF, model.threshold_register());
     expect_register(REG_CONTROL, 32'hF, {28'h0, CONTROL_DEFAULT});
     drain();
     check_counters("after core reset");
@@ -1131,17 +1142,25 @@ module lap_tb;
 
     expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
     expect_register(REG_CONTROL, 32'hF, {28'h0, CONTROL_DEFAULT});
-    expect_register(REG_THRESHOLD, 32'hF, {28'h0, THRESHOLD_DEFAULT});
+    expect_register(REG_THRESHOLD, 32'hFFFF_FFFF, {24'h0, THRESHOLD_RESET});
     expect_register(REG_STATUS, 32'h1, 32'h1);
     expect_register(REG_CLEAR, 32'hFFFF_FFFF, 32'h0);
 
     axi_write(REG_THRESHOLD, 32'd9, 4'h0, response, done);
     if (!done || response !== RESP_OKAY) bench_fail("THRESHOLD write with no strobes not answered OKAY");
-    expect_register(REG_THRESHOLD, 32'hF, {28'h0, THRESHOLD_DEFAULT});
+    expect_register(REG_THRESHOLD, 32'hFFFF_FFFF, {24'h0, THRESHOLD_RESET});
+    axi_write(REG_THRESHOLD, 32'hFFFF_FFFF, 4'hE, response, done);
+    if (!done || response !== RESP_OKAY) bench_fail("THRESHOLD write without strobe 0 not answered OKAY");
+    expect_register(REG_THRESHOLD, 32'hFFFF_FFFF, {24'h0, THRESHOLD_RESET});
     axi_write(REG_THRESHOLD, 32'd9, 4'h1, response, done);
-    model.set_threshold(4'd9);
-    expect_register(REG_THRESHOLD, 32'hF, 32'd9);
-    write_register(REG_THRESHOLD, {28'h0, THRESHOLD_DEFAULT});
+    expect_register(REG_THRESHOLD, 32'hFFFF_FFFF, 32'd9);
+
+    // both fields, every bit high and low; bits above byte 0 read 0
+    write_register(REG_THRESHOLD, 32'hFFFF_FF5A);
+    expect_register(REG_THRESHOLD, 32'hFFFF_FFFF, 32'h5A);
+    axi_write(REG_THRESHOLD, 32'h0000_00A5, 4'h1, response, done);
+    expect_register(REG_THRESHOLD, 32'hFFFF_FFFF, 32'hA5);
+    write_register(REG_THRESHOLD, {24'h0, THRESHOLD_RESET});
 
     for (int value = 0; value < 16; value += 5) begin
       write_register(REG_CONTROL, value);
@@ -1192,6 +1211,7 @@ module lap_tb;
       waited++;
       write_now = !write_taken && axi_awready === 1'b1 && axi_wready === 1'b1;
       read_now = !read_taken && axi_arready === 1'b1;
+      if (write_now) write_edge = edge_cycle();
       if (write_now && read_now) together = 1;
       if (write_taken && axi_bvalid === 1'b1) write_done = 1;
       if (read_taken && axi_rvalid === 1'b1) begin
@@ -1212,13 +1232,13 @@ module lap_tb;
     axi_bready = 1'b0;
     axi_rready = 1'b0;
     if (!(write_done && read_done)) bench_fail("read and write of THRESHOLD together did not both complete");
-    if (together && read_data[3:0] !== old_value[3:0])
-      bench_fail($sformatf("read accepted with a write of THRESHOLD returned %0d, expected the old %0d",
-                           read_data[3:0], old_value[3:0]));
+    if (together && read_data !== old_value)
+      bench_fail($sformatf("read accepted with a write of THRESHOLD returned %02h, expected the old %02h",
+                           read_data, old_value));
     if (!together) $display("note: read and write of THRESHOLD were accepted in different cycles");
-    model.set_threshold(4'd7);
-    expect_register(REG_THRESHOLD, 32'hF, 32'd7);
-    write_register(REG_THRESHOLD, {28'h0, THRESHOLD_DEFAULT});
+    if (write_taken) model.write_threshold(32'd7, 4'hF, write_edge + 1);
+    expect_register(REG_THRESHOLD, 32'hFFFF_FFFF, 32'd7);
+    write_register(REG_THRESHOLD, {24'h0, THRESHOLD_RESET});
   endtask
 
   // R7: CONFIGURATION RESET ALONE, IN MID-TRAFFIC
@@ -1255,7 +1275,7 @@ module lap_tb;
     join
     held.agu_due = now + 2;
     held.agu_hold = 0;
-    expect_register(REG_THRESHOLD, 32'hF, {28'h0, THRESHOLD_DEFAULT});
+    expect_register(REG_THRESHOLD, 32'hFFFF_FFFF, {24'h0, THRESHOLD_RESET});
     drain();
 
     // launches disabled, then a configuration reset brings the default back at once
@@ -1283,12 +1303,11 @@ module lap_tb;
         if (!read_done || data !== ID_VALUE) bench_fail($sformatf("ID read after configuration reset returned %08h", data));
       end
     join
-    model.set_threshold(4'd5);
     wait_plan();
     if (launch_total == launches_before) bench_fail("no launch after a configuration reset restored CONTROL.launch_enable");
-    expect_register(REG_THRESHOLD, 32'hF, 32'd5);
+    expect_register(REG_THRESHOLD, 32'hFFFF_FFFF, 32'd5);
     expect_register(REG_CONTROL, 32'hF, {28'h0, CONTROL_DEFAULT});
-    write_register(REG_THRESHOLD, {28'h0, THRESHOLD_DEFAULT});
+    write_register(REG_THRESHOLD, {24'h0, THRESHOLD_RESET});
     drain();
     for (int i = 0; i < 8; i++) begin
       group = make_group();
@@ -1301,6 +1320,258 @@ module lap_tb;
     check_counters("configuration reset");
   endtask
 
+  // CONTEXT CONFIDENCE AGAINST BOTH THRESHOLDS
+  // Each probe PC walks five steps of 16 up to its base B and then jumps 24, pass after pass,
+  // and every result trains before the next instance. At last = B its stride entry holds
+  // counter 4, and its context row for that history gains one a pass with a delta of 24, so
+  // the first PC ends at counter 2 and the second at 3. Training is then turned off and
+  // blockers hold the speculative table, so every later instance looks up exactly that
+  // state, and its launched address (B + 16 or B + 24) shows which guess won.
+  localparam int PROBES = 2;
+  localparam int PROBE_STEPS = 7;
+
+  bit [PC_BITS-1:0] probe_pc[PROBES];
+  bit [ADDR_BITS-1:0] probe_base[PROBES];
+  bit [ADDR_BITS-1:0] probe_address[PROBES];   // real address of each PC in a stream
+  lap_stride_entry probe_entry[PROBES];
+  lap_context_table probe_context;
+
+  function automatic bit [ADDR_BITS-1:0] probe_walk(int probe, int step);
+    if (step == PROBE_STEPS - 1) return probe_base[probe] + 40'd24;
+    return probe_base[probe] - ADDR_BITS'(16 * (PROBE_STEPS - 2 - step));
+  endfunction
+
+  function automatic int probe_guess(int probe, bit [7:0] thresholds, output bit [ADDR_BITS-1:0] address);
+    bit hit;
+    longint delta;
+    int counter;
+    int guess;
+    probe_context.lookup(probe_pc[probe], probe_entry[probe], hit, delta, counter);
+    guess = model.prediction(thresholds, probe_entry[probe].valid, probe_entry[probe].counter, hit, counter);
+    address = guess == GUESS_CONTEXT ? probe_entry[probe].last + ADDR_BITS'(delta) : probe_entry[probe].guess();
+    return guess;
+  endfunction
+
+  function automatic string guess_name(int guess);
+    if (guess == GUESS_CONTEXT) return "context";
+    if (guess == GUESS_STRIDE) return "stride";
+    return "no";
+  endfunction
+
+  task automatic probe_setup();
+    int passes[PROBES] = '{3, 4};
+    probe_context = new();
+    // one call a statement, because Verilator drops the second call of a pair in a pattern
+    probe_pc[0] = make_pc(1, 80, 61);
+    probe_pc[1] = make_pc(2, 81, 67);
+    probe_base[0] = 40'h20_00C0_0000;
+    probe_base[1] = 40'h20_00D0_0000;
+    // lanes 0 and 1 must not meet on one context bank at CA
+    while (context_hash(probe_pc[0], probe_base[0], probe_base[0] - 40'd16) % 4 ==
+           context_hash(probe_pc[1], probe_base[1], probe_base[1] - 40'd16) % 4)
+      probe_base[1] = probe_base[1] + 40'd8;
+    foreach (probe_entry[k]) probe_entry[k] = new();
+
+    // no launches while the rows warm up
+    write_register(REG_THRESHOLD, 32'hFF);
+    block_speculative_table();
+    for (int pass = 0; pass <= passes[PROBES - 1]; pass++) begin
+      for (int step = 0; step < PROBE_STEPS; step++) begin
+        core_group group = make_group();
+        bit any = 0;
+        for (int k = 0; k < PROBES; k++) begin
+          bit [ADDR_BITS-1:0] address = probe_walk(k, step);
+          if (pass > passes[k] || (pass == passes[k] && step == PROBE_STEPS - 1)) continue;
+          group.lane[k] = make_load(probe_pc[k], address, 8);
+          // a probe flush must not kill the blockers
+          group.lane[k].new_ckpt = pass == 0 && step == 0 && k == 0;
+          probe_context.train(probe_pc[k], probe_entry[k], address);
+          probe_entry[k].train(1, address);
+          any = 1;
+        end
+        if (any) begin
+          issue(group);
+          idle(15);
+        end
+      end
+    end
+    settle(16);
+    write_register(REG_CONTROL, 32'h7);
+
+    foreach (probe_entry[k]) begin
+      bit hit;
+      longint delta;
+      int counter;
+      probe_context.lookup(probe_pc[k], probe_entry[k], hit, delta, counter);
+      if (probe_entry[k].last != probe_base[k] || probe_entry[k].stride != 16 || probe_entry[k].counter != 4 ||
+          !hit || delta != 24 || counter != passes[k] - 1)
+        bench_fail($sformatf("bench: probe %0d ends at last %010h stride %0d counter %0d, context hit %0d delta %0d counter %0d",
+                             k, probe_entry[k].last, probe_entry[k].stride, probe_entry[k].counter, hit, delta, counter));
+    end
+  endtask
+
+  // One instance of each probe PC a cycle. Results are held until the stream is checked, so
+  // nothing trains even while a configuration reset turns training back on.
+  task automatic probe_stream(int cycles, output core_load probes[$]);
+    probes = {};
+    // ROB IDs stay clear of the blockers' 0x0C0 to 0x0CF
+    next_rob = 9'h0D0;
+    for (int i = 0; i < cycles; i++) begin
+      core_group group = make_group();
+      for (int k = 0; k < PROBES; k++) begin
+        core_load load = make_load(probe_pc[k], probe_address[k], 12);
+        load.agu_hold = 1;
+        load.expect_launch = EXPECT_RIGHT_IF;
+        group.lane[k] = load;
+        probes.push_back(load);
+      end
+      issue(group);
+    end
+  endtask
+
+  // Each probe launches the guess that THRESHOLD picks in its CR cycle, or nothing. A
+  // boundary is the first cycle that uses a new value of bits 7:4, and probes must meet CR in
+  // it and in the cycle before.
+  task automatic check_probes(core_load probes[$], string label, int boundaries[$]);
+    int launches = 0;
+    wait_plan();
+    wait_cycles(16);
+    foreach (probes[i]) begin
+      core_load load = probes[i];
+      int cr;
+      int guess;
+      bit [7:0] values[$];
+      bit [ADDR_BITS-1:0] address;
+      bit matched = 0;
+      if (!load.accepted) begin
+        bench_fail($sformatf("bench: %s probe %0d not renamed", label, i));
+        continue;
+      end
+      cr = load.rename_cycle + CONFIDENCE_STAGE;
+      model.thresholds_seen(load.rename_cycle, values);
+      foreach (values[v]) begin
+        guess = probe_guess(i % PROBES, values[v], address);
+        if (guess == GUESS_NONE ? !launched(load) : launched(load) && load.record.launch_address == address) matched = 1;
+      end
+      if (launched(load)) launches++;
+      if (!matched) begin
+        string seen;
+        string expected;
+        guess = probe_guess(i % PROBES, values[0], address);
+        if (launched(load)) seen = $sformatf("launched %010h", load.record.launch_address);
+        else seen = "did not launch";
+        if (guess == GUESS_NONE) expected = "no guess";
+        else expected = $sformatf("the %s guess %010h", guess_name(guess), address);
+        if (values.size() > 1) expected = {expected, ", or bits 3:0 from earlier in the pipeline another"};
+        bench_fail($sformatf("%s: probe %0d (ROB %03h, CR in cycle %0d) %s, THRESHOLD %02h gives %s",
+                             label, i, load.rob, cr, seen, values[0], expected));
+      end
+    end
+    foreach (boundaries[b]) begin
+      bit old_value_met = 0;
+      bit new_value_met = 0;
+      foreach (probes[i]) begin
+        if (probes[i].accepted && probes[i].rename_cycle + CONFIDENCE_STAGE == boundaries[b] - 1) old_value_met = 1;
+        if (probes[i].accepted && probes[i].rename_cycle + CONFIDENCE_STAGE == boundaries[b]) new_value_met = 1;
+      end
+      if (!(old_value_met && new_value_met))
+        bench_fail($sformatf("scenario not reached: %s has no probe at CR in cycle %0d or %0d",
+                             label, boundaries[b] - 1, boundaries[b]));
+    end
+    foreach (probes[i]) begin
+      probes[i].agu_due = now + 1 + i / 2;
+      probes[i].agu_hold = 0;
+    end
+    settle();
+    $display("reset_cfg: %s, %0d of %0d probes launched", label, launches, probes.size());
+  endtask
+
+  task automatic test_context_threshold();
+    core_load probes[$];
+    int boundaries[$];
+    logic [1:0] response;
+    logic [31:0] data;
+    bit done;
+    bit [7:0] settings[$] = '{8'h42, 8'h25, 8'h3F, 8'h34, 8'h16, 8'hA4, 8'h05, 8'hB1, 8'h4C, 8'h56};
+
+    probe_setup();
+
+    // counters between the two thresholds with either field the higher, and both boundaries
+    foreach (settings[i]) begin
+      write_register(REG_THRESHOLD, {24'h0, settings[i]});
+      expect_register(REG_THRESHOLD, 32'hFFFF_FFFF, model.threshold_register());
+      foreach (probe_address[k]) void'(probe_guess(k, settings[i], probe_address[k]));
+      probe_stream(3, probes);
+      boundaries = {};
+      check_probes(probes, $sformatf("THRESHOLD %02h", settings[i]), boundaries);
+    end
+
+    // context reads off: the stride guess alone, whatever bits 7:4 say
+    write_register(REG_CONTROL, 32'h3);
+    write_register(REG_THRESHOLD, 32'h04);
+    foreach (probe_address[k]) void'(probe_guess(k, 8'h04, probe_address[k]));
+    probe_stream(3, probes);
+    check_probes(probes, "context reads off", boundaries);
+    write_register(REG_CONTROL, 32'h7);
+
+    // THRESHOLD written in mid-traffic, with bits 3:0 at 15 so that only the context guess
+    // launches: 0x4F gives it to neither PC, 0x2F to both and 0x3F to the second alone. A
+    // write without strobe 0 in between changes nothing.
+    write_register(REG_THRESHOLD, 32'h4F);
+    foreach (probe_address[k]) void'(probe_guess(k, 8'h2F, probe_address[k]));
+    probe_stream(48, probes);
+    wait_cycles(3);
+    axi_write(REG_THRESHOLD, 32'h2F, 4'hE, response, done);
+    if (!done || response !== RESP_OKAY) bench_fail("THRESHOLD write without strobe 0 in mid-traffic not answered OKAY");
+    write_register(REG_THRESHOLD, 32'h2F);
+    boundaries = {write_edge + 1};
+    wait_cycles(5);
+    write_register(REG_THRESHOLD, 32'h3F);
+    boundaries.push_back(write_edge + 1);
+    check_probes(probes, "THRESHOLD written in mid-traffic", boundaries);
+
+    // configuration reset alone in mid-traffic: 0xA5 gives neither PC a guess, and the
+    // defaults (0x33) give the first its stride guess and the second its context guess. In
+    // the first cycle after the reset a read and a write of THRESHOLD meet at one edge, so
+    // the read returns the defaults, and the write (0x35) ends the stride guess.
+    write_register(REG_THRESHOLD, 32'hA5);
+    foreach (probe_address[k]) void'(probe_guess(k, THRESHOLD_RESET, probe_address[k]));
+    probe_stream(48, probes);
+    wait_cycles(8);
+    cfg_reset(3);
+    boundaries = {defaults_cycle};
+    fork
+      begin
+        axi_write(REG_THRESHOLD, 32'h35, 4'hF, response, done);
+        if (!done || response !== RESP_OKAY) bench_fail("THRESHOLD write in the first cycle after configuration reset failed");
+      end
+      begin
+        logic [1:0] read_response;
+        bit read_done;
+        axi_read(REG_THRESHOLD, data, read_response, read_done);
+        if (!read_done || data !== {24'h0, THRESHOLD_RESET})
+          bench_fail($sformatf("THRESHOLD read in the first cycle after configuration reset returned %08h, expected %08h",
+                               data, {24'h0, THRESHOLD_RESET}));
+      end
+    join
+    boundaries.push_back(write_edge + 1);
+    // training back off before the held results go
+    write_register(REG_CONTROL, 32'h7);
+    check_probes(probes, "configuration reset in mid-traffic", boundaries);
+    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
+    write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
+    release_blockers();
+    check_counters("context threshold");
+
+    // core reset alone keeps both fields; read in the first cycle after it
+    write_register(REG_THRESHOLD, 32'h7B);
+    core_reset_left = 6;
+    wait_cycles(6);
+    expect_register(REG_THRESHOLD, 32'hFFFF_FFFF, 32'h7B);
+    wait_ready();
+    expect_register(REG_THRESHOLD, 32'hFFFF_FFFF, model.threshold_register());
+  endtask
+
   // R1: TRACKER BANK CONFLICTS
   task automatic test_banks();
     lap_loop right[$];
@@ -1725,7 +1996,8 @@ module lap_tb;
     bit [ADDR_BITS-1:0] path[6];
 
     path = '{middle - 40'd240, middle, middle + 40'd120, middle + 40'd72, middle, middle - 40'd352};
-    pc = '{make_pc(1, 60, 77), make_pc(2, 61, 81)};
+    pc[0] = make_pc(1, 60, 77);
+    pc[1] = make_pc(2, 61, 81);
     for (int step = 0; step < 12; step++)
       for (int other = 0; other < step; other++)
         if (context_hash(pc[step / 6], path[(step + 5) % 6], path[(step + 4) % 6]) ==
@@ -1859,8 +2131,8 @@ module lap_tb;
   // after the words of up to three holders, whose own lookups hold their banks as the probe's
   // lookups hold the row's bank. The word therefore waits in entry 0, 1, 2 or 3.
   // The other PC's warm-up and the probe's second result leave the row's counter at 11 in the
-  // macro, and the probe result that is not held raises it to 12 in the buffer. THRESHOLD is set to
-  // 12 for the case, so only the buffered word can launch the probe.
+  // macro, and the probe result that is not held raises it to 12 in the buffer. Both THRESHOLD
+  // fields are set to 12 for the case, so only the buffered word can launch the probe.
   task automatic context_lane_zero(int holders);
     bit [PC_BITS-1:0] probe_pc = make_pc(0, 110 + holders, 130 + holders);
     bit [ADDR_BITS-1:0] address = 40'h20_0090_0000 + 40'(holders * 'h1000);
@@ -1897,7 +2169,7 @@ module lap_tb;
       issue(group);
       drain(8);
     end
-    write_register(REG_THRESHOLD, 32'd12);
+    write_register(REG_THRESHOLD, 32'hCC);
     wait_cycles(8);
 
     for (int i = 0; i < 32; i++) begin
@@ -1922,7 +2194,7 @@ module lap_tb;
       held[i].agu_hold = 0;
     end
     drain();
-    write_register(REG_THRESHOLD, {28'h0, THRESHOLD_DEFAULT});
+    write_register(REG_THRESHOLD, {24'h0, THRESHOLD_RESET});
     foreach (held[i]) if (held[i].pc == probe_pc && launched(held[i])) launches++;
     $display("stride_loops: %0d of 31 loads launched through a context word forwarded to lane 0, %0d holders",
              launches, holders);
@@ -2937,7 +3209,7 @@ module lap_tb;
         write_register(REG_THRESHOLD, 32'd1);
         wait_cycles(60);
         write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
-        write_register(REG_THRESHOLD, {28'h0, THRESHOLD_DEFAULT});
+        write_register(REG_THRESHOLD, {24'h0, THRESHOLD_RESET});
       end
       if (plan.size() > 32) wait_cycles(16);
     end
@@ -3932,7 +4204,11 @@ module lap_tb;
       "workload":     fork test_workload(); join
       "latency":      fork test_latency(); join
       "reset_core":   fork test_reset_core(); join
-      "reset_cfg":    fork test_reset_cfg(); join
+      "reset_cfg": begin
+        fork test_reset_cfg(); join
+        restart_core();
+        fork test_context_threshold(); join
+      end
       "agu_sweep":    fork test_agu_sweep(); join
       "counters": begin
         fork test_counters(); join
