# ==========================================================================
# 3_1_place.tcl
# Timing-driven global placement of the compact tile
# ==========================================================================

source flow/scripts/stage.tcl
source compact/scripts/bands.tcl
open_stage 2_6_scan
read_constraints $sdc
source $platform/setRC.tcl

# The compact core has 27% less routing resource than release 1.0's, and
# the trials overflowed on M4 and M6 beside the east reorder macro while M5
# and M7 stayed under 20% used. M4 to M7 carry no cell pins, so the router
# keeps less of them in reserve than of M2 and M3. Placement reads the same
# adjustments.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# Keep-out rows along the macros' north and south edges. The rows do not
# end on the macros' edges: the first row above a bank starts 72 nm over
# its top edge, and the row below ends 48 nm under its foot. In run 019 a
# wire on M3 to a pin in the row above bank 4 came 13 nm from the bank's
# edge, under the M3 spacing, and neither ECO route nor the clean-up stage
# removed it. No cell is placed in the row that touches a macro edge, or in
# the part of a row between that row and the edge.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set row_y0    [[$block getCoreArea] yMin]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set keepouts  0

# The well taps stand in these rows already, so each strip is cut into the
# spans between them: the placement check finds a tap under a blockage out
# of its row.
proc free_spans {x0 x1 y0 y1} {
    set taken {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" &&
            [$inst getPlacementStatus] ne "FIXED"} continue
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        lappend taken [list [$box xMin] [$box xMax]]
    }
    set spans {}
    set from $x0
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span left right
        if {$left > $from} {
            lappend spans $from $left
        }
        set from [expr {max($from, $right)}]
    }
    if {$from < $x1} {
        lappend spans $from $x1
    }
    return $spans
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    # Row boundaries just past each edge, then one more row.
    set above [expr {$row_y0 + (([$box yMax] - $row_y0 + $row_pitch - 1) / $row_pitch + 1) * $row_pitch}]
    set below [expr {$row_y0 + (([$box yMin] - $row_y0) / $row_pitch - 1) * $row_pitch}]
    foreach {y0 y1} [list [$box yMax] $above $below [$box yMin]] {
        foreach {x0 x1} [free_spans [$box xMin] [$box xMax] $y0 $y1] {
            create_blockage -region [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
                                          [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
            incr keepouts
        }
    }
}
puts "macro edge keep-outs: $keepouts"


# The cells fill 48% of the free core, so a target of 0.55 spreads the
# network and the reorder buffers' neighbours, where the trials packed
# 54% under a target of 0.60 and the overflow lay.
global_placement -timing_driven -routability_driven -density 0.55

global_connect

estimate_parasitics -placement
report_stage 3_1_place
report_bands 3_1_place

save_stage 3_1_place
