# ==========================================================================
# procyon_tile_model.sdc
# Clock for writing the tile's timing models, in ps
# ==========================================================================

# ---------------------------------------------------------------- clock clk

create_clock -name clk -period 941 [get_ports clk]
set_propagated_clock [get_clocks clk]

# No uncertainty and no derate: the top sets its own uncertainty, and the
# views script adds the tile's derates where the model needs them.

# ---------------------------------------------------------------- boundary

# No input has a driving cell. write_timing_model would count its delay into
# every arc of the pin, about 34 ps on clk at SS, and the top adds its own
# driver again. The views script gives each input the slew of the specified
# driver (BUFx2_ASAP7_75t_L) instead.

# ---------------------------------------------------------------- mode

# scan_en is left free, so one model serves both modes: scan_en and scan_in
# keep their setup and hold arcs, which the top needs in shift mode.
