# ==========================================================================
# 4_0_corners.tcl
# Slow and fast corners for the back-end stages
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set build    build/flow
set sdc      constraints/procyon_tile_func.sdc

# ---------------------------------------------------------------- libraries

# The kit's Liberty has timing groups on output ports (STA-1212), harmless.
suppress_message STA 1212
suppress_message STA 1140

define_corners slow fast

foreach {corner kit} {slow SS fast FF} {
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit}_nldm_*]
        }
    }
    # The macros have a single typical view, which serves both corners. Its
    # second reading only warns that the library exists (STA-1140).
    foreach macro {fakeram_256x64 fakeregfile_64x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# ---------------------------------------------------------------- helpers

# Synthesis's dont-use list, except the LVT hold buffers (HB1 to HB4), which
# the *xp* pattern bars and hold repair needs at the bank pins.
proc open_stage {name} {
    read_db $::build/$name.odb
    foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*} {
        set_dont_use [get_lib_cells */$pattern]
    }
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
}

proc save_stage {name} {
    write_db $::build/$name.odb
}

# Any warning while the SDC is read stops the stage.
proc read_constraints {file} {
    utl::teeStringBegin
    read_sdc $file
    set log [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
    if {[llength $warnings]} {
        error "$file: [llength $warnings] warnings while reading\n[join $warnings \n]"
    }
}

proc set_parasitic_rc {} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# scan_en is released during repair so that the shift paths, scan input to
# SI and QN to SI, get hold buffers. Paths from scan_en itself are cut for
# the repair alone, because it is static in both modes. Left timed, it got a
# hold buffer ahead of its port buffer. Without the slew margin, 74 pins
# were over the 320 ps limit once the routed layout was extracted.
#
# A shift path joins two flops whose clocks the scan order keeps within 2 ps
# of each other, so the routed wires move its hold slack little. Those paths
# are repaired to shift_margin, the others to hold_margin: with 15 ps on
# every path, a thousand shift paths that met hold by 5 to 15 ps before the
# repair got a buffer each. The SI pins are cut from the second repair alone.
proc repair_setup_and_hold {setup_margin hold_margin {shift_margin ""}} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]

    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
    if {$shift_margin eq ""} {
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose
    } else {
        set scan_inputs {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                lappend scan_inputs [get_pins [string map {\\ {}} "[$inst getName]/SI"]]
            }
        }
        repair_timing -hold -hold_margin $shift_margin -max_buffer_percent 10 -verbose
        set_false_path -hold -to $scan_inputs
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose
        unset_path_exceptions -hold -to $scan_inputs
    }

    unset_path_exceptions -from [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_en]
}

# Setup at SS, hold at both corners, in ps, with the cell count, the SLVT
# share and the cell area, to the log and to reports/NAME.timing.
proc report_stage {name} {
    file mkdir $::build/reports
    set setup      [sta::worst_slack -corner slow -max]
    set tns        [sta::total_negative_slack -corner slow -max]
    set hold_slow  [sta::worst_slack -corner slow -min]
    set hold_fast  [sta::worst_slack -corner fast -min]
    set slew       [sta::max_slew_violation_count]
    set cap        [sta::max_capacitance_violation_count]
    set cells 0
    set slvt  0
    set area  0.0
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set line [format "%-12s setup %7.1f  tns %9.1f  hold ss %6.1f  ff %6.1f  slew %5d  cap %4d  cells %6d  slvt %4.1f%%  area %8.1f" \
        $name $setup $tns $hold_slow $hold_fast $slew $cap $cells [expr {100.0 * $slvt / $cells}] $area]
    puts $line
    set out [open $::build/reports/$name.timing w]
    puts $out $line
    close $out
    report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout slew cap} -digits 1 \
        > $::build/reports/$name.paths
    report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout slew cap} -digits 1 \
        > $::build/reports/$name.hold_paths
}
