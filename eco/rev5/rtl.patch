diff -ruN a/rtl/lap.sv b/rtl/lap.sv
--- a/rtl/lap.sv	2026-12-22 18:44:38.814824377 +0000
+++ b/rtl/lap.sv	2026-12-22 18:44:38.828194201 +0000
@@ -262,6 +262,7 @@
     .eq_spec_entry      (pred_spec_entry),
     .eq_spec_epoch      (pred_spec_epoch),
     .eq_addr            (pred_addr),
+    .eq_rob             (pred_rob),
     .eq_stale           (pred_stale),
     .ca_train_valid     (ca_train_valid),
     .ca_train_bank      (ca_train_bank),
diff -ruN a/rtl/lap_config.sv b/rtl/lap_config.sv
--- a/rtl/lap_config.sv	2026-12-22 18:44:38.814584607 +0000
+++ b/rtl/lap_config.sv	2026-12-22 18:44:38.828027208 +0000
@@ -57,7 +57,7 @@
   localparam logic [11:0] ADDR_COUNTERS = 12'h020;
   localparam int COUNTERS = 10;
 
-  localparam logic [31:0] ID_VALUE = 32'h4C41_5004;
+  localparam logic [31:0] ID_VALUE = 32'h4C41_5005;
   localparam logic [3:0] THRESHOLD_DEFAULT = 4'd3;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
diff -ruN a/rtl/lap_stride.sv b/rtl/lap_stride.sv
--- a/rtl/lap_stride.sv	2026-12-22 18:44:38.817373568 +0000
+++ b/rtl/lap_stride.sv	2026-12-22 18:44:38.829738818 +0000
@@ -74,6 +74,7 @@
   input  logic [LANES*4-1:0]             eq_spec_entry,
   input  logic [LANES*2-1:0]             eq_spec_epoch,
   input  logic [LANES*ADDR_BITS-1:0]     eq_addr,
+  input  logic [LANES*ROB_BITS-1:0]      eq_rob,
   output logic [LANES-1:0]               eq_stale,
 
   // CA TRAINING
@@ -475,6 +476,11 @@
     assign lane_confident[lane] = table_counter[lane] >= threshold;
   end
 
+  // Twelve bits that tell a redirect's address from its instance's real one
+  function automatic logic [11:0] address_fold(input logic [ADDR_BITS-1:0] address);
+    return address[11:0] ^ address[23:12] ^ address[35:24] ^ 12'(address[ADDR_BITS-1:36]);
+  endfunction
+
   // AGU RESULTS AGAINST THE SPECULATIVE TABLE
   // Only the lowest port with an anchor match resolves this cycle; another matched anchor is dropped and taken again by the next instance.
   logic [SE-1:0]             agu_hit [AGU_PORTS];
@@ -518,6 +524,32 @@
     end
   end
 
+  // REDIRECT CHECK
+  // A conflict keeps its redirect's ROB ID and folded address. When that instance's AGU result
+  // arrives at another address, the redirect was wrong, and a strided entry clears its context
+  // flag as the kill of a flushed redirect would. A redirect that never launched raises no flush,
+  // so without this the flag would stay set until a recovery reached the entry.
+  logic [SE-1:0]             check_valid;
+  logic [ROB_BITS-1:0]       check_rob [SE];
+  logic [11:0]               check_fold [SE];
+  logic [SE-1:0]             check_seen;
+  logic [SE-1:0]             check_wrong;
+  logic [11:0]               agu_fold [AGU_PORTS];
+
+  always_comb begin
+    check_seen = '0;
+    check_wrong = '0;
+    for (int port = 0; port < AGU_PORTS; port++) begin
+      agu_fold[port] = address_fold(spec_agu_address[port*ADDR_BITS +: ADDR_BITS]);
+      for (int entry = 0; entry < SE; entry++) begin
+        if (agu_hit[port][entry] && check_valid[entry] && check_rob[entry] == spec_agu_rob[port*ROB_BITS +: ROB_BITS]) begin
+          check_seen[entry] = 1'b1;
+          check_wrong[entry] = check_wrong[entry] | (agu_fold[port] != check_fold[entry]);
+        end
+      end
+    end
+  end
+
   // PENDING ANCHOR
   logic                      pending_valid;
   logic [$clog2(SE)-1:0]     pending_entry;
