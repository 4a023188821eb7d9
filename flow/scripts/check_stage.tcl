# ==========================================================================
# check_stage.tcl
# Gate checks on a stage database
# ==========================================================================

source flow/scripts/stage.tcl
open_stage $::env(STAGE)
set checks $::env(CHECKS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

# ---------------------------------------------------------------- constraints

set mode $::env(MODE)
if {[catch {read_constraints constraints/procyon_tile_$mode.sdc} message]} {
    lappend failures $message
}

# Unconstrained endpoints, in both modes
if {"setup" in $checks} {
    set report $build/reports/check_setup_$::env(STAGE)_$mode.rpt
    file mkdir $build/reports
    check_setup -verbose > $report
    set found [string trim [exec cat $report]]
    if {$found ne ""} {
        lappend failures "check_setup:\n[join [lrange [split $found \n] 0 20] \n]"
    }
}

# ---------------------------------------------------------------- macros

if {"macros" in $checks} {
    set core  [$block getCoreArea]
    set site  [[lindex [$block getRows] 0] getSite]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend failures "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "$name lies outside the core"
        }
        # Columns follow the sites. Rows follow the M4 tracks (0.048 um),
        # on which the macros' pins lie, and not the cell rows, whose edges
        # carry the supply rails.
        set m4_pitch [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
        if {([$box xMin] - [$core xMin]) % [$site getWidth] || [$box yMin] % $m4_pitch} {
            lappend failures "$name is off the site columns or the M4 tracks"
        }
        foreach {other x0 y0 x1 y1} $boxes {
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                lappend failures "$name overlaps $other"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    if {[llength $boxes] != 50} {
        lappend failures "expected 10 macros, found [expr {[llength $boxes] / 5}]"
    }
}

# ---------------------------------------------------------------- supplies

if {"supplies" in $checks} {
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
                }
            }
        }
    }
    if {$open > 10} {
        lappend failures "... [expr {$open - 10}] more supply pins without a net"
    }
    set placed [expr {"placed" in $checks ? {} : {-floorplanning}}]
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$placed} message]} {
            lappend failures "check_power_grid $net: $message"
        }
    }
}

# ---------------------------------------------------------------- placement

if {"placed" in $checks} {
    if {[catch {check_placement -verbose} message]} {
        lappend failures "check_placement: $message"
    }
}

# ---------------------------------------------------------------- verdict

if {[llength $failures]} {
    puts "CHECK FAILED on $::env(STAGE) ($mode):"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "CHECK PASSED on $::env(STAGE) ($mode): $checks"
