# ==========================================================================
# procyon_tile_eco1.toml
# Sign-off configuration of ECO 1 (saturation flag)
# ==========================================================================

include = "signoff/procyon_tile_eco1.limits.toml"
design  = "build/eco2/src/eco1/design.json"
patience = 4

# ---------------------------------------------------------------- views
[files]
synth = "build/eco2/synth/eco1/1_synth.v"
odb   = "build/eco2/eco1/final/6_final.odb"
gds   = "build/eco2/eco1/final/6_final.gds"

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
# Gates the patch sweeps (build/eco1/logs/1_patch.log, "swept"): the tie
# cell and the two gates that gave the completion packet's bit 22 its
# constant in the drain reader, and the two gates of each of the eight
# output FIFO entries' old bit 22 select
except = [
    "drain_reader._1687_",
    "drain_reader._1687__41",
    "drain_reader._1688_",
    "stream_out._6994_",
    "stream_out._6995_",
    "stream_out._7281_",
    "stream_out._7282_",
    "stream_out._7569_",
    "stream_out._7570_",
    "stream_out._7856_",
    "stream_out._7857_",
    "stream_out._8145_",
    "stream_out._8146_",
    "stream_out._8432_",
    "stream_out._8433_",
    "stream_out._8720_",
    "stream_out._8721_",
    "stream_out._9007_",
    "stream_out._9008_",
]
reason = "the patch replaces the fan-in cones of bit 22 of the output FIFO entries, which held release 1.0's constant error flag 6, and these released gates drive nothing after it (swept in 1_patch.log)"

# ---------------------------------------------------------------- goals
# Estimates made before the first routed ECO: the patch's 396 cells and up
# to about a hundred repair buffers; its 631 changed nets, the repair's
# nets and the neighbours that the detailed router moves.
[[goal]]
figure = "cells_added"
max    = 500

[[goal]]
figure = "nets_rerouted"
max    = 1500
