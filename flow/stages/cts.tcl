source $::env(FLOW_DIR)/stages/common.tcl
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

# MACRO CLOCK GATES OFF THE TREE
# The tree builder would give the macros a tree of their own, clocked well before the
# registers. Each macro clock pin is driven by a clock gate of its own, so the gate's clock
# input waits and joins the register tree's leaves afterwards.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            error "cts: [$inst getName]/$pin is not driven by a clock gate"
        }
        set gate_clock [[$driver getInst] findITerm CLK]
        lappend macro_gates [list $iterm [$driver getInst] [$gate_clock getNet]]
        $gate_clock disconnect
    }
}

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $max_skew
set_propagated_clock [all_clocks]

# MACRO CLOCK GATES ON THE REGISTER TREE
# Each gate is placed beside its macro clock pin and fed from the net that feeds the nearest
# ungated leaf buffer of its clock, so the gate stands in for a leaf buffer and the macro sits
# as deep in the tree as the registers, without loading their leaves with the wire up the channel.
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
set placed_gates {}
foreach entry $macro_gates {
    lassign $entry iterm gate root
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
    [$gate findITerm CLK] connect $branch
    lappend placed_gates [list $iterm $gate $best]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "cts: [$gate getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$branch getName] beside [[$leaf_buffer getMaster] getName]"
}
detailed_placement

# TIMING BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# MACRO CLOCK GATE SIZES
# A macro clock pin loads its gate with 25 fF, and a gate is slower than a leaf buffer, so each
# gate is fed from the leaf's own branch or the net one buffer above it and sized, whichever
# brings the macro's clock arrival closest to the mean of the registers on the leaf beside it.
set gate_cells {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
foreach entry $placed_gates {
    lassign $entry iterm gate leaf
    set macro_pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set leaf_arrivals {}
    foreach sink [$leaf getITerms] {
        if {[$sink isInputSignal]} {
            lappend leaf_arrivals [get_property [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"] arrival_max_rise]
        }
    }
    set target [expr {[tcl::mathop::+ {*}$leaf_arrivals] / [llength $leaf_arrivals]}]
    set gate_clock [$gate findITerm CLK]
    set feeds [list [$gate_clock getNet]]
    set upper [[[$gate_clock getNet] getFirstOutput] getInst]
    if {[$upper findITerm A] ne "NULL"} {
        lappend feeds [[$upper findITerm A] getNet]
    }
    set best {}
    set best_gap inf
    foreach feed $feeds {
        $gate_clock disconnect
        $gate_clock connect $feed
        foreach cell $gate_cells {
            replace_cell [get_cells [$gate getName]] $cell
            estimate_parasitics -placement
            set gap [expr {[get_property $macro_pin arrival_max_rise] - $target}]
            if {abs($gap) < abs($best_gap)} {
                set best [list $feed $cell]
                set best_gap $gap
            }
        }
    }
    lassign $best feed cell
    $gate_clock disconnect
    $gate_clock connect $feed
    replace_cell [get_cells [$gate getName]] $cell
    puts [format "cts: %s %s on %s, macro clock %.1f ps from its leaf's registers" [$gate getName] $cell \
        [$feed getName] $best_gap]
}
detailed_placement
estimate_parasitics -placement
source $::env(PNR_HOOKS)/clock_tree_repair.tcl

# CLOCKS BALANCED TO EACH OTHER
source $::env(FLOW_DIR)/clock/balance.tcl

report_clock_skew > $reports/skew.txt
report_clock_latency > $reports/latency.txt

# MACRO PATHS BEFORE REPAIR
# Hold into the macro pins at the fast corner and setup out of their read data at the slow one,
# as the gated macro clocks left them.
set macro_inputs {}
set macro_outputs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $macro_clock_pins} {
                lappend macro_inputs $pin
            } elseif {[$iterm isOutputSignal]} {
                lappend macro_outputs $pin
            }
        }
    }
}
report_checks -path_delay min -corner fast -to [get_pins $macro_inputs] -group_path_count 10 -format end \
    > $reports/macro_hold.txt
report_checks -path_delay max -corner slow -from [get_pins $macro_outputs] -group_path_count 10 -format end \
    > $reports/macro_read_setup.txt

repair_setup $setup_margin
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
