# ==========================================================================
# 3_place.tcl
# New cells legalized around the locked released cells
# ==========================================================================

source flow/scripts/4_0_corners.tcl
set build build/eco1
open_stage 2_scan

set block [ord::get_db_block]
set added [split [string trim [read [open $build/reports/1_patch.cells]]] \n]

# ---------------------------------------------------------------- legalize

# The fill goes back in the final stage. Every released cell is locked, so
# only the new cells move.
remove_fillers

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "released cells locked: [llength $locked]"

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

save_stage 3_place
