# LIBRARIES OF ONE CORNER
set corner $::env(STUDY_CORNER)
define_corners $corner
foreach lib $::env(STUDY_LIBS) {
    read_liberty -corner $corner $lib
}

# ROUTED DESIGN
read_db $::env(STUDY_DB)
set ::clock_tree_built 1
read_sdc $::env(STUDY_SDC)
read_spef -corner $corner $::env(STUDY_SPEF)

# EVERY FAILING ENDPOINT
# One line an endpoint: its worst path's slack, start, end, and the clocks at both ends.
set kind [expr {$::env(STUDY_CHECK) eq "setup" ? "max" : "min"}]
set out [open $::env(STUDY_REPORT) w]
puts $out "WNS [sta::worst_slack -$kind] TNS [sta::total_negative_slack -$kind]"

# PORT PATHS
# Worst slack from the inputs and to the outputs, whether or not they fail.
foreach {name paths} [list inputs [find_timing_paths -path_delay $kind -from [all_inputs]] \
        outputs [find_timing_paths -path_delay $kind -to [all_outputs]]] {
    set path [lindex $paths 0]
    foreach other $paths {
        if {[get_property $other slack] < [get_property $path slack]} {
            set path $other
        }
    }
    puts $out [format "PORTS %s %.2f %s %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set paths [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set launch [get_property [get_property $path startpoint_clock] full_name]
    set capture [get_property [get_property $path endpoint_clock] full_name]
    puts $out [format "PATH %.2f %s %s %s %s" [get_property $path slack] $start $end $launch $capture]
}
close $out
