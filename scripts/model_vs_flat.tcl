# ==========================================================================
# model_vs_flat.tcl
# Port slacks of the flat tile or its model
# ==========================================================================

# SIDE=flat runs in openroad on the final database with the flow's SDC,
# SIDE=model in sta on a one-instance top around the Liberty model, each in
# one MODE. Both write the worst setup and hold slack of every data port to
# OUT, in ps, under a header that ends in the clock period they timed.

source flow/scripts/views/libraries.tcl

set side $::env(SIDE)
set kit  $::env(CORNER)
set mode $::env(MODE)
set out  $::env(OUT)

proc write_port_slacks {file header} {
    set names {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        lappend names [get_full_name $port]
    }
    set out [open $file w]
    puts $out $header
    foreach name [lsort $names] {
        set port [get_ports $name]
        set line [list $name [get_property $port direction]]
        foreach check {slack_max slack_min} {
            set slack [get_property $port $check]
            if {[string is double -strict $slack] && abs($slack) < 1e6} {
                lappend line [format %.3f $slack]
            } else {
                lappend line -
            }
        }
        puts $out [join $line " "]
    }
    close $out
}

read_corner_libraries $kit

# ---------------------------------------------------------------- flat tile

# Sign-off's own setting: one corner, the flow's SDC of the mode, budgets
# from the register nearest the mean clock arrival.
if {$side eq "flat"} {
    read_db   $::env(DATABASE)
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)

    set reference [lindex [at_mean_arrival clk] 3]
    set late   [get_property $reference arrival_max_rise]
    set early  [get_property $reference arrival_min_rise]
    set period [get_property [get_clocks clk] period]
    write_port_slacks $out [format "reference %s late %.3f early %.3f period %.3f" \
        [get_full_name $reference] $late $early $period]
    exit
}

# ---------------------------------------------------------------- model top

# The budgets of the specification count from the clock arrival at the
# flat tile's reference register, which the model cannot show. Its late and
# early arrival come from the flat run, so both sides start every path at
# the same time.
set in [open $::env(REFERENCE)]
lassign [gets $in] - - - late - early
close $in

read_liberty $::env(MODEL)
read_verilog $::env(WRAPPER)
link_design  procyon_tile_top

# Port budgets and scan_en of each mode, as the flow's SDCs set them. The
# period is PERIOD, which model_vs_flat.py holds to the flat run's SDC.
set settings [dict get {
    func  {input  375  output  425  scan_en 0}
    shift {input 1600  output 1600  scan_en free}
} $mode]

set period $::env(PERIOD)
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# The flow's shift SDC holds the scan flops' own SE pins and leaves the
# port free for the clock gates. The model has no such pins, so its scan_en
# stays free in shift mode too.
if {[dict get $settings scan_en] ne "free"} {
    set_case_analysis [dict get $settings scan_en] [get_ports scan_en]
}

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay  -clock clk -max [expr {[dict get $settings input] + $late}]   $inputs
set_input_delay  -clock clk -min [expr {$early}]                             $inputs
set_output_delay -clock clk -max [expr {[dict get $settings output] - $late}] [all_outputs]
set_output_delay -clock clk -min [expr {-$early}]                            [all_outputs]

write_port_slacks $out [format "model %s late %.3f early %.3f period %.3f" \
    [file tail $::env(MODEL)] $late $early [get_property [get_clocks clk] period]]
