diff --git a/model/lap_model.sv b/model/lap_model.sv
--- a/model/lap_model.sv
+++ b/model/lap_model.sv
@@ -18,6 +18,7 @@ package lap_model;
   localparam int LAUNCH_QUEUE_ENTRIES = 8;    // the specification's queue depth
   localparam int TRAIN_QUEUE_REQUESTS = 8;
   localparam int CONFIG_SETTLE = 6;           // clk cycles from a write response to the core side
+  localparam int CONFIDENCE_STAGE = 4;        // CR, where a load on ren_* in cycle 0 meets both thresholds
 
   // REGISTER MAP
   localparam logic [11:0] REG_ID = 12'h000;
@@ -26,9 +27,11 @@ package lap_model;
   localparam logic [11:0] REG_STATUS = 12'h00C;
   localparam logic [11:0] REG_CLEAR = 12'h010;
   localparam logic [11:0] REG_COUNTERS = 12'h020;
-  localparam logic [31:0] ID_VALUE = 32'h4C41_5001;
+  localparam logic [31:0] ID_VALUE = 32'h4C41_5002;
   localparam logic [3:0] CONTROL_DEFAULT = 4'hF;
   localparam logic [3:0] THRESHOLD_DEFAULT = 4'd3;
+  localparam logic [3:0] CONTEXT_THRESHOLD_DEFAULT = 4'd3;
+  localparam logic [7:0] THRESHOLD_RESET = {CONTEXT_THRESHOLD_DEFAULT, THRESHOLD_DEFAULT};
   localparam logic [1:0] RESP_OKAY = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
 
@@ -73,6 +76,11 @@ package lap_model;
 
   typedef enum int {KILL_RECOVERY, KILL_FLUSH} kill_t;
 
+  // GUESS THAT A LANE LAUNCHES
+  localparam int GUESS_NONE = 0;
+  localparam int GUESS_STRIDE = 1;
+  localparam int GUESS_CONTEXT = 2;
+
   // LAUNCH BAR AFTER A FULL-QUEUE FLUSH
   localparam int BAR_NONE = 0;
   localparam int BAR_SURE = 1;
@@ -145,11 +153,59 @@ package lap_model;
       return valid && counter >= threshold;
     endfunction
 
+    // 0 to 15 whole strides against the direction of the stride
+    function bit behind(bit [ADDR_BITS-1:0] real_address);
+      longint delta;
+      delta = longint'(real_address) - longint'(last);
+      if (!valid || stride == 0 || delta % stride != 0) return 0;
+      return delta / stride >= -15 && delta / stride <= 0;
+    endfunction
+
     function bit [ADDR_BITS-1:0] guess();
       return last + ADDR_BITS'(stride);
     endfunction
   endclass
 
+  // CONTEXT TABLE UNDER THE TRAINING RULE
+  // Rows are indexed and tagged as in the block, so histories that alias meet here too. A
+  // cleared row has tag 0, delta 0 and counter 0.
+  class lap_context_table;
+    bit [TAG_BITS-1:0] tag[1 << 10];
+    longint delta[1 << 10];
+    int counter[1 << 10];
+
+    function void lookup(bit [PC_BITS-1:0] pc, lap_stride_entry entry, output bit hit,
+                         output longint row_delta, output int row_counter);
+      bit [ADDR_BITS-1:0] previous;
+      int index;
+      previous = entry.last - ADDR_BITS'(entry.stride);
+      index = int'(context_hash(pc, entry.last, previous));
+      hit = entry.valid && tag[index] == context_tag(pc, entry.last);
+      row_delta = delta[index];
+      row_counter = counter[index];
+    endfunction
+
+    // A single result on a stride tag hit, not behind last, called before the stride entry trains
+    function void train(bit [PC_BITS-1:0] pc, lap_stride_entry entry, bit [ADDR_BITS-1:0] real_address);
+      bit hit;
+      longint row_delta;
+      int row_counter;
+      longint step;
+      int index;
+      if (!entry.valid || entry.behind(real_address)) return;
+      lookup(pc, entry, hit, row_delta, row_counter);
+      index = int'(context_hash(pc, entry.last, entry.last - ADDR_BITS'(entry.stride)));
+      step = longint'(real_address) - longint'(entry.last);
+      if (hit && row_delta == step) begin
+        if (counter[index] < 15) counter[index]++;
+      end else begin
+        tag[index] = context_tag(pc, entry.last);
+        delta[index] = (step >= -(longint'(1) << 23) && step < (longint'(1) << 23)) ? step : 0;
+        counter[index] = 0;
+      end
+    endfunction
+  endclass
+
   // STEP BETWEEN TWO RESULTS OF ONE REQUEST
   // Only two results in one 4 KiB page give a step, and only a step that fits the stride field.
   function automatic bit pair_step(bit [ADDR_BITS-1:0] older, bit [ADDR_BITS-1:0] newer, output longint step);
