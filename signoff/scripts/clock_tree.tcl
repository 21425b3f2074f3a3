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

# MACRO CLOCK PINS
# Each macro clock pin beside the mean arrival of the registers that launch its inputs and of
# those that capture its outputs. The register file's read port (rclk) takes the r* inputs and
# drives the outputs, its write port (wclk) takes the w* inputs.
if {[info commands all_fanin] eq "" && [info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)/fanin.tcl
}
set register_clock {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    dict set register_clock [get_full_name [get_cells -of_objects $pin]] $pin
}

proc register_clock_pins {pins} {
    set found {}
    foreach pin $pins {
        set inst [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $::register_clock $inst]} {
            dict set found $inst [dict get $::register_clock $inst]
        }
    }
    return [dict values $found]
}

proc mean_arrival {pins} {
    if {[llength $pins] == 0} {
        return 0.0
    }
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro [get_cells [$inst getName]]
    set macro_name [get_full_name $macro]
    foreach pin_name {clk rclk wclk} {
        set clock_pin [get_pins -quiet "$macro_name/$pin_name"]
        if {$clock_pin eq ""} {
            continue
        }
        set inputs {}
        foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
            set name [get_property $pin lib_pin_name]
            if {$name ni {clk rclk wclk} && ($pin_name eq "clk" || [string index $name 0] eq [string index $pin_name 0])} {
                lappend inputs $pin
            }
        }
        set outputs [expr {$pin_name eq "wclk" ? {} : [get_pins -of_objects $macro -filter "direction == output"]}]
        set launch [register_clock_pins [all_fanin -to $inputs -flat -startpoints_only]]
        set capture [expr {[llength $outputs] ? [register_clock_pins [all_fanout -from $outputs -flat -endpoints_only]] : {}}]
        puts $out [format "MACRO %s %s %s arrival %.2f launch %d %.2f capture %d %.2f" $macro_name $pin_name $corner \
            [get_property $clock_pin arrival_max_rise] [llength $launch] [mean_arrival $launch] \
            [llength $capture] [mean_arrival $capture]]
    }
}
close $out

# TOOL REPORTS
report_clock_latency
report_clock_skew
report_clock_skew -hold
