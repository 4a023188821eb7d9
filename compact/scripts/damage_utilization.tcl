# ==========================================================================
# damage_utilization.tcl
# Copy of the placed design with an inflated cell area
# ==========================================================================

# Only the cell area that the floorplan stage recorded is raised, so that
# the starting utilization reads 62%. The layout stays as it is, and the
# fixed-outline check must reject the copy for its utilization alone.

read_db build/flow/3_2_repair.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cells  [odb::dbDoubleProperty_find $block floorplan_cell_area_um2]
set macros [odb::dbDoubleProperty_find $block floorplan_macro_area_um2]
if {$cells eq "NULL" || $macros eq "NULL"} {
    error "floorplan areas are not recorded in build/flow/3_2_repair.odb"
}

set recorded [$cells getValue]
$cells setValue [expr {0.62 * $core_area - [$macros getValue]}]
puts [format "cell area raised from %.1f to %.1f um2, starting utilization %.1f%%" \
    $recorded [$cells getValue] [expr {100 * ([$cells getValue] + [$macros getValue]) / $core_area}]]

write_db build/flow/damaged_utilization.odb
