name,figure,value
lpm_tile,bench_cycles_per_lookup,1.651
lpm_tile,bench_latency_cycles,54
lpm_tile,cell_area_um2,4167.58
lpm_tile,core_area_um2,27464.3
lpm_tile,die_area_um2,28211.4
lpm_tile,excepted_endpoints,0
lpm_tile,exceptions,1
lpm_tile,hold_slack_ns,0.000827
lpm_tile,period_ns,1
lpm_tile,power_mw,49.9811
lpm_tile,setup_slack_ns,0.021379
lpm_tile,synth_cells,22524
lpm_tile,timed_endpoints,22640
lpm_tile,wire_length_um,451663
lpm_tile_eco,bench_cycles_per_lookup,1.651
lpm_tile_eco,bench_latency_cycles,54
lpm_tile_eco,cell_area_um2,4170.75
lpm_tile_eco,core_area_um2,27464.3
lpm_tile_eco,die_area_um2,28211.4
lpm_tile_eco,excepted_endpoints,0
lpm_tile_eco,exceptions,1
lpm_tile_eco,hold_slack_ns,0.003619
lpm_tile_eco,period_ns,1
lpm_tile_eco,power_mw,50.0532
lpm_tile_eco,setup_slack_ns,0.012099
lpm_tile_eco,synth_cells,22524
lpm_tile_eco,timed_endpoints,22640
lpm_tile_eco,wire_length_um,451861
lpm_top,hold_slack_ns,-0.004373
lpm_top,period_ns,1
lpm_top,power_mw,236.43
lpm_top,setup_slack_ns,-0.085885
