name,figure,value
vmap_slice,bench_hit_latency_cycles,18
vmap_slice,bench_one_volume_translations_per_cycle,0.991
vmap_slice,bench_slice0_translations_per_cycle,0.194
vmap_slice,bench_translations_per_cycle,0.9905
vmap_slice,cell_area_um2,8759.77
vmap_slice,core_area_um2,28171
vmap_slice,die_area_um2,28929.3
vmap_slice,excepted_endpoints,12
vmap_slice,exceptions,7
vmap_slice,hold_slack_ns,0.00737
vmap_slice,period_ns,0.714
vmap_slice,power_mw,66.0806
vmap_slice,setup_slack_ns,0.017899
vmap_slice,synth_cells,45319
vmap_slice,timed_endpoints,101996
vmap_slice,wire_length_um,666300
