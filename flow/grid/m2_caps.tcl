# The M1 to M2 array of each rail stack ends with a V1 cut whose M2 reaches only 5 nm past
# it, which the DRC deck does not count as an end cap. A router via one M2 track away then
# needs 30 nm corner to corner (V1.S.3) and gets 28.5 nm. An M2 piece as wide as the M7 strap
# over each stack gives the end cuts their cap, so the 27 nm rule applies instead.
set block [ord::get_db_block]
set m2 [[ord::get_db_tech] findLayer M2]
set units [$block getDbUnitsPerMicron]
set half_length [expr {round($grid_m7_width * $units / 2)}]
set half_width [expr {round(0.009 * $units)}]

set caps 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set stacks {}
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} {
                continue
            }
            lappend stacks [$sbox getViaXY]
        }
        foreach point $stacks {
            lassign $point x y
            odb::dbSBox_create $swire $m2 [expr {$x - $half_length}] [expr {$y - $half_width}] \
                [expr {$x + $half_length}] [expr {$y + $half_width}] DRCFILL
            incr caps
        }
    }
}
puts "grid: $caps M2 caps on rail stacks"
