name,figure,value
srch,bench_desp_per_gen,4
srch,bench_group_cycles,1615
srch,bench_path_cycles,6565
srch,cell_area_um2,823682
srch,core_area_um2,4.53158e+06
srch,die_area_um2,4.55866e+06
srch,excepted_endpoints,176
srch,exceptions,12
srch,hold_slack_ns,0.121424
srch,max_delays_ns,13.333
srch,path_cycles_at_8,3282.5
srch,period_ns,13.333
srch,power_mw,94.5004
srch,setup_slack_ns,0.800801
srch,synth_cells,46664
srch,timed_endpoints,84446
srch,wire_length_um,2.67154e+06
