rtl/lap_pkg.sv
model/lap_model.sv
-y tests/unread_word
-y rtl
-y model
+libext+.sv
rtl/lap.sv
tb/lap_buffer_check.sv
tb/lap_tb.sv
