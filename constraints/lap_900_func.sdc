# Functional mode of the 900 MHz speed grade (specification, "Speed grade: 900 MHz"). The
# checks, margins and drivers are release 1.1's; the periods are shorter, and every port delay
# is its share of the period, rounded up to the next picosecond.

# CLOCKS
set clk_period 1111
set cfg_clk_period 2222
create_clock -name clk -period $clk_period [get_ports clk]

# cfg_clk is clk divided by two outside the block with rising edges aligned, so the
# two clocks stay in one group and every path between them is timed in one clk cycle.
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]

# Jitter and the skew margin do not shrink with the period.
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

# PORT BUDGETS
# A budget is a whole percentage of its clock's period, in integer picoseconds, rounded up so
# that no delay falls below its share.
proc port_budget {percent period} {
    expr {($percent * $period + 99) / 100}
}
set rename_in [port_budget 48 $clk_period]
set launch_out [port_budget 44 $clk_period]
set agu_in [port_budget 40 $clk_period]
set flush_out [port_budget 50 $clk_period]
set core_half [port_budget 50 $clk_period]
set config_io [port_budget 40 $cfg_clk_period]
set config_half [port_budget 50 $cfg_clk_period]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set config_edge [at_mean_arrival cfg_clk]

# RENAME, WEST
set rename_inputs [get_ports ren_* -filter "direction == input"]
set_input_delay {*}$core_edge -max $rename_in $rename_inputs
set_input_delay {*}$core_edge -min 0 $rename_inputs
set_output_delay {*}$core_edge -max $core_half [get_ports ren_ready]
set_output_delay {*}$core_edge -min 0 [get_ports ren_ready]

# FLUSH, WEST
set_output_delay {*}$core_edge -max $flush_out [get_ports flush_*]
set_output_delay {*}$core_edge -min 0 [get_ports flush_*]

# EARLY LAUNCH, EAST
set launch_outputs [get_ports el_* -filter "direction == output"]
set_output_delay {*}$core_edge -max $launch_out $launch_outputs
set_output_delay {*}$core_edge -min 0 $launch_outputs
set_input_delay {*}$core_edge -max $core_half [get_ports el_ready]
set_input_delay {*}$core_edge -min 0 [get_ports el_ready]

# AGU VALIDATION, SOUTH
set_input_delay {*}$core_edge -max $agu_in [get_ports agu_*]
set_input_delay {*}$core_edge -min 0 [get_ports agu_*]

# CONFIGURATION, NORTH
set config_inputs [get_ports axi_* -filter "direction == input"]
set config_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$config_edge -max $config_io $config_inputs
set_input_delay {*}$config_edge -min 0 $config_inputs
set_output_delay {*}$config_edge -max $config_io $config_outputs
set_output_delay {*}$config_edge -min 0 $config_outputs

# RESETS
set_input_delay {*}$core_edge -max $core_half [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_input_delay {*}$config_edge -max $config_half [get_ports cfg_rst_n]
set_input_delay {*}$config_edge -min 0 [get_ports cfg_rst_n]

# TEST
# scan_en stays free here, so that the scan enable tree and the shift paths are timed and
# hold-repaired at the core clock. The chains of either clock are constrained against clk,
# the faster one, which covers a cfg_clk chain too.
set test_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_edge -max $core_half $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs
set_output_delay {*}$core_edge -max $core_half [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
