diff -ruN a/rtl/lap.sv b/rtl/lap.sv
--- a/rtl/lap.sv	2026-12-22 23:55:53.338190311 +0000
+++ b/rtl/lap.sv	2026-12-22 23:55:53.343023937 +0000
@@ -88,6 +88,7 @@
   logic [TAG_BITS-1:0] train_tag;
   logic [PC_LOW_BITS-1:0] train_pc_low;
   logic [ADDR_BITS-1:0] train_address;
+  logic [ROB_BITS-1:0] train_rob;
   logic [1:0] train_count;
   logic train_clear;
   logic train_step_valid;
@@ -231,6 +232,7 @@
     .train_tag          (train_tag),
     .train_pc_low       (train_pc_low),
     .train_address      (train_address),
+    .train_rob          (train_rob),
     .train_count        (train_count),
     .train_clear        (train_clear),
     .train_step_valid   (train_step_valid),
@@ -337,12 +339,14 @@
     .mismatch_valid      (train_flush_valid),
     .mismatch_pc         (train_flush_pc),
     .mismatch_address    (train_flush_addr),
+    .mismatch_rob        (flush_rob),
     .train_valid         (train_valid),
     .train_bank          (train_bank),
     .train_row           (train_row),
     .train_tag           (train_tag),
     .train_pc_low        (train_pc_low),
     .train_address       (train_address),
+    .train_rob           (train_rob),
     .train_count         (train_count),
     .train_clear         (train_clear),
     .train_step_valid    (train_step_valid),
diff -ruN a/rtl/lap_config.sv b/rtl/lap_config.sv
--- a/rtl/lap_config.sv	2026-12-22 23:55:53.338019822 +0000
+++ b/rtl/lap_config.sv	2026-12-22 23:55:53.342866902 +0000
@@ -57,7 +57,7 @@
   localparam logic [11:0] ADDR_COUNTERS = 12'h020;
   localparam int COUNTERS = 10;
 
-  localparam logic [31:0] ID_VALUE = 32'h4C41_5005;
+  localparam logic [31:0] ID_VALUE = 32'h4C41_5006;
   localparam logic [3:0] THRESHOLD_DEFAULT = 4'd3;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
diff -ruN a/rtl/lap_pkg.sv b/rtl/lap_pkg.sv
--- a/rtl/lap_pkg.sv	2026-12-22 23:55:53.338653530 +0000
+++ b/rtl/lap_pkg.sv	2026-12-22 23:55:53.343620906 +0000
@@ -73,6 +73,7 @@
   localparam int INFLIGHT_BITS = 8;        // instances in flight, at most 256 in the ROB
   localparam int TRAIN_QUEUE_DEPTH = 8;
   localparam int WRITE_BUFFER_DEPTH = 4;
+  localparam int ORDER_ENTRIES = 16;        // loads whose last trained ROB ID is kept
 
   // Stride entry: tag, last address, stride and counter
   localparam int STRIDE_TAG_LSB = 55;
diff -ruN a/rtl/lap_stride.sv b/rtl/lap_stride.sv
--- a/rtl/lap_stride.sv	2026-12-22 23:55:53.338253921 +0000
+++ b/rtl/lap_stride.sv	2026-12-22 23:55:53.343089690 +0000
@@ -37,6 +37,7 @@
   input  logic [TAG_BITS-1:0]            train_tag,
   input  logic [PC_LOW_BITS-1:0]         train_pc_low,
   input  logic [ADDR_BITS-1:0]           train_address,
+  input  logic [ROB_BITS-1:0]            train_rob,      // youngest result of the request
   input  logic [1:0]                     train_count,    // merged instances, 1 to 3
   input  logic                           train_clear,    // mismatch that raised a flush
   input  logic                           train_step_valid,
@@ -265,6 +266,7 @@
   logic [TAG_BITS-1:0]       sr_train_tag;
   logic [PC_LOW_BITS-1:0]    sr_train_pc_low;
   logic [ADDR_BITS-1:0]      sr_train_address;
+  logic [ROB_BITS-1:0]       sr_train_rob;
   logic [1:0]                sr_train_count;
   logic                      sr_train_clear;
   logic                      sr_train_step_valid;
@@ -296,6 +298,7 @@
     sr_train_tag <= train_tag;
     sr_train_pc_low <= train_pc_low;
     sr_train_address <= train_address;
+    sr_train_rob <= train_rob;
     sr_train_count <= train_count;
     sr_train_clear <= train_clear;
     sr_train_step_valid <= train_step_valid;
@@ -550,6 +553,63 @@
     end
   end
 