@@ -254,6 +310,9 @@ package lap_model;
     bit [3:0] control;
     int control_cycle;
     bit [3:0] threshold;
+    bit [3:0] context_threshold;
+    int threshold_cycle[$];                   // first clk cycle that uses each THRESHOLD value
+    bit [7:0] threshold_value[$];
 
     // counters
     longint count[COUNTERS];
@@ -283,7 +342,7 @@ package lap_model;
 
     function new();
       control = CONTROL_DEFAULT;
-      threshold = THRESHOLD_DEFAULT;
+      set_threshold(THRESHOLD_RESET, -1000);
       control_cycle = -1000;
       cycle = 0;
     endfunction
@@ -317,8 +376,66 @@ package lap_model;
       control = value;
     endfunction
 
-    function void set_threshold(bit [3:0] value);
-      threshold = value;
+    // THRESHOLD REGISTER
+    // Both fields come from byte 0, so a write without axi_wstrb[0] changes nothing. A value
+    // written at the handshake edge of cycle k is first used in cycle k + 1.
+    function void set_threshold(bit [7:0] value, int first_cycle = -1);
+      if (first_cycle == -1) first_cycle = cycle + 1;
+      threshold = value[3:0];
+      context_threshold = value[7:4];
+      threshold_cycle.push_back(first_cycle);
+      threshold_value.push_back(value);
+      while (threshold_cycle.size() > 32) begin
+        void'(threshold_cycle.pop_front());
+        void'(threshold_value.pop_front());
+      end
+    endfunction
+
+    function void write_threshold(bit [31:0] data, bit [3:0] strobe, int first_cycle);
+      if (strobe[0]) set_threshold(data[7:0], first_cycle);
+    endfunction
+
+    // A configuration reset returns CONTROL and both THRESHOLD fields to their defaults
+    function void reset_configuration(int first_cycle);
+      set_control(CONTROL_DEFAULT);
+      set_threshold(THRESHOLD_RESET, first_cycle);
+    endfunction
+
+    function bit [31:0] threshold_register();
+      return {24'h0, context_threshold, threshold};
+    endfunction
+
+    function bit [7:0] threshold_at(int t);
+      for (int i = threshold_cycle.size() - 1; i >= 0; i--)
+        if (threshold_cycle[i] <= t) return threshold_value[i];
+      return threshold_value[0];
+    endfunction
+
+    // Values a load renamed in the given cycle can meet: bits 7:4 as in force at CR, and bits
+    // 3:0 as in force in any cycle from RN to CR, since only CR is named for confidence.
+    function void thresholds_seen(int rename_cycle, output bit [7:0] values[$]);
+      bit [7:0] at_cr;
+      at_cr = threshold_at(rename_cycle + CONFIDENCE_STAGE);
+      values = {at_cr};
+      for (int t = rename_cycle + 1; t < rename_cycle + CONFIDENCE_STAGE; t++) begin
+        bit [7:0] earlier;
+        bit known = 0;
+        earlier = threshold_at(t);
+        earlier[7:4] = at_cr[7:4];
+        foreach (values[i]) if (values[i] == earlier) known = 1;
+        if (!known) values.push_back(earlier);
+      end
+    endfunction
+
+    // PREDICTION AT CR
+    // A context hit is confident at or above bits 7:4 and then overrides the stride guess. A
+    // stride hit is confident at or above bits 3:0.
+    function int prediction(bit [7:0] thresholds, bit stride_hit, int stride_counter,
+                            bit context_hit, int context_counter);
+      if (!stride_hit || !control[0]) return GUESS_NONE;
+      if (control[2] && context_hit && context_counter >= int'(thresholds[7:4])) return GUESS_CONTEXT;
+      if (stride_counter >= int'(thresholds[3:0])) return GUESS_STRIDE;
+      return GUESS_NONE;
     endfunction
 
     function bit launch_disabled();
