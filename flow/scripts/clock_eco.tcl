# ==========================================================================
# clock_eco.tcl
# Clock leaf splits and port-register taps on the routed tree
# ==========================================================================

# Sourced by 5_3_eco.tcl with the routed layout's parasitics read at the
# slow corner. Sign-off holds every clock pin to 60 ps of slew at TT, and
# every register on a port path to 5% of the period (47 ps) from the mean
# clock arrival of those registers. In run 010 four pins of one bank
# channel leaf reached 61.5 ps at TT (66.4 ps at SS), and the first flop of
# one scan chain, under a slot's clock gate, came 47.4 ps after the mean.
# Both are mended here on the extracted tree, before the timing repair:
#
# - registers on port paths whose clock arrives more than 25 ps after the
#   mean move to a new buffer on the parent net of their leaf, which skips
#   one leaf buffer and its wire;
# - a leaf whose slowest clock pin is over 55 ps at SS is split in two,
#   the half of its sinks away from its buffer moving to a new buffer on
#   the same parent net.
#
# The taps come first: a split moves sinks off their leaf and shifts the
# arrivals that the taps are chosen by, and in run 011 it hid the one late
# port register that sign-off then found.
#
# Each new buffer is a BUFx12, as in the rest of the tree, placed at the
# centre of its sinks and legalized with the other new cells.

set eco_leaf_slew_ps  55.0
set eco_port_late_ps  25.0
set eco_buffer        [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set eco_count         0

# Sinks of a clock net: the clock pins of flops, clock gates and macros.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match SDFH* [$master getName]] ||
            [string match ICG* [$master getName]]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc sta_pin {iterm} {
    return [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# A new BUFx12 on PARENT that drives SINKS, at their centre.
proc tap_buffer {parent sinks kind} {
    set name "clkbuf_eco_${kind}_$::eco_count"
    incr ::eco_count
    set buffer [odb::dbInst_create $::block $::eco_buffer $name]
    set net    [odb::dbNet_create $::block "clknet_eco_${kind}_[expr {$::eco_count - 1}]"]
    $net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $sinks]
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    return $name
}

# ---------------------------------------------------------------- port registers

# Registers on port paths: the flops that an input reaches through logic
# (at D or SI), and the flops that reach an output through logic. scan_en
# is held by case analysis in both modes and reaches every flop, so it is
# left out, as sign-off leaves it out; clk is the clock.
proc forward_flops {net} {
    if {[dict exists $::visited $net]} return
    dict set ::visited $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[string match SDFH* [$master getName]]} {
            if {[[$iterm getMTerm] getName] in {D SI}} {
                dict set ::port_registers [$inst getName] 1
            }
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                forward_flops [$output getNet]
            }
        }
    }
}
proc backward_flops {net} {
    if {[dict exists $::visited $net]} return
    dict set ::visited $net 1
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isBlock]} return
    if {[string match SDFH* [[$driver getMaster] getName]]} {
        dict set ::port_registers [$driver getName] 1
        return
    }
    foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            backward_flops [$input getNet]
        }
    }
}

set port_registers [dict create]
set visited [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk scan_en}} continue
    if {[$bterm getIoType] eq "INPUT"} {
        forward_flops $net
    }
}
set visited [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "OUTPUT"} {
        backward_flops $net
    }
}

set arrivals {}
dict for {name unused} $port_registers {
    set pin [get_pins [string map {\\ {}} $name]/CLK]
    lappend arrivals [list $name [get_property $pin arrival_max_rise]]
}
set total 0.0
foreach entry $arrivals {
    set total [expr {$total + [lindex $entry 1]}]
}
set mean [expr {$total / max(1, [llength $arrivals])}]
puts [format "port registers: %d, mean clock arrival at SS %.1f ps" [llength $arrivals] $mean]

# Late registers, grouped by their leaf.
set late [dict create]
foreach entry $arrivals {
    lassign $entry name arrival
    if {$arrival - $mean <= $eco_port_late_ps} continue
    set iterm [[$block findInst $name] findITerm CLK]
    dict lappend late [[$iterm getNet] getName] $iterm
    puts [format "late port register %-55s %6.1f ps (+%.1f)" $name $arrival [expr {$arrival - $mean}]]
}
dict for {leaf sinks} $late {
    set driver [net_driver [$block findNet $leaf]]
    set parent [[$driver findITerm A] getNet]
    set name [tap_buffer $parent $sinks port]
    puts [format "leaf %-40s %2d late port registers to %s" $leaf [llength $sinks] $name]
}
puts "clock taps for late port registers: [dict size $late]"

# ---------------------------------------------------------------- leaf nets

# Leaves: nets driven by a tree buffer whose sinks include flops.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [clock_sinks $net] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves $net
            break
        }
    }
}

# ---------------------------------------------------------------- slow leaves

set split 0
foreach net $leaves {
    set sinks [clock_sinks $net]
    set worst 0.0
    foreach iterm $sinks {
        set slew [get_property [sta_pin $iterm] slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    if {$worst <= $eco_leaf_slew_ps} continue
    set driver [net_driver $net]
    set parent [[$driver findITerm A] getNet]
    lassign [$driver getLocation] dx dy
    # The sinks farthest from the buffer move.
    set by_distance {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend by_distance [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm]
    }
    set by_distance [lsort -integer -decreasing -index 0 $by_distance]
    set moved {}
    foreach entry [lrange $by_distance 0 [expr {[llength $sinks] / 2 - 1}]] {
        lappend moved [lindex $entry 1]
    }
    set name [tap_buffer $parent $moved slew]
    puts [format "leaf %-40s %5.1f ps, %2d of %2d sinks to %s" [$net getName] $worst \
        [llength $moved] [llength $sinks] $name]
    incr split
}
puts "clock leaves split for slew: $split"
