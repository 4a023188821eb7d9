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
set ::clock_tree_built 1
read_sdc constraints/procyon_tile_func.sdc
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
    puts [format "%-22s %8.1f ps" "${group}_min_$kit" [lindex $sorted 0]]
    puts [format "%-22s %8.1f ps" "${group}_max_$kit" [lindex $sorted end]]
    puts [format "%-22s %8.1f ps" "${group}_spread_$kit" [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}
