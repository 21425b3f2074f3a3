# Every plain flop becomes its scan twin under the same name, so register names survive.
# The odb master swap refuses masters with other pins, so each flop is made anew.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp $scan_flop_pattern $master_name]} {
        continue
    }
    set twin [$db findMaster [regsub $scan_flop_pattern $master_name $scan_flop_twin]]
    if {$twin eq "NULL"} {
        error "no scan twin for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isSpecial] == 0 && [lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    incr swapped
}

puts "scan: swapped $swapped flops"
