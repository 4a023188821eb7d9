# ==========================================================================
# repair.tcl
# Setup and hold repair of the compact tile, hold with a setup margin
# ==========================================================================

# Release 1.0's repair (repair_setup_and_hold in 4_0_corners.tcl), with one
# change: hold repair keeps hold_setup_margin of setup slack on the paths
# it buffers, where release 1.0's keeps none. In run 019 the first routed
# ECO put HB4 hold buffers on the operand network's select cones on its
# estimate; routed and extracted, the worst of those paths missed setup by
# 84 ps at SS, and the second ECO left it at -35 ps.
proc compact_repair_setup_and_hold {setup_margin hold_margin shift_margin hold_setup_margin} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]

    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
    set hold_args [list -setup_margin $hold_setup_margin -max_buffer_percent 10 -verbose]
    if {$shift_margin eq ""} {
        repair_timing -hold -hold_margin $hold_margin {*}$hold_args
    } else {
        set scan_inputs {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                lappend scan_inputs [get_pins [string map {\\ {}} "[$inst getName]/SI"]]
            }
        }
        repair_timing -hold -hold_margin $shift_margin {*}$hold_args
        set_false_path -hold -to $scan_inputs
        repair_timing -hold -hold_margin $hold_margin {*}$hold_args
        unset_path_exceptions -hold -to $scan_inputs
    }

    unset_path_exceptions -from [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_en]
}
