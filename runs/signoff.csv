name,figure,value
srch,bench_desp_per_gen,4
srch,bench_group_cycles,1615
srch,bench_path_cycles,6565
srch,cell_area_um2,837671
srch,core_area_um2,4.53158e+06
srch,die_area_um2,4.55866e+06
srch,excepted_endpoints,176
srch,exceptions,12
srch,hold_slack_ns,0.103222
srch,max_delays_ns,13.333
srch,path_cycles_at_8,3282.5
srch,period_ns,13.333
srch,power_mw,71.1471
srch,setup_slack_ns,0.838781
srch,synth_cells,47893
srch,timed_endpoints,86138
srch,wire_length_um,2.76776e+06
srch_final,bench_antenna2_false_flags,0
srch_final,bench_antenna2_missed_flags,0
srch_final,bench_antenna2_offset_max_db,10.26
srch_final,bench_antenna2_offset_min_db,9.19
srch_final,bench_desp_per_gen,4
srch_final,bench_group_cycles,1615
srch_final,bench_path_cycles,6566
srch_final,cell_area_um2,909196
srch_final,core_area_um2,4.53158e+06
srch_final,die_area_um2,4.55866e+06
srch_final,excepted_endpoints,176
srch_final,exceptions,12
srch_final,hold_slack_ns,0.09189
srch_final,max_delays_ns,13.333
srch_final,path_cycles_at_8,3283
srch_final,period_ns,13.333
srch_final,power_mw,73.5023
srch_final,setup_slack_ns,0.661096
srch_final,synth_cells,51735
srch_final,timed_endpoints,93242
srch_final,wire_length_um,2.93604e+06
