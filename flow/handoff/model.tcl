source $::env(FLOW_DIR)/handoff/corner.tcl
source $::env(FLOW_DIR)/handoff/port_paths.tcl
read_spef -corner $corner $::env(HANDOFF_SPEF)

# CONSTRAINTS WITHOUT DRIVERS
# The model would count the clock port's driving cell into every arc, so the mode's
# constraints are read without their set_driving_cell lines.
set input [open $::env(HANDOFF_SDC)]
set lines [split [read $input] "\n"]
close $input
set output [open $::env(HANDOFF_MODEL_SDC) w]
foreach line $lines {
    if {![string match "set_driving_cell *" $line]} {
        puts $output $line
    }
}
close $output
read_sdc $::env(HANDOFF_MODEL_SDC)
check_setup -verbose

# TIMING MODEL
write_timing_model -corner $corner -library_name lap_$corner -cell_name lap $::env(HANDOFF_LIB)

# PORT PATHS OF THE DESIGN
set output [open $::env(HANDOFF_DESIGN_PATHS) w]
foreach row [port_paths] {
    puts $output $row
}
close $output

# SHELL AROUND THE MODEL
set buses {}
foreach port [get_ports * -filter "direction == input || direction == output"] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        if {[dict exists $buses $base]} {
            lassign [dict get $buses $base] direction low high
            dict set buses $base [list $direction [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
        } else {
            dict set buses $base [list $direction $bit $bit]
        }
    } else {
        dict set buses $name [list $direction {} {}]
    }
}
set output [open $::env(HANDOFF_SHELL) w]
puts $output "module lap_shell ([join [dict keys $buses] {, }]);"
dict for {name port} $buses {
    lassign $port direction low high
    puts $output [expr {$low eq "" ? "  $direction $name;" : "  $direction \[$high:$low\] $name;"}]
}
set connections [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}]
puts $output "  lap u_model ([join $connections {, }]);"
puts $output "endmodule"
close $output
