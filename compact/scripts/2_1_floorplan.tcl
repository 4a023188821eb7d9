# ==========================================================================
# 2_1_floorplan.tcl
# Compact outline, taken as fixed figures
# ==========================================================================

source flow/scripts/stage.tcl
open_stage 1_synth
read_constraints $sdc

# ---------------------------------------------------------------- netlist clean-up

remove_buffers

set tielo [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
set tiehi [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout -separation 0 $tielo
repair_tie_fanout -separation 0 $tiehi

# ---------------------------------------------------------------- measured area

# Flops are counted at the size of their scan twin, which replaces them
# before placement.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(S?L)$} [$master getName] -> drive vt]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ---------------------------------------------------------------- outline

# The cost-down fabric fixes the outline: 4,000 sites by 200 row pairs,
# with release 1.0's margin. Starting utilization comes out near 60%.
set margin 1.08
set width  216.00
set height 108.00

initialize_floorplan \
    -die_area  [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]] \
    -site asap7sc7p5t

source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# ---------------------------------------------------------------- record

odb::dbDoubleProperty_create $block floorplan_cell_area_um2  $cell_area
odb::dbDoubleProperty_create $block floorplan_macro_area_um2 $macro_area

file mkdir $build/reports
set out [open $build/reports/2_1_floorplan.area w]
puts $out [format "cell_area_um2     %10.1f" $cell_area]
puts $out [format "macro_area_um2    %10.1f" $macro_area]
puts $out [format "core_um           %6.2f x %6.2f" $width $height]
puts $out [format "utilization_pct   %10.1f" [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
close $out
puts [exec cat $build/reports/2_1_floorplan.area]

save_stage 2_1_floorplan
