# Band straps and their stacks keep this far inside the trackers' top edge. Stacks copied to
# the rows above, or next to the top stripes, merged with their neighbours into bent M5 and M6
# shapes, which the DRC deck flags.
set band_margin 2.0

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set step [expr {round($band_step * $units)}]
set half_width [expr {round($grid_m7_width * $units / 2)}]

set band_top [$core yMin]
set trackers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        set box [$inst getBBox]
        lappend trackers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set band_top [expr {max($band_top, [$box yMax])}]
    }
}
set band_top [expr {$band_top - round($band_margin * $units)}]

# The region under a point: a tracker's index, or -1 for the rows
proc region_of {x y} {
    set index 0
    foreach box $::trackers {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return $index
        }
        incr index
    }
    return -1
}

# Band straps stand over the trackers only, between the westmost and eastmost
set west inf
set east -inf
foreach box $trackers {
    set west [expr {min($west, [lindex $box 0])}]
    set east [expr {max($east, [lindex $box 2])}]
}

# Each strap gets a band strap one step to its east, which fills every gap over a tracker once. The band
# strap takes the via stacks of that strap, moved across, wherever a stack lands on the same
# rail or the same tracker.
set added 0
set stacks 0
foreach net_name {VDD VSS} {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set straps {}
    set vias {}
    foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
            lappend vias $sbox
        } elseif {[$sbox getTechLayer] eq $m7} {
            lappend straps [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        }
    }
    set taken {}
    foreach strap $straps {
        dict set taken $strap 1
    }
    set own {}
    foreach strap $straps {
        set x [expr {$strap + $step}]
        if {$x < $west || $x > $east || [dict exists $taken $x]} {
            continue
        }
        dict set own $x $strap
    }
    dict for {x neighbour} $own {
        # Over the channels M7 stays free for the routes that pass the trackers' corners
        if {[region_of [expr {$x - $half_width}] [$core yMin]] < 0 || [region_of [expr {$x + $half_width}] [$core yMin]] < 0} {
            continue
        }
        set copies {}
        foreach via $vias {
            lassign [$via getViaXY] via_x via_y
            if {$via_x != $neighbour || $via_y > $band_top || [region_of $x $via_y] < 0
                || [region_of $x $via_y] != [region_of $via_x $via_y]} {
                continue
            }
            lappend copies $via $via_y
        }

        # A strap whose neighbour has no stack over the same tracker would float
        if {[llength $copies] == 0} {
            continue
        }
        odb::dbSBox_create $swire $m7 [expr {$x - $half_width}] [$core yMin] [expr {$x + $half_width}] $band_top STRIPE
        incr added
        foreach {via via_y} $copies {
            set block_via [$via getBlockVia]
            if {$block_via eq "NULL"} {
                odb::dbSBox_create $swire [$via getTechVia] $x $via_y STRIPE
            } else {
                odb::dbSBox_create $swire $block_via $x $via_y STRIPE
            }
            incr stacks
        }
    }
}
puts "grid: $added band straps up to [expr {$band_top / double($units)}] um, $stacks vias copied to them"
