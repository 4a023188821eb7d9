# ==========================================================================
# 3_1_place.tcl
# Timing-driven global placement of the compact tile
# ==========================================================================

source flow/scripts/stage.tcl
source compact/scripts/bands.tcl
open_stage 2_6_scan
read_constraints $sdc
source $platform/setRC.tcl

# The compact core has 27% less routing resource than release 1.0's, and
# the trials overflowed on M4 and M6 beside the east reorder macro while M5
# and M7 stayed under 20% used. M4 to M7 carry no cell pins, so the router
# keeps less of them in reserve than of M2 and M3. Placement reads the same
# adjustments.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# The cells fill 48% of the free core, so a target of 0.55 spreads the
# network and the reorder buffers' neighbours, where the trials packed
# 54% under a target of 0.60 and the overflow lay.
global_placement -timing_driven -routability_driven -density 0.55

global_connect

estimate_parasitics -placement
report_stage 3_1_place
report_bands 3_1_place

save_stage 3_1_place
