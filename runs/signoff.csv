name,figure,value
dpoa,bench_cycles,21195
dpoa,bench_ingress_gbps,108.84
dpoa,cell_area_um2,10489.3
dpoa,core_area_um2,30070.7
dpoa,die_area_um2,30824.7
dpoa,excepted_endpoints,40311
dpoa,exceptions,47
dpoa,hold_slack_ns,0.012428
dpoa,max_delays_ns,1.176
dpoa,period_ns,1.176
dpoa,power_mw,55.6448
dpoa,setup_slack_ns,0.053217
dpoa,synth_cells,43503
dpoa,timed_endpoints,100659
dpoa,wire_length_um,597334
dpoa_eco,bench_cycles,21195
dpoa_eco,bench_ingress_gbps,108.84
dpoa_eco,cell_area_um2,10480.3
dpoa_eco,core_area_um2,30070.7
dpoa_eco,die_area_um2,30824.7
dpoa_eco,excepted_endpoints,44394
dpoa_eco,exceptions,47
dpoa_eco,hold_slack_ns,0.011085
dpoa_eco,max_delays_ns,1.176
dpoa_eco,period_ns,1.176
dpoa_eco,power_mw,55.4376
dpoa_eco,setup_slack_ns,0.055399
dpoa_eco,synth_cells,46435
dpoa_eco,timed_endpoints,101621
dpoa_eco,wire_length_um,570484
