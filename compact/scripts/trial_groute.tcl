# ==========================================================================
# trial_groute.tcl
# Global route of the placed compact tile, before any tree
# ==========================================================================

source flow/scripts/stage.tcl
source compact/scripts/bands.tcl
open_stage 3_3_scan
read_constraints $sdc
source $platform/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# ---------------------------------------------------------------- placed

# The clock is ideal here: no tree is built in the trial.
estimate_parasitics -placement
report_stage trial_placed
report_bands trial_placed

# ---------------------------------------------------------------- route

# The clock net, 6,305 pins before its tree, is left out: it stalled the
# router for over ten minutes, and the tree replaces it with short leaf
# nets on M4 to M7.
pin_access
global_route \
    -skip_large_fanout_nets 1000 \
    -allow_congestion \
    -congestion_iterations 50 \
    -congestion_report_file $build/reports/trial_groute.congestion \
    -verbose

estimate_parasitics -global_routing
report_stage trial_groute

save_stage trial_groute
