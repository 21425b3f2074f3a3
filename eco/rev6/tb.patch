diff -ruN a/tb/lap_tb.sv b/tb/lap_tb.sv
--- a/tb/lap_tb.sv	2026-12-23 04:03:10.276520783 +0000
+++ b/tb/lap_tb.sv	2026-12-23 04:03:10.282900848 +0000
@@ -1646,7 +1646,7 @@
     write_register(REG_CONTROL, 32'h7);
     check_probes(probes, "read-modify-write after configuration reset", boundaries);
     expect_register(REG_THRESHOLD, 32'hFFFF_FFFF, 32'h2);
-    expect_register(REG_ID, 32'hFFFF_FFFF, 32'h4C41_5005);
+    expect_register(REG_ID, 32'hFFFF_FFFF, 32'h4C41_5006);
     write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
     release_blockers();
     check_counters("context threshold");
@@ -3269,6 +3269,59 @@
     check_counters("merged requests");
   endtask
 
+  // UNALIGNED WALK THROUGH EVERY QUEUE ENTRY
+  // Two-byte loads from an odd base, so every address has bit 0 set. Their results come one a
+  // cycle in program order, so each request appends while the one ahead of it trains, and 24 of
+  // them go three times round the queue. A request that lost bit 0 on the way would teach a
+  // stride of one, so the probes would launch the wrong bytes.
+  task automatic test_odd_walk();
+    lap_loop walk = new_loop(2, 2);
+    lap_loop set[$];
+    core_load held[$];
+    int launches = 0;
+
+    walk.base = walk.base + 1'b1;
+    set.push_back(walk);
+    for (int i = 0; i < 24; i++) begin
+      core_group group = make_group();
+      core_load load = loop_load(walk, 2);
+      load.agu_hold = 1;
+      load.expect_launch = EXPECT_NONE;
+      group.lane[0] = load;
+      held.push_back(load);
+      issue(group);
+    end
+    wait_plan();
+    wait_cycles(4);
+    foreach (held[i]) begin
+      held[i].agu_due = now + 1 + i;
+      held[i].agu_hold = 0;
+    end
+    drain(16);
+    for (int i = 1; i < held.size(); i++)
+      if (held[i].agu_cycle != held[i - 1].agu_cycle + 1) bench_fail("bench: odd walk results not one a cycle");
+
+    write_register(REG_CONTROL, 32'h7);
+    wait_cycles(8);
+    warm(set);
+    for (int round = 0; round < 6; round++) begin
+      core_group group = make_group();
+      core_load probe = loop_load(walk, 12);
+      probe.expect_launch = EXPECT_RIGHT;
+      probe.exact_latency = 1;
+      group.lane[0] = probe;
+      issue(group);
+      idle(5);
+      wait_plan();
+      drain(4);
+      if (launched(probe)) launches++;
+    end
+    write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
+    $display("FIGURE odd_walk_launches %0d", launches);
+    if (launches < 6) bench_fail("walk from an odd base trained one result a cycle is not confident");
+    check_counters("odd walk");
+  endtask
+
   // R12 AND RANDOM TRAFFIC
   task automatic random_traffic(lap_loop set[$], int cycles, int recover_percent, bit config_changes);
     for (int i = 0; i < cycles; i++) begin
@@ -4443,17 +4496,21 @@
   // launches are allowed again the loop must launch every instance of the last 300 cycles, as
   // it does in the pass without the row. The conflict itself shows as fewer PREDICTIONS in the
   // walk than in the pass without the row, because the entry predicts nothing until it re-seeds.
+  // With holders, other PCs first take the lowest speculative entries and only the CONTROL case
+  // runs, so the planted pass lands in entry holders + 1.
   localparam int HELD_CYCLES = 60;
   localparam int HELD_WALK = 420;
   localparam int HELD_PREDICTION_GAP = 8;
 
-  task automatic test_context_held_redirect();
+  task automatic test_context_held_redirect(int holders = 0);
     int empty[$];
     int lowest = -1;
-    for (int by_ready = 0; by_ready < 2; by_ready++) begin
+    if (holders > 0) hold_lowest_entries(holders);
+    for (int by_ready = 0; by_ready < (holders > 0 ? 1 : 2); by_ready++) begin
       string hold = "CONTROL.launch_enable low";
       logic [31:0] predictions[2];
       if (by_ready) hold = "el_ready low";
+      if (holders > 0) hold = $sformatf("%s, entries %0d and %0d", hold, holders, holders + 1);
       for (int planted = 0; planted < 2; planted++) begin
         lap_loop loop = new_loop(2 * by_ready + planted, 8);
         bit [ADDR_BITS-1:0] row_base;
@@ -4562,7 +4619,365 @@
         write_register(REG_THRESHOLD, {24'h0, THRESHOLD_RESET});
       end
     end
-    $display("FIGURE context_held_redirect_late_launches %0d", lowest);
+    if (holders == 0) $display("FIGURE context_held_redirect_late_launches %0d", lowest);
+  endtask
+
+  // Every speculative entry stays valid until a core reset, and a new one takes the lowest free
+  // entry, so after a core reset these PCs hold entries 0 to count - 1 in order.
+  task automatic hold_lowest_entries(int count);
+    lap_loop holders[$];
+    for (int k = 0; k < count; k++) holders.push_back(new_loop(k % BANKS, 64));
+
+    // stride tags, then one allocation each
+    for (int pass = 0; pass < 2; pass++) begin
+      foreach (holders[k]) begin
+        core_group group = make_group();
+        group.lane[0] = loop_load(holders[k], 2);
+        issue(group);
+        idle(2);
+      end
+      drain(8);
+    end
+  endtask
+
+  // TWO REDIRECTS IN ONE GROUP, AND A REDIRECT WHOSE RESULT CAME FIRST
+  // The loop of PC 6_dabc_4e0d walks from X at stride 8 and B = X + 80. A row planted at
+  // (B, B - 8) gives delta 24 and, for two rows, one at (B + 24, B + 16) gives delta 16, so in a
+  // dense walk lane 0 of one group guesses B + 24 and lane 3 guesses B + 40, and both are wrong.
+  // ROB IDs are placed so that the instance at B + 8 has 129, because a plain OR of the two
+  // redirects would then name the instance at B + 40 and match its fold.
+  localparam bit [PC_BITS-1:0] REDIRECT_PC = 38'h6_dabc_4e0d;
+  localparam bit [ADDR_BITS-1:0] REDIRECT_BASE = 40'h11_826a_0b00;
+  localparam bit [ROB_BITS-1:0] REDIRECT_ROB = 9'h129;
+  localparam int REDIRECT_FAST_CYCLES = 30;
+
+  // Every result but the planted ones comes 14 cycles after its rename and before the next
+  // instance is taken. The planted results come before their launch could go out, so they
+  // train the stride and context tables as plain single results.
+  task automatic redirect_setup(lap_loop loop, int rows);
+    core_group group;
+    write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
+    write_register(REG_THRESHOLD, {24'h0, THRESHOLD_RESET});
+
+    // X to B one at a time, then threshold 0
+    for (int i = 0; i <= 10; i++) begin
+      group = make_group();
+      group.lane[0] = loop_load(loop, 14);
+      group.lane[0].expect_launch = EXPECT_RIGHT_IF;
+      issue(group);
+      idle(27);
+    end
+    drain(8);
+    write_register(REG_THRESHOLD, 32'h0);
+
+    // B + 24, then B + 40 for the second row
+    for (int row = 0; row < rows; row++) begin
+      group = make_group();
+      group.lane[0] = make_load(loop.pc, loop.address(10) + ADDR_BITS'(row == 0 ? 24 : 40), 2);
+      issue(group);
+      idle(27);
+    end
+    drain(8);
+
+    // exact re-seed from B - 48
+    group = make_group();
+    group.recover = 1;
+    group.recover_all = 1;
+    issue(group);
+    loop.index = 4;
+    for (int i = 0; i < 3; i++) begin
+      group = make_group();
+      group.lane[0] = loop_load(loop, 14);
+      group.lane[0].expect_launch = EXPECT_RIGHT_IF;
+      issue(group);
+      idle(27);
+    end
+    drain(8);
+
+    // the walk from B - 24 reaches B + 8 with its fifth instance
+    next_rob = REDIRECT_ROB - 9'd4;
+  endtask
+
+  // Cycles from the given cycle to the first launch at or after it, or -1
+  function automatic int launch_delay(core_load loads[$], int cycle);
+    int first = -1;
+    foreach (loads[i])
+      if (launched(loads[i]) && loads[i].record.launch_cycle >= cycle && (first < 0 || loads[i].record.launch_cycle < first))
+        first = loads[i].record.launch_cycle;
+    return first < 0 ? -1 : first - cycle;
+  endfunction
+
+  function automatic void redirect_tail(core_load loads[$], output int late, output int late_launches);
+    int last_cycle = 0;
+    late = 0;
+    late_launches = 0;
+    foreach (loads[i]) if (loads[i].accepted && loads[i].rename_cycle > last_cycle) last_cycle = loads[i].rename_cycle;
+    foreach (loads[i]) begin
+      if (!loads[i].accepted || loads[i].rename_cycle <= last_cycle - 300) continue;
+      late++;
+      if (launched(loads[i])) late_launches++;
+    end
+  endfunction
+
+
+  // Launches are held by CONTROL 0xD for the first 60 cycles of a walk of four instances every
+  // other cycle from B - 24, so neither redirect launches. With two rows the loop must launch as soon
+  // after CONTROL 0xF as with one row, and every instance of the last 300 cycles.
+  task automatic test_grouped_redirects();
+    int empty[$];
+    int delay[3] = '{-1, -1, -1};
+    for (int rows = 1; rows <= 2; rows++) begin
+      lap_loop loop = new(REDIRECT_PC, REDIRECT_BASE, 8);
+      core_load loads[$];
+      int open_cycle;
+      int flushes_before;
+      int held_flushes = 0;
+      int late;
+      int late_launches;
+      bit redirect_launched = 0;
+      bit placed = 0;
+
+      if (rows > 1) restart_core();
+      redirect_setup(loop, rows);
+      write_register(REG_CONTROL, 32'hD);
+      wait_cycles(CONFIG_SETTLE + 2);
+      flushes_before = flush_log.size();
+      fork
+        loop_stream(loop, 4, 2, HELD_WALK, 14, 8, -1, empty, 11, 14, loads);
+        begin
+          wait_cycles(HELD_CYCLES);
+          write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
+          open_cycle = now;
+        end
+      join
+      drain(16);
+
+      for (int i = flushes_before; i < flush_log.size(); i++)
+        if (flush_log[i].cycle <= open_cycle) held_flushes++;
+      foreach (loads[i]) begin
+        int position = loop_position(loop, loads[i]);
+        if (position >= 11 && position <= 14 && launched(loads[i]) && loads[i].record.launch_cycle <= open_cycle) redirect_launched = 1;
+        if (position == 11 && loads[i].rob == REDIRECT_ROB && loads[i].rename_cycle == loads[0].rename_cycle + 2) placed = 1;
+      end
+      redirect_tail(loads, late, late_launches);
+      delay[rows] = launch_delay(loads, open_cycle);
+      $display("grouped_redirects: %0d planted rows, CONTROL 0xF again in cycle %0d, first launch %0d cycles later, %0d of %0d instances of the last 300 cycles launched",
+               rows, open_cycle, delay[rows], late_launches, late);
+      if (!placed || redirect_launched || held_flushes > 0)
+        bench_fail($sformatf("scenario not reached: grouped_redirects: %0d rows, instance at B + 8 in the second group with ROB %03h (%0d), a redirect launched (%0d) or %0d flushes came while launches were held",
+                             rows, REDIRECT_ROB, placed, redirect_launched, held_flushes));
+      if (late_launches < late || delay[rows] < 0 || (rows == 2 && delay[2] > delay[1]))
+        bench_fail($sformatf("grouped_redirects: %0d planted rows, first launch %0d cycles after CONTROL 0xF, %0d of %0d instances of the last 300 cycles launched; two wrong redirects in one group on one entry must clear the context flag as one does, so the loop launches as soon as with one row (%0d cycles) and from then on",
+                             rows, delay[rows], late_launches, late, delay[1]));
+    end
+    $display("FIGURE grouped_redirects_first_launch_cycles %0d", delay[2]);
+    write_register(REG_THRESHOLD, {24'h0, THRESHOLD_RESET});
+  endtask
+
+  // Two instances a cycle from B - 24 with CONTROL 0xF, the first 60 of them with results 3
+  // cycles after rename, so the instance at B + 8 has its result two cycles before its EQ and
+  // no instance launches. Once results slow to 14 cycles the loop must launch as soon as it
+  // does without the row, and every instance of the last 300 cycles.
+  task automatic test_early_result_redirect();
+    int delay[2] = '{-1, -1};
+    for (int rows = 0; rows <= 1; rows++) begin
+      lap_loop loop = new(REDIRECT_PC, REDIRECT_BASE, 8);
+      core_load loads[$];
+      int fast[$];
+      int slow_cycle;
+      int late;
+      int late_launches;
+      bit placed = 0;
+
+      if (rows > 0) restart_core();
+      redirect_setup(loop, rows);
+      for (int i = 0; i < 2 * REDIRECT_FAST_CYCLES; i++) fast.push_back(3);
+      loop_stream(loop, 2, 1, HELD_WALK, 14, 8, -1, fast, 11, 12, loads);
+      drain(16);
+
+      slow_cycle = loads[2 * REDIRECT_FAST_CYCLES].rename_cycle;
+      foreach (loads[i]) begin
+        if (loop_position(loop, loads[i]) == 11 && loads[i].rob == REDIRECT_ROB &&
+            loads[i].rename_cycle == loads[0].rename_cycle + 2 && loads[i].agu_cycle == loads[i].rename_cycle + 3)
+          placed = 1;
+      end
+      redirect_tail(loads, late, late_launches);
+      delay[rows] = launch_delay(loads, slow_cycle);
+      $display("early_result_redirect: %0d planted rows, results slow from the instance renamed in cycle %0d, first launch %0d cycles later, %0d of %0d instances of the last 300 cycles launched",
+               rows, slow_cycle, delay[rows], late_launches, late);
+      if (!placed || (launch_delay(loads, 0) >= 0 && launch_delay(loads, 0) < slow_cycle))
+        bench_fail($sformatf("scenario not reached: early_result_redirect: %0d rows, instance at B + 8 in the third group with ROB %03h and its result 3 cycles after rename (%0d), or a launch before results slowed",
+                             rows, REDIRECT_ROB, placed));
+      if (late_launches < late || delay[rows] < 0 || (rows == 1 && delay[1] > delay[0]))
+        bench_fail($sformatf("early_result_redirect: %0d planted rows, first launch %0d cycles after results slow, %0d of %0d instances of the last 300 cycles launched; a wrong redirect whose result came before its EQ must clear the context flag once that result is known, so the loop launches as soon as without the row (%0d cycles)",
+                             rows, delay[rows], late_launches, late, delay[0]));
+    end
+    $display("FIGURE early_result_redirect_first_launch_cycles %0d", delay[1]);
+    write_register(REG_THRESHOLD, {24'h0, THRESHOLD_RESET});
+  endtask
+
+  // RIGHT REDIRECTS IN A DENSE STRIDED WALK
+  // The walk steps by 8 and skips two elements before every sixth, so the step into element 6k
+  // is 24. Three strides keep the stride table confident, and one slow pass at THRESHOLD 0 leaves
+  // a context row with delta 24 at every skip. In each dense pass, one instance every other cycle
+  // with results 14 cycles after rename, the context guess of element 6 is right and conflicts,
+  // because element 7 is at SR one cycle before that EQ. A right redirect leaves the context flag
+  // set, so no anchor re-seeds the entry until the walk pauses. Each anchor result in the walk
+  // comes with seven or more later instances counted and a skip among them, so a re-seed by the
+  // stride formula would lie 16 short and launch wrong addresses.
+  // The second pass steps the ROB ID by 16 from element 7 on, so element 38 carries the ROB ID of
+  // element 6 at another address. The check of element 6 ended with its own result, so the result
+  // of element 38 must leave the flag set too.
+  // With holders, other PCs first take speculative entries 0 to holders - 1, so the walk runs in
+  // entry holders and its checks there end with results on AGU port 0.
+  localparam int SKIP_PERIOD = 6;
+  localparam int SKIP_REDIRECT = 6;                // element whose redirect conflicts
+  localparam int SKIP_SINGLES = 4;                 // elements renamed one at a time after the restart
+  localparam int SKIP_DENSE_END = 52;              // last element renamed every other cycle
+  localparam int SKIP_ELEMENTS = 56;
+  localparam int SKIP_LATENCY = 14;
+  localparam int SKIP_PAUSE = 31;                  // cycles from the last dense rename to the next
+  localparam int SKIP_ROB_STEP = 16;               // 32 steps bring the ROB ID round
+
+  function automatic bit [ADDR_BITS-1:0] skip_address(bit [ADDR_BITS-1:0] base, int i);
+    return base + ADDR_BITS'(8 * i + 16 * (i / SKIP_PERIOD));
+  endfunction
+
+  // Cycles from the rename of element i - 1 to that of element i
+  function automatic int skip_gap(int i);
+    if (i >= SKIP_SINGLES && i <= SKIP_DENSE_END) return 2;
+    if (i == SKIP_DENSE_END + 1) return SKIP_PAUSE;
+    return 18;
+  endfunction
+
+  function automatic bit [11:0] skip_fold(bit [ADDR_BITS-1:0] address);
+    return address[11:0] ^ address[23:12] ^ address[35:24] ^ 12'(address[39:36]);
+  endfunction
+
+  // The row of each skip must not share its index with another history that the walk trains.
+  // The restart from element 0 adds two: the end of the walk, and element 0 with the stride
+  // relearned back from the end. The first result of the warm-up adds element 0 at stride 0.
+  function automatic bit skip_rows_alias(bit [PC_BITS-1:0] pc, bit [ADDR_BITS-1:0] base);
+    bit [ADDR_BITS-1:0] last[$];
+    bit [ADDR_BITS-1:0] previous[$];
+    bit [ADDR_BITS-1:0] first = skip_address(base, 0);
+    for (int i = 0; i < SKIP_ELEMENTS; i++) begin
+      last.push_back(skip_address(base, i));
+      previous.push_back(skip_address(base, i) - 40'd8);
+    end
+    last.push_back(first);
+    previous.push_back(first);
+    last.push_back(first);
+    previous.push_back(skip_address(base, SKIP_ELEMENTS - 1));
+    for (int j = SKIP_PERIOD - 1; j < SKIP_ELEMENTS; j += SKIP_PERIOD)
+      foreach (last[k])
+        if (k != j && context_hash(pc, last[k], previous[k]) == context_hash(pc, last[j], previous[j])) return 1;
+    return 0;
+  endfunction
+
+  // Results come two cycles after rename, before a launch could go out, and each trains alone.
+  task automatic skip_warm_up(bit [PC_BITS-1:0] pc, bit [ADDR_BITS-1:0] base);
+    for (int i = 0; i < SKIP_ELEMENTS; i++) begin
+      core_group group = make_group();
+      group.lane[0] = make_load(pc, skip_address(base, i), 2);
+      issue(group);
+      idle(15);
+    end
+    drain(8);
+  endtask
+
+  task automatic skip_pass(bit [PC_BITS-1:0] pc, bit [ADDR_BITS-1:0] base, bit wrap);
+    string label = wrap ? "ROB ID round" : "plain ROB IDs";
+    core_load loads[$];
+    core_group group;
+    int start_flushes;
+    int dense = 0;
+    int dense_launches = 0;
+    int wrong = 0;
+    int flushes;
+    bit redirected;
+    bit ordered = 1;
+
+    // restart from element 0 after a kill, so the entry re-seeds exactly
+    group = make_group();
+    group.recover = 1;
+    group.recover_all = 1;
+    issue(group);
+    start_flushes = flush_log.size();
+    for (int i = 0; i < SKIP_ELEMENTS; i++) begin
+      core_load load = make_load(pc, skip_address(base, i), SKIP_LATENCY);
+      load.expect_launch = i > SKIP_DENSE_END + 1 ? EXPECT_RIGHT : EXPECT_RIGHT_IF;
+      if (wrap && i > SKIP_REDIRECT && i <= SKIP_DENSE_END) load.rob_skip = SKIP_ROB_STEP - 1;
+      loads.push_back(load);
+      group = make_group();
+      group.lane[0] = load;
+      issue(group);
+      if (i + 1 < SKIP_ELEMENTS) idle(skip_gap(i + 1) - 1);
+    end
+    drain(16);
+    flushes = flush_log.size() - start_flushes;
+
+    // the plan as run, unless a flush squashed part of it
+    foreach (loads[i]) begin
+      if (flushes > 0) break;
+      if (!loads[i].accepted || loads[i].killed) begin
+        bench_fail($sformatf("bench: right_redirect: %s, element %0d was not renamed or was squashed", label, i));
+        continue;
+      end
+      if (loads[i].agu_cycle - loads[i].rename_cycle != SKIP_LATENCY)
+        bench_fail($sformatf("bench: right_redirect: %s, element %0d AGU result %0d cycles after rename, planned %0d",
+                             label, i, loads[i].agu_cycle - loads[i].rename_cycle, SKIP_LATENCY));
+      if (i > 0 && loads[i].rename_cycle - loads[i - 1].rename_cycle != skip_gap(i))
+        bench_fail($sformatf("bench: right_redirect: %s, element %0d renamed %0d cycles after the previous, planned %0d",
+                             label, i, loads[i].rename_cycle - loads[i - 1].rename_cycle, skip_gap(i)));
+      if (i > 0 && !rob_older(loads[i - 1].rob, loads[i].rob)) ordered = 0;
+    end
+    if (!ordered) bench_fail($sformatf("bench: right_redirect: %s, ROB IDs out of age order", label));
+    if (wrap && flushes == 0 && (loads[SKIP_REDIRECT + 32].rob != loads[SKIP_REDIRECT].rob ||
+                 skip_fold(loads[SKIP_REDIRECT + 32].address) == skip_fold(loads[SKIP_REDIRECT].address)))
+      bench_fail($sformatf("bench: right_redirect: element %0d has ROB %03h and fold %03h, element %0d ROB %03h and fold %03h",
+                           SKIP_REDIRECT + 32, loads[SKIP_REDIRECT + 32].rob, skip_fold(loads[SKIP_REDIRECT + 32].address),
+                           SKIP_REDIRECT, loads[SKIP_REDIRECT].rob, skip_fold(loads[SKIP_REDIRECT].address)));
+
+    redirected = launched(loads[SKIP_REDIRECT]) && !loads[SKIP_REDIRECT].record.wrong();
+    foreach (loads[i]) begin
+      if (launched(loads[i]) && loads[i].record.wrong()) wrong++;
+      if (i <= SKIP_REDIRECT || i > SKIP_DENSE_END) continue;
+      dense++;
+      if (launched(loads[i])) dense_launches++;
+    end
+    $display("right_redirect: %s, element %0d launched its context guess (%0d), %0d of %0d dense elements after it launched, %0d wrong launches, %0d flushes",
+             label, SKIP_REDIRECT, redirected, dense_launches, dense, wrong, flushes);
+    if (!redirected)
+      bench_fail($sformatf("scenario not reached: right_redirect: %s, element %0d did not launch the context guess %010h",
+                           label, SKIP_REDIRECT, skip_address(base, SKIP_REDIRECT)));
+    if (wrong == 0 && dense_launches > 0)
+      bench_fail($sformatf("scenario not reached: right_redirect: %s, %0d dense elements after element %0d launched, so its redirect did not conflict",
+                           label, dense_launches, SKIP_REDIRECT));
+    if (wrong > 0 || flushes > 0)
+      bench_fail($sformatf("right_redirect: %s, %0d wrong launches and %0d flushes; a right redirect leaves the context flag of a strided loop set, so the dense walk re-seeds only exactly and launches no wrong address",
+                           label, wrong, flushes));
+  endtask
+
+  task automatic test_right_redirect(int holders = 0);
+    bit [PC_BITS-1:0] pc = make_pc(2, 74, 95);
+    bit [ADDR_BITS-1:0] base = 40'h20_00C0_0000;
+    int tries = 0;
+    while (skip_rows_alias(pc, base) && tries < 64) begin
+      base = base + 40'h40;
+      tries++;
+    end
+    if (tries == 64) bench_fail("bench: right_redirect: no base keeps the rows of the skips apart");
+    write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
+    write_register(REG_THRESHOLD, 32'h0);
+    if (holders > 0) begin
+      hold_lowest_entries(holders);
+      $display("right_redirect: walk in speculative entry %0d", holders);
+    end
+    skip_warm_up(pc, base);
+    skip_pass(pc, base, 0);
+    skip_pass(pc, base, 1);
+    write_register(REG_THRESHOLD, {24'h0, THRESHOLD_RESET});
   endtask
 
   // ARRAY WALK REPEATED BY AN OUTER LOOP
@@ -4776,6 +5191,251 @@
     write_register(REG_THRESHOLD, {24'h0, THRESHOLD_RESET});
   endtask
 
+  // WALK AT GIVEN ADDRESSES
+  // One instance every gap cycles, each under a checkpoint of its own. A flush is answered in
+  // the next cycle with a recovery to its checkpoint, and the walk goes on from the oldest
+  // squashed instance. Delays for the first results apply only before the first flush.
+  task automatic walk_stream(bit [PC_BITS-1:0] pc, bit [ADDR_BITS-1:0] addresses[$], int gap, int latency,
+                             int first_delays[$], output core_load loads[$], output int positions[$]);
+    bit squashed[$];
+    int answered;
+    int next = 0;
+    bit flushed = 0;
+    bit waiting = 0;
+    int quiet = 0;
+    loads = {};
+    positions = {};
+    wait_plan();
+    answered = flush_log.size();
+    for (int step = 0; next < addresses.size() || waiting || quiet < FLUSH_DEADLINE + 2; step++) begin
+      core_group group = make_group();
+      int oldest = -1;
+      if (flush_log.size() > answered) begin
+        answered = flush_log.size();
+        flushed = 1;
+        group.recover = 1;
+        group.recover_ckpt = flush_log[answered - 1].ckpt;
+      end else if (next < addresses.size() && step % gap == 0) begin
+        core_load load = make_load(pc, addresses[next], !flushed && next < first_delays.size() ? first_delays[next] : latency);
+        load.expect_launch = EXPECT_FREE;
+        load.new_ckpt = 1;
+        group.lane[0] = load;
+        loads.push_back(load);
+        positions.push_back(next);
+        squashed.push_back(1'b0);
+        next++;
+      end
+      issue(group);
+      wait_plan();
+
+      // squashed instances are renamed again
+      foreach (loads[i]) begin
+        if (!loads[i].killed || squashed[i]) continue;
+        squashed[i] = 1'b1;
+        if (oldest < 0 || positions[i] < oldest) oldest = positions[i];
+      end
+      if (oldest >= 0) next = oldest;
+
+      waiting = 0;
+      foreach (loads[i]) if (!loads[i].killed && !loads[i].agu_sent) waiting = 1;
+      quiet = (next < addresses.size() || waiting) ? 0 : quiet + 1;
+    end
+  endtask
+
+  // REORDERED FIRST RESULTS OF A REPEATED WALK
+  // A walk that an outer loop repeats 12 times, one instance every 6 cycles with results 14
+  // cycles after rename, except the first pass's first three, which arrive 14, 17 and 20 cycles
+  // after the first rename as 0, 2, 1 or as 2, 1, 0. With results 14 cycles after rename and
+  // renames 6 apart, instance e + 3 is the first whose lookup sees the training of instance e.
+  // At threshold 2 both orders take 5 requests to confidence, and each threshold step one more,
+  // so the first pass launches from element threshold + 5 on. Every later pass restarts at its
+  // first element, which lies fewer than 16 strides behind last in program order, and launches
+  // from element threshold + 3 on. At most one flush comes per pass.
+  localparam int WALK_PASSES = 12;
+  localparam int WALK_GAP = 6;
+  localparam int WALK_LATENCY = 14;
+  localparam int WALK_LAG = 3;
+  localparam int WALK_REQUESTS = 5;
+
+  task automatic test_reordered_walk();
+    int lengths[3] = '{16, 8, 12};
+    longint strides[3] = '{24, 24, -40};
+    int thresholds[3] = '{3, 2, 2};
+    int ranks[2][3] = '{'{0, 2, 1}, '{2, 1, 0}};
+    int most_unpredicted = 0;
+    write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
+    foreach (lengths[w]) begin
+      write_register(REG_THRESHOLD, 32'(thresholds[w]));
+      foreach (ranks[o]) begin
+        int length = lengths[w];
+        lap_loop walk = new_loop((2 * w + o) % BANKS, strides[w]);
+        bit [ADDR_BITS-1:0] addresses[$];
+        int delays[$];
+        core_load loads[$];
+        int positions[$];
+        int right[WALK_PASSES];
+        int flushes[WALK_PASSES];
+        int missed_passes = 0;
+        string missed = "";
+        string order = $sformatf("%0d, %0d, %0d", ranks[o][0], ranks[o][1], ranks[o][2]);
+        string rights = "";
+
+        for (int p = 0; p < WALK_PASSES; p++) for (int e = 0; e < length; e++) addresses.push_back(walk.address(e));
+        for (int j = 0; j < 3; j++) delays.push_back(WALK_LATENCY + 3 * ranks[o][j] - WALK_GAP * j);
+        walk_stream(walk.pc, addresses, WALK_GAP, WALK_LATENCY, delays, loads, positions);
+        drain(8);
+        for (int j = 0; j < 3; j++)
+          if (loads[j].agu_cycle != loads[0].rename_cycle + WALK_LATENCY + 3 * ranks[o][j])
+            bench_fail($sformatf("bench: reordered_walk: first result %0d in cycle %0d, planned %0d",
+                                 j, loads[j].agu_cycle, loads[0].rename_cycle + WALK_LATENCY + 3 * ranks[o][j]));
+
+        foreach (right[p]) begin
+          right[p] = 0;
+          flushes[p] = 0;
+        end
+        foreach (loads[i]) begin
+          int pass = positions[i] / length;
+          if (loads[i].record != null && loads[i].record.flushed) flushes[pass]++;
+          if (launched(loads[i]) && !loads[i].record.wrong() && !loads[i].killed) right[pass]++;
+        end
+        foreach (right[p]) begin
+          int wanted = length - thresholds[w] - WALK_LAG;
+          if (p == 0) wanted = length - (WALK_REQUESTS + thresholds[w] - 2) - (WALK_LAG - 1);
+          rights = {rights, $sformatf(" %0d", right[p])};
+          if (p > 0 && length - right[p] > most_unpredicted) most_unpredicted = length - right[p];
+          if (right[p] < wanted || (p > 0 && flushes[p] > 1)) begin
+            if (missed == "") missed = $sformatf("pass %0d launched %0d right addresses with %0d flushes, expected at least %0d and at most one flush",
+                                                 p, right[p], flushes[p], wanted);
+            missed_passes++;
+          end
+        end
+        if (missed_passes > 0)
+          bench_fail($sformatf("reordered_walk: walk of %0d at stride %0d, threshold %0d, first results as %s: %0d of %0d passes short, first %s; training that orders results by ROB ID restarts a repeated walk at its first element and is confident after threshold more",
+                               length, strides[w], thresholds[w], order, missed_passes, WALK_PASSES, missed));
+        $display("reordered_walk: walk of %0d at stride %0d, threshold %0d, first results as %s, right launches by pass%s",
+                 length, strides[w], thresholds[w], order, rights);
+      end
+    end
+    $display("FIGURE reordered_walk_most_unpredicted %0d", most_unpredicted);
+    write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
+    write_register(REG_THRESHOLD, {24'h0, THRESHOLD_RESET});
+  endtask
+
+  // RESULTS IN BLOCKS OF SIX
+  // A new PC, one instance every 6 cycles. The results of block b come in cycles 36b + 32 to
+  // 36b + 47, three apart, in the order 6b, 6b + 3, 6b + 5, 6b + 1, 6b + 2, 6b + 4. By the
+  // training rows, block 0 leaves the stride at S with the counter at 0, and instances 6 and 9
+  // bring it to 2, so the loop is confident from the result of instance 9 in cycle 71. The
+  // first lookup that sees it is that of instance 13, and from there on every instance must
+  // launch its own address.
+  localparam int BLOCK_INSTANCES = 96;
+  localparam int BLOCK_PREDICTED = 13;
+
+  function automatic int block_cycle(int index);
+    int ranks[6] = '{0, 3, 4, 1, 5, 2};
+    return 36 * (index / 6) + 32 + 3 * ranks[index % 6];
+  endfunction
+
+  task automatic test_block_reorder();
+    longint strides[3] = '{24, -40, 8};
+    int unpredicted = 0;
+    write_register(REG_THRESHOLD, 32'h2);
+    write_register(REG_CONTROL, 32'hB);
+    foreach (strides[s]) begin
+      lap_loop loop = new_loop(s % BANKS, strides[s]);
+      int delays[$];
+      core_load loads[$];
+      int misplaced = 0;
+      int total = 0;
+      int launches = 0;
+      int all_launches = 0;
+      int first_launch = -1;
+      for (int i = 0; i < BLOCK_INSTANCES; i++) delays.push_back(block_cycle(i) - 6 * i);
+      loop_stream(loop, 1, 6, 6 * BLOCK_INSTANCES, 14, 4, -1, delays, 1, 0, loads);
+      drain(8);
+      if (loads.size() < BLOCK_INSTANCES)
+        bench_fail($sformatf("bench: block_reorder: %0d instances renamed, planned %0d", loads.size(), BLOCK_INSTANCES));
+      for (int i = 0; i < BLOCK_INSTANCES && i < loads.size(); i++) begin
+        if (loads[i].killed || loads[i].agu_cycle != loads[0].rename_cycle + block_cycle(i)) begin
+          misplaced++;
+          if (misplaced <= 3)
+            bench_fail($sformatf("bench: block_reorder: result of instance %0d in cycle %0d, planned %0d",
+                                 i, loads[i].agu_cycle, loads[0].rename_cycle + block_cycle(i)));
+        end
+      end
+      foreach (loads[i]) begin
+        int position = loop_position(loop, loads[i]);
+        if (!loads[i].accepted || loads[i].killed) continue;
+        if (launched(loads[i]) && !loads[i].record.wrong()) all_launches++;
+        if (launched(loads[i]) && (first_launch < 0 || position < first_launch)) first_launch = position;
+        if (position < BLOCK_PREDICTED) continue;
+        total++;
+        if (launched(loads[i]) && !loads[i].record.wrong()) launches++;
+      end
+      $display("block_reorder: stride %0d, first launch %s, %0d of %0d launched right, %0d of %0d from instance %0d",
+               strides[s], first_launch < 0 ? "none" : $sformatf("at instance %0d", first_launch),
+               all_launches, BLOCK_INSTANCES, launches, total, BLOCK_PREDICTED);
+      if (launches < total || total < BLOCK_INSTANCES - BLOCK_PREDICTED) begin
+        unpredicted++;
+        bench_fail($sformatf("block_reorder: stride %0d, results in blocks of six as 0, 3, 5, 1, 2, 4: %0d of %0d instances from instance %0d launched their own address; training that orders results by ROB ID is confident after 8 requests, from the result of instance 9",
+                             strides[s], launches, total, BLOCK_PREDICTED));
+      end
+    end
+    $display("FIGURE block_reorder_unpredicted %0d", unpredicted);
+    write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
+    write_register(REG_THRESHOLD, {24'h0, THRESHOLD_RESET});
+  endtask
+
+  // FIRST TWO RESULTS SWAPPED
+  // A new PC, one instance every 6 cycles, results 14 cycles after rename except instance 0's,
+  // 22 cycles after, so the first two arrive as 1, 0. The order 1, 0, 2 takes 4 requests to
+  // confidence at threshold 2, ending with the result of instance 3, which instance 6 is the
+  // first to see. The speculative entry is anchored by instance 4, the first lookup to hit after
+  // the result of instance 1 allocates, and predicts only from its result in cycle 38, so
+  // instance 7 is the first that can launch. From there on every instance must launch its own
+  // address.
+  localparam int SWAPPED_INSTANCES = 60;
+  localparam int SWAPPED_PREDICTED = 7;
+
+  task automatic test_first_pair_swapped();
+    longint strides[3] = '{40, -40, 8};
+    int latest = -1;
+    write_register(REG_THRESHOLD, 32'h2);
+    write_register(REG_CONTROL, 32'hB);
+    foreach (strides[s]) begin
+      lap_loop loop = new_loop((s + 1) % BANKS, strides[s]);
+      int delays[$] = '{22};
+      core_load loads[$];
+      int total = 0;
+      int launches = 0;
+      int first_launch = -1;
+      loop_stream(loop, 1, 6, 6 * SWAPPED_INSTANCES, 14, 4, -1, delays, 1, 0, loads);
+      drain(8);
+      if (loads[0].agu_cycle != loads[0].rename_cycle + 22 || loads[1].agu_cycle != loads[0].rename_cycle + 20)
+        bench_fail($sformatf("bench: first_pair_swapped: results of instances 0 and 1 in cycles %0d and %0d, planned %0d and %0d",
+                             loads[0].agu_cycle, loads[1].agu_cycle, loads[0].rename_cycle + 22, loads[0].rename_cycle + 20));
+      foreach (loads[i]) begin
+        int position = loop_position(loop, loads[i]);
+        if (!loads[i].accepted || loads[i].killed) continue;
+        if (launched(loads[i]) && (first_launch < 0 || position < first_launch)) first_launch = position;
+        if (position < SWAPPED_PREDICTED) continue;
+        total++;
+        if (launched(loads[i]) && !loads[i].record.wrong()) launches++;
+      end
+      $display("first_pair_swapped: stride %0d, first launch %s, %0d of %0d from instance %0d launched right",
+               strides[s], first_launch < 0 ? "none" : $sformatf("at instance %0d", first_launch),
+               launches, total, SWAPPED_PREDICTED);
+      if (first_launch < 0 || first_launch > latest) latest = first_launch < 0 ? SWAPPED_INSTANCES : first_launch;
+      if (launches < total || total < SWAPPED_INSTANCES - SWAPPED_PREDICTED)
+        bench_fail($sformatf("first_pair_swapped: stride %0d, first two results as 1, 0: first launch %s, %0d of %0d instances from instance %0d launched their own address; the order 1, 0, 2 takes 4 training requests to confidence at threshold 2",
+                             strides[s], first_launch < 0 ? "none" : $sformatf("at instance %0d", first_launch),
+                             launches, total, SWAPPED_PREDICTED));
+    end
+    $display("FIGURE first_pair_swapped_first_launch %0d", latest);
+    write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
+    write_register(REG_THRESHOLD, {24'h0, THRESHOLD_RESET});
+  endtask
+
   // RE-SEED AFTER A KILL WITH MANY INSTANCES IN FLIGHT
   // A trained loop runs 150 cycles under a new checkpoint, one, two or three instances a cycle
   // with AGU results 70, 40 or 25 cycles after rename, and a recovery to that checkpoint squashes
@@ -5811,6 +6471,12 @@
         fork test_result_order(); join
         restart_core();
         fork test_repeated_reorder(); join
+        restart_core();
+        fork test_reordered_walk(); join
+        restart_core();
+        fork test_block_reorder(); join
+        restart_core();
+        fork test_first_pair_swapped(); join
       end
       "counters": begin
         fork test_counters(); join
@@ -5821,6 +6487,12 @@
         fork test_stride_zero_chain(); join
         restart_core();
         fork test_aligned_chain(); join
+        restart_core();
+        fork test_odd_walk(); join
+        restart_core();
+        fork test_right_redirect(2); join
+        restart_core();
+        fork test_context_held_redirect(SPEC_ENTRIES - 2); join
       end
       "el_ready":     fork test_el_ready(); join
       "random":       fork test_random(); join
@@ -5860,6 +6532,12 @@
         fork test_chase_entries(); join
         restart_core();
         fork test_anchor_match_victim(); join
+        restart_core();
+        fork test_grouped_redirects(); join
+        restart_core();
+        fork test_early_result_redirect(); join
+        restart_core();
+        fork test_right_redirect(); join
       end
       "flush_filter": begin
         fork test_flush_filter(); join
@@ -5876,10 +6554,17 @@
       "chase_kill":        fork test_chase_kill(); join
       "chase_entries":     fork test_chase_entries(); join
       "aligned_chain":     fork test_aligned_chain(); join
+      "odd_walk":          fork test_odd_walk(); join
       "context_held_redirect": fork test_context_held_redirect(); join
       "repeated_reorder":  fork test_repeated_reorder(); join
       "anchor_match_victim": fork test_anchor_match_victim(); join
       "outer_walk":        fork test_outer_walk(); join
+      "grouped_redirects": fork test_grouped_redirects(); join
+      "early_result_redirect": fork test_early_result_redirect(); join
+      "right_redirect":    fork test_right_redirect(); join
+      "reordered_walk":    fork test_reordered_walk(); join
+      "block_reorder":     fork test_block_reorder(); join
+      "first_pair_swapped": fork test_first_pair_swapped(); join
       default:        bench_fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
