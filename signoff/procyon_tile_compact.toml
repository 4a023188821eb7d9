# ==========================================================================
# procyon_tile_compact.toml
# Sign-off configuration of the compact tile
# ==========================================================================

include = "signoff/procyon_tile_compact.limits.toml"
design  = "build/compact/src/design.json"
patience = 4

# ---------------------------------------------------------------- views
[files]
synth = "build/compact/flow/1_synth.v"
odb   = "build/compact/final/6_final.odb"
gds   = "build/compact/final/6_final.gds"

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
# Release 1.0's pin stage. The pins keep their edges and the router's order,
# but their positions scale with the shorter south edge and the outline is
# smaller, so neither pin shapes nor outline are kept.
[frozen]
start = "build/flow/2_3_pins.odb"
keep  = ["ports", "pin_order"]
