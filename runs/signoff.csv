name,figure,value
p2l_engine,bench_append_cycles_per_segment,128
p2l_engine,bench_gc_all_live_cycles_per_segment,128
p2l_engine,bench_gc_cycles_per_segment,128
p2l_engine,bench_gc_mixed_cycles_per_segment,128
p2l_engine,cell_area_um2,15119.3
p2l_engine,core_area_um2,38111.2
p2l_engine,die_area_um2,39865.9
p2l_engine,excepted_endpoints,1348
p2l_engine,exceptions,14
p2l_engine,hold_slack_ns,0.007302
p2l_engine,max_delays_ns,1
p2l_engine,period_ns,1
p2l_engine,power_mw,72.9136
p2l_engine,setup_slack_ns,0.083498
p2l_engine,synth_cells,74585
p2l_engine,timed_endpoints,108116
p2l_engine,wire_length_um,676643
p2l_engine_a1,bench_append_cycles_per_segment,128
p2l_engine_a1,bench_gc_all_live_cycles_per_segment,128
p2l_engine_a1,bench_gc_cycles_per_segment,128
p2l_engine_a1,bench_gc_mixed_cycles_per_segment,128
p2l_engine_a1,cell_area_um2,15140.6
p2l_engine_a1,core_area_um2,38111.2
p2l_engine_a1,die_area_um2,39865.9
p2l_engine_a1,excepted_endpoints,1348
p2l_engine_a1,exceptions,14
p2l_engine_a1,hold_slack_ns,0.009384
p2l_engine_a1,max_delays_ns,1
p2l_engine_a1,period_ns,1
p2l_engine_a1,power_mw,73.331
p2l_engine_a1,setup_slack_ns,0.0626
p2l_engine_a1,synth_cells,74353
p2l_engine_a1,timed_endpoints,108118
p2l_engine_a1,wire_length_um,678186
p2l_engine_eco,bench_append_cycles_per_segment,128
p2l_engine_eco,bench_gc_all_live_cycles_per_segment,128
p2l_engine_eco,bench_gc_cycles_per_segment,128
p2l_engine_eco,bench_gc_mixed_cycles_per_segment,128
p2l_engine_eco,cell_area_um2,15140.6
p2l_engine_eco,core_area_um2,38111.2
p2l_engine_eco,die_area_um2,39865.9
p2l_engine_eco,excepted_endpoints,1348
p2l_engine_eco,exceptions,14
p2l_engine_eco,hold_slack_ns,0.007702
p2l_engine_eco,max_delays_ns,1
p2l_engine_eco,period_ns,1
p2l_engine_eco,power_mw,73.3293
p2l_engine_eco,setup_slack_ns,0.062621
p2l_engine_eco,synth_cells,74585
p2l_engine_eco,timed_endpoints,108116
p2l_engine_eco,wire_length_um,676695