+  // EARLY RESULTS
+  // An AGU result can reach this table up to two cycles before its load's EQ, or in that cycle,
+  // before the check is armed. The last two cycles' results are kept, so a redirect is judged at
+  // EQ by a result that came first.
+  logic [SE-1:0]             recent_hit [2][AGU_PORTS];
+  logic [ROB_BITS-1:0]       recent_rob [2][AGU_PORTS];
+  logic [11:0]               recent_fold [2][AGU_PORTS];
+  logic [11:0]               eq_fold [LANES];
+  logic [LANES-1:0]          early_seen;
+  logic [LANES-1:0]          early_wrong;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      for (int age = 0; age < 2; age++) begin
+        for (int port = 0; port < AGU_PORTS; port++) begin
+          recent_hit[age][port] <= '0;
+        end
+      end
+    end else begin
+      for (int port = 0; port < AGU_PORTS; port++) begin
+        recent_hit[0][port] <= agu_hit[port];
+        recent_hit[1][port] <= recent_hit[0][port];
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int port = 0; port < AGU_PORTS; port++) begin
+      recent_rob[0][port] <= spec_agu_rob[port*ROB_BITS +: ROB_BITS];
+      recent_fold[0][port] <= agu_fold[port];
+      recent_rob[1][port] <= recent_rob[0][port];
+      recent_fold[1][port] <= recent_fold[0][port];
+    end
+  end
+
+  always_comb begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      logic [3:0] entry;
+      entry = eq_spec_entry[lane*4 +: 4];
+      eq_fold[lane] = address_fold(eq_addr[lane*ADDR_BITS +: ADDR_BITS]);
+      early_seen[lane] = 1'b0;
+      early_wrong[lane] = 1'b0;
+      for (int port = 0; port < AGU_PORTS; port++) begin
+        if (agu_hit[port][entry] && spec_agu_rob[port*ROB_BITS +: ROB_BITS] == eq_rob[lane*ROB_BITS +: ROB_BITS]) begin
+          early_seen[lane] = 1'b1;
+          early_wrong[lane] = early_wrong[lane] | (agu_fold[port] != eq_fold[lane]);
+        end
+        for (int age = 0; age < 2; age++) begin
+          if (recent_hit[age][port][entry] && recent_rob[age][port] == eq_rob[lane*ROB_BITS +: ROB_BITS]) begin
+            early_seen[lane] = 1'b1;
+            early_wrong[lane] = early_wrong[lane] | (recent_fold[age][port] != eq_fold[lane]);
+          end
+        end
+      end
+    end
+  end
+
   // PENDING ANCHOR
   logic                      pending_valid;
   logic [$clog2(SE)-1:0]     pending_entry;
@@ -606,6 +666,8 @@
   // instances used a stale base, and the entry goes to resync.
   logic [SE-1:0]             redirect_here;
   logic [SE-1:0]             redirect_conflict;
+  logic [SE-1:0]             redirect_seen;
+  logic [SE-1:0]             redirect_wrong;
   logic [ADDR_BITS-1:0]      redirect_address [SE];
   logic [ROB_BITS-1:0]       redirect_rob [SE];
   logic [11:0]               redirect_fold [SE];
@@ -620,6 +682,8 @@
       eq_lane_redirect[lane] = eq_valid[lane] & eq_redirect[lane] & eq_spec_live[lane];
     end
 
+    // Several lanes may redirect on one entry. The check follows the oldest of them, the first
+    // break from the stride.
     for (int entry = 0; entry < SE; entry++) begin
       logic hit;
       logic older_lane;
@@ -628,13 +692,17 @@
       redirect_address[entry] = '0;
       redirect_rob[entry] = '0;
       redirect_fold[entry] = '0;
-      for (int lane = 0; lane < LANES; lane++) begin
+      redirect_seen[entry] = 1'b0;
+      redirect_wrong[entry] = 1'b0;
+      for (int lane = LANES - 1; lane >= 0; lane--) begin
         if (eq_lane_redirect[lane] && eq_lane_entry[lane] == 4'(entry) && eq_lane_epoch[lane] == spec_epoch[entry]) begin
           hit = 1'b1;
           older_lane = older_lane | ~eq_spec_newest[lane];
-          redirect_address[entry] = redirect_address[entry] | eq_addr[lane*ADDR_BITS +: ADDR_BITS];
-          redirect_rob[entry] = redirect_rob[entry] | eq_rob[lane*ROB_BITS +: ROB_BITS];
-          redirect_fold[entry] = redirect_fold[entry] | address_fold(eq_addr[lane*ADDR_BITS +: ADDR_BITS]);
+          redirect_address[entry] = eq_addr[lane*ADDR_BITS +: ADDR_BITS];
+          redirect_rob[entry] = eq_rob[lane*ROB_BITS +: ROB_BITS];
+          redirect_fold[entry] = eq_fold[lane];
+          redirect_seen[entry] = early_seen[lane];
+          redirect_wrong[entry] = early_wrong[lane];
         end
       end
       redirect_here[entry] = hit & spec_valid[entry] & spec_live[entry] & ~entry_killed[entry];
@@ -856,8 +924,8 @@
             anchor_rob_next = leader_rob;
             since_next = any_lane ? INFLIGHT_BITS'(entry_lane_count[entry] - 3'd1) : '0;
             epoch_next = spec_epoch[entry] + 2'd1;
-            ctx_next = 1'b1;
-            check_valid_next = 1'b1;
+            ctx_next = ~(redirect_seen[entry] & redirect_wrong[entry] & spec_strided[entry]);
+            check_valid_next = ~redirect_seen[entry];
             check_set = 1'b1;
             if (any_lane && leader_tag_hit) begin
               stride_next = leader_stride;
