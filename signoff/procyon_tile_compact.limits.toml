# Procyon-CGRA tile, compact derivative: the limits of the block implementation specification, in a smaller outline
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3.0                   # static drop on each rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeregfile_64x64 = 2.0 }   # every macro active every cycle

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941                   # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]     # hold, setup

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 4.0                     # scan shift at 250 MHz
uncertainty_ns = [0.008, 0.028]

# Port budgets by mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.375]             # fabric router budgets, other ports alike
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

# Outline of the compact derivative: core 216.00 x 108.00 um, about 60% starting utilization
[[goal]]
figure = "die_area_um2"
max = 24032.6                       # die 218.16 x 110.16 um
