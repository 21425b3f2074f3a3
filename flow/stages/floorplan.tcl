source $::env(FLOW_DIR)/stages/common.tcl

# OUTLINE, MACROS AND PINS
source $::env(STAGE_DIR)/plan.tcl
source $::env(STAGE_DIR)/grid.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# KEEP-OUTS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $::env(STAGE_DIR)/lap.odb
write_def $::env(STAGE_DIR)/lap.def
