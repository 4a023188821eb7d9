# ==========================================================================
# 2_route.tcl
# New cells legalized and their nets routed
# ==========================================================================

source eco/eco2/scripts/eco2.tcl
open_stage 1_patch

set block [ord::get_db_block]

# ---------------------------------------------------------------- legalize

# The fill goes back in the final stage.
remove_fillers
legalize_new_cells

# ---------------------------------------------------------------- global route

# Every net on a new cell changed in 1_patch.py. The incremental router
# takes up only the nets that change in its own session, so each is made
# again here under its own name, with its pins, type and any non-default
# rule, and its old wires go with it.
set changed [dict create]
foreach name [added_cells] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] 1
        }
    }
}

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
foreach name [dict keys $changed] {
    set net   [$block findNet $name]
    set fresh [odb::dbNet_create $block ${name}_eco2]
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
destroy_wires [access_nets 2_route]
global_route -end_incremental -congestion_report_file $build/reports/2_route.congestion
puts "nets rerouted: [dict size $changed]"

# ---------------------------------------------------------------- detailed route

route_detail 2_route
save_stage 2_route
