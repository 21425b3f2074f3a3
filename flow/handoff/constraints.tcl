source $::env(FLOW_DIR)/handoff/corner.tcl
read_spef -corner $corner $::env(HANDOFF_SPEF)

# MODE CONSTRAINTS ON THE BUILT TREE
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
check_setup -verbose

# WRITTEN CONSTRAINTS
set written $::env(HANDOFF_OUT).tool
write_sdc -digits 4 $written
set input [open $written]
set lines [split [read $input] "\n"]
close $input
file delete $written

set clock_period {}
foreach clock [all_clocks] {
    dict set clock_period [get_property $clock name] [get_property $clock period]
}
set ratio [expr {[dict get $clock_period cfg_clk] / [dict get $clock_period clk]}]
if {$ratio == 1} {
    set relation "cfg_clk runs at the rate of clk in this mode"
} else {
    set relation [format "cfg_clk is clk divided by %g outside the block" $ratio]
}

# PORT DELAYS AS NUMBERS
# A port delay with a reference pin counts from the clock's arrival at that register, late
# for input maxima and output minima and early for the others. Each is written as that sum,
# so inputs time as with the pin. Outputs lose the common-path credit that the pin gave them,
# which leaves their slack a little below sign-off's and never above.
proc reference_arrival {pin side} {
    set arrival [get_property [get_pins $pin] arrival_${side}_rise]
    if {$arrival eq "" || $arrival == 0.0} {
        error "constraints: no clock arrival at $pin"
    }
    return $arrival
}

set output [open $::env(HANDOFF_OUT) w]
set resolved 0
set references {}
set body {}
foreach line $lines {
    if {[string match "create_clock -name cfg_clk *" $line]} {
        lappend body "# $relation, with rising edges aligned, so the two clocks form one"
        lappend body "# synchronous group and every path between them is timed."
    }
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$} \
            $line -> direction delay clock before pin after]} {
        if {[regexp { -max( |$)} $before]} {
            set side [expr {$direction eq "input" ? "max" : "min"}]
        } elseif {[regexp { -min( |$)} $before]} {
            set side [expr {$direction eq "input" ? "min" : "max"}]
        } else {
            error "constraints: neither -min nor -max in $line"
        }
        set arrival [reference_arrival $pin $side]
        dict set references $clock $pin 1
        set delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
        set line [format "set_%s_delay %.4f -clock \[get_clocks {%s}\]%s%s" $direction $delay $clock $before $after]
        incr resolved
    }
    if {[string match "*-reference_pin*" $line] || [regexp {^\s*source } $line]} {
        error "constraints: left unresolved: $line"
    }
    lappend body $line
}

set note {}
dict for {clock pins} $references {
    foreach pin [dict keys $pins] {
        lappend note [format "# %s at %s: early %.2f ps, late %.2f ps." $clock $pin \
            [reference_arrival $pin min] [reference_arrival $pin max]]
    }
}
set first_delay [lsearch -regexp $body {^set_(input|output)_delay }]
set body [linsert $body $first_delay "# Port delays count from these clock arrivals at $corner:" {*}$note]
puts $output [join $body "\n"]
close $output
puts "constraints: $resolved port delays resolved at $corner"
