# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]

# cfg_clk is clk divided by two outside the block with rising edges aligned, so the
# two clocks stay in one group and every path between them is timed in one clk cycle.
create_clock -name cfg_clk -period 2500 [get_ports cfg_clk]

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

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set config_edge [at_mean_arrival cfg_clk]

# RENAME, WEST
set rename_inputs [get_ports ren_* -filter "direction == input"]
set_input_delay {*}$core_edge -max 600 $rename_inputs
set_input_delay {*}$core_edge -min 0 $rename_inputs
set_output_delay {*}$core_edge -max 625 [get_ports ren_ready]
set_output_delay {*}$core_edge -min 0 [get_ports ren_ready]

# FLUSH, WEST
set_output_delay {*}$core_edge -max 625 [get_ports flush_*]
set_output_delay {*}$core_edge -min 0 [get_ports flush_*]

# EARLY LAUNCH, EAST
set launch_outputs [get_ports el_* -filter "direction == output"]
set_output_delay {*}$core_edge -max 550 $launch_outputs
set_output_delay {*}$core_edge -min 0 $launch_outputs
set_input_delay {*}$core_edge -max 625 [get_ports el_ready]
set_input_delay {*}$core_edge -min 0 [get_ports el_ready]

# AGU VALIDATION, SOUTH
set_input_delay {*}$core_edge -max 500 [get_ports agu_*]
set_input_delay {*}$core_edge -min 0 [get_ports agu_*]

# CONFIGURATION, NORTH
set config_inputs [get_ports axi_* -filter "direction == input"]
set config_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$config_edge -max 1000 $config_inputs
set_input_delay {*}$config_edge -min 0 $config_inputs
set_output_delay {*}$config_edge -max 1000 $config_outputs
set_output_delay {*}$config_edge -min 0 $config_outputs

# RESETS
set_input_delay {*}$core_edge -max 625 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_input_delay {*}$config_edge -max 1250 [get_ports cfg_rst_n]
set_input_delay {*}$config_edge -min 0 [get_ports cfg_rst_n]

# TEST
# scan_en stays free here, so that the scan enable tree and the shift paths are timed and
# hold-repaired at the core clock. The chains of either clock are constrained against clk,
# the faster one, which covers a cfg_clk chain too.
set test_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_edge -max 625 $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs
set_output_delay {*}$core_edge -max 625 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
