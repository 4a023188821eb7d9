# ==========================================================================
# procyon_tile_compact.toml
# Sign-off configuration of the compact tile
# ==========================================================================

include = "signoff/procyon_tile_compact.limits.toml"
design  = "build/eco2/src/compact/design.json"
patience = 4

# ---------------------------------------------------------------- views
[files]
synth = "build/eco2/synth/eco1/1_synth.v"
odb   = "build/eco2/compact/final/6_final.odb"
gds   = "build/eco2/compact/final/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/procyon_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/procyon_tile_shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["build/compact/src/rtl/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["build/compact/src/rtl/models/fakeregfile_64x64.v"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# ---------------------------------------------------------------- hand-off views
[[rebuilt]]
committed = "compact/lef/*.lef"
built     = "build/compact/views/*.lef"

[[rebuilt]]
committed = "compact/lib/*.lib"
built     = "build/compact/views/*.lib"

# ---------------------------------------------------------------- frozen
# ECO 2 on the compact tile's layout adds gates and repair buffers, and
# moves no cell of that layout. The compact layout itself keeps release
# 1.0's ports and pin order (own floorplan check).
[frozen]
start = "build/compact/final/6_final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "placement"]

# ---------------------------------------------------------------- goals
# The patch adds about 55 gates (52 on the compact tile's layout, 51 on
# release 1.0's), and the repair up to about 30 buffers. Its changed nets
# are about 80, with the repair's nets and the neighbours that the
# detailed router moves.
[[goal]]
figure = "cells_added"
max    = 90

[[goal]]
figure = "nets_rerouted"
max    = 300
