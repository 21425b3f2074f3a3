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
diff --git a/rtl/lap_stride.sv b/rtl/lap_stride.sv
--- a/rtl/lap_stride.sv
+++ b/rtl/lap_stride.sv
@@ -755,12 +755,14 @@
       epoch_next = spec_epoch[entry];
       ctx_next = spec_ctx[entry];
 
+      // A kill also ends an exact re-seed, so a redirect that was flushed leaves the entry to the stride formula.
       if (entry_killed[entry]) begin
         live_next = 1'b0;
         anchor_valid_next = 1'b0;
         count_next = '0;
         since_next = '0;
         epoch_next = spec_epoch[entry] + 2'd1;
+        ctx_next = 1'b0;
       end else if (alloc_here) begin
         valid_next = 1'b1;
         live_next = 1'b0;
@@ -908,6 +910,7 @@
   logic                      train_multiple;
   logic                      train_ahead;
   logic                      train_behind;
+  logic                      relearn_behind;
   logic                      train_restart;
   logic                      quotient_valid;
   logic [STRIDE_BITS-1:0]    quotient;
@@ -937,8 +940,8 @@
 
   // ORDER-FREE STRIDE CHECK
   // AGU results reach training in any order, so k merged results need not be the k instances after the last one trained.
-  // A request a whole number of strides ahead, up to 15, counts as correct. One behind, or on the last address, is older than
-  // the last trained instance and changes nothing. With stride 0 only the last address itself is correct.
+  // A request a whole number of strides ahead, up to 15, counts as correct. One behind, or on the last address, is normally
+  // older than the last trained instance and changes nothing. With stride 0 only the last address itself is correct.
   assign train_near = (train_difference[ADDR_BITS-1:14] == '0) | (train_difference[ADDR_BITS-1:14] == '1);
   assign train_distance = train_difference[ADDR_BITS-1] ? 15'(-train_difference[14:0]) : train_difference[14:0];
   assign stride_size = train_stride[STRIDE_BITS-1] ? -train_stride : train_stride;
@@ -965,9 +968,12 @@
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
@@ -980,7 +986,7 @@
   // A step is never shorter than the true stride, so a shorter one, or one as long the other way, replaces the stride.
   assign step_size = sr_train_step[STRIDE_BITS-1] ? -sr_train_step : sr_train_step;
   assign step_shorter = sr_train_step_valid & (step_size <= stride_size) & (sr_train_step != train_stride);
-  assign relearn = step_shorter | ~(train_ahead | train_behind);
+  assign relearn = step_shorter | relearn_behind | ~(train_ahead | train_behind);
 
   always_comb begin
     if (sr_train_clear || relearn) begin
@@ -991,7 +997,7 @@
       new_counter = train_counter;
     end
     new_stride = relearn ? learned_stride : train_stride;
-    if (train_tag_hit && train_behind && !train_restart && !step_shorter) begin
+    if (train_tag_hit && train_behind && !train_restart && !relearn) begin
       new_word = {sr_train_tag, train_last, new_stride, new_counter};
     end else if (train_tag_hit) begin
       new_word = {sr_train_tag, sr_train_address, new_stride, new_counter};
