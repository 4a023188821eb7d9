# ==========================================================================
# procyon_tile_eco1.toml
# Sign-off configuration of ECO 1 (saturation flag)
# ==========================================================================

include = "signoff/procyon_tile_eco1.limits.toml"
design  = "build/eco1/src/design.json"
patience = 4

# ---------------------------------------------------------------- views
[files]
synth = "build/eco1/1_synth.v"
odb   = "build/eco1/final/6_final.odb"
gds   = "build/eco1/final/6_final.gds"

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

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# ---------------------------------------------------------------- hand-off views
[[rebuilt]]
committed = "eco1/lef/*.lef"
built     = "build/eco1/views/*.lef"

[[rebuilt]]
committed = "eco1/lib/*.lib"
built     = "build/eco1/views/*.lib"

# ---------------------------------------------------------------- frozen
[frozen]
start = "build/final/6_final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "placement"]
