diff --git a/rtl/lap.sv b/rtl/lap.sv
--- a/rtl/lap.sv
+++ b/rtl/lap.sv
@@ -153,6 +153,7 @@ module lap #(
   logic train_enable;
   logic [COUNTER_BITS-1:0] threshold;
   logic [COUNTER_BITS-1:0] context_threshold;
+  logic [COUNTER_BITS-1:0] context_threshold_used;
 
   logic [2:0] lookup_count;
   logic [2:0] bank_drop_count;
@@ -273,6 +274,9 @@ module lap #(
   );
 
   // CONTEXT TABLE
+  // A context threshold of 0 leaves the context compare on the stride threshold, as in revision 1.
+  assign context_threshold_used = (context_threshold != '0) ? context_threshold : threshold;
+
   lap_context u_context (
     .clk               (clk),
     .reset             (reset),
@@ -283,7 +287,7 @@ module lap #(
     .kill_all          (kill_all),
     .kill_ckpt         (kill_ckpt),
     .context_enable    (context_enable),
-    .context_threshold (context_threshold),
+    .context_threshold (context_threshold_used),
     .ca_valid          (ca_valid),
     .ca_confident      (ca_confident),
     .ca_prd            (ca_prd),
diff --git a/rtl/lap_config.sv b/rtl/lap_config.sv
--- a/rtl/lap_config.sv
+++ b/rtl/lap_config.sv
@@ -57,7 +57,7 @@ module lap_config (
   localparam logic [11:0] ADDR_COUNTERS = 12'h020;
   localparam int COUNTERS = 10;
 
-  localparam logic [31:0] ID_VALUE = 32'h4C41_5002;
+  localparam logic [31:0] ID_VALUE = 32'h4C41_5003;
   localparam logic [3:0] THRESHOLD_DEFAULT = 4'd3;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -130,7 +130,7 @@ module lap_config (
       context_enable <= 1'b1;
       train_enable <= 1'b1;
       threshold <= THRESHOLD_DEFAULT;
-      context_threshold <= THRESHOLD_DEFAULT;
+      context_threshold <= 4'd0;
     end else begin
       if (write_control) begin
         predict_enable <= axi_wdata[0];
