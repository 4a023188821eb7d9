# ==========================================================================
# check_final.tcl
# SLVT share, utilization and clock figures of the final layout
# ==========================================================================

set database $::env(DATABASE)
set spef     $::env(SPEF)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures {}

suppress_message STA 1212

# ---------------------------------------------------------------- libraries

define_corners ss tt ff
foreach {corner kit} {ss SS tt TT ff FF} {
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit}_nldm_*]
        }
    }
    foreach macro {fakeram_256x64 fakeregfile_64x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- cells

set cells      0
set slvt       0
set hold_bufs  0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    if {[string match HB* [$master getName]]} {
        incr hold_bufs
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set slvt_pct [expr {100.0 * $slvt / $cells}]

puts [format "%-28s %10d" cells $cells]
puts [format "%-28s %10.1f  (at most 32)" slvt_pct $slvt_pct]
puts [format "%-28s %10d" hold_buffers $hold_bufs]
puts [format "%-28s %10.1f" cell_area_um2 $cell_area]
puts [format "%-28s %10.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
if {$slvt_pct > 32.0} {
    lappend failures [format "SLVT share %.1f%% is over 32%%" $slvt_pct]
}

# ---------------------------------------------------------------- clocks

set sdc constraints/procyon_tile_func.sdc
if {[info exists ::env(SDC)]} {
    set sdc $::env(SDC)
}
set ::clock_tree_built 1
read_sdc $sdc
foreach corner {ss tt ff} {
    read_spef -corner $corner $spef
}
puts [format "%-28s %10.1f ps" clock_period [get_property [get_clocks clk] period]]

foreach corner {ss tt ff} {
    sta::redirect_string_begin
    report_clock_latency -scenes $corner -digits 1
    set latency [sta::redirect_string_end]
    sta::redirect_string_begin
    report_clock_skew -setup -scenes $corner -digits 1
    set skew [sta::redirect_string_end]
    if {![regexp -line {^\s*([-\d.]+)\s+([-\d.]+) latency$} $latency -> early late] ||
        ![regexp -line {^\s*([-\d.]+) setup skew$} $skew -> setup_skew]} {
        lappend failures "no clock latency or skew read at $corner"
        continue
    }
    puts [format "%-28s %10.1f ps" "insertion_min_$corner" $early]
    puts [format "%-28s %10.1f ps" "insertion_max_$corner" $late]
    puts [format "%-28s %10.1f ps" "latency_spread_$corner" [expr {$late - $early}]]
    puts [format "%-28s %10.1f ps" "setup_skew_$corner" $setup_skew]
}

# ---------------------------------------------------------------- verdict

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    puts "FINAL CHECK FAILED"
    exit 1
}
puts "FINAL CHECK PASSED"
