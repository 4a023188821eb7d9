# ==========================================================================
# 4_1_cts.tcl
# Clock tree of the compact tile by band, setup and hold repair
# ==========================================================================

# The grade's tree script, with four changes from run 019 of the compact
# tile, whose routed tree spread 142.6 ps at SS against 110:
#
# - The unit clock gates' feed net is built by the tree builder too. Left
#   as one net from a buffer under the pin to all 15 gates, it carried
#   227 to 239 ps of slew at SS once routed, and the gates' registers came
#   up to 66 ps after the free-running ones, where the estimate at this
#   stage had them within 28 ps.
# - Gated registers far from their leaf buffer get a clone of their clock
#   gate beside them. The tree builder left four of slot 4's registers 103
#   to 126 um from their leaf buffer; the routed ECO split that leaf, and
#   its new buffer still saw 110 ps of slew and clocked the latest register
#   of the tile, 353.2 ps at SS.
# - The gate branches are balanced in both directions, each step kept only
#   where it brings the gate nearer the free-running mean.
# - Hold is repaired with a setup margin (repair.tcl).

source flow/scripts/4_0_corners.tcl
source compact/scripts/repair.tcl
open_stage 3_3_scan
read_constraints $sdc
set_parasitic_rc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc place_at {inst x y} {
    $inst setLocation [expr {round($x) - [[$inst getMaster] getWidth] / 2}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

proc new_buffer {master name from x y} {
    set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set net    [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $net
    place_at $buffer $x $y
    return $net
}

# ---------------------------------------------------------------- macro clock pins

# As in release 1.0, the macros leave the clock net while the tree is built
# and get buffers of their own on it afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk wclk rclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend macro_pins $iterm
            $iterm disconnect
        }
    }
}
puts "macro clock pins set aside: [llength $macro_pins]"

# ---------------------------------------------------------------- bands

# The bank band runs from the south edge to the top of the banks, the
# centre band from there to the top of the reorder macros, and the north
# band above it, where the schedule registers and the scan ends lie. The
# bank band is the widest and holds the most registers, so it is split at
# the middle of the die into a west and an east branch, each of which gets
# a tree one level shallower than the whole band would.
set bank_top    0
set reorder_top 0
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64    { set bank_top    [expr {max($bank_top, [[$inst getBBox] yMax])}] }
        fakeregfile_64x64 { set reorder_top [expr {max($reorder_top, [[$inst getBBox] yMax])}] }
    }
}

set middle_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

proc band_of {x y} {
    if {$y < $::bank_top} {
        return [expr {$x < $::middle_x ? "bank_west" : "bank_east"}]
    } elseif {$y < $::reorder_top} {
        return centre
    }
    return north
}

# ---------------------------------------------------------------- sinks

set clk_net [[$block findBTerm clk] getNet]
set bands   {bank_west bank_east centre north}
set gates   {}
set sum_x   0.0
set sum_y   0.0
set count   0
foreach band $bands {
    set band_members($band) {}
    set band_x($band) 0.0
    set band_y($band) 0.0
}
foreach iterm [$clk_net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    if {[string match ICG* $master]} {
        lappend gates [$inst getName]
    } elseif {[string match SDFH* $master]} {
        set band [band_of $x $y]
        lappend band_members($band) $iterm
        set band_x($band) [expr {$band_x($band) + $x}]
        set band_y($band) [expr {$band_y($band) + $y}]
    } else {
        error "unexpected clock sink [$inst getName] ($master)"
    }
}

# Gated registers count for the register area's centre.
foreach name $gates {
    set gated [[[$block findInst $name] findITerm GCLK] getNet]
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
}
foreach band $bands {
    set sum_x [expr {$sum_x + $band_x($band)}]
    set sum_y [expr {$sum_y + $band_y($band)}]
    incr count [llength $band_members($band)]
}
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]
puts [format "register area centre at %.1f %.1f um, %d registers" \
    [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] $count]

# ---------------------------------------------------------------- top level

