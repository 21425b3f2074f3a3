rtl/lap_pkg.sv
model/lap_model.sv
-y rtl
-y model
+libext+.sv
rtl/lap.sv
tb/lap_buffer_check.sv
tb/lap_tb.sv
