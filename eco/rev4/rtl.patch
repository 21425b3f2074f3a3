diff --git a/rtl/lap_config.sv b/rtl/lap_config.sv
--- a/rtl/lap_config.sv
+++ b/rtl/lap_config.sv
@@ -57,7 +57,7 @@
   localparam logic [11:0] ADDR_COUNTERS = 12'h020;
   localparam int COUNTERS = 10;
 
-  localparam logic [31:0] ID_VALUE = 32'h4C41_5003;
+  localparam logic [31:0] ID_VALUE = 32'h4C41_5004;
   localparam logic [3:0] THRESHOLD_DEFAULT = 4'd3;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
diff --git a/rtl/lap_launch_queue.sv b/rtl/lap_launch_queue.sv
--- a/rtl/lap_launch_queue.sv
+++ b/rtl/lap_launch_queue.sv
@@ -347,9 +347,11 @@
   // PORT AND TRACKER WRITE
 
   // A launch on el_* in the cycle after a recovery may carry a killed load; it
-  // still goes out, but it makes no tracker entry.
+  // still goes out, but it makes no tracker entry. The registered reset masks
+  // el_valid, which a pick at the edge that first samples rst_n low would
+  // otherwise raise in reset.
   always_comb begin
-    el_valid = launch_valid;
+    el_valid = launch_valid & {LAUNCH_PORTS{~reset}};
     for (int p = 0; p < LAUNCH_PORTS; p++) begin
       el_addr[p*ADDR_BITS +: ADDR_BITS] = launch_addr[p];
       el_prd[p*PRD_BITS +: PRD_BITS] = launch_prd[p];
diff --git a/rtl/lap_pkg.sv b/rtl/lap_pkg.sv
--- a/rtl/lap_pkg.sv
+++ b/rtl/lap_pkg.sv
@@ -45,10 +45,11 @@
   endfunction
 
   // Context-table index and tag from PC, last address and the address before it
+  // The last term keeps the index one-to-one in last[12:3] when previous equals last, as for a stride of 0.
   function automatic logic [9:0] context_hash(input logic [PC_BITS-1:0] pc,
                                               input logic [ADDR_BITS-1:0] last,
                                               input logic [ADDR_BITS-1:0] previous);
-    return pc[9:0] ^ last[12:3] ^ {previous[7:3], previous[12:8]};
+    return pc[9:0] ^ last[12:3] ^ {previous[7:3], previous[12:8]} ^ {last[7:3], 5'd0};
   endfunction
 
   function automatic logic [TAG_BITS-1:0] context_tag(input logic [PC_BITS-1:0] pc,
@@ -69,7 +70,7 @@
   localparam int KEY_BITS = 19;            // stride bank, row and tag
   localparam int PC_LOW_BITS = 19;         // PC[20:2], enough for the context hash and tag
   localparam int SPEC_ENTRIES = 16;
-  localparam int INFLIGHT_BITS = 6;
+  localparam int INFLIGHT_BITS = 8;        // instances in flight, at most 256 in the ROB
   localparam int TRAIN_QUEUE_DEPTH = 8;
   localparam int WRITE_BUFFER_DEPTH = 4;
 
diff --git a/rtl/lap_rename.sv b/rtl/lap_rename.sv
--- a/rtl/lap_rename.sv
+++ b/rtl/lap_rename.sv
@@ -55,6 +55,7 @@
   logic [PRD_BITS-1:0]            lane_prd [LANES];
   logic [ROB_BITS-1:0]            lane_rob [LANES];
   logic [CKPT_BITS-1:0]           lane_ckpt [LANES];
+  logic                           ready_q;
   logic                           recover;
   logic                           flush_older;
   logic [CKPT_BITS-1:0]           kill_ckpt_next;
@@ -72,16 +73,20 @@
     if (reset) begin
       init_active <= 1'b1;
       init_row <= '0;
-      ren_ready <= 1'b0;
+      ready_q <= 1'b0;
     end else if (init_active) begin
       init_row <= init_row + 8'd1;
       init_active <= (init_row != 8'hff);
-      ren_ready <= (init_row == 8'hff);
+      ready_q <= (init_row == 8'hff);
     end else begin
-      ren_ready <= 1'b1;
+      ready_q <= 1'b1;
     end
   end
 
+  // The registered reset also masks ren_ready, because the ready flop still holds 1 in the cycle after the edge that first
+  // samples rst_n low.
+  assign ren_ready = ready_q & ~reset;
+
   // LANE REGISTERS
   always_ff @(posedge clk) begin
     if (reset) begin
diff --git a/rtl/lap_stride.sv b/rtl/lap_stride.sv
--- a/rtl/lap_stride.sv
+++ b/rtl/lap_stride.sv
@@ -91,12 +91,13 @@
 
   localparam int WB = WRITE_BUFFER_DEPTH;
   localparam int SE = SPEC_ENTRIES;
+  localparam int INSTANCE_BITS = INFLIGHT_BITS + 1;   // a since count plus the lanes of one cycle
 
-  // Signed stride times a small count, extended to an address
+  // Signed stride times an instance count, extended to an address
   function automatic logic [ADDR_BITS-1:0] stride_times(input logic [STRIDE_BITS-1:0] stride,
-                                                        input logic [6:0] count);
-    logic signed [17:0] product;
-    product = 18'($signed(stride)) * $signed({11'd0, count});
+                                                        input logic [INSTANCE_BITS-1:0] count);
+    logic signed [STRIDE_BITS+INSTANCE_BITS-1:0] product;
+    product = (STRIDE_BITS+INSTANCE_BITS)'($signed(stride)) * $signed({STRIDE_BITS'(0), count});
     return ADDR_BITS'(product);
   endfunction
 
