source constraints/lap_func.sdc

# Deliberately names a port that the block lacks
set_input_delay 100 -clock clk [get_ports ren_missing]