@@ -575,6 +607,8 @@
   logic [SE-1:0]             redirect_here;
   logic [SE-1:0]             redirect_conflict;
   logic [ADDR_BITS-1:0]      redirect_address [SE];
+  logic [ROB_BITS-1:0]       redirect_rob [SE];
+  logic [11:0]               redirect_fold [SE];
   logic [3:0]                eq_lane_entry [LANES];
   logic [1:0]                eq_lane_epoch [LANES];
   logic [LANES-1:0]          eq_lane_redirect;
@@ -592,11 +626,15 @@
       hit = 1'b0;
       older_lane = 1'b0;
       redirect_address[entry] = '0;
+      redirect_rob[entry] = '0;
+      redirect_fold[entry] = '0;
       for (int lane = 0; lane < LANES; lane++) begin
         if (eq_lane_redirect[lane] && eq_lane_entry[lane] == 4'(entry) && eq_lane_epoch[lane] == spec_epoch[entry]) begin
           hit = 1'b1;
           older_lane = older_lane | ~eq_spec_newest[lane];
           redirect_address[entry] = redirect_address[entry] | eq_addr[lane*ADDR_BITS +: ADDR_BITS];
+          redirect_rob[entry] = redirect_rob[entry] | eq_rob[lane*ROB_BITS +: ROB_BITS];
+          redirect_fold[entry] = redirect_fold[entry] | address_fold(eq_addr[lane*ADDR_BITS +: ADDR_BITS]);
         end
       end
       redirect_here[entry] = hit & spec_valid[entry] & spec_live[entry] & ~entry_killed[entry];
@@ -647,16 +685,27 @@
   logic [1:0]                alloc_lane;
   logic [SE-1:0]             victim_free;
   logic [SE-1:0]             victim_idle;
+  logic [SE-1:0]             anchor_match_any;
   logic [$clog2(SE)-1:0]     victim;
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_alloc
     assign alloc_candidate[lane] = sr_alive[lane] & sr_tag_hit[lane] & ~lane_spec_any[lane] & (sr_rank[lane] == 2'd0);
   end
 
+  always_comb begin
+    anchor_match_any = '0;
+    for (int port = 0; port < AGU_PORTS; port++) begin
+      anchor_match_any = anchor_match_any | anchor_match[port];
+    end
+  end
+
+  // An entry whose anchor result matches in this cycle resolves in the next, so it is left out
+  // here as well as in its resolve cycle. Taken now, it would go live from the old key's anchor.
   for (genvar entry = 0; entry < SE; entry++) begin : g_victim
     assign victim_free[entry] = ~spec_valid[entry];
     assign victim_idle[entry] = (spec_count[entry] == '0)
                               & ~(|entry_lanes[entry])
+                              & ~anchor_match_any[entry]
                               & ~(pending_valid & (pending_entry == $clog2(SE)'(entry)))
                               & ~entry_killed[entry];
   end
@@ -725,6 +774,10 @@
     logic [INFLIGHT_BITS-1:0] since_next;
     logic [1:0]               epoch_next;
     logic                     ctx_next;
+    logic                     check_valid_next;
+    logic                     check_set;
+    logic [ROB_BITS-1:0]      check_rob_q;
+    logic [11:0]              check_fold_q;
     logic                     entry_clk;
     logic [KEY_BITS-1:0]      key_q;
     logic [ADDR_BITS-1:0]     last_q;
@@ -757,6 +810,8 @@
       since_next = spec_since[entry];
       epoch_next = spec_epoch[entry];
       ctx_next = spec_ctx[entry];
+      check_valid_next = check_valid[entry] & ~check_seen[entry];
+      check_set = 1'b0;
 
       // A kill ends an exact re-seed of a load with a confident stride, so a strided loop whose
       // redirect was flushed re-seeds by the stride formula. Any other load keeps the flag, since
@@ -768,11 +823,13 @@
         since_next = '0;
         epoch_next = spec_epoch[entry] + 2'd1;
         ctx_next = spec_ctx[entry] & ~spec_strided[entry];
+        check_valid_next = 1'b0;
       end else if (alloc_here) begin
         valid_next = 1'b1;
         live_next = 1'b0;
         epoch_next = spec_epoch[entry] + 2'd1;
         ctx_next = 1'b0;
+        check_valid_next = 1'b0;
         anchor_valid_next = 1'b1;
         key_next = sr_key[alloc_lane];
         stride_next = table_stride[alloc_lane];
@@ -800,6 +857,8 @@
             since_next = any_lane ? INFLIGHT_BITS'(entry_lane_count[entry] - 3'd1) : '0;
             epoch_next = spec_epoch[entry] + 2'd1;
             ctx_next = 1'b1;
+            check_valid_next = 1'b1;
+            check_set = 1'b1;
             if (any_lane && leader_tag_hit) begin
               stride_next = leader_stride;
             end
@@ -844,6 +903,10 @@
           end
         end
       end
+
+      if (check_wrong[entry] && spec_strided[entry] && !check_set) begin
+        ctx_next = 1'b0;
+      end
     end
 
     assign write = entry_killed[entry]
@@ -861,6 +924,7 @@
         spec_anchor_valid[entry] <= 1'b0;
         spec_ctx[entry] <= 1'b0;
         spec_strided[entry] <= 1'b0;
+        check_valid[entry] <= 1'b0;
         epoch_q <= '0;
       end else begin
         if (alloc_here) begin
@@ -872,6 +936,7 @@
         spec_live[entry] <= live_next;
         spec_anchor_valid[entry] <= anchor_valid_next;
         spec_ctx[entry] <= ctx_next;
+        check_valid[entry] <= check_valid_next;
         epoch_q <= epoch_next;
       end
     end
@@ -891,6 +956,10 @@
       ckpt_q <= ckpt_next;
       anchor_rob_q <= anchor_rob_next;
       since_q <= since_next;
+      if (check_set) begin
+        check_rob_q <= redirect_rob[entry];
+        check_fold_q <= redirect_fold[entry];
+      end
     end
 
     assign spec_key[entry] = key_q;
@@ -901,6 +970,8 @@
     assign spec_anchor_rob[entry] = anchor_rob_q;
     assign spec_since[entry] = since_q;
     assign spec_epoch[entry] = epoch_q;
+    assign check_rob[entry] = check_rob_q;
+    assign check_fold[entry] = check_fold_q;
   end
 
   // SR TRAINING
@@ -920,8 +991,14 @@
   logic                      train_multiple;
   logic                      train_ahead;
   logic                      train_behind;
-  logic                      relearn_behind;
   logic                      train_restart;
+  logic                      quiet_turn;
+  logic                      restart_turn;
+  logic                      wide_near;
+  logic [15:0]               wide_distance;
+  logic [15:0]               far_multiple [16:31];
+  logic [15:0]               far_match;
+  logic                      train_flip;
   logic                      quotient_valid;
   logic [STRIDE_BITS-1:0]    quotient;
   logic [STRIDE_BITS-1:0]    step_size;
@@ -978,35 +1055,82 @@
   assign train_ahead = train_multiple & (train_difference[ADDR_BITS-1] == train_stride[STRIDE_BITS-1]);
   assign train_behind = ~train_ahead & (train_multiple | train_repeat);
 
-  // A walk that starts again behind the last address would otherwise never retrain, so with the flushing mismatch's clear
-  // flag a result behind the last address becomes the new last address, and so does one on it or 2 to 15 strides behind
-  // once the counter is clear. Exactly one stride behind with a clear counter relearns the stride instead: after a late
-  // result has taught a stride of the wrong sign, every later result of the walk lands there.
-  assign relearn_behind = train_behind & step_match[1] & ~sr_train_clear & (train_counter == '0);
-  assign train_restart = train_behind & ~relearn_behind & (sr_train_clear | (train_counter == '0));
+  // A result behind the last address is normally older than the last one trained and changes
+  // nothing. With the flushing mismatch's clear flag it is a walk that starts again, and becomes
+  // the new last address. A result exactly one stride behind, flushed or with a clear counter,
+  // also turns the stride round: a stride of the wrong sign puts every later result of the walk
+  // there, confident or not.
+  assign quiet_turn = train_behind & step_match[1] & (train_counter == '0) & (sr_train_count == 2'd1)
+                    & ~sr_train_clear & ~sr_train_step_valid;
+  assign train_restart = (train_behind & sr_train_clear) | quiet_turn;
+  assign restart_turn = train_restart & step_match[1];
+
+  // FAR BEHIND
+  // A single result 16 to 31 strides behind an unconfident stride means a stride of the wrong sign,
+  // learned from results that arrived out of order, so the stride turns round and the result counts
+  // once for it. Behind a confident stride it is an outer loop starting the walk again, and the
+  // flush that follows restarts it.
+  assign wide_near = (train_difference[ADDR_BITS-1:15] == '0) | (train_difference[ADDR_BITS-1:15] == '1);
+  assign wide_distance = train_difference[ADDR_BITS-1] ? 16'(-train_difference[15:0]) : train_difference[15:0];
+
+  // The multiples come from the stride alone, so they are ready beside the distance.
+  for (genvar steps = 16; steps <= 30; steps += 2) begin : g_far_even
+    assign far_multiple[steps] = {stride_multiple[steps/2], 1'b0};
+  end
+
+  for (genvar steps = 17; steps <= 31; steps += 2) begin : g_far_odd
+    assign far_multiple[steps] = (16'(stride_size) << 4) + 16'(stride_multiple[steps - 16]);
+  end
+
+  for (genvar steps = 16; steps <= 31; steps++) begin : g_far
+    assign far_match[steps - 16] = wide_distance == far_multiple[steps];
+  end
+
+  assign train_flip = wide_near & (|far_match) & (train_difference[ADDR_BITS-1] != train_stride[STRIDE_BITS-1])
+                    & (train_stride != '0) & (sr_train_count == 2'd1) & ~sr_train_clear & ~sr_train_step_valid
+                    & ((train_counter < threshold) | (train_counter == '0));
 
   // NEW STRIDE
-  // A single result learns R - L. A merged request learns only the step between two of its results, because (R - L) / k is
-  // wrong when the merged results skip an instance that arrives later.
+  // A single result learns R - L unless it turns the stride round. A merged request learns only the step between two of its
+  // results, because (R - L) / k is wrong when the merged results skip an instance that arrives later.
   assign quotient = train_difference[STRIDE_BITS-1:0];
   assign quotient_valid = (sr_train_count == 2'd1)
                         & ((train_difference[ADDR_BITS-1:STRIDE_BITS-1] == '0) | (train_difference[ADDR_BITS-1:STRIDE_BITS-1] == '1));
-  assign learned_stride = sr_train_step_valid ? sr_train_step : (quotient_valid ? quotient : '0);
+
+  always_comb begin
+    if (sr_train_step_valid) begin
+      learned_stride = sr_train_step;
+    end else if (train_flip) begin
+      learned_stride = -train_stride;
+    end else if (quotient_valid) begin
+      learned_stride = quotient;
+    end else begin
+      learned_stride = '0;
+    end
+  end
 
   // A step is never shorter than the true stride, so a shorter one, or one as long the other way, replaces the stride.
   assign step_size = sr_train_step[STRIDE_BITS-1] ? -sr_train_step : sr_train_step;
   assign step_shorter = sr_train_step_valid & (step_size <= stride_size) & (sr_train_step != train_stride);
-  assign relearn = step_shorter | relearn_behind | ~(train_ahead | train_behind);
+  assign relearn = step_shorter | ~(train_ahead | train_behind);
 
   always_comb begin
-    if (sr_train_clear || relearn) begin
+    if (train_flip) begin
+      new_counter = 4'd1;
+    end else if (sr_train_clear || relearn) begin
       new_counter = '0;
     end else if (train_ahead && train_counter != '1) begin
       new_counter = train_counter + 4'd1;
     end else begin
       new_counter = train_counter;
     end
-    new_stride = relearn ? learned_stride : train_stride;
+    if (relearn) begin
+      new_stride = learned_stride;
+    end else if (restart_turn) begin
+      new_stride = -train_stride;
+    end else begin
+      new_stride = train_stride;
+    end
     if (train_tag_hit && train_behind && !train_restart && !relearn) begin
       new_word = {sr_train_tag, train_last, new_stride, new_counter};
     end else if (train_tag_hit) begin
