diff --git a/model/lap_model.sv b/model/lap_model.sv
--- a/model/lap_model.sv
+++ b/model/lap_model.sv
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
