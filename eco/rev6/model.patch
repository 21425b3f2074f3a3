diff -ruN a/model/lap_model.sv b/model/lap_model.sv
--- a/model/lap_model.sv	2026-12-22 23:55:53.372001543 +0000
+++ b/model/lap_model.sv	2026-12-22 23:55:53.376893207 +0000
@@ -28,7 +28,7 @@
   localparam logic [11:0] REG_STATUS = 12'h00C;
   localparam logic [11:0] REG_CLEAR = 12'h010;
   localparam logic [11:0] REG_COUNTERS = 12'h020;
-  localparam logic [31:0] ID_VALUE = 32'h4C41_5005;
+  localparam logic [31:0] ID_VALUE = 32'h4C41_5006;
   localparam logic [3:0] CONTROL_DEFAULT = 4'hF;
   localparam logic [3:0] THRESHOLD_DEFAULT = 4'd3;
   localparam logic [3:0] CONTEXT_THRESHOLD_DEFAULT = 4'd0;  // context compare follows bits 3:0
@@ -112,11 +112,12 @@
     longint stride;
     int counter;
 
-    // Results arrive in any order, so a request is judged by its whole strides from last. A merged
-    // request may carry the step between two of its results (pair_step), which is never shorter
-    // than the true stride.
+    // Results arrive in any order, and the caller says whether a request is older than the last
+    // instance trained (ROB order; a flushed mismatch with the clear flag never is). A request is
+    // judged by its whole strides from last. A merged request may carry the step between two of
+    // its results (pair_step), which is never shorter than the true stride.
     function void train(int instances, bit [ADDR_BITS-1:0] real_address, bit clear = 0,
-                        bit has_step = 0, longint step = 0, int threshold = int'(THRESHOLD_DEFAULT));
+                        bit has_step = 0, longint step = 0, bit older = 0);
       longint delta;
       longint steps;
       bit whole;
@@ -130,26 +131,21 @@
         last = real_address;
         stride = has_step ? step : 0;
         counter = 0;
+      end else if (older && !clear) begin
+        // behind last it agrees; otherwise the way back to last, which is younger, replaces the stride
+        if (shorter || !(delta == 0 || (whole && steps >= -15 && steps <= 0))) begin
+          counter = 0;
+          if (has_step) stride = step;
+          else if (instances == 1 && delta >= -1023 && delta <= 1023) stride = -delta;
+        end
       end else if (!shorter && ((stride == 0 && delta == 0) || (whole && steps >= 1 && steps <= 15))) begin
         if (clear) counter = 0;
         else if (counter < 15) counter++;
         last = real_address;
-      end else if (!shorter && whole && steps >= -15 && steps <= 0 && clear) begin
-        // with the clear flag, behind last is a restart of the walk
-        counter = 0;
-        last = real_address;
-        if (steps == -1) stride = turned(stride);
-      end else if (!shorter && !has_step && instances == 1 && counter == 0 && whole && steps == -1) begin
-        // a stride of the wrong sign puts every later result of the walk one stride behind
-        last = real_address;
-        stride = turned(stride);
       end else if (!shorter && whole && steps >= -15 && steps <= 0) begin
-        // older than the last instance trained, so nothing changes
-      end else if (!shorter && !has_step && !clear && instances == 1 && (counter < threshold || counter == 0) &&
-                   whole && steps >= -31 && steps <= -16) begin
-        counter = 1;
+        // a younger result behind last starts the walk again
+        counter = 0;
         last = real_address;
-        stride = turned(stride);
       end else begin
         counter = 0;
         last = real_address;
@@ -159,11 +155,6 @@
       end
     endfunction
 
-    // -1024 has no positive value in 11 bits, so it stays
-    function longint turned(longint value);
-      return value == -1024 ? -1024 : -value;
-    endfunction
-
     function bit confident(int threshold);
       return valid && counter >= threshold;
     endfunction
@@ -217,14 +208,15 @@
       row_counter = counter[index];
     endfunction
 
-    // A single result on a stride tag hit, not behind last, called before the stride entry trains
-    function void train(bit [PC_BITS-1:0] pc, lap_stride_entry entry, bit [ADDR_BITS-1:0] real_address);
+    // A single younger result on a stride tag hit, not behind last, called before the stride entry trains
+    function void train(bit [PC_BITS-1:0] pc, lap_stride_entry entry, bit [ADDR_BITS-1:0] real_address,
+                        bit older = 0);
       bit hit;
       longint row_delta;
       int row_counter;
       longint step;
       int index;
-      if (!entry.valid || entry.behind(real_address)) return;
+      if (!entry.valid || older || entry.behind(real_address)) return;
       lookup(pc, entry, hit, row_delta, row_counter);
       index = context_index(pc, entry.last, entry.last - ADDR_BITS'(entry.stride));
       step = longint'(real_address) - longint'(entry.last);
