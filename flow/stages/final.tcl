source $::env(FLOW_DIR)/stages/common.tcl
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# FILL
filler_placement $fill_masters
global_connect
check_placement -verbose

# The database and DEF go out before extraction, which drops the router's patches.
write_db $::env(STAGE_DIR)/lap.odb
write_def $::env(STAGE_DIR)/lap.def
write_verilog -remove_cells $fill_masters $::env(STAGE_DIR)/lap.v

# EXTRACTED TIMING
# Each corner reads the SPEF back, as sign-off does; one extraction shared by both
# corners misreads hold at the fast one.
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/lap.spef
read_spef -corner slow $::env(STAGE_DIR)/lap.spef
read_spef -corner fast $::env(STAGE_DIR)/lap.spef
report_checks -path_delay max -group_path_count 5 > $reports/setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/hold.txt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_design_area