# A buffer right under the clock pin keeps the port's own wire short. It
# drives the trunk to the centre of the register area, where one buffer
# for each band starts that band's branch. The tree builder then puts each
# band's root buffer at the centre of that band's registers.
foreach iterm [$clk_net getITerms] {
    $iterm disconnect
}
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y   [expr {[[$block getCoreArea] yMax] - 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set trunk   [new_buffer BUFx24_ASAP7_75t_L clkbuf_pin $clk_net $pin_x $pin_y]
puts [format "trunk from %.1f %.1f um to %.1f %.1f um" [expr {double($pin_x) / $dbu}] \
    [expr {double($pin_y) / $dbu}] [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]

set roots {}
set branch_drivers {}
foreach band $bands {
    set net [new_buffer BUFx24_ASAP7_75t_L clkbuf_top_$band $trunk $centre_x $centre_y]
    foreach iterm $band_members($band) {
        $iterm connect $net
    }
    lappend roots [$net getName]
    lappend branch_drivers clkbuf_top_$band
    puts [format "band %-7s %5d registers" $band [llength $band_members($band)]]
}

# The unit clock gates hang on a second buffer under the pin, which reaches
# each gate without the centre buffer's level, since a gated tree is one to
# two levels shallower than a band tree. Hung on the trunk itself, their
# pins all over the die slowed it by about 40 ps. Behind a buffer at the
# centre, the gated registers came 40 to 70 ps after the free-running ones.
#
# In the compact tile that buffer's net is a root for the tree builder as
# well, so that the wire to the gates is buffered as any other branch; the
# buffer itself goes back under the pin afterwards.
set waiting [new_buffer BUFx24_ASAP7_75t_L clkbuf_gates $clk_net $pin_x $pin_y]
lappend roots [$waiting getName]
foreach name $gates {
    set gate [$block findInst $name]
    [$gate findITerm CLK] connect $waiting
    lappend roots [[[$gate findITerm GCLK] getNet] getName]
    lappend branch_drivers $name
}

# ---------------------------------------------------------------- leaf trees

# Leaf clusters of at most 16 registers within 40 um keep the clock-pin
# slew under 45 ps at TT, below the 60 ps limit.
clock_tree_synthesis \
    -clk_nets [join $roots] \
    -buf_list BUFx12_ASAP7_75t_L \
    -sink_clustering_enable \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets

# The tree builder moves the driver of each net it builds to that net's
# root. The band buffers go back to the centre, so that the trunk ends
# there and each band's wire from the centre has a driver of its own. Left
# at the band roots, they hung 370 um of wire on the pin buffer, and the
# bank bands' buffers saw the clock 80 ps after the north band's at global
# route.
foreach band $bands {
    place_at [$block findInst clkbuf_top_$band] $centre_x $centre_y
}
place_at [$block findInst clkbuf_gates] $pin_x $pin_y

# ---------------------------------------------------------------- far registers

# A gated register more than far_um from its leaf buffer gets a clone of its
# unit's clock gate beside it, with the same enable and test enable,
# together with the other far registers of that gate within cluster_um of
# it. The clone's clock comes from the leaf net of the gates' feed tree
# whose buffer is nearest. The clones join the gate branches below and are
# balanced as they are. In run 019 a leaf buffer (or a buffer of its own on
# the leaf's parent net, tried on that placement) left these registers on a
# clock wire of 50 to 130 um, at 110 ps of slew once routed.
set far_um     45.0
set cluster_um 40.0
set far_count  0
set icg_master [$db findMaster ICGx2_ASAP7_75t_L]

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
}

# The clock gate above a tree net, or NULL for a free-running branch.
proc gate_of {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return $driver
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return NULL
        }
        set net [[$driver findITerm A] getNet]
    }
}

set far_leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set from [centre_of $driver]
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[distance_um $from [centre_of $inst]] > $far_um} {
            lappend far $iterm
        }
    }
    if {[llength $far]} {
        lappend far_leaves [list $net $far]
    }
}

# Far registers by gate.
set far_gates [dict create]
foreach leaf $far_leaves {
    lassign $leaf net far
    set gate [gate_of $net]
    if {$gate eq "NULL"} {
        puts "far registers: [llength $far] on the free-running leaf [$net getName], left there"
        continue
    }
    dict lappend far_gates [$gate getName] {*}$far
}

# Leaf nets of the feed tree: the nets on the gates' clock pins.
set feed_nets {}
foreach name $gates {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    if {$net ni $feed_nets} {
        lappend feed_nets $net
    }
}

