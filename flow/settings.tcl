# CELLS
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* ICG*}
set tap_master TAPCELL_ASAP7_75t_L
set fill_masters {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# LAYERS
# M1 carries cell pins and rails only, so signals start on M2.
set signal_layers M2-M7
set clock_layers M4-M7
set max_fanout 24

# SCAN
set scan_chains 16
set scan_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$}
set scan_flop_twin {SDFHx\1_ASAP7_75t_\2}

# PLACEMENT
set first_place_density 0.60
set place_density 0.62
set setup_margin 15
set hold_margin 10

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set max_skew 30
set macro_clock_pins {clk rclk wclk}

# ROUTING
set grt_adjustment 0.25
set detail_route_iterations 64

# ECO
# The ECO times on extracted wires and mends only what misses, so its margins are small.
set eco_setup_margin 5
set eco_hold_margin 5
# Mean late insertion at SS (ps) that each clock's tree is padded up to; none for release 1.1.
set clock_insertion {}
set clock_insertion_tolerance 3
# Gap between the clocks' mean arrivals at SS (ps) past which the ECO balances the two trees; it
# is what the tree stage reaches on estimated wires, so that a balanced block is left alone.
set clock_gap_limit 5.0

# PLACEMENT
# Port buffers are held as they are, so that repair cannot take one out.
set keep_port_buffers 0

# LEVELS BUILT ANEW
# Cells that only setup repair may use, on paths that miss with the others. The file of a level
# built anew (the speed grade, revision 4) overrides the settings above.
set setup_only_cells {}
if {[info exists ::env(FLOW_LEVEL)]} {
    source $::env(FLOW_DIR)/levels/$::env(FLOW_LEVEL).tcl
}
