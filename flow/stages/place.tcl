source $::env(FLOW_DIR)/stages/common.tcl
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

proc report_stage {name} {
    estimate_parasitics -placement
    set worst [sta::worst_slack -max]
    set total [sta::total_negative_slack -max]
    set hold [sta::worst_slack -min]
    set area [sta::format_area [rsz::design_area] 0]
    set line [format "%-24s WNS %8.1f ps  TNS %10.1f ps  hold %8.1f ps  area %s um2" $name $worst $total $hold $area]
    puts "timing: $line"
    set out [open $::reports/timing.txt a]
    puts $out $line
    close $out
}

# PORT BUFFERS
# Every switching port gets its own buffer, so that the port sees one known load and driver.
buffer_ports -inputs -outputs
if {$keep_port_buffers} {
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
            set_dont_touch [get_cells -of_objects $pin]
        }
    }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
report_stage global_placement

# REPAIR
repair_design
repair_setup $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
report_stage repaired

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area

write_db $::env(STAGE_DIR)/lap.odb
write_def $::env(STAGE_DIR)/lap.def
write_verilog $::env(STAGE_DIR)/lap.v
