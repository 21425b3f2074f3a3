set fill_pattern {^FILLER_}

proc pin_list {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return $pins
}

# CELLS AND THEIR CHANGES
# Cells are compared with a snapshot by name, master, place and pins; fill is left out.
proc snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![regexp $::fill_pattern $name]} {
            dict set cells $name [list [[$inst getMaster] getName] [$inst getLocation] [pin_list $inst]]
        }
    }
    return $cells
}

proc changes {reference} {
    set result [dict create added {} removed {} resized {} moved {} rewired {} dirty {}]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[regexp $::fill_pattern $name]} {
            continue
        }
        set master [[$inst getMaster] getName]
        set pins [pin_list $inst]
        if {![dict exists $reference $name]} {
            dict lappend result added "$name $master"
        } else {
            lassign [dict get $reference $name] old_master old_location old_pins
            if {$old_master ne $master} {
                dict lappend result resized "$name $old_master -> $master"
            } elseif {$old_location ne [$inst getLocation]} {
                dict lappend result moved $name
            } elseif {$old_pins eq $pins} {
                continue
            } else {
                dict lappend result rewired $name
            }
            foreach {pin net} $old_pins {
                dict set result dirty $net 1
            }
        }
        foreach {pin net} $pins {
            dict set result dirty $net 1
        }
    }
    foreach name [dict keys $reference] {
        if {[$::block findInst $name] eq "NULL"} {
            lassign [dict get $reference $name] old_master old_location old_pins
            dict lappend result removed "$name $old_master"
            foreach {pin net} $old_pins {
                dict set result dirty $net 1
            }
        }
    }
    return $result
}

