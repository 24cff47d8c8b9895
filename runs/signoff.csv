name,figure,value
antthrush,bench_cell_cycles,239659
antthrush,bench_hypothesis_cycles,8197
antthrush,bench_load_from_ns,7.63598e+06
antthrush,bench_load_to_ns,7.6574e+06
antthrush,cell_area_um2,1.07737e+06
antthrush,core_area_um2,1.1471e+07
antthrush,die_area_um2,1.69138e+07
antthrush,excepted_endpoints,977
antthrush,exceptions,17
antthrush,hold_slack_ns,0.050896
antthrush,max_delays_ns,11.764
antthrush,multicycles,3
antthrush,period_ns,11.764
antthrush,power_mw,113.379
antthrush,setup_slack_ns,0.245472
antthrush,synth_cells,42389
antthrush,timed_endpoints,50709
antthrush,wire_length_um,5.3632e+06
