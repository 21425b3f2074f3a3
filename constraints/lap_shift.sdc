# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]

# Both clocks shift at the same rate with rising edges aligned, so paths between them
# are timed in one cycle as in func.
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs and checks carry 10% instead of 5%.
foreach macro {fakeram_256x64 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_check [get_lib_cells */$macro]
}

# MODE
# Scan enable is held high for the whole of shift, which also opens every clock gate
# through its test enable.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set config_edge [at_mean_arrival cfg_clk]

# CORE PORTS
set core_inputs [get_ports {ren_* el_* agu_* rst_n scan_en scan_in*} -filter "direction == input"]
set core_outputs [get_ports {ren_* flush_* el_* scan_out*} -filter "direction == output"]
set_input_delay {*}$core_edge -max 5000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 5000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# CONFIGURATION PORTS
set config_inputs [get_ports {axi_* cfg_rst_n} -filter "direction == input"]
set config_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$config_edge -max 5000 $config_inputs
set_input_delay {*}$config_edge -min 0 $config_inputs
set_output_delay {*}$config_edge -max 5000 $config_outputs
set_output_delay {*}$config_edge -min 0 $config_outputs
