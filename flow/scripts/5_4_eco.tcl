# ==========================================================================
# 5_4_eco.tcl
# Timing ECO on the routed clock edits
# ==========================================================================

# The new clock nets of 5_3_eco have no extracted wires while that stage
# repairs, so a flop moved to a new leaf buffer came 7.8 ps short of hold
# at FF once they were routed (run 013). This pass repairs again from the
# routed and extracted 5_3_eco, with no clock edit.
set eco_from  5_3_eco
set eco_stage 5_4_eco
set eco_clock 0
source flow/scripts/eco.tcl
