# ==========================================================================
# scan_order.tcl
# Scan chain order by clock arrival on the built tree
# ==========================================================================

# Sourced by 4_1_cts.tcl once the tree is built and timed. Stitched by place
# alone, a chain often joins a flop on an early branch of the tree to one on
# a late branch, and hold repair then buffers the shift path. Each chain
# keeps its flops and its two ends, and its inner flops are put in order of
# falling clock arrival, so that a flop's clock arrives no later than its
# predecessor's plus scan_order_tolerance_ps. Among the flops within that
# tolerance of the latest one left, the nearest comes next. The first link
# climbs to the latest flop and the last one to the end flop, and these two
# are left to hold repair.

set scan_order_tolerance_ps 2.0

proc scan_successor {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc scan_members {chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    # The port buffer
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set net [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set members {}
    set flop [scan_successor $net]
    while {$flop ne "NULL"} {
        lappend members $flop
        set flop [scan_successor [[$flop findITerm QN] getNet]]
    }
    return $members
}

proc flop_arrival {inst} {
    return [get_property [get_pins [string map {\\ {}} "[$inst getName]/CLK"]] arrival_max_rise]
}

proc scan_wire {members} {
    set wire 0
    for {set i 1} {$i < [llength $members]} {incr i} {
        lassign [[lindex $members [expr {$i - 1}]] getLocation] x0 y0
        lassign [[lindex $members $i] getLocation] x1 y1
        incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return [expr {double($wire) / [$::block getDbUnitsPerMicron]}]
}

# Links whose capturing clock comes over 10 ps after the launching one
proc late_links {members} {
    set count 0
    for {set i 1} {$i < [llength $members]} {incr i} {
        set step [expr {[flop_arrival [lindex $members $i]] - [flop_arrival [lindex $members [expr {$i - 1}]]]}]
        incr count [expr {$step > 10.0}]
    }
    return $count
}

set scan_report [open $build/reports/4_1_cts.scan_order w]
puts $scan_report [format "%-6s %6s %12s %12s %11s %11s" chain flops wire_before wire_after late_before late_after]
for {set chain 0} {$chain < 16} {incr chain} {
    set members [scan_members $chain]
    set first   [lindex $members 0]
    set last    [lindex $members end]

    set remaining {}
    foreach inst [lrange $members 1 end-1] {
        lassign [$inst getLocation] x y
        lappend remaining [list $inst [flop_arrival $inst] $x $y]
    }
    set remaining [lsort -real -decreasing -index 1 $remaining]

    set order [list $first]
    lassign [$first getLocation] at_x at_y
    while {[llength $remaining]} {
        set floor [expr {[lindex $remaining 0 1] - $scan_order_tolerance_ps}]
        set best 0
        set best_distance -1
        for {set i 0} {$i < [llength $remaining]} {incr i} {
            lassign [lindex $remaining $i] inst arrival x y
            if {$arrival < $floor} break
            set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        lassign [lindex $remaining $best] inst arrival at_x at_y
        lappend order $inst
        set remaining [lreplace $remaining $best $best]
    }
    lappend order $last

    # Restitch: each SI moves to the QN net of its new predecessor.
    for {set i 1} {$i < [llength $order]} {incr i} {
        set si [[lindex $order $i] findITerm SI]
        $si disconnect
        $si connect [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
    }

    puts $scan_report [format "%-6d %6d %12.1f %12.1f %11d %11d" $chain [llength $members] \
        [scan_wire $members] [scan_wire $order] [late_links $members] [late_links $order]]
}
close $scan_report
puts [exec cat $build/reports/4_1_cts.scan_order]
