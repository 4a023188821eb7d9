# Procyon-CGRA tile, 1.125 GHz speed grade: the limits of the block implementation specification at an 888 ps period
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3.0                   # static drop on each rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power]
# 4 mW and 2 mW at 1.0625 GHz, scaled to 1.125 GHz: every macro active every cycle
macro_mw = { fakeram_256x64 = 4.24, fakeregfile_64x64 = 2.12 }

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888                   # 1.125 GHz
uncertainty_ns = [0.008, 0.028]     # hold, setup

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 4.0                     # scan shift at 250 MHz
uncertainty_ns = [0.008, 0.028]

# Port budgets by mode: the fabric router's own delays, unchanged in ps
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.6]               # 40% of the shift period
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8.0

# Throughput: one iteration per cycle at interval 1
[[goal]]
figure = "bench_ii1_iters_per_cycle"
min = 1.0

# Outline of releases 1.0 and 1.1, kept for a drop-in macro
[[goal]]
figure = "die_area_um2"
max = 31389.6                       # die 249.48 x 125.82 um
