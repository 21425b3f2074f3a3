# M6 straps are drawn after pdngen, which would count every gap between straps that run with
# the rails as an unfed channel. Each strap lies on a rail of its own net, so the rail's via
# stacks to M7 pass through it and join it to the grid. Straps stay over the rows and stop short of the macros,
# whose M4 supply stripes alternate too finely for a strap to cross their via stacks.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M6]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set half_width [expr {round($grid_m6_width * $units / 2)}]
set margin [expr {round(0.5 * $units)}]

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}

# A piece shorter than this may miss every M7 strap of its net
set shortest [expr {round(($grid_m7_pitch + $grid_m7_width) * $units)}]

proc add_strap {swire layer x1 y1 x2 y2} {
    if {$x2 - $x1 >= $::shortest} {
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
        incr ::count
    }
}

set count 0
foreach net_name {VDD VSS} start [list $grid_m6_offset [expr {$grid_m6_offset + $grid_m6_pitch / 2}]] {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    for {set y [expr {[$core yMin] + round($start * $units)}]} {$y < [$core yMax]} {incr y [expr {round($grid_m6_pitch * $units)}]} {
        set low [expr {$y - $half_width}]
        set high [expr {$y + $half_width}]

        # Cut the strap around every macro it would cross
        set blocked {}
        foreach box $macro_boxes {
            lassign $box x1 y1 x2 y2
            if {$high > $y1 && $low < $y2} {
                lappend blocked [list $x1 $x2]
            }
        }
        set x [$core xMin]
        foreach span [lsort -integer -index 0 $blocked] {
            lassign $span x1 x2
            add_strap $swire $layer $x $low [expr {min($x1, [$core xMax])}] $high
            set x [expr {max($x, $x2)}]
        }
        add_strap $swire $layer $x $low [$core xMax] $high
    }
}
puts "grid: $count M6 straps"
