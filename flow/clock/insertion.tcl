# The core balances its tree to the released block's insertion, so a speed grade's tree that
# comes out shorter is padded at its roots: each buffer is sized from the candidates to bring
# the mean late arrival at the clock's registers closest to its target at the slow corner.
source $::env(FLOW_DIR)/clock/root_buffer.tcl
set insertion_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

proc mean_insertion {clock} {
    set total 0.0
    set pins [all_registers -clock $clock -clock_pins -edge_triggered]
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

foreach {clock target} $clock_insertion {
    set gap [expr {$target - [mean_insertion $clock]}]
    puts [format "insertion: %s %.1f ps short of %.1f ps before" $clock $gap $target]
    for {set step 0} {$step < 4 && $gap > $clock_insertion_tolerance} {incr step} {
        set inst [root_buffer $clock [lindex $insertion_cells 0] clock_insertion]
        set best_cell ""
        set best_gap $gap
        foreach cell $insertion_cells {
            replace_cell [get_cells [$inst getName]] $cell
            set trial [expr {$target - [mean_insertion $clock]}]
            if {abs($trial) < abs($best_gap)} {
                set best_cell $cell
                set best_gap $trial
            }
        }
        if {$best_cell eq ""} {
            undo_buffer $inst
            break
        }
        replace_cell [get_cells [$inst getName]] $best_cell
        set gap [expr {$target - [mean_insertion $clock]}]
        puts [format "insertion: %s %s at the %s root, %.1f ps short" [$inst getName] $best_cell $clock $gap]
    }
}
