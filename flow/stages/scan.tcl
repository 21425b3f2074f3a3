source $::env(FLOW_DIR)/stages/common.tcl

# SWAP
source $::env(FLOW_DIR)/scan/swap.tcl

# FIRST PLACEMENT
global_placement -density $first_place_density
detailed_placement

# CHAINS
source $::env(FLOW_DIR)/scan/stitch.tcl

# SCAN ENABLE TREE
estimate_parasitics -placement
repair_design
detailed_placement

report_design_area
write_db $::env(STAGE_DIR)/lap.odb
write_def $::env(STAGE_DIR)/lap.def
write_verilog $::env(STAGE_DIR)/lap.v
