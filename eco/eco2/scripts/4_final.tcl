# ==========================================================================
# 4_final.tcl
# Fill, supplies and the final views of ECO 2
# ==========================================================================

source eco/eco2/scripts/eco2.tcl
open_stage 3_repair

# ---------------------------------------------------------------- fill

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# ---------------------------------------------------------------- views

set final $build/final
file mkdir $final
write_db      $final/6_final.odb
write_def     $final/6_final.def
write_verilog $final/6_final.v

# ---------------------------------------------------------------- timing

# The views are written first, because extraction drops the router's
# patches.
set ::clock_tree_built 1
read_constraints $sdc
set_parasitic_rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/6_final.spef
read_spef -corner slow $final/6_final.spef
read_spef -corner fast $final/6_final.spef
report_stage 6_final
foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner -digits 1 > $build/reports/6_final.skew_$corner
    report_clock_latency -scenes $corner -digits 1 > $build/reports/6_final.latency_$corner
}
