# ==========================================================================
# 5_5_clean.tcl
# Reroute around the router's last markers
# ==========================================================================

# The ECO stages' router left one marker that sixty of its iterations did
# not clear: an M3 line end 13 nm from the top edge of bank 4, beside a
# cell in the row above the macro. The nets named by each marker, and the
# nets of every cell within 1 um of it, lose their wires and are routed
# again from their guides in a session of their own. Sixteen iterations
# are enough here: the ECO stages' router spent its last fifty on the one
# marker without moving it.

source flow/scripts/4_0_corners.tcl
open_stage 5_4_eco

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- markers

set report [read [open $build/reports/5_4_eco.drc]]
set markers [regexp -all -inline -line {^\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $report]
set named   [regexp -all -inline {net:(\S+)} $report]
puts "markers left by 5_4_eco: [expr {[llength $markers] / 5}]"

set nets [dict create]
foreach {- name} $named {
    dict set nets $name 1
}

set reach [expr {round(1.0 * $dbu)}]
foreach {- x0 y0 x1 y1} $markers {
    set box [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
                  [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] < [lindex $box 0] || [$cell xMin] > [lindex $box 2] ||
            [$cell yMax] < [lindex $box 1] || [$cell yMin] > [lindex $box 3]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] 1
            }
        }
    }
}

# ---------------------------------------------------------------- reroute

set rerouted 0
foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "marker net $name is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "nets rerouted: $rerouted"

if {$rerouted} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    detailed_route \
        -output_drc $build/reports/5_5_clean.drc \
        -droute_end_iter 16 \
        -verbose 1
}

if {![design_is_routed]} {
    error "unrouted nets after the clean-up route"
}
global_connect

save_stage 5_5_clean
