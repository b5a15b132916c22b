name,figure,value
psu_cache,bench_hit_latency_cycles,35
psu_cache,bench_view_interval_cycles,4.039
psu_cache,cell_area_um2,6047.48
psu_cache,core_area_um2,11088.1
psu_cache,die_area_um2,11547.7
psu_cache,excepted_endpoints,0
psu_cache,exceptions,2
psu_cache,hold_slack_ns,0.004443
psu_cache,period_ns,1.176
psu_cache,power_mw,22.8662
psu_cache,setup_slack_ns,0.040619
psu_cache,synth_cells,39734
psu_cache,timed_endpoints,27328
psu_cache,wire_length_um,249649
psu_slice,bench_hit_latency_cycles,35
psu_slice,bench_view_interval_cycles,4.039
psu_slice,cell_area_um2,7411.47
psu_slice,core_area_um2,20225.4
psu_slice,die_area_um2,20864.6
psu_slice,excepted_endpoints,0
psu_slice,exceptions,2
psu_slice,hold_slack_ns,0.004339
psu_slice,period_ns,1.176
psu_slice,power_mw,25.4317
psu_slice,setup_slack_ns,0.028399
psu_slice,synth_cells,42193
psu_slice,timed_endpoints,34272
psu_slice,wire_length_um,383804
psu_top,bench_hit_latency_cycles,35
psu_top,bench_view_interval_cycles,3
psu_top,cell_area_um2,6485.52
psu_top,core_area_um2,146273
psu_top,die_area_um2,149811
psu_top,excepted_endpoints,0
psu_top,exceptions,2
psu_top,hold_slack_ns,0.003955
psu_top,period_ns,1.176
psu_top,power_mw,125.146
psu_top,setup_slack_ns,0.008535
psu_top,synth_cells,21244
psu_top,timed_endpoints,47450
psu_top,wire_length_um,739100
