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
