source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

# LIBRARIES
define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
    read_liberty -corner fast $lib
}

# DESIGN
if {[info exists ::env(STAGE_INPUT)]} {
    read_db $::env(STAGE_INPUT)
} else {
    read_lef $::env(KIT)/tech.lef
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design lap
}

# CONSTRAINTS
read_sdc $::env(SDC_FUNC)
set_max_fanout $max_fanout [current_design]

# Unclocked or unconstrained endpoints and missing port delays are printed here, and the
# Makefile fails the stage on them.
check_setup -verbose
source $::env(KIT)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [concat $dont_use_cells $setup_only_cells]
if {[info exists ::env(STAGE_INPUT)]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Setup repair alone may use the setup-only cells.
proc repair_setup {margin} {
    if {[llength $::setup_only_cells] > 0} {
        unset_dont_use $::setup_only_cells
        set_dont_use $::dont_use_cells
    }
    repair_timing -setup -setup_margin $margin
    if {[llength $::setup_only_cells] > 0} {
        set_dont_use $::setup_only_cells
    }
}
