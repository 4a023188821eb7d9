# ==========================================================================
# eco.tcl
# Timing ECO of the compact tile, access points renewed
# ==========================================================================

# The grade's ECO stage, sourced by the compact tile's 5_3_eco.tcl and
# 5_4_eco.tcl with eco_from, eco_stage and eco_clock set. In the compact
# tile's first ECO the router stopped three times in its second iteration
# on a pin without an access point (DRT-1231), each time on another flop,
# and rerouting the nets of the cells beside the repaired ones did not
# prevent it. The access points are therefore computed again for the whole
# block before the detailed route. The access file and make's retry stay
# for any pin that still fails.

source flow/scripts/4_0_corners.tcl
source compact/scripts/repair.tcl
open_stage $eco_from
set ::clock_tree_built 1
read_constraints $sdc
set_parasitic_rc

set block [ord::get_db_block]

# ---------------------------------------------------------------- extracted timing

# The routed wires were extracted as sign-off extracts them, in a session
# of their own (extract.tcl), so the repair sees the slack that sign-off
# will judge rather than the global route's estimate.
read_spef -corner slow $build/$eco_from.spef
read_spef -corner fast $build/$eco_from.spef
report_stage ${eco_stage}_before

# ---------------------------------------------------------------- net signatures

# A net is rerouted when any of its pins was added, removed, moved or
# resized. Its signature lists each pin with its cell, master and place.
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

set access_file $build/reports/$eco_stage.access
set access_nets {}
if {[file exists $access_file]} {
    set access_nets [split [string trim [read [open $access_file]]] \n]
}

# ---------------------------------------------------------------- repair

# Small margins: these are the extracted figures. Cells that the repair
# neither added nor resized are locked while the new ones are legalized, so
# that only those move.
set masters [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
}

global_route -start_incremental
if {$eco_clock} {
    source compact/scripts/leaf_regroup.tcl
    set leaves_before [leaf_snapshot]
    source flow/scripts/clock_eco.tcl
    leaf_regroup $leaves_before
}
# Hold buffers keep 10 ps of setup slack on the extracted figures, for the
# wires that the route gives them (repair.tcl).
compact_repair_setup_and_hold 5 5 "" 10

set locked {}
dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "cells locked for legalization: [llength $locked] of [dict size $masters]"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------- reroute

set after [signatures]
set changed 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins && $name ni $access_nets} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "nets to reroute: $changed"

global_route -end_incremental \
    -congestion_report_file $build/reports/$eco_stage.congestion

# With nothing changed the routed wires stand as they are. Otherwise the
# access points of every pin are computed again around the new and resized
# cells before the router starts.
if {$changed} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    pin_access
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
}

if {![design_is_routed]} {
    error "unrouted nets after the ECO's detailed route"
}
global_connect

save_stage $eco_stage
