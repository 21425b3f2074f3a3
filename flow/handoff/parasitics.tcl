source $::env(FLOW_DIR)/handoff/corner.tcl

# ASAP7 has one set of extraction rules, so the corners differ in their Liberty alone.
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
