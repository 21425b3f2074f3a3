# LIBRARIES OF ONE CORNER
# One corner a session, so that each pin's arrival belongs to that corner alone.
set corner $::env(CLOCK_CORNER)
define_corners $corner
foreach lib $::env(CLOCK_LIBS) {
    read_liberty -corner $corner $lib
}

# ROUTED DESIGN
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
read_spef -corner $corner $::env(CLOCK_SPEF)

# ARRIVAL AT EVERY SINK
# Late arrivals (the SDC's late derate included) at the clock pins of edge-triggered registers
# and macros; clock gates are part of the tree, not sinks.
set out [open $::env(CLOCK_REPORT) w]
foreach clock [get_clocks *] {
    set name [get_property $clock name]
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        lappend arrivals [list [get_property $pin arrival_max_rise] [get_property $pin full_name]]
    }
    if {[llength $arrivals] == 0} {
        error "clock $name reaches no register"
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set total 0.0
    foreach arrival $arrivals {
        set total [expr {$total + [lindex $arrival 0]}]
    }
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    puts $out [format "CLOCK %s %s sinks %d min %.2f mean %.2f max %.2f skew %.2f" $name $corner \
        [llength $arrivals] $earliest [expr {$total / [llength $arrivals]}] $latest [expr {$latest - $earliest}]]
    puts $out "EARLIEST $name $corner $earliest_pin"
    puts $out "LATEST $name $corner $latest_pin"
}
close $out

# TOOL REPORTS
report_clock_latency
report_clock_skew
report_clock_skew -hold
