source $::env(FLOW_DIR)/stages/common.tcl
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the macros a tree of their own, clocked well before the
# registers, so their clock pins wait and join the register tree's leaves afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend macro_clocks [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $max_skew
set_propagated_clock [all_clocks]

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each macro gets a buffer of its own beside its clock pin, fed from the net that feeds the
# nearest ungated leaf buffer of its clock, so the macro sits as deep in the tree as the
# registers without loading their leaves with the wire up the channel.
proc ungated_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [$net getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set leaves {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm CLK] getNet]
        if {[$net getFirstOutput] ne "NULL"} {
            lappend leaves [list {*}[$inst getLocation] $net [ungated_root $net]]
        }
    }
}
set units [$block getDbUnitsPerMicron]
foreach pair $macro_clocks {
    lassign $pair iterm root
    lassign [$iterm getAvgXY] found x y
    set best NULL
    set distance inf
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y net leaf_root
        set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$leaf_root eq [$root getName] && $d < $distance} {
            set distance $d
            set best $net
        }
    }
    if {$best eq "NULL"} {
        error "cts: no ungated leaf of [$root getName] for [[$iterm getInst] getName]"
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set branch [[$leaf_buffer findITerm A] getNet]
    $iterm connect $branch
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins $pin] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name macro_clock -net_name macro_clock
    puts "cts: $pin behind [[$leaf_buffer getMaster] getName] on [$branch getName]"
}
detailed_placement

# TIMING BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
source $::env(PNR_HOOKS)/clock_tree_repair.tcl

# CLOCKS BALANCED TO EACH OTHER
source $::env(FLOW_DIR)/clock/balance.tcl

report_clock_skew > $reports/skew.txt
report_clock_latency > $reports/latency.txt

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 > $reports/setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/hold.txt
report_tns
report_wns
report_worst_slack -min
report_design_area

write_db $::env(STAGE_DIR)/lap.odb
write_def $::env(STAGE_DIR)/lap.def
