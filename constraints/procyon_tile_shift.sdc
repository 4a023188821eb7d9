# ==========================================================================
# procyon_tile_shift.sdc
# Scan shift mode constraints, in ps and fF
# ==========================================================================

# ---------------------------------------------------------------- clock clk

create_clock -name clk -period 4000 [get_ports clk]

set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# ---------------------------------------------------------------- mode

# Shift mode holds the SE pin of every scan flop high, so the flops take SI.
# The port scan_en is left free, because it is also the test enable of the
# clock gates, and OpenSTA passes no clock edge through an ICG whose SE is
# held at 1. The gated registers would then go untimed.
# The synthesized netlist has no scan flops yet and its scan_en reaches only
# the gates, so nothing is held there and every register is timed on D.
set scan_enables [get_pins -quiet -filter "lib_pin_name == SE" \
    -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*" *]]
if {[llength $scan_enables]} {
    set_case_analysis 1 $scan_enables
}

# ---------------------------------------------------------------- boundary

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

# ---------------------------------------------------------------- derates

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ---------------------------------------------------------------- port budgets

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay  {*}$outside -max 1600 $inputs
set_input_delay  {*}$outside -min    0 $inputs
set_output_delay {*}$outside -max 1600 [all_outputs]
set_output_delay {*}$outside -min    0 [all_outputs]
