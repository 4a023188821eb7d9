# ==========================================================================
# procyon_tile_1125.toml
# Sign-off configuration of the 1.125 GHz grade
# ==========================================================================

include = "signoff/procyon_tile_1125.limits.toml"
design  = "build/eco2/src/g1125/design.json"
patience = 4

# ---------------------------------------------------------------- views
[files]
synth = "build/eco2/synth/eco1/1_synth.v"
odb   = "build/eco2/g1125/final/6_final.odb"
gds   = "build/eco2/g1125/final/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["build/g1125/constraints/procyon_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/g1125/constraints/procyon_tile_shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["build/g1125/src/rtl/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["build/g1125/src/rtl/models/fakeregfile_64x64.v"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# ---------------------------------------------------------------- hand-off views
[[rebuilt]]
committed = "g1125/lef/*.lef"
built     = "build/g1125/views/*.lef"

[[rebuilt]]
committed = "g1125/lib/*.lib"
built     = "build/g1125/views/*.lib"

# ---------------------------------------------------------------- frozen
# ECO 2 on the grade's layout adds gates and repair buffers, and moves no
# cell of that layout. The grade's layout itself keeps release 1.0's ports,
# pins and pin order (own floorplan check).
[frozen]
start = "build/g1125/final/6_final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "placement"]

# ---------------------------------------------------------------- goals
# The same bounds as the other layouts' ECO 2.
[[goal]]
figure = "cells_added"
max    = 90

[[goal]]
figure = "nets_rerouted"
max    = 300
