name,figure,value
gpll_engine,bench_bubbles,0
gpll_engine,bench_ramp_first_result_cycles,327
gpll_engine,bench_ramp_steady_cycles,7238
gpll_engine,bench_results_per_cycle,12.8
gpll_engine,cell_area_um2,15307.9
gpll_engine,core_area_um2,27684.3
gpll_engine,die_area_um2,105671
gpll_engine,excepted_endpoints,192
gpll_engine,exceptions,4
gpll_engine,hold_slack_ns,0.00543
gpll_engine,multicycles,3
gpll_engine,period_ns,0.66665
gpll_engine,power_mw,604.531
gpll_engine,setup_slack_ns,0.014225
gpll_engine,synth_cells,54193
gpll_engine,timed_endpoints,115396
gpll_engine,wire_length_um,1.41115e+06
gpll_tile,bench_bubbles,0
gpll_tile,bench_ramp_first_result_cycles,327
gpll_tile,bench_ramp_steady_cycles,7238
gpll_tile,bench_results_per_cycle,12.8
gpll_tile,cell_area_um2,5219.28
gpll_tile,core_area_um2,7237.4
gpll_tile,die_area_um2,7426
gpll_tile,excepted_endpoints,0
gpll_tile,exceptions,2
gpll_tile,hold_slack_ns,0.009763
gpll_tile,period_ns,0.6667
gpll_tile,power_mw,27.9387
gpll_tile,setup_slack_ns,0.018576
gpll_tile,synth_cells,27254
gpll_tile,timed_endpoints,33102
gpll_tile,wire_length_um,358040
