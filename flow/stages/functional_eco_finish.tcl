source $::env(FLOW_DIR)/stages/common.tcl
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]
source $::env(ECO_PATCH)
source $::env(FLOW_DIR)/eco/changes.tcl
source $::env(ECO_START_CELLS)

# CHANGED PATHS
# Hold and setup are judged on extracted wires, for paths through the new cells and the
# cells whose pins moved; no other path is looked at.
set prefix $::env(ECO_PREFIX)
proc changed_cells {} {
    set cells [get_cells -quiet [list $::prefix* *context_threshold*]]
    foreach connection $::eco_moved_pins {
        lappend cells {*}[get_cells [lindex $connection 0]]
    }
    foreach pattern $::eco_timed_cells {
        lappend cells {*}[get_cells $pattern]
    }
    return $cells
}

proc changed_misses {delay margin} {
    set ends {}
    foreach path [find_timing_paths -path_delay $delay -through [changed_cells] -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $margin] {
        lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $ends
}

extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules -for_timing
set setup_misses [changed_misses max 0]
if {[llength $setup_misses]} {
    error "functional eco: setup misses on changed paths: $setup_misses"
}

# HOLD REPAIR
# Each changed end under the flow's hold margin gets buffers ahead of its pin, one at a time, until it
# meets the margin. Cells of release 1.1 stay locked while the buffers are legalised.
set before_repair [snapshot]
global_route -start_incremental
set hold_buffer BUFx2_ASAP7_75t_L
set hold_limit 8
foreach {pin slack} [changed_misses min $hold_margin] {
    for {set count 0} {$slack < $hold_margin} {incr count} {
        if {$count == $hold_limit} {
            error "functional eco: $pin still misses hold by [expr {$hold_margin - $slack}] after $count buffers"
        }
        insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] -buffer_name ${prefix}hold -net_name ${prefix}hold
        set slack [get_property [get_pins $pin] slack_min]
    }
    puts "functional eco: $count hold buffers ahead of $pin, slack now $slack"
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before_repair [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach name [dict keys [dict get [changes $before_repair] dirty]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter $detail_route_iterations -verbose 0

# FILL
filler_placement $fill_masters
global_connect
check_placement -verbose

set edits [changes $cells_before]
set report [open $reports/eco.txt w]
set counts {}
foreach kind {added removed resized moved rewired} {
    lappend counts "$kind [llength [dict get $edits $kind]]"
}
puts $report [join $counts {, }]
foreach kind {added removed resized moved rewired} {
    foreach line [dict get $edits $kind] {
        puts $report "$kind $line"
    }
}
close $report

# The database and DEF go out before extraction, which drops the router's patches.
write_db $::env(STAGE_DIR)/lap.odb
write_def $::env(STAGE_DIR)/lap.def
write_verilog -remove_cells $fill_masters $::env(STAGE_DIR)/lap.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/lap.spef
read_spef -corner slow $::env(STAGE_DIR)/lap.spef
read_spef -corner fast $::env(STAGE_DIR)/lap.spef
set changed_cells [changed_cells]
report_checks -path_delay max -through $changed_cells -group_path_count 10 -fields {slew cap} > $reports/changed_setup.txt
report_checks -path_delay min -through $changed_cells -group_path_count 10 -fields {slew cap} > $reports/changed_hold.txt
report_checks -path_delay max -from [get_cells *context_threshold*] -group_path_count 5 > $reports/context_threshold_setup.txt
report_checks -path_delay max -from [get_cells u_config.threshold*] -group_path_count 5 > $reports/threshold_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules.txt
report_checks -path_delay max -group_path_count 5 > $reports/setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/hold.txt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
