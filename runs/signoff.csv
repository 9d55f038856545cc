name,figure,value
p2l_engine,bench_append_cycles_per_segment,128
p2l_engine,bench_gc_all_live_cycles_per_segment,128
p2l_engine,bench_gc_cycles_per_segment,128
p2l_engine,bench_gc_mixed_cycles_per_segment,128
p2l_engine,cell_area_um2,15020.2
p2l_engine,core_area_um2,38111.2
p2l_engine,die_area_um2,39865.9
p2l_engine,excepted_endpoints,1348
p2l_engine,exceptions,14
p2l_engine,hold_slack_ns,0.008174
p2l_engine,max_delays_ns,1
p2l_engine,period_ns,1
p2l_engine,power_mw,72.5781
p2l_engine,setup_slack_ns,0.067391
p2l_engine,synth_cells,74740
p2l_engine,timed_endpoints,108126
p2l_engine,wire_length_um,637092
p2l_engine_eco,bench_append_cycles_per_segment,128
p2l_engine_eco,bench_gc_all_live_cycles_per_segment,128
p2l_engine_eco,bench_gc_cycles_per_segment,128
p2l_engine_eco,bench_gc_mixed_cycles_per_segment,128
p2l_engine_eco,cell_area_um2,15039.7
p2l_engine_eco,core_area_um2,38111.2
p2l_engine_eco,die_area_um2,39865.9
p2l_engine_eco,excepted_endpoints,1348
p2l_engine_eco,exceptions,14
p2l_engine_eco,hold_slack_ns,0.009837
p2l_engine_eco,max_delays_ns,1
p2l_engine_eco,period_ns,1
p2l_engine_eco,power_mw,72.9762
p2l_engine_eco,setup_slack_ns,0.059919
p2l_engine_eco,synth_cells,74740
p2l_engine_eco,timed_endpoints,108126
p2l_engine_eco,wire_length_um,637176
