name,figure,value
p2l_engine,bench_append_cycles_per_segment,128
p2l_engine,bench_gc_cycles_per_segment,128
p2l_engine,cell_area_um2,16335.3
p2l_engine,core_area_um2,40523.6
p2l_engine,die_area_um2,42332.2
p2l_engine,excepted_endpoints,1356
p2l_engine,exceptions,14
p2l_engine,hold_slack_ns,0.004902
p2l_engine,max_delays_ns,1
p2l_engine,period_ns,1
p2l_engine,power_mw,91.2696
p2l_engine,setup_slack_ns,0.0514
p2l_engine,synth_cells,79961
p2l_engine,timed_endpoints,119376
p2l_engine,wire_length_um,637924
