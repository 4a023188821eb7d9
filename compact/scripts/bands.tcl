# ==========================================================================
# bands.tcl
# Bands of the compact floorplan and their cell density
# ==========================================================================

# The bands are found from the macros: the I/O band below the banks, the
# bank band over their height (channels inside each pair, gaps between
# pairs), and the centre band above, with the network between the two
# reorder macros.
proc band_boxes {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set banks {}
    set reorders {}
    foreach inst [$block getInsts] {
        switch [[$inst getMaster] getName] {
            fakeram_256x64    { lappend banks [$inst getBBox] }
            fakeregfile_64x64 { lappend reorders [$inst getBBox] }
        }
    }
    set banks    [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $banks]
    set reorders [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $reorders]
    set bank_y0 [[lindex $banks 0] yMin]
    set bank_y1 [[lindex $banks 0] yMax]

    set boxes {}
    lappend boxes io [list [$core xMin] [$core yMin] [$core xMax] $bank_y0]
    set x [$core xMin]
    for {set pair 0} {$pair < 4} {incr pair} {
        set west [lindex $banks [expr {2 * $pair}]]
        set east [lindex $banks [expr {2 * $pair + 1}]]
        lappend boxes gap_$pair [list $x $bank_y0 [$west xMin] $bank_y1]
        lappend boxes channel_$pair [list [$west xMax] $bank_y0 [$east xMin] $bank_y1]
        set x [$east xMax]
    }
    lappend boxes gap_4 [list $x $bank_y0 [$core xMax] $bank_y1]
    lassign $reorders west east
    lappend boxes centre_west [list [$core xMin] $bank_y1 [$west xMin] [$core yMax]]
    lappend boxes network [list [$west xMax] $bank_y1 [$east xMin] [$core yMax]]
    lappend boxes centre_east [list [$east xMax] $bank_y1 [$core xMax] [$core yMax]]
    return $boxes
}

# Standard cell area over free area in each box, by the cells' centres,
# with the bank band and the centre band as wholes. Taps and fill are left
# out. Written to reports/NAME.bands.
proc report_bands {name} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set boxes [band_boxes]
    set macro_boxes {}
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[$master isBlock]} {
            lappend macro_boxes $box
        } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
            lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                [expr {double([$box getDX]) * [$box getDY]}]]
        }
    }
    set groups [dict create bank_band {gap_0 channel_0 gap_1 channel_1 gap_2 channel_2 gap_3 channel_3 gap_4} \
        centre_band {centre_west network centre_east}]
    foreach {band box} $boxes {
        lassign $box x0 y0 x1 y1
        set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
        foreach macro $macro_boxes {
            set dx [expr {min($x1, [$macro xMax]) - max($x0, [$macro xMin])}]
            set dy [expr {min($y1, [$macro yMax]) - max($y0, [$macro yMin])}]
            if {$dx > 0 && $dy > 0} {
                set free [expr {$free - double($dx) * $dy}]
            }
        }
        set used 0.0
        foreach cell $cells {
            lassign $cell x y area
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set used [expr {$used + $area}]
            }
        }
        dict set free_of $band $free
        dict set used_of $band $used
    }
    dict for {group members} $groups {
        set free 0.0
        set used 0.0
        foreach band $members {
            set free [expr {$free + [dict get $free_of $band]}]
            set used [expr {$used + [dict get $used_of $band]}]
        }
        dict set free_of $group $free
        dict set used_of $group $used
    }
    set out [open $::build/reports/$name.bands w]
    puts $out [format "%-12s %10s %10s %8s" band free_um2 cells_um2 density]
    foreach band [concat [dict keys $boxes] [dict keys $groups]] {
        set free [dict get $free_of $band]
        set used [dict get $used_of $band]
        puts $out [format "%-12s %10.1f %10.1f %7.1f%%" $band [expr {$free / $dbu / $dbu}] \
            [expr {$used / $dbu / $dbu}] [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]]
    }
    close $out
    puts [exec cat $::build/reports/$name.bands]
}
