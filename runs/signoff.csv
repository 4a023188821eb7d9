name,figure,value
procyon_tile,bench_cycles,2493
procyon_tile,bench_ii1_iters_per_cycle,1
procyon_tile,cell_area_um2,8567.53
procyon_tile,core_area_um2,30583.6
procyon_tile,die_area_um2,31389.6
procyon_tile,excepted_endpoints,0
procyon_tile,exceptions,2
procyon_tile,hold_slack_ns,0.004962
procyon_tile,period_ns,0.941
procyon_tile,power_mw,101.458
procyon_tile,setup_slack_ns,0.047465
procyon_tile,synth_cells,63905
procyon_tile,timed_endpoints,34646
procyon_tile,wire_length_um,443787
