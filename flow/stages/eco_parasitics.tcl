source $::env(FLOW_DIR)/stages/common.tcl

# Extraction drops the router's patches, so this session writes the SPEF and never the database.
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/route.spef
