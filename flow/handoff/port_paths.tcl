# Interfaces whose port paths stand in the model check: name, direction, ports
set port_groups {
    rename    input  ren_*
    agu       input  agu_*
    el_ready  input  el_ready*
    config    input  axi_*
    ren_ready output ren_ready
    flush     output flush_*
    launch    output el_*
    config    output axi_*
}

# The worst setup and hold path of each interface as {interface direction check port slack other_end}.
# Given earlier rows, it times their ports again, so that the same paths are compared.
proc port_paths {{earlier {}}} {
    set rows {}
    if {[llength $earlier] == 0} {
        foreach {name direction pattern} $::port_groups {
            foreach check {max min} {
                lappend earlier [list $name $direction $check [get_ports $pattern -filter "direction == $direction"]]
            }
        }
    }
    foreach row $earlier {
        lassign $row name direction check ports
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set ends [find_timing_paths $side [get_ports $ports] -path_delay $check -sort_by_slack -group_path_count 1]
        if {[llength $ends] == 0} {
            error "port_paths: no $check path $side $name ports"
        }
        set end [lindex $ends 0]
        if {$direction eq "input"} {
            set port [get_full_name [get_property $end startpoint]]
            set other [get_full_name [get_property $end endpoint]]
        } else {
            set port [get_full_name [get_property $end endpoint]]
            set other [get_full_name [get_property $end startpoint]]
        }
        lappend rows [list $name $direction $check $port [get_property $end slack] $other]
    }
    return $rows
}
