diff --git a/model/lap_model.sv b/model/lap_model.sv
--- a/model/lap_model.sv
+++ b/model/lap_model.sv
@@ -26,7 +26,7 @@ package lap_model;
   localparam logic [11:0] REG_STATUS = 12'h00C;
   localparam logic [11:0] REG_CLEAR = 12'h010;
   localparam logic [11:0] REG_COUNTERS = 12'h020;
-  localparam logic [31:0] ID_VALUE = 32'h4C41_5001;
+  localparam logic [31:0] ID_VALUE = 32'h4C41_5003;
   localparam logic [3:0] CONTROL_DEFAULT = 4'hF;
   localparam logic [3:0] THRESHOLD_DEFAULT = 4'd3;
   localparam logic [1:0] RESP_OKAY = 2'd0;
