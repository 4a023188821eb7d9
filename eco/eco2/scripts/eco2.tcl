# ==========================================================================
# eco2.tcl
# Build folder, constraints and routing helpers of ECO 2
# ==========================================================================

source flow/scripts/4_0_corners.tcl
set build $::env(ECO2_BUILD)
if {[info exists ::env(ECO2_SDC)]} {
    set sdc $::env(ECO2_SDC)
}

proc added_cells {} {
    return [split [string trim [read [open $::build/reports/1_patch.cells]]] \n]
}

# Every released cell is locked around a legalization, so only new cells
# move.
proc legalize_new_cells {} {
    set added [dict create]
    foreach name [added_cells] {
        dict set added $name 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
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
}

# A released pin that the router leaves without an access point (DRT-1231)
# is recorded with its net, and the stage fails. make then runs it again
# with that net's wires destroyed from the outset.
proc access_nets {stage} {
    set file $::build/reports/$stage.access
    if {![file exists $file]} {
        return {}
    }
    return [split [string trim [read [open $file]]] \n]
}

proc route_detail {stage} {
    set block [ord::get_db_block]
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $::build/reports/$stage.drc -droute_end_iter 64 -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {$failed} {
        if {[regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $log -> inst pin]} {
            set net [[[$block findInst $inst] findITerm $pin] getNet]
            set out [open $::build/reports/$stage.access a]
            puts $out [$net getName]
            close $out
            puts "ACCESS RETRY: no access point on $inst/$pin, net [$net getName] added"
        }
        error $message
    }
    set violations [llength [regexp -all -inline {violation type} [read [open $::build/reports/$stage.drc]]]]
    if {$violations} {
        error "$violations routing violations after the detailed route of $stage"
    }
    if {![design_is_routed]} {
        error "unrouted nets after the detailed route of $stage"
    }
    global_connect
}

# Each signal net's pins, with their cell's master, place and orientation.
proc signatures {} {
    set result [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set result [$net getName] [lsort $pins]
    }
    return $result
}

proc destroy_wires {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
