# ==========================================================================
# 3_repair.tcl
# Timing repair of ECO 2 from extracted parasitics
# ==========================================================================

source eco/eco2/scripts/eco2.tcl
open_stage 2_route
set ::clock_tree_built 1
read_constraints $sdc
set_parasitic_rc

set block [ord::get_db_block]

# ---------------------------------------------------------------- extracted timing

read_spef -corner slow $build/2_route.spef
read_spef -corner fast $build/2_route.spef
report_stage 3_repair_before

# ---------------------------------------------------------------- repair

# Released cells keep their places. The repair may swap one to another
# threshold voltage or size where the larger cell fits in place, on sites
# that no other released cell takes; any other resize of one is reverted
# before the legalization.
set added [dict create]
foreach name [added_cells] {
    dict set added $name 1
}
set released [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
        dict set released [$inst getName] [$inst getMaster]
    }
}

# True where INST, at its place with its present master, lies inside the
# core and overlaps no other released cell.
proc fits_in_place {inst released} {
    set block [ord::get_db_block]
    set box  [$inst getBBox]
    set core [$block getCoreArea]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        return 0
    }
    set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax]
    dict for {name master} $released {
        set other [$block findInst $name]
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {$x0 < [$obox xMax] && [$obox xMin] < $x1 && $y0 < [$obox yMax] && [$obox yMin] < $y1} {
            return 0
        }
    }
    return 1
}

# The flow's repair_setup_and_hold (4_0_corners.tcl) runs with buffer
# removal left out of its setup repair: a released buffer may not be
# removed, and on the grade's layout the removal move's estimate stopped the
# stage (RSZ-0074 on a net whose global route it could not rebuild).
# repair_timing is wrapped for the call and restored after it.
proc repair_keeping_buffers {args} {
    rename ::repair_timing ::repair_timing_flow
    proc ::repair_timing {args} {
        if {"-setup" in $args} {
            lappend args -skip_buffer_removal
        }
        ::repair_timing_flow {*}$args
    }
    catch {repair_setup_and_hold {*}$args} message options
    rename ::repair_timing {}
    rename ::repair_timing_flow ::repair_timing
    return -options $options $message
}

set before [signatures]
global_route -start_incremental
repair_keeping_buffers 5 5 5

set reverted 0
set kept 0
dict for {name master} $released {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "released cell $name was removed by the repair"
    }
    set new [$inst getMaster]
    if {$new eq $master} continue
    if {[fits_in_place $inst $released]} {
        puts "resize of released cell $name from [$master getName] to [$new getName] kept in place"
        incr kept
    } else {
        puts "resize of released cell $name to [$new getName] reverted"
        $inst swapMaster $master
        incr reverted
    }
}
puts "resizes of released cells kept: $kept"
puts "resizes reverted: $reverted"

# The cells that stood before the repair are locked, so only the patch's
# cells and the repair's own buffers move. eco2.tcl's legalize_new_cells
# would lock the repair's buffers too.
set locked {}
dict for {name master} $released {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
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

# ---------------------------------------------------------------- reroute

set changed {}
dict for {name pins} [signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        lappend changed $name
    }
}
destroy_wires $changed
puts "nets to reroute: [llength $changed]"
global_route -end_incremental -congestion_report_file $build/reports/3_repair.congestion
destroy_wires [access_nets 3_repair]

# With nothing changed the routed wires stand as they are.
if {[llength $changed]} {
    route_detail 3_repair
}
save_stage 3_repair
