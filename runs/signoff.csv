name,figure,value
divest_isl,bench_handoff_cycles,7
divest_isl,bench_peak_end_ns,2.7339e+06
divest_isl,bench_peak_start_ns,1.34944e+06
divest_isl,bench_search_cycles,130980
divest_isl,cell_area_um2,1.1121e+06
divest_isl,core_area_um2,3.62319e+06
divest_isl,die_area_um2,6.7548e+06
divest_isl,excepted_endpoints,35918
divest_isl,exceptions,19
divest_isl,hold_slack_ns,0.070226
divest_isl,max_delays_ns,8.51
divest_isl,multicycles,10
divest_isl,period_ns,8.51
divest_isl,power_mw,56.5015
divest_isl,setup_slack_ns,0.267444
divest_isl,synth_cells,98344
divest_isl,timed_endpoints,91661
divest_isl,wire_length_um,4.7126e+06
