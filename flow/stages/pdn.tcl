source $::env(FLOW_DIR)/stages/common.tcl
source $::env(FLOORPLAN_DIR)/grid.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# M1 rails meet the M7 straps through full via stacks. The stack's cut pitch is widened to
# 0.078 um because the default V6 array under a strap puts its cuts 34 nm apart, and the kit's
# DRC deck asks for 45 nm between V6 cuts.
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width $grid_m7_width -spacing $grid_m7_spacing \
    -pitch $grid_m7_pitch -offset $grid_m7_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M7} -cut_pitch {0.078 0.078}

# TRACKER COLUMNS
# The trackers draw the most current per area and stand furthest from the feed points, so the
# columns above them get a second set of M7 straps, each midway between two straps of the grid.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_west [expr {[[$block getCoreArea] xMin] / double($units)}]
set tracker_west inf
set tracker_east -inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        set tracker_west [expr {min($tracker_west, [[$inst getBBox] xMin] / double($units))}]
        set tracker_east [expr {max($tracker_east, [[$inst getBBox] xMax] / double($units))}]
    }
}
set first_pair [expr {ceil(($tracker_west - $core_west - $grid_m7_offset - $grid_m7_pitch / 4) / $grid_m7_pitch)}]
set tracker_offset [expr {$grid_m7_offset + $grid_m7_pitch / 4 + $first_pair * $grid_m7_pitch}]
set tracker_pairs [expr {int(floor(($tracker_east - $core_west - $tracker_offset) / $grid_m7_pitch)) + 1}]
add_pdn_stripe -grid core -layer M7 -width $grid_m7_width -spacing $grid_m7_spacing \
    -pitch $grid_m7_pitch -offset $tracker_offset -number_of_straps $tracker_pairs -starts_with GROUND

# MACROS
# Table and tracker supplies are M4 stripes; the M7 straps above them reach down by via stacks.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeregfile_64x64} -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M7} -cut_pitch {0.078 0.078}

pdngen
source $::env(FLOW_DIR)/grid/m6_straps.tcl
source $::env(FLOW_DIR)/grid/m2_caps.tcl
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_DIR)/lap.odb
write_def $::env(STAGE_DIR)/lap.def
