# ==========================================================================
# 5_repair.tcl
# Timing repair of the ECO from extracted parasitics
# ==========================================================================

source flow/scripts/4_0_corners.tcl
set build build/eco1
set eco_from  [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "4_route"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "5_repair"}]
open_stage $eco_from
set ::clock_tree_built 1
read_constraints $sdc
set_parasitic_rc

set block [ord::get_db_block]

# ---------------------------------------------------------------- extracted timing

read_spef -corner slow $build/$eco_from.spef
read_spef -corner fast $build/$eco_from.spef
report_stage ${eco_stage}_before

# ---------------------------------------------------------------- repair

# Released cells are neither resized nor moved: they are dont_touch during
# the repair, which buffers their nets instead, and locked while the new
# cells are legalized.
set added [dict create]
foreach name [split [string trim [read [open $build/reports/1_patch.cells]]] \n] {
    dict set added $name 1
}
set released {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
        lappend released $inst
    }
}

# A net is rerouted when any of its pins was added, removed, moved or
# resized.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
            [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

proc signatures {} {
    set result [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set result [$net getName] [net_signature $net]
    }
    return $result
}

set before [signatures]

global_route -start_incremental
foreach inst $released {
    $inst setDoNotTouch 1
}
repair_setup_and_hold 5 5 5
foreach inst $released {
    $inst setDoNotTouch 0
    $inst setPlacementStatus LOCKED
}
puts "released cells locked: [llength $released]"
detailed_placement
foreach inst $released {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------- reroute

set changed 0
dict for {name pins} [signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "nets to reroute: $changed"

global_route -end_incremental -congestion_report_file $build/reports/$eco_stage.congestion

# With nothing changed the routed wires stand as they are.
if {$changed} {
    detailed_route \
        -output_drc $build/reports/$eco_stage.drc \
        -droute_end_iter 64 \
        -verbose 1
}

if {![design_is_routed]} {
    error "unrouted nets after the repair's detailed route"
}
global_connect

save_stage $eco_stage
