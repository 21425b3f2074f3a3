set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/handoff/port_paths.tcl

# MODEL IN A SHELL
define_corners $corner
read_liberty -corner $corner $::env(HANDOFF_LIB)
read_verilog $::env(HANDOFF_SHELL)
link_design lap_shell

# CONSTRAINTS
# The model's checks hold the block's derated paths, while its delay arcs are written
# without derates, so the shell keeps the mode's derates. The macros' own derates name
# library cells that the shell lacks and are left out.
set input [open $::env(HANDOFF_MODEL_SDC)]
set lines [split [read $input] "\n"]
close $input
set shell_sdc [file rootname $::env(HANDOFF_SHELL)].sdc
set output [open $shell_sdc w]
foreach line $lines {
    if {![string match "*get_lib_cells*" $line] && ![string match "current_design *" $line]} {
        puts $output $line
    }
}
close $output
read_sdc $shell_sdc

# SAME PATHS THROUGH THE MODEL
set input [open $::env(HANDOFF_DESIGN_PATHS)]
set design_rows [lmap line [split [string trim [read $input]] "\n"] {string trim $line}]
close $input
set model_rows [port_paths [lmap row $design_rows {lrange $row 0 3}]]

# REPORT
set output [open $::env(HANDOFF_REPORT) w]
puts $output "Timing model against the design at $corner, mode func, on [file tail $::env(HANDOFF_SDC)] without set_driving_cell."
puts $output "Worst slack in ps of each interface's port paths, in the design on its extracted parasitics and for"
puts $output "the same port through the model in a shell. The register is the design path's other end."
puts $output ""
puts $output [format "%-9s %-5s %-5s %-22s %-52s %9s %9s %7s" interface path check port register design model diff]
foreach design $design_rows model $model_rows {
    lassign $design name direction check port design_slack register
    set model_slack [lindex $model 4]
    set path [expr {$direction eq "input" ? "in" : "out"}]
    set check [expr {$check eq "max" ? "setup" : "hold"}]
    puts $output [format "%-9s %-5s %-5s %-22s %-52s %9.1f %9.1f %7.1f" $name $path $check $port $register \
        $design_slack $model_slack [expr {$model_slack - $design_slack}]]
}
puts $output ""
close $output
