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
