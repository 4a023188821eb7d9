# ==========================================================================
# 4_1_cts.tcl
# Clock tree, setup and hold repair at two corners
# ==========================================================================

source flow/scripts/4_0_corners.tcl
open_stage 3_3_scan
read_constraints $sdc
set_parasitic_rc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- macro clock pins

# The tree builder puts macros on a tree of their own, which clocks them
# well ahead of the flops. Their clock pins leave the net for the build and
# join the register tree after it.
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

# ---------------------------------------------------------------- tree

# Leaf clusters of at most 16 sinks within 40 um: with the defaults (20 and
# 50 um) one leaf reached 64.9 ps of clock-pin slew at TT in run 008,
# against the 60 ps that sign-off allows.
clock_tree_synthesis \
    -buf_list BUFx12_ASAP7_75t_L \
    -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets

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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set leaves [ungated_leaves [[$block findBTerm clk] getNet]]
puts "ungated leaf nets: [llength $leaves]"

# ---------------------------------------------------------------- gated branches

# The tree builder balances each unit clock gate's clock pin, not the flops
# behind it, so a gate with a deep tree of its own clocks its flops up to
# 20 ps after the free-running ones. A gate whose flops come more than
# gate_late_ps after the mean of the free-running flops moves up the tree
# by one buffer, where that brings them nearer the mean. One level is 31 to
# 44 ps at SS, so a gate 20 ps late moves only if its level is under 40 ps.
set gate_late_ps 10.0

proc clock_arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return [get_property [get_pins [string map {\\ {}} $name]] arrival_max_rise]
}

proc branch_flops {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops [$inst findITerm CLK]
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            lappend flops {*}[branch_flops [[$inst findITerm Y] getNet]]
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

set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement

set free_flops {}
foreach net $leaves {
    lappend free_flops {*}[branch_flops $net]
}
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

for {set pass 0} {$pass < 3} {incr pass} {
    set free_mean [mean_arrival $free_flops]
    set moved 0
    foreach gate $gates {
        set clock_pin [$gate findITerm CLK]
        set late [expr {[mean_arrival [branch_flops [[$gate findITerm GCLK] getNet]]] - $free_mean}]
        set driver [driver_of [$clock_pin getNet]]
        if {$late <= $gate_late_ps || $driver eq "NULL"} continue
        set parent [[$driver findITerm A] getNet]
        set gain [expr {[clock_arrival $clock_pin] - [clock_arrival [$driver findITerm A]]}]
        if {[driver_of $parent] eq "NULL" || $gain >= 2.0 * $late} continue
        $clock_pin disconnect
        $clock_pin connect $parent
        incr moved
        puts [format "gate %-40s %5.1f ps late, up past %s (%.1f ps)" [$gate getName] $late \
            [$driver getName] $gain]
    }
    if {!$moved} break
    estimate_parasitics -placement
}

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
repair_setup_and_hold 30 15 5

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
