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
lpm_tile_eco,cell_area_um2,4172.5
lpm_tile_eco,core_area_um2,27464.3
lpm_tile_eco,die_area_um2,28211.4
lpm_tile_eco,excepted_endpoints,0
lpm_tile_eco,exceptions,1
lpm_tile_eco,hold_slack_ns,0.000364
lpm_tile_eco,period_ns,1
lpm_tile_eco,power_mw,50.0529
lpm_tile_eco,setup_slack_ns,0.017492
lpm_tile_eco,synth_cells,22524
lpm_tile_eco,timed_endpoints,22640
lpm_tile_eco,wire_length_um,451909
lpm_top,bench_cycles_per_lookup,1.651
lpm_top,bench_latency_cycles,54
lpm_top,cell_area_um2,9399.58
lpm_top,core_area_um2,192674
lpm_top,die_area_um2,193349
lpm_top,excepted_endpoints,1210
lpm_top,exceptions,13
lpm_top,hold_slack_ns,0.005859
lpm_top,max_delays_ns,1
lpm_top,period_ns,1
lpm_top,power_mw,236.272
lpm_top,setup_slack_ns,-0.479618
lpm_top,synth_cells,49839
lpm_top,timed_endpoints,55684
lpm_top,wire_length_um,810949
