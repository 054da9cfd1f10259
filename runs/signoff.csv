name,figure,value
pool_hmr,bench_cycles_per_profile,3079
pool_hmr,cell_area_um2,789881
pool_hmr,core_area_um2,2.82866e+06
pool_hmr,die_area_um2,2.90286e+06
pool_hmr,excepted_endpoints,5226
pool_hmr,exceptions,8
pool_hmr,hold_slack_ns,0.050379
pool_hmr,max_delays_ns,48.33
pool_hmr,period_ns,8.33
pool_hmr,power_mw,45.0747
pool_hmr,setup_slack_ns,0.08253
pool_hmr,synth_cells,38291
pool_hmr,timed_endpoints,28651
pool_hmr,wire_length_um,2.34307e+06
