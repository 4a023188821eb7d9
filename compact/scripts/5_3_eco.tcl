# ==========================================================================
# 5_3_eco.tcl
# Clock and timing ECO on the detailed route
# ==========================================================================

set eco_from  5_2_droute
set eco_stage 5_3_eco
set eco_clock 1
source compact/scripts/eco.tcl
