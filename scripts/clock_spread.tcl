# ==========================================================================
# clock_spread.tcl
# Clock insertion of registers and macros at one corner
# ==========================================================================

# The final checks give the insertion over every clock pin, macros
# included. Since the macro clocks are set early on purpose, this script
# gives the registers and the macros apart, at one corner a session.

set database $::env(DATABASE)
set spef     $::env(SPEF)
set kit      $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

suppress_message STA 1212

foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit}_nldm_*]
    }
}
foreach macro {fakeram_256x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $database
read_spef $spef

set sdc constraints/procyon_tile_func.sdc
if {[info exists ::env(SDC)]} {
    set sdc $::env(SDC)
}
set ::clock_tree_built 1
read_sdc $sdc
report_checks -path_delay max -group_path_count 1 > /dev/null

# ---------------------------------------------------------------- arrivals

set registers {}
set macros    {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [string map {\\ {}} [$inst getName]]
    if {[string match SDFH* [$master getName]]} {
        set pin [get_pins $name/CLK]
        lappend registers [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
    } elseif {[$master isBlock]} {
        foreach port {clk wclk rclk} {
            if {[$inst findITerm $port] ne "NULL"} {
                set pin [get_pins $name/$port]
                lappend macros [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
            }
        }
    }
}

foreach {group values} [list registers $registers macros $macros] {
    set sorted [lsort -real $values]
    set latest($group) [lindex $sorted end]
    set spread($group) [expr {[lindex $sorted end] - [lindex $sorted 0]}]
    puts [format "%-22s %8.1f ps" "${group}_min_$kit" [lindex $sorted 0]]
    puts [format "%-22s %8.1f ps" "${group}_max_$kit" $latest($group)]
    puts [format "%-22s %8.1f ps" "${group}_spread_$kit" $spread($group)]
}

# ---------------------------------------------------------------- targets

# INSERTION_MAX and SPREAD_MAX in ps, where given, hold the registers at
# this corner.
set failures {}
set judged   0
foreach {name figure label} [list INSERTION_MAX $latest(registers) "register insertion maximum" \
                                  SPREAD_MAX    $spread(registers) "register spread"] {
    if {![info exists ::env($name)]} continue
    incr judged
    if {$figure > $::env($name)} {
        lappend failures [format "%s %.1f ps at %s is over %s ps" $label $figure $kit $::env($name)]
    }
}

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    puts "CLOCK SPREAD FAILED"
    exit 1
}
if {$judged} {
    puts "CLOCK SPREAD PASSED"
}
