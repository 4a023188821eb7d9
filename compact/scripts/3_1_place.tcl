# ==========================================================================
# 3_1_place.tcl
# Timing-driven global placement of the compact tile
# ==========================================================================

source flow/scripts/stage.tcl
source compact/scripts/bands.tcl
open_stage 2_6_scan
read_constraints $sdc
source $platform/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_placement -timing_driven -routability_driven -density 0.60

global_connect

estimate_parasitics -placement
report_stage 3_1_place
report_bands 3_1_place

save_stage 3_1_place
