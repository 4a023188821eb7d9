# ==========================================================================
# libraries.tcl
# Kit Liberty of one corner for the view sessions
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

# The kit's Liberty has timing groups on output ports (STA-1212), and a
# macro view read for a second corner warns that it exists (STA-1140).
if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
    suppress_message STA 1140
} else {
    suppress_msg 1212 1140
}

# KIT is SS, TT or FF. With SCENE, the libraries go to that corner of a
# session that defines several.
proc read_corner_libraries {kit {scene ""}} {
    set corner [expr {$scene eq "" ? {} : [list -corner $scene]}]
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty {*}$corner [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit}_nldm_*]
        }
    }
    # The macros have a single typical view, which serves every corner.
    foreach macro {fakeram_256x64 fakeregfile_64x64} {
        read_liberty {*}$corner $::platform/lib/NLDM/$macro.lib
    }
}
