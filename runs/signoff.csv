name,figure,value
srch,bench_desp_per_gen,4
srch,bench_group_cycles,1615
srch,bench_path_cycles,6565
srch,cell_area_um2,843962
srch,core_area_um2,4.53158e+06
srch,die_area_um2,4.55866e+06
srch,excepted_endpoints,176
srch,exceptions,12
srch,hold_slack_ns,0.107749
srch,max_delays_ns,13.333
srch,path_cycles_at_8,3282.5
srch,period_ns,13.333
srch,power_mw,70.9334
srch,setup_slack_ns,0.621067
srch,synth_cells,47893
srch,timed_endpoints,86138
srch,wire_length_um,3.02519e+06
srch_90,bench_desp_per_gen,4
srch_90,bench_group_cycles,1615
srch_90,bench_path_cycles,6565
srch_90,cell_area_um2,847889
srch_90,core_area_um2,4.53158e+06
srch_90,die_area_um2,4.55866e+06
srch_90,excepted_endpoints,88
srch_90,exceptions,12
srch_90,hold_slack_ns,0.120909
srch_90,max_delays_ns,11.111
srch_90,path_cycles_at_8,3282.5
srch_90,period_ns,11.111
srch_90,power_mw,78.6198
srch_90,setup_slack_ns,0.576921
srch_90,synth_cells,49922
srch_90,timed_endpoints,87124
srch_90,wire_length_um,2.74973e+06
srch_final,bench_antenna2_false_flags,0
srch_final,bench_antenna2_missed_flags,0
srch_final,bench_antenna2_offset_max_db,10.26
srch_final,bench_antenna2_offset_min_db,9.19
srch_final,bench_desp_per_gen,4
srch_final,bench_group_cycles,1615
srch_final,bench_path_cycles,6566
srch_final,cell_area_um2,906317
srch_final,core_area_um2,4.53158e+06
srch_final,die_area_um2,4.55866e+06
srch_final,excepted_endpoints,176
srch_final,exceptions,12
srch_final,hold_slack_ns,0.07227
srch_final,max_delays_ns,13.333
srch_final,path_cycles_at_8,3283
srch_final,period_ns,13.333
srch_final,power_mw,73.926
srch_final,setup_slack_ns,0.545128
srch_final,synth_cells,51735
srch_final,timed_endpoints,93242
srch_final,wire_length_um,2.91411e+06
srch_final_90,bench_antenna2_false_flags,0
srch_final_90,bench_antenna2_missed_flags,0
srch_final_90,bench_antenna2_offset_max_db,10.4
srch_final_90,bench_antenna2_offset_min_db,9.3
srch_final_90,bench_desp_per_gen,4
srch_final_90,bench_group_cycles,1615
srch_final_90,bench_path_cycles,6566
srch_final_90,cell_area_um2,922968
srch_final_90,core_area_um2,4.53158e+06
srch_final_90,die_area_um2,4.55866e+06
srch_final_90,excepted_endpoints,88
srch_final_90,exceptions,12
srch_final_90,hold_slack_ns,0.097723
srch_final_90,max_delays_ns,11.111
srch_final_90,path_cycles_at_8,3283
srch_final_90,period_ns,11.111
srch_final_90,power_mw,84.9751
srch_final_90,setup_slack_ns,0.952083
srch_final_90,synth_cells,54485
srch_final_90,timed_endpoints,94228
srch_final_90,wire_length_um,2.94395e+06
