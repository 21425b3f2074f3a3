diff --git a/model/lap_model.sv b/model/lap_model.sv
--- a/model/lap_model.sv
+++ b/model/lap_model.sv
@@ -12,7 +12,7 @@
   localparam int HOLD_CYCLES = 8;
   localparam int SEEN_LIMIT = 2;              // no launch later than AGU cycle + 2
   localparam int KILL_WINDOW = 1;             // killed load may launch in the cycle after the kill
-  localparam int RESET_LAG = 2;               // reset registered once, outputs registered
+  localparam int RESET_LAG = 1;               // reset registered once, and it masks ren_ready, el_valid and flush_valid
   localparam int READY_AFTER_RESET = 257;     // first cycle with rst_n high + 257
   localparam int VALIDATION_QUEUE_DEPTH = 2;
   localparam int LAUNCH_QUEUE_ENTRIES = 8;    // the specification's queue depth
@@ -28,7 +28,7 @@
   localparam logic [11:0] REG_STATUS = 12'h00C;
   localparam logic [11:0] REG_CLEAR = 12'h010;
   localparam logic [11:0] REG_COUNTERS = 12'h020;
-  localparam logic [31:0] ID_VALUE = 32'h4C41_5003;
+  localparam logic [31:0] ID_VALUE = 32'h4C41_5004;
   localparam logic [3:0] CONTROL_DEFAULT = 4'hF;
   localparam logic [3:0] THRESHOLD_DEFAULT = 4'd3;
   localparam logic [3:0] CONTEXT_THRESHOLD_DEFAULT = 4'd0;  // context compare follows bits 3:0
@@ -134,9 +134,11 @@
         if (clear) counter = 0;
         else if (counter < 15) counter++;
         last = real_address;
-      end else if (!shorter && whole && steps >= -15 && steps <= 0) begin
-        // A request behind last is normally older than the last instance trained. With a
-        // clear counter or the clear flag it is a restart of the walk and becomes last.
+      end else if (!shorter && whole && steps >= -15 && steps <= 0 && (clear || counter != 0 || steps != -1)) begin
+        // A request behind last is normally older than the last instance trained. With the
+        // clear flag, or with a clear counter unless it lies exactly one stride behind, it is
+        // a restart of the walk and becomes last. One stride behind with a clear counter falls
+        // through and relearns, because a stride of the wrong sign puts every later result there.
         if (clear || counter == 0) begin
           counter = 0;
           last = real_address;
@@ -167,6 +169,23 @@
     endfunction
   endclass
 
+  // CONTEXT ROW OF A HISTORY
+  // PC bits 9:0 against address bits 12:3 of last and of the address before it, the latter
+  // with its halves swapped. The high half of last is folded in once more, so that a history
+  // with previous equal to last still reaches a row for every value of last[12:3].
+  function automatic int context_index(bit [PC_BITS-1:0] pc, bit [ADDR_BITS-1:0] last,
+                                       bit [ADDR_BITS-1:0] previous);
+    bit [4:0] last_high;
+    bit [4:0] last_low;
+    bit [4:0] previous_high;
+    bit [4:0] previous_low;
+    last_high = last[12:8];
+    last_low = last[7:3];
+    previous_high = previous[12:8];
+    previous_low = previous[7:3];
+    return int'({pc[9:5] ^ last_high ^ previous_low ^ last_low, pc[4:0] ^ last_low ^ previous_high});
+  endfunction
+
   // CONTEXT TABLE UNDER THE TRAINING RULE
   // Rows are indexed and tagged as in the block, so histories that alias meet here too. A
   // cleared row has tag 0, delta 0 and counter 0.
@@ -180,7 +199,7 @@
       bit [ADDR_BITS-1:0] previous;
       int index;
       previous = entry.last - ADDR_BITS'(entry.stride);
-      index = int'(context_hash(pc, entry.last, previous));
+      index = context_index(pc, entry.last, previous);
       hit = entry.valid && tag[index] == context_tag(pc, entry.last);
       row_delta = delta[index];
       row_counter = counter[index];
@@ -195,7 +214,7 @@
       int index;
       if (!entry.valid || entry.behind(real_address)) return;
       lookup(pc, entry, hit, row_delta, row_counter);
-      index = int'(context_hash(pc, entry.last, entry.last - ADDR_BITS'(entry.stride)));
+      index = context_index(pc, entry.last, entry.last - ADDR_BITS'(entry.stride));
       step = longint'(real_address) - longint'(entry.last);
       if (hit && row_delta == step) begin
         if (counter[index] < 15) counter[index]++;
@@ -318,6 +337,7 @@
     // counters
     longint count[COUNTERS];
     longint releases_open;
+    longint mismatch_flushes;                 // flushes that may train, all but right launches
     longint lookups_open;                     // lanes killed in their rename cycle
     longint train_slack_low;                  // results near a train_enable change
     longint train_slack_high;
@@ -359,6 +379,7 @@
     function void clear_counts();
       foreach (count[i]) count[i] = 0;
       releases_open = 0;
+      mismatch_flushes = 0;
       lookups_open = 0;
       train_slack_low = 0;
       train_slack_high = 0;
@@ -760,6 +781,9 @@
         right = !load.wrong();
         overflow = overflow_possible(load);
       end
+      // A right launch is flushed only for a full validation queue, and such a flush is no
+      // mismatch, so it never reaches training.
+      if (!right) mismatch_flushes++;
       if (right) begin
         bar_pending = 1;
         bar_active = 0;
@@ -897,7 +921,7 @@
         // dropped instances, and flushing mismatches that found the reserved slot taken
         COUNT_TRAIN_DROPS: begin
           low = 0;
-          high = count[COUNT_TRAIN_REQUESTS] + train_slack_high + count[COUNT_FLUSHES];
+          high = count[COUNT_TRAIN_REQUESTS] + train_slack_high + mismatch_flushes;
         end
         default: ;
       endcase
