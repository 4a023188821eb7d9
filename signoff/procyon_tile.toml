# ==========================================================================
# procyon_tile.toml
# Sign-off configuration of the Procyon-CGRA tile
# ==========================================================================

include = "signoff/procyon_tile.limits.toml"
design  = "build/eco2/src/base/design.json"
patience = 4

# ---------------------------------------------------------------- views
[files]
synth = "build/eco2/synth/base/1_synth.v"
odb   = "build/eco2/base/final/6_final.odb"
gds   = "build/eco2/base/final/6_final.gds"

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
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# ---------------------------------------------------------------- hand-off views
[[rebuilt]]
committed = "lef/*.lef"
built     = "build/views/*.lef"

[[rebuilt]]
committed = "lib/*.lib"
built     = "build/views/*.lib"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# ---------------------------------------------------------------- own checks
[[fault]]
name    = "fourstate_no_reset"
patch   = "tests/faults/fourstate_no_reset.patch"
command = "make fourstate"
says    = "fourstate: FAIL"

# ---------------------------------------------------------------- frozen
# ECO 2 on release 1.0's layout adds gates and repair buffers, and moves no
# released cell.
[frozen]
start = "build/final/6_final.odb"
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
