# ==========================================================================
# procyon_tile_1125.toml
# Sign-off configuration of the 1.125 GHz grade
# ==========================================================================

include = "signoff/procyon_tile_1125.limits.toml"
design  = "build/g1125/src/design.json"
patience = 4

# ---------------------------------------------------------------- views
[files]
synth = "build/g1125/flow/1_synth.v"
odb   = "build/g1125/final/6_final.odb"
gds   = "build/g1125/final/6_final.gds"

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
# Release 1.0's pin stage, which release 1.1 kept: the grade is a drop-in
# for both, so its ports, pins, pin order and outline must not move.
[frozen]
start = "build/flow/2_3_pins.odb"
keep  = ["ports", "pins", "pin_order", "outline"]
