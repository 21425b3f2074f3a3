--- a/model/lap_model.sv
+++ b/model/lap_model.sv
@@ -18,7 +18,8 @@
   localparam int LAUNCH_QUEUE_ENTRIES = 8;    // the specification's queue depth
   localparam int TRAIN_QUEUE_REQUESTS = 8;
   localparam int CONFIG_SETTLE = 6;           // clk cycles from a write response to the core side
-  localparam int CONFIDENCE_STAGE = 4;        // CR, where a load on ren_* in cycle 0 meets both thresholds
+  localparam int STRIDE_STAGE = 2;            // SR, where a load on ren_* in cycle 0 meets bits 3:0
+  localparam int CONFIDENCE_STAGE = 4;        // CR, where it meets the context threshold
 
   // REGISTER MAP
   localparam logic [11:0] REG_ID = 12'h000;
@@ -27,10 +28,10 @@
   localparam logic [11:0] REG_STATUS = 12'h00C;
   localparam logic [11:0] REG_CLEAR = 12'h010;
   localparam logic [11:0] REG_COUNTERS = 12'h020;
-  localparam logic [31:0] ID_VALUE = 32'h4C41_5002;
+  localparam logic [31:0] ID_VALUE = 32'h4C41_5003;
   localparam logic [3:0] CONTROL_DEFAULT = 4'hF;
   localparam logic [3:0] THRESHOLD_DEFAULT = 4'd3;
-  localparam logic [3:0] CONTEXT_THRESHOLD_DEFAULT = 4'd3;
+  localparam logic [3:0] CONTEXT_THRESHOLD_DEFAULT = 4'd0;  // context compare follows bits 3:0
   localparam logic [7:0] THRESHOLD_RESET = {CONTEXT_THRESHOLD_DEFAULT, THRESHOLD_DEFAULT};
   localparam logic [1:0] RESP_OKAY = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
@@ -411,30 +412,26 @@
       return threshold_value[0];
     endfunction
 
-    // Values a load renamed in the given cycle can meet: bits 7:4 as in force at CR, and bits
-    // 3:0 as in force in any cycle from RN to CR, since only CR is named for confidence.
-    function void thresholds_seen(int rename_cycle, output bit [7:0] values[$]);
-      bit [7:0] at_cr;
+    // Bits 7:4 at 0 hand the context compare to bits 3:0, as in revision 1
+    function bit [3:0] context_limit(bit [7:0] value);
+      return value[7:4] != 0 ? value[7:4] : value[3:0];
+    endfunction
+
+    // Values a load renamed in the given cycle meets: bits 3:0 at SR for the stride compare, and
+    // the whole register at CR for the context compare.
+    function void thresholds_met(int rename_cycle, output bit [7:0] at_sr, output bit [7:0] at_cr);
+      at_sr = threshold_at(rename_cycle + STRIDE_STAGE);
       at_cr = threshold_at(rename_cycle + CONFIDENCE_STAGE);
-      values = {at_cr};
-      for (int t = rename_cycle + 1; t < rename_cycle + CONFIDENCE_STAGE; t++) begin
-        bit [7:0] earlier;
-        bit known = 0;
-        earlier = threshold_at(t);
-        earlier[7:4] = at_cr[7:4];
-        foreach (values[i]) if (values[i] == earlier) known = 1;
-        if (!known) values.push_back(earlier);
-      end
     endfunction
 
     // PREDICTION AT CR
-    // A context hit is confident at or above bits 7:4 and then overrides the stride guess. A
-    // stride hit is confident at or above bits 3:0.
-    function int prediction(bit [7:0] thresholds, bit stride_hit, int stride_counter,
+    // A context hit is confident at or above the context limit and then overrides the stride
+    // guess. A stride hit is confident at or above bits 3:0 as they stood at SR.
+    function int prediction(bit [7:0] at_sr, bit [7:0] at_cr, bit stride_hit, int stride_counter,
                             bit context_hit, int context_counter);
       if (!stride_hit || !control[0]) return GUESS_NONE;
-      if (control[2] && context_hit && context_counter >= int'(thresholds[7:4])) return GUESS_CONTEXT;
-      if (stride_counter >= int'(thresholds[3:0])) return GUESS_STRIDE;
+      if (control[2] && context_hit && context_counter >= int'(context_limit(at_cr))) return GUESS_CONTEXT;
+      if (stride_counter >= int'(at_sr[3:0])) return GUESS_STRIDE;
       return GUESS_NONE;
     endfunction
 
