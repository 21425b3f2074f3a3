kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = ["clk", "cfg_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 2.222

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.040]

[[timing.port]]
name = ["ren_*"]
modes = ["func"]
input_pct = [0.0, 48.0]

[[timing.port]]
name = ["el_*"]
modes = ["func"]
output_pct = [0.0, 44.0]

[[timing.port]]
name = ["agu_*"]
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["flush_*"]
modes = ["func"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_lookups_per_cycle"
min = 4.0

[[goal]]
figure = "bench_launches_per_cycle"
min = 2.0

[[goal]]
figure = "bench_validations_per_cycle"
min = 3.0

[[goal]]
figure = "bench_rename_to_launch_cycles"
max = 9

[[goal]]
figure = "die_area_um2"
min = 33490.0
max = 33530.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61