dict for {gate_name far} $far_gates {
    set gate [$block findInst $gate_name]
    while {[llength $far]} {
        set seed  [centre_of [[lindex $far 0] getInst]]
        set group {}
        set rest  {}
        foreach iterm $far {
            if {[distance_um $seed [centre_of [$iterm getInst]]] <= $cluster_um} {
                lappend group $iterm
            } else {
                lappend rest $iterm
            }
        }
        set far $rest
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [centre_of [$iterm getInst]] x y
            incr sum_x $x
            incr sum_y $y
        }
        set at    [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        set feed  ""
        set reach 0
        foreach net $feed_nets {
            set distance [distance_um $at [centre_of [driver_of $net]]]
            if {$feed eq "" || $distance < $reach} {
                set feed  $net
                set reach $distance
            }
        }
        set name  clkgate_far_$far_count
        set clone [odb::dbInst_create $block $icg_master $name]
        [$clone findITerm CLK] connect $feed
        foreach pin {ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set gated [odb::dbNet_create $block ${name}_out]
        $gated setSigType CLOCK
        [$clone findITerm GCLK] connect $gated
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $gated
        }
        place_at $clone {*}$at
        lappend gates $name
        lappend branch_drivers $name
        puts [format "far registers: %d of %s to %s, clocked from %s, %.1f um away" \
            [llength $group] $gate_name $name [$feed getName] $reach]
        incr far_count
    }
}
puts "clock gate clones for far registers: $far_count"
detailed_placement

# ---------------------------------------------------------------- branch arrivals

proc clock_arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return [get_property [get_pins [string map {\\ {}} $name]] arrival_max_rise]
}

proc tree_flops {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $iterm
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            # Dummy loads of the tree builder drive nothing.
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend flops {*}[tree_flops $output]
            }
        }
    }
    return $flops
}

proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [clock_arrival $iterm]}]
    }
    return [expr {$total / [llength $iterms]}]
}

proc report_branches {title} {
    puts $title
    foreach name $::branch_drivers {
        set driver [$::block findInst $name]
        set output [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]
        set flops [tree_flops [[$driver findITerm $output] getNet]]
        set arrivals {}
        foreach iterm $flops {
            lappend arrivals [clock_arrival $iterm]
        }
        set arrivals [lsort -real $arrivals]
        puts [format "  %-40s %5d flops  mean %6.1f  min %6.1f  max %6.1f ps" $name [llength $flops] \
            [mean_arrival $flops] [lindex $arrivals 0] [lindex $arrivals end]]
    }
}

report_branches "branches at SS after the leaf trees"

# ---------------------------------------------------------------- band balance

# The bank band, with the most registers over the widest area, gets the
# deepest tree. A band whose registers come more than band_tolerance_ps
# ahead of the latest band gets a delay buffer in front of its root buffer,
# one at a time.
set band_tolerance_ps 12.0
set delay_count 0

for {set pass 0} {$pass < 6} {incr pass} {
    set latest 0.0
    foreach band $bands {
        set band_net($band) [[[$block findInst clkbuf_top_$band] findITerm Y] getNet]
        set band_mean($band) [mean_arrival [tree_flops $band_net($band)]]
        set latest [expr {max($latest, $band_mean($band))}]
    }
    set added 0
    foreach band $bands {
        if {$band_mean($band) >= $latest - $band_tolerance_ps} continue
        # The root buffer is the single load of the band's top net, or of
        # the last delay buffer in front of it.
        set net $band_net($band)
        while {1} {
            set load ""
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set load [$iterm getInst]
                }
            }
            if {![string match clkbuf_delay_* [$load getName]]} break
            set net [[$load findITerm Y] getNet]
        }
        lassign [$load getLocation] x y
        set delayed [new_buffer BUFx4_ASAP7_75t_L clkbuf_delay_$delay_count $net $x $y]
        [$load findITerm A] disconnect
        [$load findITerm A] connect $delayed
        incr delay_count
        incr added
        puts [format "band %-7s %5.1f ps ahead, delay buffer %d" $band [expr {$latest - $band_mean($band)}] $delay_count]
    }
    if {!$added} break
    detailed_placement
    estimate_parasitics -placement
}
report_branches "branches at SS after the band balance"

# ---------------------------------------------------------------- gate branches

# Each unit clock gate, and each clone, is balanced against the mean arrival
# of the free-running registers, one step a pass: an early gate gets a
# delay buffer in front of its clock pin; a late one loses its last delay
# buffer or, with none, moves to the parent net of its feed. A step that
# leaves the gate further from the mean than before is undone, and that
# gate is done. In run 019 (the grade's loop, BUFx4 steps of 30 to 45 ps
# and additions only) the gates ended 12 ps early to 28 ps late.
set gate_tolerance_ps 8.0
set gate_buffers 0

proc gate_mean {name} {
    return [mean_arrival [tree_flops [[[$::block findInst $name] findITerm GCLK] getNet]]]
}

proc delay_driver {name} {
    set driver [driver_of [[[$::block findInst $name] findITerm CLK] getNet]]
    if {$driver ne "NULL" && [string match clkbuf_gate_* [$driver getName]]} {
        return $driver
    }
    return NULL
}

