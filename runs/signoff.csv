name,figure,value
gpll_tile,bench_bubbles,0
gpll_tile,bench_ramp_first_result_cycles,327
gpll_tile,bench_ramp_steady_cycles,7238
gpll_tile,bench_results_per_cycle,12.8
gpll_tile,cell_area_um2,5252.53
gpll_tile,core_area_um2,8011.77
gpll_tile,die_area_um2,8208.19
gpll_tile,excepted_endpoints,0
gpll_tile,exceptions,2
gpll_tile,hold_slack_ns,0.00923
gpll_tile,period_ns,0.6667
gpll_tile,power_mw,28.0103
gpll_tile,setup_slack_ns,0.024193
gpll_tile,synth_cells,27254
gpll_tile,timed_endpoints,33102
gpll_tile,wire_length_um,372384
