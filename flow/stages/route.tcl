source $::env(FLOW_DIR)/stages/common.tcl
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $grt_adjustment
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
repair_design
repair_setup $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/congestion_incremental.rpt

# DETAILED ROUTE
set_thread_count $::env(THREADS)
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter $detail_route_iterations -verbose 0

# REPAIR ON EXTRACTED WIRES
source $::env(PNR_HOOKS)/routed_repair.tcl

write_db $::env(STAGE_DIR)/lap.odb
write_def $::env(STAGE_DIR)/lap.def