@@ -974,6 +1042,68 @@
     assign check_fold[entry] = check_fold_q;
   end
 
+  // TRAINING ORDER
+  // AGU results reach training in any order, and their ROB IDs give program order. For the last
+  // loads trained, the ROB ID of the instance at the stride entry's last address is kept. Once the
+  // newest renamed load is 256 or more IDs past it, that instance has left the ROB and every later
+  // result is younger. A load with no kept ID falls back to its address: 0 to 15 strides behind
+  // the last address counts as older.
+  localparam int OE = ORDER_ENTRIES;
+  localparam int OB = $clog2(ORDER_ENTRIES);
+
+  logic [ROB_BITS-1:0]       newest_rob;
+  logic [OE-1:0]             order_valid;
+  logic [OE-1:0]             order_old;
+  logic [KEY_BITS-1:0]       order_key [OE];
+  logic [ROB_BITS-1:0]       order_rob [OE];
+  logic [KEY_BITS-1:0]       sr_train_key;
+  logic [OE-1:0]             order_hit;
+  logic                      order_stored;
+  logic                      order_fresh;
+  logic [ROB_BITS-1:0]       order_last_rob;
+  logic                      order_write;
+  logic [OB-1:0]             order_victim;
+  logic [OB-1:0]             order_pointer;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      newest_rob <= '0;
+    end else begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (rn_valid[lane]) begin
+          newest_rob <= rn_rob[lane*ROB_BITS +: ROB_BITS];
+        end
+      end
+    end
+  end
+
+  assign sr_train_key = {sr_train_index, sr_train_tag};
+
+  always_comb begin
+    order_last_rob = '0;
+    for (int entry = 0; entry < OE; entry++) begin
+      order_hit[entry] = order_valid[entry] & (order_key[entry] == sr_train_key);
+      order_last_rob = order_last_rob | (order_hit[entry] ? order_rob[entry] : '0);
+    end
+    order_stored = |order_hit;
+    order_fresh = |(order_hit & ~order_old);
+  end
+
+  // Replace a free entry, then one out of the window, then in turn.
+  always_comb begin
+    order_victim = order_pointer;
+    for (int entry = OE - 1; entry >= 0; entry--) begin
+      if (order_old[entry]) begin
+        order_victim = OB'(entry);
+      end
+    end
+    for (int entry = OE - 1; entry >= 0; entry--) begin
+      if (!order_valid[entry]) begin
+        order_victim = OB'(entry);
+      end
+    end
+  end
+
   // SR TRAINING
   // The new entry goes to the write buffer at the end of SR, so the next SR reads it.
   logic [63:0]               train_word;
@@ -991,20 +1121,18 @@
   logic                      train_multiple;
   logic                      train_ahead;
   logic                      train_behind;
-  logic                      train_restart;
-  logic                      quiet_turn;
-  logic                      restart_turn;
-  logic                      wide_near;
-  logic [15:0]               wide_distance;
-  logic [15:0]               far_multiple [16:31];
-  logic [15:0]               far_match;
-  logic                      train_flip;
+  logic                      train_older;
+  logic                      order_same;
   logic                      quotient_valid;
   logic [STRIDE_BITS-1:0]    quotient;
+  logic                      back_valid;
   logic [STRIDE_BITS-1:0]    step_size;
   logic                      step_shorter;
   logic                      relearn;
+  logic                      older_keeps;
+  logic                      older_relearn;
   logic [STRIDE_BITS-1:0]    learned_stride;
+  logic [STRIDE_BITS-1:0]    older_stride;
   logic [COUNTER_BITS-1:0]   new_counter;
   logic [STRIDE_BITS-1:0]    new_stride;
   logic [63:0]               new_word;
@@ -1025,10 +1153,9 @@
   assign train_difference = sr_train_address - train_last;
   assign train_repeat = train_difference == '0;
 
-  // ORDER-FREE STRIDE CHECK
-  // AGU results reach training in any order, so k merged results need not be the k instances after the last one trained.
-  // A request a whole number of strides ahead, up to 15, counts as correct. One behind, or on the last address, is normally
-  // older than the last trained instance and changes nothing. With stride 0 only the last address itself is correct.
+  // WHOLE STRIDES FROM THE LAST ADDRESS
+  // k merged results need not be the k instances after the last one trained, so a request up to
+  // 15 strides ahead counts as correct. With stride 0 only the last address itself is.
   assign train_near = (train_difference[ADDR_BITS-1:14] == '0) | (train_difference[ADDR_BITS-1:14] == '1);
   assign train_distance = train_difference[ADDR_BITS-1] ? 15'(-train_difference[14:0]) : train_difference[14:0];
   assign stride_size = train_stride[STRIDE_BITS-1] ? -train_stride : train_stride;
@@ -1055,44 +1182,18 @@
   assign train_ahead = train_multiple & (train_difference[ADDR_BITS-1] == train_stride[STRIDE_BITS-1]);
   assign train_behind = ~train_ahead & (train_multiple | train_repeat);
 
-  // A result behind the last address is normally older than the last one trained and changes
-  // nothing. With the flushing mismatch's clear flag it is a walk that starts again, and becomes
-  // the new last address. A result exactly one stride behind, flushed or with a clear counter,
-  // also turns the stride round: a stride of the wrong sign puts every later result of the walk
-  // there, confident or not.
-  assign quiet_turn = train_behind & step_match[1] & (train_counter == '0) & (sr_train_count == 2'd1)
-                    & ~sr_train_clear & ~sr_train_step_valid;
-  assign train_restart = (train_behind & sr_train_clear) | quiet_turn;
-  assign restart_turn = train_restart & step_match[1];
-
-  // FAR BEHIND
-  // A single result 16 to 31 strides behind an unconfident stride means a stride of the wrong sign,
-  // learned from results that arrived out of order, so the stride turns round and the result counts
-  // once for it. Behind a confident stride it is an outer loop starting the walk again, and the
-  // flush that follows restarts it.
-  assign wide_near = (train_difference[ADDR_BITS-1:15] == '0) | (train_difference[ADDR_BITS-1:15] == '1);
-  assign wide_distance = train_difference[ADDR_BITS-1] ? 16'(-train_difference[15:0]) : train_difference[15:0];
-
-  // The multiples come from the stride alone, so they are ready beside the distance.
-  for (genvar steps = 16; steps <= 30; steps += 2) begin : g_far_even
-    assign far_multiple[steps] = {stride_multiple[steps/2], 1'b0};
-  end
-
-  for (genvar steps = 17; steps <= 31; steps += 2) begin : g_far_odd
-    assign far_multiple[steps] = (16'(stride_size) << 4) + 16'(stride_multiple[steps - 16]);
-  end
-
-  for (genvar steps = 16; steps <= 31; steps++) begin : g_far
-    assign far_match[steps - 16] = wide_distance == far_multiple[steps];
-  end
-
-  assign train_flip = wide_near & (|far_match) & (train_difference[ADDR_BITS-1] != train_stride[STRIDE_BITS-1])
-                    & (train_stride != '0) & (sr_train_count == 2'd1) & ~sr_train_clear & ~sr_train_step_valid
-                    & ((train_counter < threshold) | (train_counter == '0));
-
-  // NEW STRIDE
-  // A single result learns R - L unless it turns the stride round. A merged request learns only the step between two of its
-  // results, because (R - L) / k is wrong when the merged results skip an instance that arrives later.
+  // A flushed mismatch always comes after the last one trained, since the flush squashed the rest.
+  // An equal ROB ID is read by address: a recovery can hand it to a new load, and a squashed load
+  // renamed again brings its result a second time.
+  assign order_same = order_last_rob == sr_train_rob;
+  assign train_older = ~sr_train_clear
+                     & (order_stored ? (order_fresh & (rob_older(sr_train_rob, order_last_rob) | (order_same & train_behind)))
+                                     : train_behind);
+
+  // YOUNGER REQUEST
+  // Ahead counts, behind restarts the walk, anything else relearns. A single result learns R - L,
+  // a merged one only the step between two of its results, because (R - L) / k is wrong when the
+  // merged results skip an instance that arrives later.
   assign quotient = train_difference[STRIDE_BITS-1:0];
   assign quotient_valid = (sr_train_count == 2'd1)
                         & ((train_difference[ADDR_BITS-1:STRIDE_BITS-1] == '0) | (train_difference[ADDR_BITS-1:STRIDE_BITS-1] == '1));
@@ -1100,8 +1201,6 @@
   always_comb begin
     if (sr_train_step_valid) begin
       learned_stride = sr_train_step;
-    end else if (train_flip) begin
-      learned_stride = -train_stride;
     end else if (quotient_valid) begin
       learned_stride = quotient;
     end else begin
@@ -1114,24 +1213,32 @@
   assign step_shorter = sr_train_step_valid & (step_size <= stride_size) & (sr_train_step != train_stride);
   assign relearn = step_shorter | ~(train_ahead | train_behind);
 
+  // OLDER REQUEST
+  // Behind the last address it agrees and changes nothing. Otherwise the stride is wrong, and the
+  // distance back to the last address, which is younger, replaces it as a younger mismatch would.
+  assign back_valid = quotient_valid & (quotient != 11'h400);
+  assign older_keeps = ~step_shorter & (train_behind | train_repeat);
+  assign older_relearn = ~older_keeps & (sr_train_step_valid | back_valid);
+  assign older_stride = sr_train_step_valid ? sr_train_step : -quotient;
+
   always_comb begin
-    if (train_flip) begin
-      new_counter = 4'd1;
-    end else if (sr_train_clear || relearn) begin
+    if (train_older) begin
+      new_counter = older_keeps ? train_counter : '0;
+    end else if (sr_train_clear || relearn || train_behind) begin
       new_counter = '0;
     end else if (train_ahead && train_counter != '1) begin
       new_counter = train_counter + 4'd1;
     end else begin
       new_counter = train_counter;
     end
-    if (relearn) begin
+    if (train_older) begin
+      new_stride = older_relearn ? older_stride : train_stride;
+    end else if (relearn) begin
       new_stride = learned_stride;
-    end else if (restart_turn) begin
-      new_stride = -train_stride;
     end else begin
       new_stride = train_stride;
     end
-    if (train_tag_hit && train_behind && !train_restart && !relearn) begin
+    if (train_tag_hit && train_older) begin
       new_word = {sr_train_tag, train_last, new_stride, new_counter};
     end else if (train_tag_hit) begin
       new_word = {sr_train_tag, sr_train_address, new_stride, new_counter};
@@ -1140,6 +1247,62 @@
     end
   end
 
+  // ORDER UPDATE
+  // A request that becomes the last address keeps its ROB ID.
+  logic [OE-1:0]             order_take;
+  logic [OE-1:0]             order_leaves;
+
+  assign order_write = sr_train_valid & (~train_tag_hit | ~train_older);
+
+  for (genvar entry = 0; entry < OE; entry++) begin : g_order_state
+    logic [ROB_BITS-1:0] distance;
+
+    assign distance = newest_rob - order_rob[entry];
+    assign order_take[entry] = order_write & (order_stored ? order_hit[entry] : (order_victim == OB'(entry)));
+    assign order_leaves[entry] = order_valid[entry] & (distance[ROB_BITS-1] | (kill_valid & kill_all));
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      order_valid <= '0;
+      order_old <= '0;
+      order_pointer <= '0;
+    end else begin
+      for (int entry = 0; entry < OE; entry++) begin
+        if (order_take[entry]) begin
+          order_valid[entry] <= 1'b1;
+          order_old[entry] <= 1'b0;
+        end else if (order_leaves[entry]) begin
+          order_old[entry] <= 1'b1;
+        end
+      end
+      if (order_write && !order_stored && order_valid[order_victim] && !order_old[order_victim]) begin
+        order_pointer <= order_victim + OB'(1);
+      end
+    end
+  end
+
+  for (genvar entry = 0; entry < OE; entry++) begin : g_order
+    logic                order_clk;
+    logic [KEY_BITS-1:0] key_q;
+    logic [ROB_BITS-1:0] rob_q;
+
+    lap_clock_gate u_gate (
+      .clk        (clk),
+      .enable     (order_take[entry]),
+      .test_enable(scan_en),
+      .gated_clk  (order_clk)
+    );
+
+    always_ff @(posedge order_clk) begin
+      key_q <= sr_train_key;
+      rob_q <= sr_train_rob;
+    end
+
+    assign order_key[entry] = key_q;
+    assign order_rob[entry] = rob_q;
+  end
+
   // WRITE BUFFER UPDATE
   // Entries of one index merge, so no two entries share an index and drains may go in any order.
   logic [WB-1:0]             insert_match;
@@ -1208,7 +1371,7 @@
       bank_drop_count <= '0;
     end else begin
       ca_valid <= lane_predict;
-      ca_train_valid <= sr_train_valid & train_tag_hit & (sr_train_count == 2'd1) & ~sr_train_clear & ~train_behind;
+      ca_train_valid <= sr_train_valid & train_tag_hit & (sr_train_count == 2'd1) & ~sr_train_clear & ~train_older & ~train_behind;
       lookup_count <= 3'($countones(rn_valid & rn_has_data));
       bank_drop_count <= 3'($countones(rn_valid & ~rn_has_data));
     end
diff -ruN a/rtl/lap_train.sv b/rtl/lap_train.sv
--- a/rtl/lap_train.sv	2026-12-22 23:55:53.338525810 +0000
+++ b/rtl/lap_train.sv	2026-12-22 23:55:53.343421452 +0000
@@ -20,6 +20,7 @@
   input  logic                           mismatch_valid,
   input  logic [PC_BITS-1:0]             mismatch_pc,
   input  logic [ADDR_BITS-1:0]           mismatch_address,
+  input  logic [ROB_BITS-1:0]            mismatch_rob,
 
   // TRAINING SLOT
   output logic                           train_valid,
@@ -28,6 +29,7 @@
   output logic [TAG_BITS-1:0]            train_tag,
   output logic [PC_LOW_BITS-1:0]         train_pc_low,
   output logic [ADDR_BITS-1:0]           train_address,
+  output logic [ROB_BITS-1:0]            train_rob,      // youngest result of the request
   output logic [1:0]                     train_count,
   output logic                           train_clear,
   output logic                           train_step_valid,
@@ -186,6 +188,7 @@
   logic [KEY_BITS-1:0]       reserved_key;
   logic [PC_LOW_BITS-1:0]    reserved_pc_low;
   logic [ADDR_BITS-1:0]      reserved_addr;
+  logic [ROB_BITS-1:0]       reserved_rob;
 
   // ISSUE
   // The reserved slot goes first, so a flush mismatch trains ahead of later results of its PC.
@@ -202,6 +205,7 @@
   assign train_tag = issue_key[TAG_BITS-1:0];
   assign train_pc_low = reserved_valid ? reserved_pc_low : q_pc_low[head];
   assign train_address = reserved_valid ? reserved_addr : q_addr[head];
+  assign train_rob = reserved_valid ? reserved_rob : q_rob[head];
   assign train_count = reserved_valid ? 2'd1 : q_count[head];
   assign train_clear = reserved_valid | q_clear[head];
 
@@ -265,47 +269,50 @@
   end
 
   // MERGE OR APPEND
-  logic [QD-1:0]             dequeued;
-  logic [QD-1:0]             merge_target [AGU_PORTS];
-  logic [AGU_PORTS-1:0]      merges;
-  logic [AGU_PORTS-1:0]      appends;
-  logic [QB:0]               room;
-  logic [QB-1:0]             append_entry [AGU_PORTS];
-  logic [QB:0]               append_total;
-  logic [2:0]                dropped_instances;
-
-  always_comb begin
-    dequeued = '0;
-    dequeued[head] = issue_queue;
-  end
+  // train_accept arrives late, from the stride unit's bank check behind the RN kill, so the queue's
+  // next state is worked out for the head staying (case 0) and for it issuing (case 1), and
+  // issue_queue picks one at the end.
+  logic [QD-1:0]             merge_base [AGU_PORTS];
+  logic [QD-1:0]             merge_target [2][AGU_PORTS];
+  logic [AGU_PORTS-1:0]      merges [2];
+  logic [AGU_PORTS-1:0]      appends [2];
+  logic [QB-1:0]             append_entry [2][AGU_PORTS];
+  logic [QB:0]               append_total [2];
+  logic [2:0]                dropped_instances [2];
 
   for (genvar slot = 0; slot < AGU_PORTS; slot++) begin : g_merge
     for (genvar entry = 0; entry < QD; entry++) begin : g_target
-      assign merge_target[slot][entry] = leader[slot]
-                                       & q_valid[entry]
-                                       & q_newest[entry]
-                                       & ~dequeued[entry]
-                                       & (q_key[entry] == slot_key[slot])
-                                       & ((3'(q_count[entry]) + 3'(group_size[slot])) <= 3'd3);
+      assign merge_base[slot][entry] = leader[slot]
+                                     & q_valid[entry]
+                                     & q_newest[entry]
+                                     & (q_key[entry] == slot_key[slot])
+                                     & ((3'(q_count[entry]) + 3'(group_size[slot])) <= 3'd3);
+      assign merge_target[0][slot][entry] = merge_base[slot][entry];
+      assign merge_target[1][slot][entry] = merge_base[slot][entry] & (QB'(entry) != head);
     end
 
-    assign merges[slot] = |merge_target[slot];
+    assign merges[0][slot] = |merge_target[0][slot];
+    assign merges[1][slot] = |merge_target[1][slot];
   end
 
-  assign room = (QB+1)'(QD) - occupancy + (QB+1)'(issue_queue);
+  for (genvar issue = 0; issue < 2; issue++) begin : g_append
+    logic [QB:0] room;
 
-  always_comb begin
-    append_total = '0;
-    dropped_instances = '0;
-    for (int slot = 0; slot < AGU_PORTS; slot++) begin
-      append_entry[slot] = head + QB'(occupancy) + QB'(append_total);
-      appends[slot] = 1'b0;
-      if (leader[slot] && !merges[slot]) begin
-        if (append_total < room) begin
-          appends[slot] = 1'b1;
-          append_total = append_total + 1'b1;
-        end else begin
-          dropped_instances = dropped_instances + 3'(group_size[slot]);
+    assign room = (QB+1)'(QD) - occupancy + (QB+1)'(issue);
+
+    always_comb begin
+      append_total[issue] = '0;
+      dropped_instances[issue] = '0;
+      for (int slot = 0; slot < AGU_PORTS; slot++) begin
+        append_entry[issue][slot] = head + QB'(occupancy) + QB'(append_total[issue]);
+        appends[issue][slot] = 1'b0;
+        if (leader[slot] && !merges[issue][slot]) begin
+          if (append_total[issue] < room) begin
+            appends[issue][slot] = 1'b1;
+            append_total[issue] = append_total[issue] + 1'b1;
+          end else begin
+            dropped_instances[issue] = dropped_instances[issue] + 3'(group_size[slot]);
+          end
         end
       end
     end
@@ -314,20 +321,26 @@
   // MISMATCH
   // A mismatch marks a queued request of its PC, so that it trains after that request; else it takes the reserved slot.
   logic [KEY_BITS-1:0]       mismatch_key;
-  logic [QD-1:0]             mismatch_match;
-  logic                      mismatch_marks;
+  logic [QD-1:0]             mismatch_base;
+  logic [QD-1:0]             mismatch_match [2];
+  logic [1:0]                mismatch_marks;
   logic                      mismatch_takes_slot;
   logic                      mismatch_dropped;
 
   assign mismatch_key = key_of(mismatch_pc);
 
   for (genvar entry = 0; entry < QD; entry++) begin : g_mismatch
-    assign mismatch_match[entry] = mismatch_valid & train_enable & q_valid[entry] & ~dequeued[entry] & (q_key[entry] == mismatch_key);
+    assign mismatch_base[entry] = mismatch_valid & train_enable & q_valid[entry] & (q_key[entry] == mismatch_key);
+    assign mismatch_match[0][entry] = mismatch_base[entry];
+    assign mismatch_match[1][entry] = mismatch_base[entry] & (QB'(entry) != head);
   end
 
-  assign mismatch_marks = |mismatch_match;
-  assign mismatch_takes_slot = mismatch_valid & train_enable & ~mismatch_marks & (~reserved_valid | issue_reserved);
-  assign mismatch_dropped = mismatch_valid & train_enable & ~mismatch_marks & reserved_valid & ~issue_reserved & (reserved_key != mismatch_key);
+  assign mismatch_marks[0] = |mismatch_match[0];
+  assign mismatch_marks[1] = |mismatch_match[1];
+
+  // The head issues only with the reserved slot empty, so while the slot is full case 0 holds.
+  assign mismatch_takes_slot = mismatch_valid & train_enable & ~mismatch_marks[issue_queue] & (~reserved_valid | issue_reserved);
+  assign mismatch_dropped = mismatch_valid & train_enable & ~mismatch_marks[0] & reserved_valid & ~issue_reserved & (reserved_key != mismatch_key);
 
   // RESERVED SLOT UPDATE
   always_ff @(posedge clk) begin
@@ -343,6 +356,7 @@
       reserved_key <= mismatch_key;
       reserved_pc_low <= mismatch_pc[PC_LOW_BITS-1:0];
       reserved_addr <= mismatch_address;
+      reserved_rob <= mismatch_rob;
     end
   end
 
@@ -353,26 +367,27 @@
       occupancy <= '0;
     end else begin
       head <= head + QB'(issue_queue);
-      occupancy <= occupancy - (QB+1)'(issue_queue) + append_total;
+      occupancy <= occupancy - (QB+1)'(issue_queue) + append_total[issue_queue];
     end
   end
 
   for (genvar entry = 0; entry < QD; entry++) begin : g_entry
-    logic                    append_here;
-    logic                    merge_here;
-    logic [1:0]              source;
-    logic                    superseded;
+    logic                    append_here [2];
+    logic                    merge_here [2];
+    logic [1:0]              source [2];
+    logic                    superseded [2];
+    logic                    write_case [2];
     logic                    write;
     logic                    entry_clk;
-    logic [KEY_BITS-1:0]     key_next;
-    logic [PC_LOW_BITS-1:0]  pc_low_next;
-    logic [ADDR_BITS-1:0]    addr_next;
-    logic [ROB_BITS-1:0]     rob_next;
-    logic [1:0]              count_next;
-    logic                    clear_next;
-    logic                    group_younger;
-    logic                    pair_next;
-    logic [11:0]             pair_low_next;
+    logic [KEY_BITS-1:0]     key_next [2];
+    logic [PC_LOW_BITS-1:0]  pc_low_next [2];
+    logic [ADDR_BITS-1:0]    addr_next [2];
+    logic [ROB_BITS-1:0]     rob_next [2];
+    logic [1:0]              count_next [2];
+    logic                    clear_next [2];
+    logic                    pair_next [2];
+    logic [11:0]             pair_low_next [2];
+    logic [AGU_PORTS-1:0]    group_younger;
     logic [KEY_BITS-1:0]     key_q;
     logic [PC_LOW_BITS-1:0]  pc_low_q;
     logic [ADDR_BITS-1:0]    addr_q;
@@ -383,66 +398,75 @@
     logic [11:0]             pair_low_q;
 
     always_comb begin
-      append_here = 1'b0;
-      merge_here = 1'b0;
-      source = '0;
-      superseded = 1'b0;
       for (int slot = 0; slot < AGU_PORTS; slot++) begin
-        if (appends[slot] && append_entry[slot] == QB'(entry)) begin
-          append_here = 1'b1;
-          source = 2'(slot);
-        end
-        if (merge_target[slot][entry]) begin
-          merge_here = 1'b1;
-          source = 2'(slot);
-        end
-        if (appends[slot] && slot_key[slot] == q_key[entry]) begin
-          superseded = 1'b1;
-        end
+        group_younger[slot] = rob_older(q_rob[entry], group_rob[slot]);
       end
+    end
 
-      key_next = q_key[entry];
-      pc_low_next = q_pc_low[entry];
-      addr_next = q_addr[entry];
-      rob_next = q_rob[entry];
-      count_next = q_count[entry];
-      clear_next = q_clear[entry] | mismatch_match[entry];
-      pair_next = q_pair[entry];
-      pair_low_next = q_pair_low[entry];
-      group_younger = rob_older(q_rob[entry], group_rob[source]);
-      if (append_here) begin
-        key_next = slot_key[source];
-        pc_low_next = slot_pc_low[source];
-        addr_next = group_addr[source];
-        rob_next = group_rob[source];
-        count_next = group_size[source];
-        clear_next = 1'b0;
-        pair_next = group_pair[source];
-        pair_low_next = group_pair_low[source];
-      end else if (merge_here) begin
-        count_next = q_count[entry] + group_size[source];
-        if (group_younger) begin
-          addr_next = group_addr[source];
-          rob_next = group_rob[source];
+    for (genvar issue = 0; issue < 2; issue++) begin : g_case
+      always_comb begin
+        append_here[issue] = 1'b0;
+        merge_here[issue] = 1'b0;
+        source[issue] = '0;
+        superseded[issue] = 1'b0;
+        for (int slot = 0; slot < AGU_PORTS; slot++) begin
+          if (appends[issue][slot] && append_entry[issue][slot] == QB'(entry)) begin
+            append_here[issue] = 1'b1;
+            source[issue] = 2'(slot);
+          end
+          if (merge_target[issue][slot][entry]) begin
+            merge_here[issue] = 1'b1;
+            source[issue] = 2'(slot);
+          end
+          if (appends[issue][slot] && slot_key[slot] == q_key[entry]) begin
+            superseded[issue] = 1'b1;
+          end
         end
 
-        // newest pair of results
-        if (group_younger && group_size[source] != 2'd1) begin
-          pair_next = group_pair[source];
-          pair_low_next = group_pair_low[source];
-        end else begin
-          pair_next = q_addr[entry][ADDR_BITS-1:12] == group_addr[source][ADDR_BITS-1:12];
-          pair_low_next = group_younger ? q_addr[entry][11:0] : group_addr[source][11:0];
+        key_next[issue] = q_key[entry];
+        pc_low_next[issue] = q_pc_low[entry];
+        addr_next[issue] = q_addr[entry];
+        rob_next[issue] = q_rob[entry];
+        count_next[issue] = q_count[entry];
+        clear_next[issue] = q_clear[entry] | mismatch_match[issue][entry];
+        pair_next[issue] = q_pair[entry];
+        pair_low_next[issue] = q_pair_low[entry];
+        if (append_here[issue]) begin
+          key_next[issue] = slot_key[source[issue]];
+          pc_low_next[issue] = slot_pc_low[source[issue]];
+          addr_next[issue] = group_addr[source[issue]];
+          rob_next[issue] = group_rob[source[issue]];
+          count_next[issue] = group_size[source[issue]];
+          clear_next[issue] = 1'b0;
+          pair_next[issue] = group_pair[source[issue]];
+          pair_low_next[issue] = group_pair_low[source[issue]];
+        end else if (merge_here[issue]) begin
+          count_next[issue] = q_count[entry] + group_size[source[issue]];
+          if (group_younger[source[issue]]) begin
+            addr_next[issue] = group_addr[source[issue]];
+            rob_next[issue] = group_rob[source[issue]];
+          end
+
+          // newest pair of results
+          if (group_younger[source[issue]] && group_size[source[issue]] != 2'd1) begin
+            pair_next[issue] = group_pair[source[issue]];
+            pair_low_next[issue] = group_pair_low[source[issue]];
+          end else begin
+            pair_next[issue] = q_addr[entry][ADDR_BITS-1:12] == group_addr[source[issue]][ADDR_BITS-1:12];
+            pair_low_next[issue] = group_younger[source[issue]] ? q_addr[entry][11:0] : group_addr[source[issue]][11:0];
+          end
         end
       end
+
+      assign write_case[issue] = append_here[issue] | merge_here[issue] | mismatch_match[issue][entry];
     end
 
-    assign write = append_here | merge_here | mismatch_match[entry];
+    assign write = write_case[issue_queue];
 
     always_ff @(posedge clk) begin
-      if (append_here) begin
+      if (append_here[issue_queue]) begin
         q_newest[entry] <= 1'b1;
-      end else if (superseded) begin
+      end else if (superseded[issue_queue]) begin
         q_newest[entry] <= 1'b0;
       end
     end
@@ -455,14 +479,14 @@
     );
 
     always_ff @(posedge entry_clk) begin
-      key_q <= key_next;
-      pc_low_q <= pc_low_next;
-      addr_q <= addr_next;
-      rob_q <= rob_next;
-      count_q <= count_next;
-      clear_q <= clear_next;
-      pair_q <= pair_next;
-      pair_low_q <= pair_low_next;
+      key_q <= key_next[issue_queue];
+      pc_low_q <= pc_low_next[issue_queue];
+      addr_q <= addr_next[issue_queue];
+      rob_q <= rob_next[issue_queue];
+      count_q <= count_next[issue_queue];
+      clear_q <= clear_next[issue_queue];
+      pair_q <= pair_next[issue_queue];
+      pair_low_q <= pair_low_next[issue_queue];
     end
 
     assign q_key[entry] = key_q;
@@ -482,7 +506,7 @@
       train_drop_count <= '0;
     end else begin
       train_request_count <= 3'($countones(request));
-      train_drop_count <= dropped_instances + 3'(mismatch_dropped);
+      train_drop_count <= dropped_instances[issue_queue] + 3'(mismatch_dropped);
     end
   end
 
