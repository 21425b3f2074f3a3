source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_DB)

# ABSTRACT
# Every layer that the block uses is closed over the whole outline, so the parent routes
# nothing across the block and meets it only at its pins and M7 supply straps.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# NETLIST
# Macros stay instances of their own cells, and the scan chains are as stitched.
write_verilog -remove_cells $fill_masters $::env(HANDOFF_NETLIST)
