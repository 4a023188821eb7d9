# ==========================================================================
# 5_4_eco.tcl
# Timing ECO on the routed clock edits
# ==========================================================================

set eco_from  5_3_eco
set eco_stage 5_4_eco
set eco_clock 0
source compact/scripts/eco.tcl
