diff --git a/tb/lap_tb.sv b/tb/lap_tb.sv
--- a/tb/lap_tb.sv
+++ b/tb/lap_tb.sv
@@ -1646,7 +1646,7 @@
     write_register(REG_CONTROL, 32'h7);
     check_probes(probes, "read-modify-write after configuration reset", boundaries);
     expect_register(REG_THRESHOLD, 32'hFFFF_FFFF, 32'h2);
-    expect_register(REG_ID, 32'hFFFF_FFFF, 32'h4C41_5003);
+    expect_register(REG_ID, 32'hFFFF_FFFF, 32'h4C41_5004);
     write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
     release_blockers();
     check_counters("context threshold");
