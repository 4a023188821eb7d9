# ==========================================================================
# hold_census.tcl
# Hold violations by endpoint kind and clock branch
# ==========================================================================

# Counts the endpoints with negative hold slack by kind (flop SI, flop D,
# macro input) and, for the shift paths, how much later the capturing
# flop's clock arrives than the launching one's.
proc census_value {kinds key} {
    return [expr {[dict exists $kinds $key] ? [dict get $kinds $key] : 0}]
}

proc hold_census {name} {
    set block [ord::get_db_block]
    set kinds [dict create]
    set later {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell   [$master getName]
        if {[$master isBlock]} {
            set pins {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
                    [[$iterm getNet] getSigType] ne "CLOCK"} {
                    lappend pins [list $iterm "macro input"]
                }
            }
        } elseif {[string match SDFH* $cell]} {
            set pins [list [list [$inst findITerm SI] "flop SI"] [list [$inst findITerm D] "flop D"]]
        } else {
            continue
        }
        foreach entry $pins {
            lassign $entry iterm kind
            if {[$iterm getNet] eq "NULL"} continue
            set pin [get_pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]]
            set slack [get_property $pin slack_min]
            if {$slack eq "INF" || $slack >= 0} continue
            dict incr kinds "$kind count"
            dict set kinds "$kind tns" [expr {[census_value $kinds "$kind tns"] + $slack}]
            if {$slack < [census_value $kinds "$kind worst"]} {
                dict set kinds "$kind worst" $slack
            }
            if {$kind ne "flop SI"} continue
            set driver NULL
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "NULL" || ![string match SDFH* [[$driver getMaster] getName]]} continue
            set launch  [get_pins [string map {\\ {}} "[$driver getName]/CLK"]]
            set capture [get_pins [string map {\\ {}} "[$inst getName]/CLK"]]
            lappend later [expr {[get_property $capture arrival_max_rise] - [get_property $launch arrival_max_rise]}]
        }
    }

    set out [open $::build/reports/$name.hold_census w]
    puts $out [format "%-14s %8s %10s %10s" endpoint failing worst_ps tns_ps]
    foreach kind {"flop SI" "flop D" "macro input"} {
        puts $out [format "%-14s %8d %10.1f %10.1f" $kind [census_value $kinds "$kind count"] \
            [census_value $kinds "$kind worst"] [census_value $kinds "$kind tns"]]
    }
    if {[llength $later]} {
        set sorted [lsort -real $later]
        set count  [llength $sorted]
        set over   0
        foreach value $sorted {
            incr over [expr {$value > 20.0}]
        }
        puts $out ""
        puts $out [format "failing shift paths: capture clock later than launch by %.1f ps (median), %.1f ps (90%%), %d of %d later by over 20 ps" \
            [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {$count * 9 / 10}]] \
            $over $count]
    }
    close $out
    puts [exec cat $::build/reports/$name.hold_census]
}