@@ -396,6 +397,7 @@
   logic [INFLIGHT_BITS-1:0]  spec_since [SE];
   logic [1:0]                spec_epoch [SE];
   logic [SE-1:0]             spec_ctx;         // re-seed exactly
+  logic [SE-1:0]             spec_strided;     // stride confident at the last SR
   logic [SE-1:0]             touch_q1;         // an instance at SR one and two cycles ago
   logic [SE-1:0]             touch_q2;
 
@@ -451,10 +453,10 @@
     logic                   resync_hit;
     logic                   stride_changed;
 
-    assign spec_base = spec_last_lane[lane] + stride_times(spec_stride_lane[lane], 7'(sr_rank[lane]));
-    assign spec_guess[lane] = spec_last_lane[lane] + stride_times(spec_stride_lane[lane], 7'(sr_rank[lane]) + 7'd1);
-    assign table_base = table_last[lane] + stride_times(table_stride[lane], 7'(sr_rank[lane]));
-    assign table_guess = table_last[lane] + stride_times(table_stride[lane], 7'(sr_rank[lane]) + 7'd1);
+    assign spec_base = spec_last_lane[lane] + stride_times(spec_stride_lane[lane], INSTANCE_BITS'(sr_rank[lane]));
+    assign spec_guess[lane] = spec_last_lane[lane] + stride_times(spec_stride_lane[lane], INSTANCE_BITS'(sr_rank[lane]) + 1'b1);
+    assign table_base = table_last[lane] + stride_times(table_stride[lane], INSTANCE_BITS'(sr_rank[lane]));
+    assign table_guess = table_last[lane] + stride_times(table_stride[lane], INSTANCE_BITS'(sr_rank[lane]) + 1'b1);
 
     assign lane_base[lane] = lane_spec_live[lane] ? spec_base : table_base;
     assign lane_guess[lane] = lane_spec_live[lane] ? spec_guess[lane] : table_guess;
@@ -625,16 +627,17 @@
 
   // ANCHOR RESOLUTION
   // The anchor's real address plus one stride for every later instance gives the exact last address.
+  // The anchor and the instances counted after it sit in the ROB together, so the since count stays below 256.
   logic                      resolve_valid;
   logic [ADDR_BITS-1:0]      resolve_last;
-  logic [6:0]                resolve_instances;
+  logic [INSTANCE_BITS-1:0]  resolve_instances;
 
   assign resolve_valid = pending_valid
                        & spec_valid[pending_entry]
                        & ~spec_live[pending_entry]
                        & spec_anchor_valid[pending_entry]
                        & ~entry_killed[pending_entry];
-  assign resolve_instances = 7'(spec_since[pending_entry]) + 7'(entry_lane_count[pending_entry]);
+  assign resolve_instances = INSTANCE_BITS'(spec_since[pending_entry]) + INSTANCE_BITS'(entry_lane_count[pending_entry]);
   assign resolve_last = pending_address + stride_times(spec_stride[pending_entry], resolve_instances);
 
   // ALLOCATION
@@ -707,8 +710,8 @@
     logic                     leader_tag_hit;
     logic [STRIDE_BITS-1:0]   leader_stride;
     logic [ROB_BITS-1:0]      leader_rob;
-    logic [7:0]               count_sum;
-    logic [6:0]               since_sum;
+    logic [INFLIGHT_BITS+1:0] count_sum;
+    logic [INFLIGHT_BITS-1:0] since_sum;
     logic                     write;
     logic                     valid_next;
     logic                     live_next;
@@ -738,8 +741,8 @@
     assign leader_tag_hit = sr_tag_hit[entry_leader[entry]];
     assign leader_stride = table_stride[entry_leader[entry]];
     assign leader_rob = sr_rob[entry_leader[entry]];
-    assign count_sum = 8'(spec_count[entry]) + 8'(entry_lane_count[entry]) - 8'(agu_decrement[entry]);
-    assign since_sum = 7'(spec_since[entry]) + 7'(entry_lane_count[entry]);
+    assign count_sum = (INFLIGHT_BITS+2)'(spec_count[entry]) + (INFLIGHT_BITS+2)'(entry_lane_count[entry]) - (INFLIGHT_BITS+2)'(agu_decrement[entry]);
+    assign since_sum = spec_since[entry] + INFLIGHT_BITS'(entry_lane_count[entry]);
 
     always_comb begin
       valid_next = spec_valid[entry];
@@ -755,12 +758,16 @@
       epoch_next = spec_epoch[entry];
       ctx_next = spec_ctx[entry];
 
+      // A kill ends an exact re-seed of a load with a confident stride, so a strided loop whose
+      // redirect was flushed re-seeds by the stride formula. Any other load keeps the flag, since
+      // the formula would give its history a wrong base.
       if (entry_killed[entry]) begin
         live_next = 1'b0;
         anchor_valid_next = 1'b0;
         count_next = '0;
         since_next = '0;
         epoch_next = spec_epoch[entry] + 2'd1;
+        ctx_next = spec_ctx[entry] & ~spec_strided[entry];
       end else if (alloc_here) begin
         valid_next = 1'b1;
         live_next = 1'b0;
@@ -774,9 +781,9 @@
         anchor_rob_next = sr_rob[alloc_lane];
         since_next = INFLIGHT_BITS'(key_lanes[alloc_lane] - 3'd1);
       end else if (spec_valid[entry]) begin
-        if (count_sum[7]) begin
+        if (count_sum[INFLIGHT_BITS+1]) begin
           count_next = '0;
-        end else if (count_sum[6]) begin
+        end else if (count_sum[INFLIGHT_BITS]) begin
           count_next = '1;
         end else begin
           count_next = count_sum[INFLIGHT_BITS-1:0];
@@ -829,8 +836,7 @@
             anchor_valid_next = 1'b0;
             since_next = '0;
           end else if (spec_anchor_valid[entry] && any_lane) begin
-            anchor_valid_next = ~since_sum[6];
-            since_next = since_sum[INFLIGHT_BITS-1:0];
+            since_next = since_sum;
           end else if (any_lane) begin
             anchor_valid_next = 1'b1;
             anchor_rob_next = leader_rob;
@@ -854,8 +860,14 @@
         spec_live[entry] <= 1'b0;
         spec_anchor_valid[entry] <= 1'b0;
         spec_ctx[entry] <= 1'b0;
+        spec_strided[entry] <= 1'b0;
         epoch_q <= '0;
       end else begin
+        if (alloc_here) begin
+          spec_strided[entry] <= lane_confident[alloc_lane];
+        end else if (any_lane) begin
+          spec_strided[entry] <= lane_confident[entry_leader[entry]] & leader_tag_hit;
+        end
         spec_valid[entry] <= valid_next;
         spec_live[entry] <= live_next;
         spec_anchor_valid[entry] <= anchor_valid_next;
@@ -908,6 +920,7 @@
   logic                      train_multiple;
   logic                      train_ahead;
   logic                      train_behind;
+  logic                      relearn_behind;
   logic                      train_restart;
   logic                      quotient_valid;
   logic [STRIDE_BITS-1:0]    quotient;
@@ -937,8 +950,8 @@
 
   // ORDER-FREE STRIDE CHECK
   // AGU results reach training in any order, so k merged results need not be the k instances after the last one trained.
-  // A request a whole number of strides ahead, up to 15, counts as correct. One behind, or on the last address, is older than
-  // the last trained instance and changes nothing. With stride 0 only the last address itself is correct.
+  // A request a whole number of strides ahead, up to 15, counts as correct. One behind, or on the last address, is normally
+  // older than the last trained instance and changes nothing. With stride 0 only the last address itself is correct.
   assign train_near = (train_difference[ADDR_BITS-1:14] == '0) | (train_difference[ADDR_BITS-1:14] == '1);
   assign train_distance = train_difference[ADDR_BITS-1] ? 15'(-train_difference[14:0]) : train_difference[14:0];
   assign stride_size = train_stride[STRIDE_BITS-1] ? -train_stride : train_stride;
@@ -965,9 +978,12 @@
   assign train_ahead = train_multiple & (train_difference[ADDR_BITS-1] == train_stride[STRIDE_BITS-1]);
   assign train_behind = ~train_ahead & (train_multiple | train_repeat);
 
-  // A walk that starts again behind the last address would otherwise never retrain, so once the counter is clear, or the
-  // request is the flushing mismatch, a result behind the last address becomes the new last address.
-  assign train_restart = train_behind & (sr_train_clear | (train_counter == '0));
+  // A walk that starts again behind the last address would otherwise never retrain, so with the flushing mismatch's clear
+  // flag a result behind the last address becomes the new last address, and so does one on it or 2 to 15 strides behind
+  // once the counter is clear. Exactly one stride behind with a clear counter relearns the stride instead: after a late
+  // result has taught a stride of the wrong sign, every later result of the walk lands there.
+  assign relearn_behind = train_behind & step_match[1] & ~sr_train_clear & (train_counter == '0);
+  assign train_restart = train_behind & ~relearn_behind & (sr_train_clear | (train_counter == '0));
 
   // NEW STRIDE
   // A single result learns R - L. A merged request learns only the step between two of its results, because (R - L) / k is
@@ -980,7 +996,7 @@
   // A step is never shorter than the true stride, so a shorter one, or one as long the other way, replaces the stride.
   assign step_size = sr_train_step[STRIDE_BITS-1] ? -sr_train_step : sr_train_step;
   assign step_shorter = sr_train_step_valid & (step_size <= stride_size) & (sr_train_step != train_stride);
-  assign relearn = step_shorter | ~(train_ahead | train_behind);
+  assign relearn = step_shorter | relearn_behind | ~(train_ahead | train_behind);
 
   always_comb begin
     if (sr_train_clear || relearn) begin
@@ -991,7 +1007,7 @@
       new_counter = train_counter;
     end
     new_stride = relearn ? learned_stride : train_stride;
-    if (train_tag_hit && train_behind && !train_restart && !step_shorter) begin
+    if (train_tag_hit && train_behind && !train_restart && !relearn) begin
       new_word = {sr_train_tag, train_last, new_stride, new_counter};
     end else if (train_tag_hit) begin
       new_word = {sr_train_tag, sr_train_address, new_stride, new_counter};
diff --git a/rtl/lap_tracker.sv b/rtl/lap_tracker.sv
--- a/rtl/lap_tracker.sv
+++ b/rtl/lap_tracker.sv
@@ -628,11 +628,15 @@
     flush_addr_q <= chosen.addr;
   end
 
-  assign flush_valid = flush_valid_q;
+  // The registered reset masks the port, because a flush loaded at the edge that first samples rst_n low would
+  // otherwise be driven in reset.
+  assign flush_valid = flush_valid_q & ~reset;
   assign flush_overflow = flush_overflow_q;
   assign flush_ckpt = flush_ckpt_q;
   assign flush_rob = flush_rob_q;
-  assign train_flush_valid = flush_valid_q;
+
+  // A flush for a full validation queue may name a right prediction, so only a mismatch flush trains.
+  assign train_flush_valid = flush_valid_q & ~flush_overflow_q;
   assign train_flush_pc = flush_pc_q;
   assign train_flush_addr = flush_addr_q;
 
