# ==========================================================================
# leaf_regroup.tcl
# The routed ECO's leaf splits, regrouped by place
# ==========================================================================

# Sourced by the compact tile's eco.tcl around release 1.0's clock ECO
# (clock_eco.tcl), which splits a leaf whose slowest clock pin is over
# 55 ps at SS by moving the half of its sinks farthest from its buffer to a
# new buffer at their centre. In run 020 one centre leaf held twelve
# constant registers beside its buffer and four registers of address
# generator 3 some 35 um east of it. The farthest half took the four and
# four constants from the west end, and its new buffer, between the two
# groups, clocked them at 94 ps of slew at TT, over sign-off's 60 ps.
#
# Here each split leaf's sinks, those left on it and those moved, are cut
# in two groups by place (two-means, started from the two sinks farthest
# apart). The group nearer the leaf's buffer stays on it, and the other
# moves to the split's buffer.
#
# The split's buffer is placed beside the pin of its parent net nearest to
# that group, and drives the wire out to the group itself. Placed at the
# group's centre, as in run 020, it hung a branch of about 35 um on the
# parent net, and the four registers of address generator 3 that it
# clocked were the latest of the tile at 317.7 ps (SS), which put the
# register spread at 112.0 ps against its 110 ps target.

# Before the clock ECO: the leaf net of every clock sink, by sink.
proc leaf_snapshot {} {
    set result [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                dict set result [regroup_key $iterm] [$net getName]
            }
        }
    }
    return $result
}

proc regroup_key {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc regroup_at {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc regroup_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc regroup_centre {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Two groups of ITERMS by place: a list of two lists of iterms.
proc two_means {iterms} {
    set points {}
    foreach iterm $iterms {
        lappend points [regroup_at $iterm]
    }
    set count [llength $points]
    set first 0
    set second 0
    set widest -1.0
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set distance [regroup_distance [lindex $points $i] [lindex $points $j]]
            if {$distance > $widest} {
                set widest $distance
                set first  $i
                set second $j
            }
        }
    }
    set centres [list [lindex $points $first] [lindex $points $second]]
    for {set pass 0} {$pass < 20} {incr pass} {
        set groups [list {} {}]
        set members [list {} {}]
        for {set i 0} {$i < $count} {incr i} {
            set point [lindex $points $i]
            set side [expr {[regroup_distance $point [lindex $centres 0]] <=
                            [regroup_distance $point [lindex $centres 1]] ? 0 : 1}]
            lset groups $side [concat [lindex $groups $side] [list $point]]
            lset members $side [concat [lindex $members $side] [list [lindex $iterms $i]]]
        }
        if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} break
        set moved [list [regroup_centre [lindex $groups 0]] [regroup_centre [lindex $groups 1]]]
        if {$moved eq $centres} break
        set centres $moved
    }
    return $members
}

proc sinks_of {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# After the clock ECO: regroup each split with the leaf it came from.
proc leaf_regroup {before} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_eco_slew_* [$inst getName]]} continue
        set split [[$inst findITerm Y] getNet]
        set moved [sinks_of $split]
        if {![llength $moved] || ![dict exists $before [regroup_key [lindex $moved 0]]]} {
            error "leaf regroup: no leaf before the split for [$inst getName]"
        }
        set leaf   [$block findNet [dict get $before [regroup_key [lindex $moved 0]]]]
        set driver NULL
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set all [concat [sinks_of $leaf] $moved]
        lassign [two_means $all] group_a group_b
        if {![llength $group_a] || ![llength $group_b]} {
            puts "leaf regroup: [$leaf getName] is one group, split left as it is"
            continue
        }
        set here [regroup_at [$driver findITerm Y]]
        set near_a [regroup_distance $here [regroup_centre [lmap iterm $group_a {regroup_at $iterm}]]]
        set near_b [regroup_distance $here [regroup_centre [lmap iterm $group_b {regroup_at $iterm}]]]
        if {$near_a <= $near_b} {
            set stay $group_a
            set away $group_b
        } else {
            set stay $group_b
            set away $group_a
        }
        foreach iterm $stay {
            if {[$iterm getNet] ne $leaf} {
                $iterm disconnect
                $iterm connect $leaf
            }
        }
        foreach iterm $away {
            if {[$iterm getNet] ne $split} {
                $iterm disconnect
                $iterm connect $split
            }
        }
        set centre [regroup_centre [lmap iterm $away {regroup_at $iterm}]]
        set parent [[$inst findITerm A] getNet]
        set anchor {}
        set reach  0
        foreach iterm [$parent getITerms] {
            if {[$iterm getInst] eq $inst} continue
            set at [regroup_at $iterm]
            set distance [regroup_distance $at $centre]
            if {![llength $anchor] || $distance < $reach} {
                set anchor $at
                set reach  $distance
            }
        }
        lassign $anchor x y
        $inst setLocation [expr {round($x) - [[$inst getMaster] getWidth] / 2}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
        puts [format "leaf regroup: %s keeps %d sinks, %s takes %d at (%.1f, %.1f) um, %.1f um from them" \
            [$leaf getName] [llength $stay] [$inst getName] [llength $away] [expr {$x / $dbu}] \
            [expr {$y / $dbu}] [expr {$reach / $dbu}]]
        incr count
    }
    puts "leaf splits regrouped: $count"
}
