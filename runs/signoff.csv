name,figure,value
psu_cache,bench_hit_latency_cycles,35
psu_cache,bench_view_interval_cycles,3
psu_cache,cell_area_um2,6063.75
psu_cache,core_area_um2,11071
psu_cache,die_area_um2,11530.2
psu_cache,excepted_endpoints,0
psu_cache,exceptions,2
psu_cache,hold_slack_ns,-0.000135
psu_cache,period_ns,1.176
psu_cache,power_mw,21.9413
psu_cache,setup_slack_ns,-0.051999
psu_cache,synth_cells,39501
psu_cache,timed_endpoints,27208
psu_cache,wire_length_um,241340
