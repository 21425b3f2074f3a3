# cfg_clk is clk divided by two outside the block with rising edges aligned, so the two trees
# must reach their registers at the same mean time for the single-cycle paths between them.
# The tree builder balances each clock alone, so buffers are put in at the root of the earlier
# clock, each sized from the candidates to bring the mean arrivals closest at the slow corner.
set balance_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set balance_tolerance 2.0
set balance_corner slow

# The caller names the command that brings parasitics up to date after an edit. With
# extracted wires read, none is needed, because each new buffer sits beside the pin it drives.
if {![info exists balance_refresh]} {
    set balance_refresh {estimate_parasitics -placement}
}

proc arrival_gap {} {
    expr {[mean_clock_arrival clk $::balance_corner] - [mean_clock_arrival cfg_clk $::balance_corner]}
}

source $::env(FLOW_DIR)/clock/root_buffer.tcl

set gap [arrival_gap]
puts [format "balance: clk minus cfg_clk %.1f ps before" $gap]

for {set step 0} {$step < 12 && abs($gap) > $balance_tolerance} {incr step} {
    set late_port [expr {$gap > 0 ? "cfg_clk" : "clk"}]
    set inst [root_buffer $late_port [lindex $balance_cells 0] clock_balance]

    set best_cell ""
    set best_gap $gap
    foreach cell $balance_cells {
        replace_cell [get_cells [$inst getName]] $cell
        {*}$balance_refresh
        set trial [arrival_gap]
        if {abs($trial) < abs($best_gap)} {
            set best_cell $cell
            set best_gap $trial
        }
    }
    if {$best_cell eq ""} {
        undo_buffer $inst
        {*}$balance_refresh
        break
    }
    replace_cell [get_cells [$inst getName]] $best_cell
    {*}$balance_refresh
    set gap [arrival_gap]
    puts [format "balance: %s %s at the %s root, gap %.1f ps" [$inst getName] $best_cell $late_port $gap]
}
puts [format "balance: clk %.1f ps, cfg_clk %.1f ps mean arrival at %s" \
    [mean_clock_arrival clk $balance_corner] [mean_clock_arrival cfg_clk $balance_corner] $balance_corner]
