# ==========================================================================
# procyon_tile.toml
# Sign-off configuration of the Procyon-CGRA tile
# ==========================================================================

include = "signoff/procyon_tile.limits.toml"
design  = "design.json"
patience = 4

# ---------------------------------------------------------------- views
[files]
synth = "build/flow/1_synth.v"
odb   = "build/final/6_final.odb"
gds   = "build/final/6_final.gds"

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
