diff --git a/rtl/lap.sv b/rtl/lap.sv
--- a/rtl/lap.sv
+++ b/rtl/lap.sv
@@ -152,6 +152,7 @@ module lap #(
   logic context_enable;
   logic train_enable;
   logic [COUNTER_BITS-1:0] threshold;
+  logic [COUNTER_BITS-1:0] context_threshold;
 
   logic [2:0] lookup_count;
   logic [2:0] bank_drop_count;
@@ -282,7 +283,7 @@ module lap #(
     .kill_all          (kill_all),
     .kill_ckpt         (kill_ckpt),
     .context_enable    (context_enable),
-    .threshold         (threshold),
+    .context_threshold (context_threshold),
     .ca_valid          (ca_valid),
     .ca_confident      (ca_confident),
     .ca_prd            (ca_prd),
@@ -454,6 +455,7 @@ module lap #(
     .context_enable (context_enable),
     .train_enable   (train_enable),
     .threshold      (threshold),
+    .context_threshold (context_threshold),
     .ready          (ren_ready),
     .lookups        (lookup_count),
     .bank_drops     (bank_drop_count),
diff --git a/rtl/lap_config.sv b/rtl/lap_config.sv
--- a/rtl/lap_config.sv
+++ b/rtl/lap_config.sv
@@ -32,6 +32,7 @@ module lap_config (
   output logic        context_enable,
   output logic        train_enable,
   output logic [3:0]  threshold,
+  output logic [3:0]  context_threshold,
   input  logic        ready,
 
   // EVENTS PER CLK CYCLE
@@ -56,7 +57,7 @@ module lap_config (
   localparam logic [11:0] ADDR_COUNTERS = 12'h020;
   localparam int COUNTERS = 10;
 
-  localparam logic [31:0] ID_VALUE = 32'h4C41_5001;
+  localparam logic [31:0] ID_VALUE = 32'h4C41_5002;
   localparam logic [3:0] THRESHOLD_DEFAULT = 4'd3;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -86,10 +87,10 @@ module lap_config (
   logic [31:0] event_count [COUNTERS];
 
   // UNUSED INPUT BITS
-  // The byte offset and the bytes above every field are ignored, as the register map allows.
+  // The byte offset and the bits above every field are ignored, as the register map allows.
   // verilator lint_off UNUSEDSIGNAL
   logic unused_bits;
-  assign unused_bits = ^{axi_awaddr[1:0], axi_araddr[1:0], axi_wdata[31:4], axi_wstrb[3:1]};
+  assign unused_bits = ^{axi_awaddr[1:0], axi_araddr[1:0], axi_wdata[31:8], axi_wstrb[3:1]};
   // verilator lint_on UNUSEDSIGNAL
 
   // CONFIGURATION RESET
@@ -129,6 +130,7 @@ module lap_config (
       context_enable <= 1'b1;
       train_enable <= 1'b1;
       threshold <= THRESHOLD_DEFAULT;
+      context_threshold <= THRESHOLD_DEFAULT;
     end else begin
       if (write_control) begin
         predict_enable <= axi_wdata[0];
@@ -138,6 +140,7 @@ module lap_config (
       end
       if (write_threshold) begin
         threshold <= axi_wdata[3:0];
+        context_threshold <= axi_wdata[7:4];
       end
     end
   end
@@ -227,7 +230,7 @@ module lap_config (
     case (read_address)
       ADDR_ID:             read_value = ID_VALUE;
       ADDR_CONTROL:        read_value = {28'd0, train_enable, context_enable, launch_enable, predict_enable};
-      ADDR_THRESHOLD:      read_value = {28'd0, threshold};
+      ADDR_THRESHOLD:      read_value = {24'd0, context_threshold, threshold};
       ADDR_STATUS:         read_value = {31'd0, ready};
       ADDR_CLEAR_COUNTERS: read_value = '0;
       default:             read_error = 1'b1;
diff --git a/rtl/lap_context.sv b/rtl/lap_context.sv
--- a/rtl/lap_context.sv
+++ b/rtl/lap_context.sv
@@ -17,7 +17,7 @@ module lap_context
 
   // CONFIGURATION
   input  logic                           context_enable,
-  input  logic [COUNTER_BITS-1:0]        threshold,
+  input  logic [COUNTER_BITS-1:0]        context_threshold,
 
   // CA LANES
   input  logic [LANES-1:0]               ca_valid,
@@ -286,7 +286,7 @@ module lap_context
     assign word_delta = forward_hit ? forward_delta : bank_read_data[cr_index[lane][1:0]][CONTEXT_DELTA_LSB +: DELTA_BITS];
     assign word_counter = forward_hit ? forward_counter : bank_read_data[cr_index[lane][1:0]][COUNTER_BITS-1:0];
     assign tag_hit = cr_has_data[lane] & (word_tag == cr_tag[lane]);
-    assign cr_override[lane] = tag_hit & (word_counter >= threshold);
+    assign cr_override[lane] = tag_hit & (word_counter >= context_threshold);
     assign context_guess = cr_base[lane] + ADDR_BITS'($signed(word_delta));
     assign cr_address[lane] = cr_override[lane] ? context_guess : cr_guess[lane];
     assign cr_redirect[lane] = cr_override[lane] & (word_delta != DELTA_BITS'($signed(cr_stride[lane])));
