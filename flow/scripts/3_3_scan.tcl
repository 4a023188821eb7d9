# ==========================================================================
# 3_3_scan.tcl
# Scan chains stitched by placement, ports buffered
# ==========================================================================

source flow/scripts/stage.tcl
open_stage 3_2_repair

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- flops by place

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 1 $flops]

# The ends of a chain are timed against the scan ports, so sign-off holds
# their clock arrival near the mean of the port registers. Each scan pin
# therefore takes the nearest flop that is clocked straight from clk: never
# one under a unit clock gate, and never a stage of the reset tree, whose
# first stage is the rst_n input register. The pins sit at the middle of
# the north edge, so a chain's link between its end flop and its strip is
# long, where the port's wire was before.
set clk_net [[$block findBTerm clk] getNet]
set free {}
foreach entry $flops {
    set inst [lindex $entry 0]
    if {[[$inst findITerm CLK] getNet] eq $clk_net && ![string match reset_tree/* [$inst getName]]} {
        lappend free $entry
    }
}

set pins {}
for {set chain 0} {$chain < 16} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set box [[$block findBTerm $port] getBBox]
        lappend pins [list $port [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set ends [dict create]
set taken [dict create]
foreach pin [lsort -integer -index 1 $pins] {
    lassign $pin port pin_x pin_y
    set best ""
    set best_distance 0
    foreach entry $free {
        lassign $entry inst x y
        if {[dict exists $taken $inst]} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $entry
            set best_distance $distance
        }
    }
    dict set ends $port $best
    dict set taken [lindex $best 0] 1
}

# Sixteen vertical strips of equal count, west to east, of the other flops.
# Each chain runs south down the west half of its strip and back north up
# the east half.
set body {}
foreach entry $flops {
    if {![dict exists $taken [lindex $entry 0]]} {
        lappend body $entry
    }
}
set chains     16
set flop_count [llength $body]
set orders     {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $flop_count / $chains}]
    set last  [expr {($chain + 1) * $flop_count / $chains - 1}]
    set strip [lrange $body $first $last]
    set half  [expr {[llength $strip] / 2}]
    set down  [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up    [lsort -integer -increasing -index 2 [lrange $strip $half end]]
    lappend orders [concat [list [dict get $ends "scan_in\[$chain\]"]] $down $up \
        [list [dict get $ends "scan_out\[$chain\]"]]]
}

# ---------------------------------------------------------------- release the ties

# Every SI was tied low by the floorplan stage, and scan_out is tied low in
# the RTL. Both ties go before stitching.
set tie_net [$block findNet scan_tie_low]
$tie_net setDoNotTouch 0
foreach iterm [$tie_net getITerms] {
    $iterm disconnect
}
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy $tie_net

# A tie that fed only a scan_out port goes with its net.
proc drop_if_dead {net} {
    if {[llength [$net getBTerms]]} return
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend ties [$iterm getInst]
    }
    foreach tie $ties {
        odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
}

# ---------------------------------------------------------------- stitch

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
        $pin connect $net
    }
    return $net
}

set report [open $build/reports/3_3_scan.chains w]
puts $report [format "%-6s %6s %10s  %-50s %s" chain flops wire_um first last]
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $orders $chain]

    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_term connect $previous
    }

    set wire 0
    set last_x 0
    set last_y 0
    foreach entry $order {
        lassign $entry inst x y
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
        if {$last_x || $last_y} {
            set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
        }
        set last_x $x
        set last_y $y
    }

    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set old [$out_term getNet]
    $out_term disconnect
    if {$old ne "NULL"} {
        drop_if_dead $old
    }
    $out_term connect $previous

    puts $report [format "%-6d %6d %10.1f  %-50s %s" $chain [llength $order] \
        [expr {double($wire) / $dbu}] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
close $report
puts [exec cat $build/reports/3_3_scan.chains]

# ---------------------------------------------------------------- port buffers

# Every port that switches needs a buffer between it and the logic. The
# stream registers sit under their pins, so a buffer costs little of the
# 375 ps and 425 ps budgets. buffer_ports passes over an input held by case
# analysis, so scan_en is released while it runs.
read_constraints $sdc
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose

global_connect

# ---------------------------------------------------------------- report

source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
report_stage 3_3_scan

save_stage 3_3_scan
