# ==========================================================================
# 4_route.tcl
# Only the changed nets rerouted
# ==========================================================================

source flow/scripts/4_0_corners.tcl
set build build/eco1
open_stage 3_place

set block   [ord::get_db_block]
set changed [split [string trim [read [open $build/reports/3_place.nets]]] \n]

# Released nets whose pins an earlier try of this stage left without an
# access point (see below) are rerouted with the changed ones.
set access_file $build/reports/4_route.access
if {[file exists $access_file]} {
    lappend changed {*}[split [string trim [read [open $access_file]]] \n]
}

# ---------------------------------------------------------------- global route

# The incremental router takes up only the nets that change in its own
# session, and a net made in an earlier session gets no guide. Each changed
# net is therefore made again here under its own name, with its pins, its
# type and any non-default rule, and its old wires go with it.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
foreach name $changed {
    set net   [$block findNet $name]
    set fresh [odb::dbNet_create $block ${name}_eco1]
    $fresh setSigType [$net getSigType]
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        $fresh setNonDefaultRule $rule
    }
    foreach iterm [$net getITerms] {
        $iterm connect $fresh
    }
    foreach bterm [$net getBTerms] {
        $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
}
global_route -end_incremental -congestion_report_file $build/reports/4_route.congestion
puts "nets rerouted: [llength $changed]"

# ---------------------------------------------------------------- detailed route

# The router reroutes neighbours of the changed nets too, and may then stop
# on a released pin that it gave no access point (DRT-1231). That pin's net
# is added to the access file and the stage fails, and make runs it again
# from its start with that net rerouted from the outset.
utl::teeStringBegin
set failed [catch {
    detailed_route \
        -output_drc $build/reports/4_route.drc \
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

set violations [llength [regexp -all -inline {violation type} [read [open $build/reports/4_route.drc]]]]
if {$violations} {
    error "$violations routing violations after the ECO's detailed route"
}

set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] || ![design_is_routed]} {
    write_db $build/4_route_unrouted.odb
    error "unrouted nets after the ECO's detailed route: [llength $unrouted] without wires, [lrange $unrouted 0 40]"
}
global_connect

save_stage 4_route
