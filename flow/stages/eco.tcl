source $::env(FLOW_DIR)/stages/common.tcl
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]

# EXTRACTED WIRES
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# Outputs that drive nothing (adder carries, unused macro bits) have no wire and so no
# parasitics. Any other driver without them means the SPEF belongs to another database.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "eco: no parasitic annotation report"
}
set unannotated 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set slash [string last / $name]
    if {$slash < 0} {
        set pin [$block findBTerm $name]
    } else {
        set inst [$block findInst [string range $name 0 $slash-1]]
        set pin [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name $slash+1 end]]}]
    }
    if {$pin eq "NULL"} {
        error "eco: no pin $name in the database"
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads 0
    foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
            incr loads
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    if {$loads > 0} {
        incr unannotated
    }
}
if {$unannotated > 0} {
    error "eco: the parasitics do not cover this routed database ($unannotated loaded drivers without them)"
}

proc figures {} {
    dict create \
        setup [sta::worst_slack -max] \
        setup_tns [sta::total_negative_slack -max] \
        hold [sta::worst_slack -min] \
        hold_tns [sta::total_negative_slack -min] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count] \
        clock_gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival cfg_clk slow]}]
}

proc format_figures {name values} {
    dict with values {
        format "%-28s setup %7.1f ps  TNS %9.1f ps  hold %7.1f ps  hold TNS %8.1f ps  slew %d  cap %d  fanout %d  clk - cfg_clk %5.1f ps" \
            $name $setup $setup_tns $hold $hold_tns $slew $capacitance $fanout $clock_gap
    }
}

set report [open $reports/eco.txt w]
set before [figures]
puts $report [format_figures "routed, extracted" $before]

# MISSES
# Fanout is reported but not repaired here, because only the flow limits it. A gap between the
# clocks' mean arrivals counts once it is past clock_gap_limit (flow settings).
set misses {}
dict with before {
    if {$setup < 0} { lappend misses setup }
    if {$hold < 0} { lappend misses hold }
    if {$slew > 0 || $capacitance > 0} { lappend misses electrical }
    if {abs($clock_gap) > $clock_gap_limit} { lappend misses clocks }
}
if {[llength $clock_insertion] > 0} {
    lappend misses insertion
}

if {[llength $misses] == 0} {
    puts $report "nothing fails, so the routed database goes on unchanged"
    close $report
    file copy -force $::env(STAGE_INPUT) $::env(STAGE_DIR)/lap.odb
    file copy -force [file rootname $::env(STAGE_INPUT)].def $::env(STAGE_DIR)/lap.def

    # A copy keeps its source's date, which would leave it older than the stage's stamp.
    file mtime $::env(STAGE_DIR)/lap.odb [clock seconds]
    file mtime $::env(STAGE_DIR)/lap.def [clock seconds]
    puts "eco: nothing fails; the routed database goes on unchanged"
    exit
}
puts $report "misses: [join $misses {, }]"

# STATE BEFORE THE EDITS
set cells_before {}
foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}

# EDITS
global_route -start_incremental
if {"clocks" in $misses} {
    set balance_refresh {}
    source $::env(FLOW_DIR)/clock/balance.tcl
}
if {"insertion" in $misses} {
    source $::env(FLOW_DIR)/clock/insertion.tcl
}
if {"electrical" in $misses} {
    repair_design
}
if {"setup" in $misses || "clocks" in $misses || "insertion" in $misses} {
    repair_setup $eco_setup_margin
}
if {"hold" in $misses || "clocks" in $misses || "insertion" in $misses} {
    repair_timing -hold -hold_margin $eco_hold_margin
}

# LEGALISATION OF NEW AND RESIZED CELLS
# Cells that kept their master are locked, so only the edited ones move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED CELLS AND THEIR NETS
set dirty {}
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    if {![dict exists $cells_before $name]} {
        lappend added "$name $master"
    } else {
        lassign [dict get $cells_before $name] old_master old_location old_pins
        if {$old_master ne $master} {
            lappend resized "$name $old_master -> $master"
        } elseif {$old_location ne [$inst getLocation]} {
            lappend moved $name
        } elseif {$old_pins eq $pins} {
            continue
        }
        foreach {pin net} $old_pins {
            dict set dirty $net 1
        }
    }
    foreach {pin net} $pins {
        dict set dirty $net 1
    }
}
set removed {}
foreach name [dict keys $cells_before] {
    if {[$block findInst $name] eq "NULL"} {
        lassign [dict get $cells_before $name] old_master old_location old_pins
        lappend removed "$name $old_master"
        foreach {pin net} $old_pins {
            dict set dirty $net 1
        }
    }
}

# The router keeps sound wires, so every net whose pins changed or moved loses its old wire.
set rerouted 0
foreach name [dict keys $dirty] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter $detail_route_iterations -verbose 0

# Timing after the edits is the final stage's, on wires extracted afresh.
puts $report "added [llength $added], removed [llength $removed], resized [llength $resized], moved [llength $moved], nets routed anew $rerouted"
foreach {title lines} [list added $added removed $removed resized $resized moved $moved] {
    foreach line $lines {
        puts $report "$title $line"
    }
}
close $report
puts "eco: [join $misses {, }] repaired; see $reports/eco.txt"

write_db $::env(STAGE_DIR)/lap.odb
write_def $::env(STAGE_DIR)/lap.def
