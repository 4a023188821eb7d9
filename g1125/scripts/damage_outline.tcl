# ==========================================================================
# damage_outline.tcl
# Copy of the placed design with a taller die
# ==========================================================================

# The die grows by one row at the north edge while the core, rows and pins
# stay, so the fixed-outline check must reject the copy for its die.

read_db build/flow/3_2_repair.odb

set block [ord::get_db_block]
set die   [$block getDieArea]
set row   [[[lindex [$block getRows] 0] getSite] getHeight]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $row}]]

set dbu [$block getDbUnitsPerMicron]
puts [format "die raised by %.3f um to %.3f um" [expr {double($row) / $dbu}] \
    [expr {double([[$block getDieArea] dy]) / $dbu}]]

write_db build/flow/damaged_outline.odb
