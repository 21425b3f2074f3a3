diff -ruN a/model/lap_model.sv b/model/lap_model.sv
--- a/model/lap_model.sv	2026-12-22 18:44:38.871246804 +0000
+++ b/model/lap_model.sv	2026-12-22 18:44:38.878836889 +0000
@@ -28,7 +28,7 @@
   localparam logic [11:0] REG_STATUS = 12'h00C;
   localparam logic [11:0] REG_CLEAR = 12'h010;
   localparam logic [11:0] REG_COUNTERS = 12'h020;
-  localparam logic [31:0] ID_VALUE = 32'h4C41_5004;
+  localparam logic [31:0] ID_VALUE = 32'h4C41_5005;
   localparam logic [3:0] CONTROL_DEFAULT = 4'hF;
   localparam logic [3:0] THRESHOLD_DEFAULT = 4'd3;
   localparam logic [3:0] CONTEXT_THRESHOLD_DEFAULT = 4'd0;  // context compare follows bits 3:0
@@ -116,7 +116,7 @@
     // request may carry the step between two of its results (pair_step), which is never shorter
     // than the true stride.
     function void train(int instances, bit [ADDR_BITS-1:0] real_address, bit clear = 0,
-                        bit has_step = 0, longint step = 0);
+                        bit has_step = 0, longint step = 0, int threshold = int'(THRESHOLD_DEFAULT));
       longint delta;
       longint steps;
       bit whole;
@@ -134,15 +134,22 @@
         if (clear) counter = 0;
         else if (counter < 15) counter++;
         last = real_address;
-      end else if (!shorter && whole && steps >= -15 && steps <= 0 && (clear || counter != 0 || steps != -1)) begin
-        // A request behind last is normally older than the last instance trained. With the
-        // clear flag, or with a clear counter unless it lies exactly one stride behind, it is
-        // a restart of the walk and becomes last. One stride behind with a clear counter falls
-        // through and relearns, because a stride of the wrong sign puts every later result there.
-        if (clear || counter == 0) begin
-          counter = 0;
-          last = real_address;
-        end
+      end else if (!shorter && whole && steps >= -15 && steps <= 0 && clear) begin
+        // with the clear flag, behind last is a restart of the walk
+        counter = 0;
+        last = real_address;
+        if (steps == -1) stride = turned(stride);
+      end else if (!shorter && !has_step && instances == 1 && counter == 0 && whole && steps == -1) begin
+        // a stride of the wrong sign puts every later result of the walk one stride behind
+        last = real_address;
+        stride = turned(stride);
+      end else if (!shorter && whole && steps >= -15 && steps <= 0) begin
+        // older than the last instance trained, so nothing changes
+      end else if (!shorter && !has_step && !clear && instances == 1 && (counter < threshold || counter == 0) &&
+                   whole && steps >= -31 && steps <= -16) begin
+        counter = 1;
+        last = real_address;
+        stride = turned(stride);
       end else begin
         counter = 0;
         last = real_address;
@@ -152,6 +159,11 @@
       end
     endfunction
 
+    // -1024 has no positive value in 11 bits, so it stays
+    function longint turned(longint value);
+      return value == -1024 ? -1024 : -value;
+    endfunction
+
     function bit confident(int threshold);
       return valid && counter >= threshold;
     endfunction
