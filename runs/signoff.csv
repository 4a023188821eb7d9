name,figure,value
procyon_tile,bench_cycles,2493
procyon_tile,bench_ii1_iters_per_cycle,1
procyon_tile,cell_area_um2,8573.97
procyon_tile,core_area_um2,30583.6
procyon_tile,die_area_um2,31389.6
procyon_tile,excepted_endpoints,0
procyon_tile,exceptions,2
procyon_tile,hold_slack_ns,0.004933
procyon_tile,period_ns,0.941
procyon_tile,power_mw,101.462
procyon_tile,setup_slack_ns,0.011952
procyon_tile,synth_cells,64855
procyon_tile,timed_endpoints,34661
procyon_tile,wire_length_um,444005
procyon_tile_1125,bench_cycles,2493
procyon_tile_1125,bench_ii1_iters_per_cycle,1
procyon_tile_1125,cell_area_um2,8637.73
procyon_tile_1125,core_area_um2,30583.6
procyon_tile_1125,die_area_um2,31389.6
procyon_tile_1125,excepted_endpoints,0
procyon_tile_1125,exceptions,2
procyon_tile_1125,hold_slack_ns,0.00521
procyon_tile_1125,period_ns,0.888
procyon_tile_1125,power_mw,107.487
procyon_tile_1125,setup_slack_ns,0.005885
procyon_tile_1125,synth_cells,64552
procyon_tile_1125,timed_endpoints,34713
procyon_tile_1125,wire_length_um,443715
procyon_tile_compact,bench_cycles,2493
procyon_tile_compact,bench_ii1_iters_per_cycle,1
procyon_tile_compact,cell_area_um2,8644.35
procyon_tile_compact,core_area_um2,23328
procyon_tile_compact,die_area_um2,24032.5
procyon_tile_compact,excepted_endpoints,0
procyon_tile_compact,exceptions,2
procyon_tile_compact,hold_slack_ns,0.005652
procyon_tile_compact,period_ns,0.941
procyon_tile_compact,power_mw,101.768
procyon_tile_compact,setup_slack_ns,0.005412
procyon_tile_compact,synth_cells,64552
procyon_tile_compact,timed_endpoints,34719
procyon_tile_compact,wire_length_um,465841
procyon_tile_eco1,bench_cycles,2493
procyon_tile_eco1,bench_ii1_iters_per_cycle,1
procyon_tile_eco1,cell_area_um2,8613.27
procyon_tile_eco1,core_area_um2,30583.6
procyon_tile_eco1,die_area_um2,31389.6
procyon_tile_eco1,excepted_endpoints,0
procyon_tile_eco1,exceptions,2
procyon_tile_eco1,hold_slack_ns,0.005013
procyon_tile_eco1,period_ns,0.941
procyon_tile_eco1,power_mw,101.581
procyon_tile_eco1,setup_slack_ns,0.001398
procyon_tile_eco1,synth_cells,64552
procyon_tile_eco1,timed_endpoints,34713
procyon_tile_eco1,wire_length_um,448466
