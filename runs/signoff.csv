name,figure,value
divest_isl,bench_handoff_cycles,7
divest_isl,bench_peak_end_ns,2.7339e+06
divest_isl,bench_peak_start_ns,1.34944e+06
divest_isl,bench_search_cycles,130980
divest_isl,cell_area_um2,1.09228e+06
divest_isl,core_area_um2,3.62319e+06
divest_isl,die_area_um2,6.7548e+06
divest_isl,excepted_endpoints,36014
divest_isl,exceptions,19
divest_isl,hold_slack_ns,0.015282
divest_isl,max_delays_ns,8.51
divest_isl,multicycles,10
divest_isl,period_ns,8.51
divest_isl,power_mw,87.3207
divest_isl,setup_slack_ns,0.018658
divest_isl,synth_cells,101660
divest_isl,timed_endpoints,91406
divest_isl,wire_length_um,4.47376e+06
divest_isl_eco1,bench_handoff_cycles,7
divest_isl_eco1,bench_peak_end_ns,2.7339e+06
divest_isl_eco1,bench_peak_start_ns,1.34944e+06
divest_isl_eco1,bench_search_cycles,130980
divest_isl_eco1,cell_area_um2,1.09228e+06
divest_isl_eco1,core_area_um2,3.62319e+06
divest_isl_eco1,die_area_um2,6.7548e+06
divest_isl_eco1,excepted_endpoints,36014
divest_isl_eco1,exceptions,19
divest_isl_eco1,hold_slack_ns,0.015282
divest_isl_eco1,max_delays_ns,8.51
divest_isl_eco1,multicycles,10
divest_isl_eco1,period_ns,8.51
divest_isl_eco1,power_mw,87.3394
divest_isl_eco1,setup_slack_ns,0.010626
divest_isl_eco1,synth_cells,101440
divest_isl_eco1,timed_endpoints,91412
divest_isl_eco1,wire_length_um,4.47395e+06
