name,figure,value
acq,bench_search_cycles,28824
acq,bench_search_passes,7
acq,cell_area_um2,619340
acq,core_area_um2,4.11221e+06
acq,die_area_um2,4.21308e+06
acq,excepted_endpoints,11008
acq,exceptions,12
acq,hold_slack_ns,0.173599
acq,max_delays_ns,23.333
acq,period_ns,13.333
acq,power_mw,173.801
acq,search_overhead_cycles,152
acq,setup_slack_ns,0.50813
acq,synth_cells,38914
acq,timed_endpoints,47727
acq,wire_length_um,3.03843e+06
acq_eco,bench_search_cycles,28824
acq_eco,bench_search_passes,7
acq_eco,cell_area_um2,619539
acq_eco,core_area_um2,4.11221e+06
acq_eco,die_area_um2,4.21308e+06
acq_eco,excepted_endpoints,11008
acq_eco,exceptions,12
acq_eco,hold_slack_ns,0.173599
acq_eco,max_delays_ns,23.333
acq_eco,period_ns,13.333
acq_eco,power_mw,173.803
acq_eco,search_overhead_cycles,152
acq_eco,setup_slack_ns,0.509894
acq_eco,synth_cells,38914
acq_eco,timed_endpoints,47727
acq_eco,wire_length_um,3.04031e+06
acq_eco_misses,bench_search_cycles,28824
acq_eco_misses,bench_search_passes,7
acq_eco_misses,cell_area_um2,619539
acq_eco_misses,core_area_um2,4.11221e+06
acq_eco_misses,die_area_um2,4.21308e+06
acq_eco_misses,excepted_endpoints,11052
acq_eco_misses,exceptions,12
acq_eco_misses,hold_slack_ns,0.173599
acq_eco_misses,max_delays_ns,23.333
acq_eco_misses,period_ns,13.333
acq_eco_misses,power_mw,173.821
acq_eco_misses,search_overhead_cycles,152
acq_eco_misses,setup_slack_ns,0.276237
acq_eco_misses,synth_cells,39354
acq_eco_misses,timed_endpoints,47815
acq_eco_misses,wire_length_um,3.06013e+06
acq_eco_misses_all,bench_search_cycles,28824
acq_eco_misses_all,bench_search_passes,7
acq_eco_misses_all,cell_area_um2,621975
acq_eco_misses_all,core_area_um2,4.11221e+06
acq_eco_misses_all,die_area_um2,4.21308e+06
acq_eco_misses_all,excepted_endpoints,11052
acq_eco_misses_all,exceptions,12
acq_eco_misses_all,hold_slack_ns,0.173599
acq_eco_misses_all,max_delays_ns,23.333
acq_eco_misses_all,period_ns,13.333
acq_eco_misses_all,power_mw,173.982
acq_eco_misses_all,search_overhead_cycles,152
acq_eco_misses_all,setup_slack_ns,0.36853
acq_eco_misses_all,synth_cells,39354
acq_eco_misses_all,timed_endpoints,47889
acq_eco_misses_all,wire_length_um,3.04837e+06
acq_fast,bench_search_cycles,28824
acq_fast,bench_search_passes,7
acq_fast,cell_area_um2,619678
acq_fast,core_area_um2,4.11221e+06
acq_fast,die_area_um2,4.21308e+06
acq_fast,excepted_endpoints,11008
acq_fast,exceptions,12
acq_fast,hold_slack_ns,0.170034
acq_fast,max_delays_ns,34.444
acq_fast,period_ns,11.111
acq_fast,power_mw,203.345
acq_fast,search_overhead_cycles,152
acq_fast,setup_slack_ns,0.724866
acq_fast,synth_cells,41761
acq_fast,timed_endpoints,47757
acq_fast,wire_length_um,2.9786e+06
acq_fast_eco,bench_search_cycles,28824
acq_fast_eco,bench_search_passes,7
acq_fast_eco,cell_area_um2,619689
acq_fast_eco,core_area_um2,4.11221e+06
acq_fast_eco,die_area_um2,4.21308e+06
acq_fast_eco,excepted_endpoints,11008
acq_fast_eco,exceptions,12
acq_fast_eco,hold_slack_ns,0.170034
acq_fast_eco,max_delays_ns,34.444
acq_fast_eco,period_ns,11.111
acq_fast_eco,power_mw,203.347
acq_fast_eco,search_overhead_cycles,152
acq_fast_eco,setup_slack_ns,0.724866
acq_fast_eco,synth_cells,41761
acq_fast_eco,timed_endpoints,47757
acq_fast_eco,wire_length_um,2.97994e+06
acq_misses,bench_search_cycles,28824
acq_misses,bench_search_passes,7
acq_misses,cell_area_um2,619340
acq_misses,core_area_um2,4.11221e+06
acq_misses,die_area_um2,4.21308e+06
acq_misses,excepted_endpoints,11052
acq_misses,exceptions,12
acq_misses,hold_slack_ns,0.173599
acq_misses,max_delays_ns,23.333
acq_misses,period_ns,13.333
acq_misses,power_mw,173.821
acq_misses,search_overhead_cycles,152
acq_misses,setup_slack_ns,0.308432
acq_misses,synth_cells,39354
acq_misses,timed_endpoints,47815
acq_misses,wire_length_um,3.05818e+06
acq_misses_all,bench_search_cycles,28824
acq_misses_all,bench_search_passes,7
acq_misses_all,cell_area_um2,621776
acq_misses_all,core_area_um2,4.11221e+06
acq_misses_all,die_area_um2,4.21308e+06
acq_misses_all,excepted_endpoints,11052
acq_misses_all,exceptions,12
acq_misses_all,hold_slack_ns,0.173599
acq_misses_all,max_delays_ns,23.333
acq_misses_all,period_ns,13.333
acq_misses_all,power_mw,173.98
acq_misses_all,search_overhead_cycles,152
acq_misses_all,setup_slack_ns,0.357574
acq_misses_all,synth_cells,39354
acq_misses_all,timed_endpoints,47889
acq_misses_all,wire_length_um,3.04657e+06
