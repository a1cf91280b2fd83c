name,figure,value
vmap_slice,bench_hit_latency_cycles,18
vmap_slice,bench_one_volume_translations_per_cycle,0.9905
vmap_slice,bench_slice0_translations_per_cycle,0.193
vmap_slice,bench_translations_per_cycle,0.9911
vmap_slice,cell_area_um2,8815.04
vmap_slice,core_area_um2,28171
vmap_slice,die_area_um2,28929.3
vmap_slice,excepted_endpoints,12
vmap_slice,exceptions,7
vmap_slice,hold_slack_ns,0.006198
vmap_slice,period_ns,0.714
vmap_slice,power_mw,66.4294
vmap_slice,setup_slack_ns,0.013728
vmap_slice,synth_cells,45084
vmap_slice,timed_endpoints,102012
vmap_slice,wire_length_um,674252
vmap_top,bench_hit_latency_cycles,18
vmap_top,bench_one_volume_translations_per_cycle,0.9905
vmap_top,bench_slice0_translations_per_cycle,0.193
vmap_top,bench_translations_per_cycle,0.9911
vmap_top,cell_area_um2,8962.79
vmap_top,core_area_um2,59703.3
vmap_top,die_area_um2,149960
vmap_top,excepted_endpoints,1084
vmap_top,exceptions,24
vmap_top,hold_slack_ns,0.002894
vmap_top,max_delays_ns,5.714
vmap_top,period_ns,0.714
vmap_top,power_mw,343.032
vmap_top,setup_slack_ns,0.001929
vmap_top,synth_cells,40050
vmap_top,timed_endpoints,109010
vmap_top,wire_length_um,934400
