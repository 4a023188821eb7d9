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

# Released cells keep their places and masters. A resize of one by the
# repair is reverted before the legalization.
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

set before [signatures]
global_route -start_incremental
repair_setup_and_hold 5 5 5

set reverted 0
dict for {name master} $released {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getMaster] ne $master} {
        puts "resize of released cell $name to [[$inst getMaster] getName] reverted"
        $inst swapMaster $master
        incr reverted
    }
}
puts "resizes reverted: $reverted"
legalize_new_cells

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
