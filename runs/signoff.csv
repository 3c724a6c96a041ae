name,figure,value
dpoa,bench_cycles,21195
dpoa,bench_ingress_gbps,108.84
dpoa,cell_area_um2,10606
dpoa,core_area_um2,30070.7
dpoa,die_area_um2,30824.7
dpoa,excepted_endpoints,24698
dpoa,exceptions,46
dpoa,hold_slack_ns,0.012538
dpoa,max_delays_ns,1.176
dpoa,period_ns,1.176
dpoa,power_mw,55.4853
dpoa,setup_slack_ns,0.138534
dpoa,synth_cells,43967
dpoa,timed_endpoints,121311
dpoa,wire_length_um,567283
