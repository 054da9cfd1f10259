name,figure,value
pool_hmr,bench_bist_end_ns,323192
pool_hmr,bench_bist_start_ns,153010
pool_hmr,bench_cycles_per_profile,3079
pool_hmr,cell_area_um2,837462
pool_hmr,core_area_um2,2.82866e+06
pool_hmr,die_area_um2,2.90286e+06
pool_hmr,excepted_endpoints,5886
pool_hmr,exceptions,8
pool_hmr,hold_slack_ns,0.050291
pool_hmr,max_delays_ns,48.33
pool_hmr,period_ns,8.33
pool_hmr,power_mw,45.8099
pool_hmr,setup_slack_ns,0.051934
pool_hmr,synth_cells,40444
pool_hmr,timed_endpoints,31862
pool_hmr,wire_length_um,2.7699e+06
