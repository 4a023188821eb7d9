# ==========================================================================
# 4_route.tcl
# Only the changed nets rerouted
# ==========================================================================

source flow/scripts/4_0_corners.tcl
set build build/eco1
open_stage 3_place

set block   [ord::get_db_block]
set changed [split [string trim [read [open $build/reports/3_place.nets]]] \n]

# ---------------------------------------------------------------- global route

# The incremental router takes up the nets that change in its session, so
# each changed net loses its wires and one pin is reconnected inside it.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
foreach name $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
}
global_route -end_incremental -congestion_report_file $build/reports/4_route.congestion
puts "nets rerouted: [llength $changed]"

# ---------------------------------------------------------------- detailed route

detailed_route \
    -output_drc $build/reports/4_route.drc \
    -droute_end_iter 64 \
    -verbose 1

if {![design_is_routed]} {
    error "unrouted nets after the ECO's detailed route"
}
global_connect

save_stage 4_route
