name,figure,value
dpoa,bench_cycles,21195
dpoa,bench_ingress_gbps,108.84
dpoa,cell_area_um2,10455.3
dpoa,core_area_um2,30070.7
dpoa,die_area_um2,30824.7
dpoa,excepted_endpoints,44390
dpoa,exceptions,47
dpoa,hold_slack_ns,0.009904
dpoa,max_delays_ns,1.176
dpoa,period_ns,1.176
dpoa,power_mw,55.4354
dpoa,setup_slack_ns,0.055282
dpoa,synth_cells,43967
dpoa,timed_endpoints,101619
dpoa,wire_length_um,565112