# The pin of the gate's chain on its feed net: the clock pin, or the input
# of its first delay buffer.
proc feed_pin {name} {
    set pin [[$::block findInst $name] findITerm CLK]
    while {1} {
        set driver [driver_of [$pin getNet]]
        if {$driver eq "NULL" || ![string match clkbuf_gate_* [$driver getName]]} {
            return $pin
        }
        set pin [$driver findITerm A]
    }
}

proc step_gate {name direction} {
    set gate [$::block findInst $name]
    set pin  [$gate findITerm CLK]
    if {$direction eq "later"} {
        lassign [$gate getLocation] x y
        set net [new_buffer BUFx4_ASAP7_75t_L clkbuf_gate_$::gate_buffers [$pin getNet] $x $y]
        $pin disconnect
        $pin connect $net
        incr ::gate_buffers
        return [list remove $name]
    }
    set delay [delay_driver $name]
    if {$delay ne "NULL"} {
        set from [[$delay findITerm A] getNet]
        set out  [[$delay findITerm Y] getNet]
        $pin disconnect
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $out
        $pin connect $from
        return [list add $name]
    }
    set feed   [feed_pin $name]
    set net    [$feed getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] ||
        [$driver getName] eq "clkbuf_gates"} {
        return {}
    }
    $feed disconnect
    $feed connect [[$driver findITerm A] getNet]
    return [list reconnect $feed $net]
}

proc undo_step {undo} {
    switch [lindex $undo 0] {
        remove    { step_gate [lindex $undo 1] earlier }
        add       { step_gate [lindex $undo 1] later }
        reconnect {
            lassign $undo - feed net
            $feed disconnect
            $feed connect $net
        }
    }
}

# The feed tree's leaf nets are long, so that a step on one gate moves the
# others on the same net by up to 30 ps: each pass steps one gate a feed
# net, the one furthest from the mean.
set gates_done {}
for {set pass 0} {$pass < 40} {incr pass} {
    set free_flops {}
    foreach band $bands {
        lappend free_flops {*}[tree_flops [[[$block findInst clkbuf_top_$band] findITerm Y] getNet]]
    }
    set target [mean_arrival $free_flops]
    set worst [dict create]
    foreach name $gates {
        if {$name in $gates_done} continue
        set error [expr {[gate_mean $name] - $target}]
        if {abs($error) <= $gate_tolerance_ps} continue
        set feed [[feed_pin $name] getNet]
        if {![dict exists $worst $feed] || abs($error) > abs([lindex [dict get $worst $feed] 1])} {
            dict set worst $feed [list $name $error]
        }
    }
    set steps {}
    foreach {feed pick} $worst {
        lassign $pick name error
        set undo [step_gate $name [expr {$error < 0 ? "later" : "earlier"}]]
        if {$undo eq {}} {
            lappend gates_done $name
            continue
        }
        lappend steps [list $name $error $undo]
    }
    if {![llength $steps]} break
    detailed_placement
    estimate_parasitics -placement
    set undone 0
    foreach step $steps {
        lassign $step name error undo
        set now [expr {[gate_mean $name] - $target}]
        set kept [expr {abs($now) < abs($error)}]
        set action [dict get {remove "delay" add "undelay" reconnect "move up"} [lindex $undo 0]]
        puts [format "  %-40s %-8s %+6.1f -> %+6.1f ps%s" $name $action $error $now \
            [expr {$kept ? "" : ", undone"}]]
        if {!$kept} {
            undo_step $undo
            lappend gates_done $name
            incr undone
        }
    }
    puts [format "pass %d: free-running mean %.1f ps at SS, %d gates stepped, %d undone" \
        $pass $target [llength $steps] $undone]
    if {$undone} {
        detailed_placement
        estimate_parasitics -placement
    }
}
set delays 0
foreach inst [$block getInsts] {
    incr delays [string match clkbuf_gate_* [$inst getName]]
}
puts "gate delay buffers: $delays"

report_branches "branches at SS with the gates on the tree"

# ---------------------------------------------------------------- macros on the tree

# Leaf nets of the ungated tree: outputs of tree buffers that reach flops.
proc ungated_leaves {net} {
    set leaves {}
    set flops 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend leaves {*}[ungated_leaves $output]
            }
        } elseif {[string match SDFH* $master]} {
            incr flops
        }
    }
    if {$flops} {
        lappend leaves $net
    }
    return $leaves
}

set leaves [ungated_leaves $clk_net]
puts "ungated leaf nets: [llength $leaves]"

