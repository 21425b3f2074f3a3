# Root buffers for the clock procedures: one goes in between a clock port and all its loads,
# beside the first load, so that every register of the clock moves by its delay.
proc root_buffer {port cell name} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set root [[$block findBTerm $port] getNet]
    set loads {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    lassign [[[lindex [$root getITerms] 0] getInst] getLocation] x y
    set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name $name -net_name $name]
    return [$block findInst [get_full_name $inst]]
}

# A trial buffer that helps no candidate is taken out again, its loads back on its input net.
proc undo_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
