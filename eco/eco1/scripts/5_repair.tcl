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

# Released cells keep their places and masters. The repair may resize one,
# but such a resize is reverted before the legalization, in which every
# released cell is locked so that only new cells move.
set added [dict create]
foreach name [split [string trim [read [open $build/reports/1_patch.cells]]] \n] {
    dict set added $name 1
}
set released [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
        dict set released [$inst getName] [$inst getMaster]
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
repair_setup_and_hold 5 5 5

set reverted 0
set locked {}
dict for {name master} $released {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[$inst getMaster] ne $master} {
        puts "resize of released cell $name to [[$inst getMaster] getName] reverted"
        $inst swapMaster $master
        incr reverted
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
puts "released cells locked: [llength $locked], resizes reverted: $reverted"
detailed_placement
foreach inst $locked {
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

# As in 4_route.tcl, a released pin left without an access point is
# recorded and make runs the stage again with its net rerouted.
set access_file $build/reports/$eco_stage.access
if {[file exists $access_file]} {
    foreach name [split [string trim [read [open $access_file]]] \n] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# With nothing changed the routed wires stand as they are.
if {$changed} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc $build/reports/$eco_stage.drc \
            -droute_end_iter 64 \
            -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {$failed} {
        if {[regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $log -> inst pin]} {
            set net [[[$block findInst $inst] findITerm $pin] getNet]
            set out [open $access_file a]
            puts $out [$net getName]
            close $out
            puts "ACCESS RETRY: no access point on $inst/$pin, net [$net getName] added to $access_file"
        }
        error $message
    }
    set violations [llength [regexp -all -inline {violation type} [read [open $build/reports/$eco_stage.drc]]]]
    if {$violations} {
        error "$violations routing violations after the repair's detailed route"
    }
}

if {![design_is_routed]} {
    error "unrouted nets after the repair's detailed route"
}
global_connect

save_stage $eco_stage
