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
