name,figure,value
antthrush,bench_cell_cycles,239659
antthrush,bench_hypothesis_cycles,8197
antthrush,bench_load_from_ns,7.63598e+06
antthrush,bench_load_to_ns,7.6574e+06
antthrush,cell_area_um2,1.09041e+06
antthrush,core_area_um2,1.1471e+07
antthrush,die_area_um2,1.69138e+07
antthrush,excepted_endpoints,977
antthrush,exceptions,17
antthrush,hold_slack_ns,0.018022
antthrush,max_delays_ns,11.764
antthrush,multicycles,3
antthrush,period_ns,11.764
antthrush,power_mw,115.926
antthrush,setup_slack_ns,0.011274
antthrush,synth_cells,42473
antthrush,timed_endpoints,50520
antthrush,wire_length_um,5.40614e+06
antthrush_eco,bench_cell_cycles,239659
antthrush_eco,bench_hypothesis_cycles,8197
antthrush_eco,bench_load_from_ns,7.63598e+06
antthrush_eco,bench_load_to_ns,7.6574e+06
antthrush_eco,bench_second_cell_cycles,239659
antthrush_eco,cell_area_um2,1.1795e+06
antthrush_eco,core_area_um2,1.1471e+07
antthrush_eco,die_area_um2,1.69138e+07
antthrush_eco,excepted_endpoints,977
antthrush_eco,exceptions,17
antthrush_eco,hold_slack_ns,0.050557
antthrush_eco,max_delays_ns,11.764
antthrush_eco,multicycles,3
antthrush_eco,period_ns,11.764
antthrush_eco,power_mw,116.361
antthrush_eco,setup_slack_ns,0.04159
antthrush_eco,synth_cells,46432
antthrush_eco,timed_endpoints,54745
antthrush_eco,wire_length_um,6.14467e+06
