source $::env(FLOW_DIR)/handoff/corner.tcl
read_spef -corner $corner $::env(HANDOFF_SPEF)

# MODE CONSTRAINTS ON THE BUILT TREE
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
check_setup -verbose

# WORST SLACK BETWEEN THE CLOCKS
# The timing model leaves out the paths between clk and cfg_clk, so their slack is the skew
# between the two pins that the parent may leave. A pin arriving later gives setup slack to
# the paths it captures and takes it from the paths it launches, and hold the other way.
proc worst_slack {from to check} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check \
        -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "clock_crossings: no $check path from $from to $to"
    }
    return [get_property [lindex $paths 0] slack]
}

set slack [dict create]
foreach {from to} {clk cfg_clk cfg_clk clk} {
    foreach check {max min} {
        dict set slack $from $to $check [worst_slack $from $to $check]
    }
}

# REPORT
set output [open $::env(HANDOFF_REPORT) w]
puts $output "Paths between clk and cfg_clk at $corner, mode func, on [file tail $::env(HANDOFF_SDC)], in ps."
puts $output [format "%-8s %-8s %9s %9s" from to setup hold]
foreach {from to} {clk cfg_clk cfg_clk clk} {
    puts $output [format "%-8s %-8s %9.1f %9.1f" $from $to [dict get $slack $from $to max] [dict get $slack $from $to min]]
}
set later [expr {min([dict get $slack clk cfg_clk min], [dict get $slack cfg_clk clk max])}]
set earlier [expr {min([dict get $slack clk cfg_clk max], [dict get $slack cfg_clk clk min])}]
puts $output [format "skew the parent may leave at the pins: cfg_clk later than clk by %.1f ps, earlier by %.1f ps" \
    $later $earlier]
close $output
