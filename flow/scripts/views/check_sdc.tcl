# ==========================================================================
# check_sdc.tcl
# Hand-off SDC read in OpenSTA on the hand-off netlist
# ==========================================================================

# Runs in sta, as a consumer of the views would: the netlist and parasitics
# of the views folder, one corner each for SS, TT and FF. Any warning while
# the SDC is read fails, and so do a clk period other than PERIOD, an
# unconstrained endpoint in either mode, and a slack that differs from the
# flow's SDC on the database.

source flow/scripts/views/libraries.tcl

set mode   $::env(MODE)
set views  $::env(VIEWS_BUILD)
set period $::env(PERIOD)

define_corners ss tt ff
foreach {scene kit} {ss SS tt TT ff FF} {
    read_corner_libraries $kit $scene
}
read_verilog $views/procyon_tile.v
link_design procyon_tile
foreach scene {ss tt ff} {
    read_spef -corner $scene $views/procyon_tile.spef
}

sta::redirect_string_begin
read_sdc $views/procyon_tile_$mode.sdc
set log [sta::redirect_string_end]
puts -nonewline $log

set failures {}
foreach warning [regexp -all -inline -line {^(?:Warning|Error).*$} $log] {
    lappend failures "reading procyon_tile_$mode.sdc: $warning"
}

set clocks [get_clocks -quiet clk]
if {![llength $clocks]} {
    lappend failures "procyon_tile_$mode.sdc defines no clock clk"
} elseif {abs([get_property $clocks period] - $period) > 0.001} {
    set found [format %g [get_property $clocks period]]
    lappend failures "procyon_tile_$mode.sdc clocks clk at $found ps, not at $period ps"
}

# Unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
    set lines [split $unconstrained \n]
    lappend failures "procyon_tile_$mode.sdc: [lindex $lines 0] First: [string trim [lindex $lines 1]]"
}

set ports   0
set differs {}
set in [open $views/work/procyon_tile_$mode.slacks]
while {[gets $in line] >= 0} {
    lassign $line kind name flow_setup flow_hold
    if {$kind eq "corner"} {
        set setup [sta::worst_slack -corner $name -max]
        set hold  [sta::worst_slack -corner $name -min]
        puts [format "%s %-2s setup %8.2f ps (flow SDC %8.2f)  hold %7.2f ps (flow SDC %7.2f)" \
            $mode $name $setup $flow_setup $hold $flow_hold]
    } else {
        set port  [get_ports $name]
        set setup [get_property $port slack_max]
        set hold  [get_property $port slack_min]
        incr ports
    }
    # Only checks that the flow's SDC times are compared. Read from a
    # netlist, sta gives a port held by case analysis (scan_en in func mode)
    # the slack of paths that its constant has cut, though its worst slacks
    # agree.
    foreach {value flow} [list $setup $flow_setup $hold $flow_hold] {
        if {![string is double -strict $flow] || abs($flow) > 1e6} continue
        if {![string is double -strict $value] || abs($value - $flow) > 0.05} {
            lappend differs "$name ($value against $flow)"
        }
    }
}
close $in
if {[llength $differs]} {
    lappend failures "[llength $differs] slacks differ from the flow's SDC, first at [lindex $differs 0]"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "VIEWS FAIL: $failure"
    }
    exit 1
}
puts "procyon_tile_$mode.sdc: clk at $period ps, read without warnings,\
    worst slacks and $ports ports' slacks equal the flow's"