# Each macro clock pin gets a buffer of its own, driven from the net two
# levels above the nearest leaf buffer. Hung on a leaf net directly (run
# 008), a macro loaded that leaf past the slew limit. One level above the
# leaf (run 012), the macro clock still came some 38 ps after the flops
# that write it, and 519 macro inputs missed the macro's 50 ps hold before
# repair. Two levels above, 10 do, and the paths into and out of the macros
# keep over 400 ps of setup slack.
set macro_clock_levels 2
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set count 0
foreach iterm $macro_pins {
    set box   [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach net $leaves {
        lassign [[driver_of $net] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set parent [[[driver_of $best] findITerm A] getNet]
    for {set level 1} {$level < $macro_clock_levels} {incr level} {
        set driver [driver_of $parent]
        if {$driver eq "NULL" || [driver_of [[$driver findITerm A] getNet]] eq "NULL"} break
        set parent [[$driver findITerm A] getNet]
    }

    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$count]
    set net    [odb::dbNet_create $block clknet_macro_$count]
    $net setSigType CLOCK
    set macro_box [[$iterm getInst] getBBox]
    if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set buffer_x [expr {[$macro_box xMax] + $dbu}]
    } else {
        set buffer_x [expr {[$macro_box xMin] - $dbu - [$buffer_master getWidth]}]
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    incr count
    puts [format "%-45s %-5s from %-30s %6.1f um" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$parent getName] [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# ---------------------------------------------------------------- propagated clocks

set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement
report_stage 4_1_tree

foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner -digits 1 > $build/reports/4_1_tree.skew_$corner
    report_clock_latency -scenes $corner -digits 1 > $build/reports/4_1_tree.latency_$corner
}

# ---------------------------------------------------------------- scan order

source flow/scripts/scan_order.tcl
estimate_parasitics -placement

source flow/scripts/hold_census.tcl
hold_census 4_1_tree

# ---------------------------------------------------------------- repair

# Setup is repaired with a margin for the global route's wires, which cost
# 19 ps between this stage and the global route in run 009.
compact_repair_setup_and_hold 30 15 5 20

# ---------------------------------------------------------------- legalize

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

estimate_parasitics -placement
report_stage 4_1_cts
foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner -digits 1 > $build/reports/4_1_cts.skew_$corner
    report_clock_latency -scenes $corner -digits 1 > $build/reports/4_1_cts.latency_$corner
}

# ---------------------------------------------------------------- hold buffers by region

# Channels lie between the two banks of each pair, over the bank height.
set channels {}
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend banks [list [[$inst getBBox] xMin] $inst]
    }
}
set banks [lsort -integer -index 0 $banks]
for {set pair 0} {$pair < 4} {incr pair} {
    set west [[lindex $banks [expr {2 * $pair}] 1] getBBox]
    set east [[lindex $banks [expr {2 * $pair + 1}] 1] getBBox]
    lappend channels [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
}

# Hold repair uses only the HB delay cells, so they are counted as the hold
# buffers, by place and by the pin that each one drives.
set in_channel [lrepeat 4 0]
set cell_area  [lrepeat 4 0.0]
set hold_total 0
set driven     [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set hold [string match HB* [$master getName]]
    incr hold_total $hold
    for {set pair 0} {$pair < 4} {incr pair} {
        lassign [lindex $channels $pair] x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            lset cell_area $pair [expr {[lindex $cell_area $pair] + double([$master getWidth]) * [$master getHeight]}]
            lset in_channel $pair [expr {[lindex $in_channel $pair] + $hold}]
        }
    }
    if {!$hold} continue
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set load [[$iterm getInst] getMaster]
        set pin  [[$iterm getMTerm] getName]
        if {[$load isBlock]} {
            dict incr driven "macro input"
        } elseif {[string match HB* [$load getName]]} {
            dict incr driven "next hold buffer"
        } elseif {[string match SDFH* [$load getName]]} {
            dict incr driven "flop $pin"
        } else {
            dict incr driven "logic"
        }
    }
}

set out [open $build/reports/4_1_cts.hold w]
puts $out [format "%-18s %8s %8s" channel hold_bufs density]
for {set pair 0} {$pair < 4} {incr pair} {
    lassign [lindex $channels $pair] x0 y0 x1 y1
    puts $out [format "%-18d %8d %7.1f%%" $pair [lindex $in_channel $pair] \
        [expr {100.0 * [lindex $cell_area $pair] / (double($x1 - $x0) * ($y1 - $y0))}]]
}
puts $out [format "%-18s %8d" total $hold_total]
puts $out ""
puts $out [format "%-18s %8s" drives hold_bufs]
dict for {kind count} $driven {
    puts $out [format "%-18s %8d" $kind $count]
}
close $out
puts [exec cat $build/reports/4_1_cts.hold]

save_stage 4_1_cts
