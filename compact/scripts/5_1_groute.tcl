# ==========================================================================
# 5_1_groute.tcl
# Global route of the compact tile, with repair
# ==========================================================================

source flow/scripts/4_0_corners.tcl
open_stage 4_1_cts
set ::clock_tree_built 1
read_constraints $sdc
set_parasitic_rc

# ---------------------------------------------------------------- route

# M8 and M9 carry the supply mesh, so signals and clocks stop at M7. The
# adjustments are the placement's.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

pin_access
global_route \
    -congestion_iterations 50 \
    -congestion_report_file $build/reports/5_1_groute.congestion \
    -verbose

estimate_parasitics -global_routing
report_stage 5_1_routed

# ---------------------------------------------------------------- repair

# Extracted after detailed routing, setup came out 40 ps worse than this
# estimate in run 009, and hold 4 ps worse, hence the margins.
global_route -start_incremental
repair_setup_and_hold 40 15 5
detailed_placement
global_route -end_incremental \
    -congestion_report_file $build/reports/5_1_groute_repair.congestion

global_connect

estimate_parasitics -global_routing
report_stage 5_1_groute

save_stage 5_1_groute
