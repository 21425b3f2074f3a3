source $::env(FLOW_DIR)/stages/common.tcl
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PATCH)
source $::env(FLOW_DIR)/eco/changes.tcl

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "functional eco: no cell $name in the database"
    }
    return $inst
}

proc find_or_create_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "functional eco: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# STATE BEFORE THE EDITS
set cells_before [snapshot]
remove_fillers
global_route -start_incremental

# NEW CELLS AND NETS
foreach name $eco_old_nets {
    if {[$block findNet $name] eq "NULL"} {
        error "functional eco: the patch names net $name, which the database lacks"
    }
}
foreach cell $eco_cells {
    lassign $cell name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "functional eco: no cell $master_name in the libraries"
    }
    odb::dbInst_create $block $master $name
}
foreach connection $eco_connections {
    lassign $connection name pin net_name
    reconnect [find_inst $name] $pin [find_or_create_net $net_name]
}

# DATA PINS AND MOVED PINS
# Old registers take their next state from the copied cones, and the context compare's
# threshold pins move to the new register.
foreach connection [concat $eco_data_pins $eco_moved_pins] {
    lassign $connection name pin net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "functional eco: the patch names net $net_name, which nothing drives"
    }
    reconnect [find_inst $name] $pin $net
}

# DEAD GATES
# Each listed gate must drive nothing now; its nets go with it when nothing else is on them.
set dead_names {}
foreach cell $eco_dead {
    dict set dead_names [lindex $cell 0] 1
}
set orphan_nets {}
foreach cell $eco_dead {
    lassign $cell name master_name
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isInputSignal] && ![dict exists $dead_names [[$other getInst] getName]]} {
                    error "functional eco: $name still drives [[$other getInst] getName]"
                }
            }
        }
        dict set orphan_nets [$net getName] 1
    }
    odb::dbInst_destroy $inst
}
foreach name [dict keys $orphan_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# CLOCK AND SCAN OF THE NEW REGISTERS
# Each new register takes the clock leaf and scan enable of the cfg_clk scan flop nearest to
# the old register of its bit, and the four go into that flop's chain just ahead of it.
proc clock_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
        }
        set inst [$driver getInst]
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net $input
    }
}

# A revision that adds no register leaves the chains and the clock tree as they are.
if {[llength $eco_new_registers]} {
    set sources {}
    foreach name $eco_new_registers {
        regsub {context_threshold} $name {threshold} old_name
        lappend sources [find_inst $old_name]
    }
    set anchor [lindex $sources 0]
    lassign [$anchor getLocation] anchor_x anchor_y
    set nearest ""
    set nearest_distance 1e12
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $eco_new_registers [$inst getName]] >= 0} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || [clock_root $clock] ne "cfg_clk"} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
        if {$distance < $nearest_distance} {
            set nearest $inst
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "functional eco: no cfg_clk scan flop to stitch into"
    }
    set scan_input [[$nearest findITerm SI] getNet]
    set scan_enable [[$nearest findITerm SE] getNet]
    foreach name $eco_new_registers source $sources {
        set inst [find_inst $name]
        reconnect $inst CLK [[$source findITerm CLK] getNet]
        reconnect $inst SE $scan_enable
        reconnect $inst SI $scan_input
        set scan_input [[$inst findITerm QN] getNet]
    }
    reconnect $nearest SI $scan_input
    puts "functional eco: new registers stitched ahead of [$nearest getName]"
}
global_connect

# PLACEMENT OF THE NEW CELLS
# A new cell starts at the mean place of the placed cells that it connects to, repeated so
# that cells joined only to new ones follow, and is then legalised with every other cell locked.
set new_insts {}
foreach cell $eco_cells {
    lappend new_insts [find_inst [lindex $cell 0]]
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_insts {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [$neighbour isPlaced]} {
                    lassign [$neighbour getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_insts {
    if {![$inst isPlaced]} {
        error "functional eco: [$inst getName] connects to no placed cell"
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Only nets whose pins changed or moved lose their wires and are routed again.
set rerouted {}
foreach name [dict keys [dict get [changes $cells_before] dirty]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter $detail_route_iterations -verbose 0

# Cells of the start, for the next stage's count of changes.
set start [open $::env(STAGE_DIR)/start_cells.tcl w]
puts $start [list set cells_before $cells_before]
close $start
puts "functional eco: [llength $rerouted] nets routed anew"

write_db $::env(STAGE_DIR)/lap.odb
